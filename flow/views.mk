# ==============================================================================
# Hand-off views of the final database
# ==============================================================================
#
#   make views     LEF abstract, SS and FF timing models, netlist, SPEF, SDC and GDS in build/views

VIEWS_BUILD := build/views
VIEWS_FINAL := $(FLOW_BUILD)/final/seguidilla_attn
VIEWS_NAME := $(VIEWS_BUILD)/seguidilla_attn
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEWS_SCRIPT := flow/tcl/views.tcl
VIEWS_RUN = $(FLOW_ENV) FLOW_IN=$(abspath $(VIEWS_FINAL).odb) VIEWS_DIR=$(abspath $(VIEWS_BUILD))

VIEWS := $(addprefix $(VIEWS_NAME),.lef _SS.lib _FF.lib .v .spef .sdc .gds)

.PHONY: views
views: $(VIEWS)

# Abstract, parasitics and constraints from one session
$(VIEWS_NAME).lef $(VIEWS_NAME).spef $(VIEWS_NAME).sdc &: $(VIEWS_FINAL).odb $(VIEWS_SCRIPT) $(FLOW_COMMON)
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: abstract, parasitics, constraints"
	@$(VIEWS_RUN) $(OPENROAD_RUN) $(abspath $(VIEWS_SCRIPT)) > $(VIEWS_LOGS)/abstract.log 2>&1 \
		|| { rm -f $(VIEWS_NAME).lef $(VIEWS_NAME).spef $(VIEWS_NAME).sdc; tail -n 40 $(VIEWS_LOGS)/abstract.log; exit 1; }

# Constraints of the timing models
# write_timing_model counts the clock port's driving cell into every arc, so the copy leaves
# out every set_driving_cell line.
$(VIEWS_BUILD)/timing_model.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEWS_BUILD)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	@if grep -q set_driving_cell $@.tmp; then echo "views: set_driving_cell left in $@"; exit 1; fi
	@mv $@.tmp $@

# Timing models, one corner per session
$(VIEWS_NAME)_%.lib: $(VIEWS_FINAL).odb $(VIEWS_NAME).spef $(VIEWS_BUILD)/timing_model.sdc $(VIEWS_SCRIPT) $(FLOW_COMMON)
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: timing model $*"
	@$(VIEWS_RUN) FLOW_SDC=$(abspath $(VIEWS_BUILD)/timing_model.sdc) VIEWS_CORNER=$* \
		$(OPENROAD_RUN) $(abspath $(VIEWS_SCRIPT)) > $(VIEWS_LOGS)/timing_model_$*.log 2>&1 \
		|| { rm -f $@; tail -n 40 $(VIEWS_LOGS)/timing_model_$*.log; exit 1; }

# Netlist and layout as the finish stage wrote them
$(VIEWS_NAME).v: $(VIEWS_FINAL).odb
	@mkdir -p $(VIEWS_BUILD)
	cp $(VIEWS_FINAL).v $@

$(VIEWS_NAME).gds: $(VIEWS_FINAL).odb
	@mkdir -p $(VIEWS_BUILD)
	cp $(VIEWS_FINAL).gds $@
