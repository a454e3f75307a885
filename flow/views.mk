# ==============================================================================
# Hand-off views of the final database
# ==============================================================================
#
#   make views                  in $(VIEWS_BUILD): GDS, LEF abstract, netlist, SPEF and timing model at
#                               SS and at FF, SDC of the func and the shift mode
#   make views-check            reads the views as the chip's integration does (scripts/check_views.py)
#   make views-record RUN=NAME  sizes and sha256 of every view into $(VIEWS_RECORD)/NAME.txt
#   make views-test             the check's own tests (tests/views)
#
# The LEF abstract and the two timing models are committed under views/, and sign-off ([[rebuilt]]
# in signoff/seguidilla_attn.toml) compares them with the ones built here.

VIEWS_BUILD ?= build/views
VIEWS_RECORD ?= runs/views
VIEWS_FINAL := $(FLOW_BUILD)/final/seguidilla_attn
VIEWS_NAME := $(VIEWS_BUILD)/seguidilla_attn
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEWS_SCRIPT := flow/tcl/views.tcl
VIEWS_CORNERS := SS FF
VIEWS_MODES := func shift
VIEWS_ENV = $(FLOW_ENV) FLOW_IN=$(abspath $(VIEWS_FINAL).odb) VIEWS_DIR=$(abspath $(VIEWS_BUILD))

# The SDC of each mode
VIEWS_SDC_func := $(FLOW_SDC)
VIEWS_SDC_shift := $(FLOW_SHIFT_SDC)

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc)
VIEWS := $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC)

.PHONY: views views-check views-record views-test
views: $(VIEWS)

# views_session LOG, STEP, ENV, OUTPUT: one OpenROAD session of views.tcl for one view
define views_session
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1)"
	@$(VIEWS_ENV) VIEWS_STEP=$(2) $(3) $(OPENROAD_RUN) $(abspath $(VIEWS_SCRIPT)) > $(VIEWS_LOGS)/$(1).log 2>&1 \
		|| { rm -f $(4); tail -n 40 $(VIEWS_LOGS)/$(1).log; exit 1; }
endef

# Abstract
$(VIEWS_NAME).lef: $(VIEWS_FINAL).odb $(VIEWS_SCRIPT) flow/tcl/common.tcl
	$(call views_session,abstract,abstract,,$@)

# Parasitics, one extraction per corner
$(VIEWS_NAME)_%.spef: $(VIEWS_FINAL).odb $(VIEWS_SCRIPT) flow/tcl/common.tcl
	$(call views_session,parasitics_$*,parasitics,VIEWS_CORNER=$*,$@)

# Constraints, one session per mode, on the parasitics of both corners
$(VIEWS_NAME)_func.sdc: $(VIEWS_SDC_func)
$(VIEWS_NAME)_shift.sdc: $(VIEWS_SDC_shift)
$(VIEWS_NAME)_%.sdc: $(VIEWS_FINAL).odb $(VIEWS_SPEF) $(VIEWS_SCRIPT) flow/tcl/common.tcl
	$(call views_session,constraints_$*,constraints,VIEWS_MODE=$* FLOW_SDC=$(abspath $(VIEWS_SDC_$*)),$@)

# Constraints of the timing models
# write_timing_model counts the clock port's driving cell into every arc, so the copy leaves
# out every set_driving_cell line.
$(VIEWS_BUILD)/timing_model.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEWS_BUILD)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	@if grep -q set_driving_cell $@.tmp; then echo "views: set_driving_cell left in $@"; exit 1; fi
	@mv $@.tmp $@

# Timing models, one corner per session, each on its corner's parasitics
$(VIEWS_NAME)_%.lib: $(VIEWS_FINAL).odb $(VIEWS_NAME)_%.spef $(VIEWS_BUILD)/timing_model.sdc $(VIEWS_SCRIPT) flow/tcl/common.tcl
	$(call views_session,timing_model_$*,timing_model,VIEWS_CORNER=$* FLOW_SDC=$(abspath $(VIEWS_BUILD)/timing_model.sdc),$@)

# Netlist and layout as the finish stage wrote them
$(VIEWS_NAME).v: $(VIEWS_FINAL).odb
	@mkdir -p $(VIEWS_BUILD)
	cp $(VIEWS_FINAL).v $@

$(VIEWS_NAME).gds: $(VIEWS_FINAL).odb
	@mkdir -p $(VIEWS_BUILD)
	cp $(VIEWS_FINAL).gds $@

# Checks of the views as built; a missing view fails the check, so run make views first.
views-check:
	python3 scripts/check_views.py --views $(VIEWS_BUILD) --final-netlist $(VIEWS_FINAL).v \
		--config $(SIGNOFF_CONFIG) --report $(VIEWS_BUILD)/check.txt

views-test:
	python3 -m pytest tests/views -q

# The landing checks run the check's tests; sign-off compares the committed views with the ones
# built here ([[rebuilt]]), so the full sign-off builds them first.
ci: views-test
signoff: views

# Record of the views of one run: the database they come from, then each view's size and sha256
views-record: $(VIEWS)
	@test -n "$(RUN)" || { echo "views-record: name the run, as in make views-record RUN=release_3"; exit 1; }
	@mkdir -p $(VIEWS_RECORD)
	@{ echo "# Views of run $(RUN), written by make views-record (flow/views.mk)"; \
		echo "# database $(notdir $(VIEWS_FINAL)).odb sha256 $$(sha256sum < $(VIEWS_FINAL).odb | cut -d ' ' -f 1)"; \
		echo "# file bytes sha256"; \
		for view in $(VIEWS); do \
			echo "$$(basename $$view) $$(stat -c %s $$view) $$(sha256sum < $$view | cut -d ' ' -f 1)"; \
		done; } > $(VIEWS_RECORD)/$(RUN).txt.tmp
	@mv $(VIEWS_RECORD)/$(RUN).txt.tmp $(VIEWS_RECORD)/$(RUN).txt
	@cat $(VIEWS_RECORD)/$(RUN).txt
