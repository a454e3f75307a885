# Seguidilla-ATTN build targets

.PHONY: FORCE
FORCE:

# ==============================================================================
# Physical flow: synthesis, floorplan, placement, trial clock tree
# ==============================================================================
#
#   make synth floorplan place cts     stages in order; each writes its own database
#   make flow-reports                  utilization, Vt mix, timing, congestion, clock tree, picture
#   make flow-early                    signoff --early on the placed database
#
# A stage reruns when the contents of its inputs change (md5 stamps), not their dates.

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/seguidilla_attn/base
FLOW_PNR := $(FLOW_BUILD)/pnr
FLOW_LOGS := $(FLOW_PNR)/logs
FLOW_REPORTS := $(FLOW_PNR)/reports
FLOW_STAMPS := $(FLOW_PNR)/stamps

# Package first, then every other module of rtl/
FLOW_RTL_FILES ?= rtl/seguidilla_pkg.sv $(filter-out rtl/seguidilla_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_SDC := flow/constraints/seguidilla_attn.func.sdc
FLOW_SHIFT_SDC := flow/constraints/seguidilla_attn.shift.sdc

# DFFHQx4 and DFFLQx4 have no scan twin; the platform's list is restated because it overwrites its own.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=$(FLOW_THREADS) \
	FLOW_RTL_FILES="$(abspath $(FLOW_RTL_FILES))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stage environment
FLOW_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
	FLOW_TCL=$(abspath flow/tcl) \
	TMPDIR=/tmp
OPENROAD_RUN := openroad -exit -no_init -threads $(FLOW_THREADS)

FLOW_COMMON := flow/tcl/common.tcl $(FLOW_SDC)

# flow_stamp NAME, FILES: rewrite the stamp only when the files' contents differ from the last run
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@md5sum $(2) > $(FLOW_STAMPS)/$(1).md5.new
	@if cmp -s $(FLOW_STAMPS)/$(1).md5.new $(FLOW_STAMPS)/$(1).md5; then \
		rm $(FLOW_STAMPS)/$(1).md5.new; \
	else \
		mv $(FLOW_STAMPS)/$(1).md5.new $(FLOW_STAMPS)/$(1).md5; \
	fi
endef

# flow_stage NAME, SCRIPT, INPUT, OUTPUT[, SCRIPTS]: one OpenROAD session from one database to
# the next; SCRIPTS are further scripts that the session runs
define flow_stage
$(FLOW_STAMPS)/$(1).md5: $(2) $(3) $(5) $(FLOW_COMMON) FORCE
	$$(call flow_stamp,$(1),$(2) $(3) $(5) $(FLOW_COMMON))

$(4): $(FLOW_STAMPS)/$(1).md5
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@$(FLOW_ENV) FLOW_IN=$(abspath $(3)) FLOW_OUT=$(abspath $(4)).tmp \
		$(OPENROAD_RUN) $(abspath $(2)) > $(FLOW_LOGS)/$(1).log 2>&1 \
		|| { tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; }
	@mv $(4).tmp $(4)
endef

# Synthesis (ORFS); the clock period for mapping is set in flow/config.mk.
FLOW_SYNTH_INPUTS = $(FLOW_RTL_FILES) flow/config.mk flow/synth_registers.tcl flow/synth_keep_copies.tcl

$(FLOW_STAMPS)/synth.md5: $(FLOW_SYNTH_INPUTS) FORCE
	$(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.md5
	@echo "flow: synth"
	@$(ORFS) clean_synth > /dev/null
	@TMPDIR=/tmp $(ORFS) synth > $(FLOW_BUILD)/synth.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/synth.log; exit 1; }
	@cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

# Stages
$(eval $(call flow_stage,scan,flow/tcl/scan_replace.tcl,$(FLOW_RESULTS)/1_synth.odb,$(FLOW_PNR)/2_1_scan.odb))
$(eval $(call flow_stage,floorplan,flow/tcl/floorplan.tcl,$(FLOW_PNR)/2_1_scan.odb,$(FLOW_PNR)/2_2_floorplan.odb))
$(eval $(call flow_stage,macros,flow/tcl/macro_place.tcl,$(FLOW_PNR)/2_2_floorplan.odb,$(FLOW_PNR)/2_3_macros.odb))
$(eval $(call flow_stage,pins,flow/tcl/pin_place.tcl,$(FLOW_PNR)/2_3_macros.odb,$(FLOW_PNR)/2_4_pins.odb))
$(eval $(call flow_stage,taps,flow/tcl/tapcell.tcl,$(FLOW_PNR)/2_4_pins.odb,$(FLOW_PNR)/2_5_taps.odb))
$(eval $(call flow_stage,pdn,flow/tcl/pdn.tcl,$(FLOW_PNR)/2_5_taps.odb,$(FLOW_PNR)/2_6_pdn.odb))
$(eval $(call flow_stage,global_place,flow/tcl/global_place.tcl,$(FLOW_PNR)/2_6_pdn.odb,$(FLOW_PNR)/3_1_global_place.odb))
$(eval $(call flow_stage,scan_stitch,flow/tcl/scan_stitch.tcl,$(FLOW_PNR)/3_1_global_place.odb,$(FLOW_PNR)/3_1_stitched.odb))
$(eval $(call flow_stage,repair,flow/tcl/repair.tcl,$(FLOW_PNR)/3_1_stitched.odb,$(FLOW_PNR)/3_2_placed.odb))
$(eval $(call flow_stage,cts,flow/tcl/cts.tcl,$(FLOW_PNR)/3_2_placed.odb,$(FLOW_PNR)/4_1_cts.odb))
$(eval $(call flow_stage,global_route,flow/tcl/global_route.tcl,$(FLOW_PNR)/4_1_cts.odb,$(FLOW_PNR)/5_1_grt.odb,flow/tcl/clock_balance.tcl))
$(eval $(call flow_stage,detail_route,flow/tcl/detail_route.tcl,$(FLOW_PNR)/5_1_grt.odb,$(FLOW_PNR)/5_2_route.odb))
$(eval $(call flow_stage,eco,flow/tcl/eco.tcl,$(FLOW_PNR)/5_2_route.odb,$(FLOW_PNR)/5_3_eco.odb,flow/tcl/extract.tcl flow/tcl/clock_balance.tcl))
$(eval $(call flow_stage,eco_timing,flow/tcl/eco_timing.tcl,$(FLOW_PNR)/5_3_eco.odb,$(FLOW_PNR)/5_4_eco.odb,flow/tcl/eco.tcl flow/tcl/extract.tcl flow/tcl/clock_balance.tcl))
$(eval $(call flow_stage,route_check,flow/tcl/route_check.tcl,$(FLOW_PNR)/5_4_eco.odb,$(FLOW_PNR)/5_5_checked.odb))
$(eval $(call flow_stage,finish,flow/tcl/finish.tcl,$(FLOW_PNR)/5_5_checked.odb,$(FLOW_BUILD)/final/seguidilla_attn.odb))

.PHONY: synth scan floorplan place cts route eco final
synth: $(FLOW_RESULTS)/1_synth.odb
scan: $(FLOW_PNR)/2_1_scan.odb
floorplan: $(FLOW_PNR)/2_6_pdn.odb
place: $(FLOW_PNR)/3_2_placed.odb
cts: $(FLOW_PNR)/4_1_cts.odb
route: $(FLOW_PNR)/5_2_route.odb
eco: $(FLOW_PNR)/5_5_checked.odb
final: $(FLOW_BUILD)/final/seguidilla_attn.odb

# Hand-off views of the final database: make views
include flow/views.mk

# Reports
# flow_report NAME, SCRIPT, DATABASE, EXTRA_ENV: one report file of a database
define flow_report
$(FLOW_REPORTS)/$(1).txt: $(3) $(2) flow/tcl/common.tcl
	@mkdir -p $(FLOW_REPORTS)
	@echo "flow report: $(1)"
	@$(FLOW_ENV) $(4) FLOW_IN=$(abspath $(3)) REPORT_OUT=$(abspath $(FLOW_REPORTS)/$(1).txt) \
		$(OPENROAD_RUN) $(abspath $(2)) > $(FLOW_LOGS)/report_$(1).log 2>&1 \
		|| { tail -n 20 $(FLOW_LOGS)/report_$(1).log; exit 1; }
endef

FLOW_PLACED := $(FLOW_PNR)/3_2_placed.odb
FLOW_CTS := $(FLOW_PNR)/4_1_cts.odb

$(eval $(call flow_report,placed_utilization,scripts/report_utilization.tcl,$(FLOW_PLACED)))
$(eval $(call flow_report,placed_vt_mix,scripts/report_vt_mix.tcl,$(FLOW_PLACED)))
$(eval $(call flow_report,placed_timing,scripts/report_timing.tcl,$(FLOW_PLACED)))
$(eval $(call flow_report,placed_congestion,scripts/report_congestion.tcl,$(FLOW_PLACED)))
$(eval $(call flow_report,cts_vt_mix,scripts/report_vt_mix.tcl,$(FLOW_CTS)))
$(eval $(call flow_report,cts_timing,scripts/report_timing.tcl,$(FLOW_CTS),REPORT_CLOCK_TREE=1))
$(eval $(call flow_report,cts_clock_tree,scripts/report_clock_tree.tcl,$(FLOW_CTS)))

# The picture and its small copy (layout 640 pixels wide, legend at full size)
$(FLOW_REPORTS)/placed.png $(FLOW_REPORTS)/placed_small.png &: $(FLOW_PLACED) scripts/layout_picture.tcl
	@echo "flow report: placed.png"
	@QT_QPA_PLATFORM=offscreen PICTURE_DB=$(abspath $<) PICTURE_OUT=$(abspath $(FLOW_REPORTS)/placed.png) \
		PICTURE_SMALL_OUT=$(abspath $(FLOW_REPORTS)/placed_small.png) \
		openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_LOGS)/report_picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_LOGS)/report_picture.log; exit 1; }

FLOW_PLACED_REPORTS := $(addprefix $(FLOW_REPORTS)/,placed_utilization.txt placed_vt_mix.txt \
	placed_timing.txt placed_congestion.txt placed.png)
FLOW_CTS_REPORTS := $(addprefix $(FLOW_REPORTS)/,cts_vt_mix.txt cts_timing.txt cts_clock_tree.txt)

# The final database: timing and clock arrivals on extracted parasitics
FLOW_FINAL := $(FLOW_BUILD)/final/seguidilla_attn.odb

$(eval $(call flow_report,final_utilization,scripts/report_utilization.tcl,$(FLOW_FINAL)))
$(eval $(call flow_report,final_vt_mix,scripts/report_vt_mix.tcl,$(FLOW_FINAL)))
$(eval $(call flow_report,final_timing,scripts/report_timing.tcl,$(FLOW_FINAL),REPORT_CLOCK_TREE=1))
$(eval $(call flow_report,final_clock_tree,scripts/report_clock_tree.tcl,$(FLOW_FINAL)))
# Ring read paths (macro clock pin through the read outputs to the first register) and the two SDC files' exceptions
$(eval $(call flow_report,final_ring_reads,scripts/report_ring_reads.tcl,$(FLOW_FINAL),FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC))))
$(FLOW_REPORTS)/final_ring_reads.txt: $(FLOW_SDC) $(FLOW_SHIFT_SDC) scripts/report_parasitics.tcl

$(FLOW_REPORTS)/final.png $(FLOW_REPORTS)/final_small.png &: $(FLOW_FINAL) scripts/layout_picture.tcl
	@echo "flow report: final.png"
	@QT_QPA_PLATFORM=offscreen PICTURE_DB=$(abspath $<) PICTURE_OUT=$(abspath $(FLOW_REPORTS)/final.png) \
		PICTURE_SMALL_OUT=$(abspath $(FLOW_REPORTS)/final_small.png) \
		openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_LOGS)/report_final_picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_LOGS)/report_final_picture.log; exit 1; }

FLOW_FINAL_REPORTS := $(addprefix $(FLOW_REPORTS)/,final_utilization.txt final_vt_mix.txt \
	final_timing.txt final_clock_tree.txt final_ring_reads.txt final.png)

.PHONY: flow-reports flow-record flow-final-reports flow-final-record
flow-reports: $(FLOW_PLACED_REPORTS) $(FLOW_CTS_REPORTS)
flow-final-reports: $(FLOW_FINAL_REPORTS)

# Ring read paths of the final database: make ring-reads (fails when a path cannot be timed or an exception touches one)
.PHONY: ring-reads
ring-reads: $(FLOW_REPORTS)/final_ring_reads.txt

# Short excerpts of the reports, committed under runs/flow
FLOW_RECORD := runs/flow
flow-record: flow-reports
	@mkdir -p $(FLOW_RECORD)
	@cp $(FLOW_REPORTS)/floorplan.txt $(FLOW_REPORTS)/macros.txt $(FLOW_REPORTS)/placed_utilization.txt \
		$(FLOW_REPORTS)/placed_vt_mix.txt $(FLOW_REPORTS)/cts_vt_mix.txt $(FLOW_REPORTS)/cts_clock_tree.txt \
		$(FLOW_REPORTS)/placed.png $(FLOW_RECORD)/
	@sed -n '1,/^Startpoint/p' $(FLOW_REPORTS)/placed_timing.txt | grep -v '^Startpoint' > $(FLOW_RECORD)/placed_timing.txt
	@sed -n '/^The 300 worst endpoints/,$$p' $(FLOW_REPORTS)/placed_timing.txt | head -n 42 >> $(FLOW_RECORD)/placed_timing.txt
	@sed -n '1,/^Startpoint/p' $(FLOW_REPORTS)/cts_timing.txt | grep -v '^Startpoint' > $(FLOW_RECORD)/cts_timing.txt
	@sed -n '/^The 300 worst endpoints/,$$p' $(FLOW_REPORTS)/cts_timing.txt | head -n 42 >> $(FLOW_RECORD)/cts_timing.txt
	@cp $(FLOW_REPORTS)/placed_congestion.txt $(FLOW_RECORD)/placed_congestion.txt
	@if [ -f $(FLOW_REPORTS)/early_signoff.txt ]; then grep -v '^signoff ' $(FLOW_REPORTS)/early_signoff.txt > $(FLOW_RECORD)/early_signoff.txt; fi
	@echo "flow: excerpts in $(FLOW_RECORD)"

# Short excerpts of the final reports, committed under runs/flow
flow-final-record: flow-final-reports
	@mkdir -p $(FLOW_RECORD)
	@cp $(FLOW_REPORTS)/final_utilization.txt $(FLOW_REPORTS)/final_vt_mix.txt \
		$(FLOW_REPORTS)/final_clock_tree.txt $(FLOW_REPORTS)/final.png $(FLOW_RECORD)/
	@cp $(FLOW_REPORTS)/detail_route.txt $(FLOW_RECORD)/final_route.txt
	@sed -n '1,/^Startpoint/p' $(FLOW_REPORTS)/final_timing.txt | grep -v '^Startpoint' > $(FLOW_RECORD)/final_timing.txt
	@sed -n '/^The 300 worst endpoints/,$$p' $(FLOW_REPORTS)/final_timing.txt | head -n 42 >> $(FLOW_RECORD)/final_timing.txt
	@cp $(FLOW_REPORTS)/final_small.png $(FLOW_RECORD)/final_small.png
	@cp $(FLOW_REPORTS)/final_ring_reads.txt $(FLOW_RECORD)/final_ring_reads.txt
	@echo "flow: final excerpts in $(FLOW_RECORD)"

# Scan flush of the final netlist: chains traced in the database, then shifted in Verilator.
# The chain lengths come from the chain report beside the database, which the finish stage
# writes with it (final/scan_chains.txt); the flush fails when that report is missing.
SCAN_BUILD := build/scan
SCAN_DB ?= $(FLOW_FINAL)
SCAN_STITCH_REPORT ?= $(dir $(SCAN_DB))scan_chains.txt

.PHONY: scan-flush scan-record
scan-flush: $(SCAN_DB)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 scripts/scan_flush/flush.py --db $(SCAN_DB) \
		--stitch-report $(SCAN_STITCH_REPORT) --out $(SCAN_BUILD) --threads 4

# Short excerpts of the chain report and the flush, committed under runs/scan
scan-record: scan-flush
	@mkdir -p runs/scan
	@cp $(SCAN_STITCH_REPORT) $(SCAN_BUILD)/flush.txt runs/scan/

# Early sign-off of the placed database: constraints, exceptions and taps
.PHONY: flow-early flow-ci
flow-early: $(FLOW_PLACED)
	@signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(FLOW_THREADS) --early $(FLOW_PLACED) \
		--out $(FLOW_BUILD)/signoff_early > $(FLOW_REPORTS)/early_signoff.txt 2>&1; \
		status=$$?; cat $(FLOW_REPORTS)/early_signoff.txt; exit $$status

# Landing checks of the physical flow: through placement, then early sign-off
flow-ci: flow-early

# ==============================================================================
# Model, vectors, bench and sign-off
# ==============================================================================
#
#   make model-test      the reference model's own tests
#   make cases           regenerate tests/cases from the model
#   make bench           lock, design and bench checks of signoff
#   make bench-w16       the top-level bench with ARRAY_WIDTH 16 as default (bench-wN for width N)
#   make xcheck          four-state reset check of the synthesized netlist (Icarus)
#   make ci              what every landing runs

SIGNOFF_CONFIG := signoff/seguidilla_attn.toml
SIGNOFF_OUT := build/signoff

.PHONY: model-test cases bench verify xcheck ci
model-test:
	python3 -m pytest tests/model -q

cases:
	python3 model/make_cases.py --all --out tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/verify

bench-w%: FORCE
	scripts/bench_width.sh $*

xcheck:
	scripts/xcheck/run.sh

ci: model-test verify bench-w32 xcheck flow-ci check-test

# ------------------------------------------------------------------------------
# Project checks: the specification's limits on the project's own reports
# ------------------------------------------------------------------------------
#
#   make project-checks  clk insertion delay <= 350 ps and skew <= 80 ps at SS, TT and FF,
#                        SLVT <= 32% of cells, starting utilization 46% +/- 0.5 point;
#                        fails on a missed limit or a report it cannot read
#   make check-test      the checks' own tests (tests/checks, inputs in tests/cases/checks) and the
#                        IR drop estimate's (tests/ir_drop, on a small block built in the test)
#
# The floorplan report is written by the floorplan stage along with 2_2_floorplan.odb.
# The result is also written to $(FLOW_REPORTS)/project_checks.txt.

.PHONY: project-checks check-test
project-checks: scripts/check_limits.py $(FLOW_REPORTS)/final_clock_tree.txt $(FLOW_REPORTS)/final_vt_mix.txt \
		$(FLOW_PNR)/2_2_floorplan.odb
	python3 scripts/check_limits.py --clock-tree $(FLOW_REPORTS)/final_clock_tree.txt \
		--vt-mix $(FLOW_REPORTS)/final_vt_mix.txt --floorplan $(FLOW_REPORTS)/floorplan.txt \
		--out $(FLOW_REPORTS)/project_checks.txt

check-test:
	python3 -m pytest tests/checks tests/ir_drop -q

# Static IR drop per rail, a grid-planning estimate (flow/tcl/ir_drop.tcl)
#
#   make ir-estimate     worst static drop of VDD and VSS on a database at TT, 0.7 V, against 3%
#                        each; fails on a rail over the limit and on any input it cannot read
#                        (power table, instance without power, open rail)
#
# Sign-off's ir check is the drop that counts; this estimate is for judging a grid change on a
# placed or routed database before a full run, and is not part of make signoff. IR_POWER is the
# power/instances.tsv of sign-off's power check on an earlier run. IR_MACRO_MODE=table (the
# default) gives each macro the table's power, as sign-off does; replace gives it the
# specification's figure and add the table's plus that figure. IR_DB is the database (the final
# one by default); the target builds nothing. The report is $(FLOW_REPORTS)/ir_estimate.txt, with
# the node voltages of each rail beside it. On a database of another build, for example:
#   make ir-estimate FLOW_BUILD=/path/to/build FLOW_THREADS=4 IR_POWER=/path/to/signoff/power/instances.tsv
IR_POWER ?= $(SIGNOFF_OUT)/full/power/instances.tsv
IR_MACRO_MODE ?= table
IR_DB ?= $(FLOW_FINAL)
IR_SPICE_DIR ?=

.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow report: ir_estimate"
	@$(FLOW_ENV) FLOW_IN=$(abspath $(IR_DB)) IR_POWER=$(abspath $(IR_POWER)) IR_MACRO_MODE=$(IR_MACRO_MODE) \
		IR_SPICE_DIR=$(IR_SPICE_DIR) \
		REPORT_OUT=$(abspath $(FLOW_REPORTS)/ir_estimate.txt) \
		$(OPENROAD_RUN) $(abspath flow/tcl/ir_drop.tcl) > $(FLOW_LOGS)/ir_estimate.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/ir_estimate.log; exit 1; }
	@cat $(FLOW_REPORTS)/ir_estimate.txt

# Where the drop builds up (scripts/ir_layers.py)
#
#   make ir-layers       the estimate above, with each rail's grid written as a netlist
#                        ($(FLOW_REPORTS)/ir_spice/RAIL.sp); then the drop of the worst instance
#                        terminals split by layer and via, $(FLOW_REPORTS)/ir_layers.txt
#
# Takes the same variables as make ir-estimate. The solver's threads are pinned to FLOW_THREADS.
.PHONY: ir-layers
ir-layers:
	@$(MAKE) --no-print-directory ir-estimate IR_SPICE_DIR=$(abspath $(FLOW_REPORTS)/ir_spice)
	OMP_NUM_THREADS=$(FLOW_THREADS) OPENBLAS_NUM_THREADS=$(FLOW_THREADS) python3 scripts/ir_layers.py \
		--spice $(FLOW_REPORTS)/ir_spice/VDD.sp --spice $(FLOW_REPORTS)/ir_spice/VSS.sp \
		--nodes 6 --out $(FLOW_REPORTS)/ir_layers.txt

# Power before sign-off (scripts/power_estimate.tcl)
#
#   make gate-duty       the open duty of every clock gate in the bench's workload run
#                        (scripts/enable_duty/run.sh with gate_binds.sv), build/power/gate_duty.txt
#   make power-estimate  power at TT of a database before sign-off, each gate's output at its
#                        measured duty and other nets at the registers' mean toggle rate;
#                        POWER_DB is the database (the clock-tree stage's by default), and the
#                        report is $(FLOW_REPORTS)/power_estimate_NAME.txt for POWER_DB NAME.odb
#
# Compare estimates of the same kind on two databases; sign-off's power check is the figure
# that counts.
POWER_BUILD := build/power
GATE_DUTY ?= $(POWER_BUILD)/gate_duty.txt
POWER_DB ?= $(FLOW_CTS)

.PHONY: gate-duty power-estimate
gate-duty:
	scripts/enable_duty/run.sh . $(POWER_BUILD)/gate_duty_bench $(GATE_DUTY) "" scripts/enable_duty/gate_binds.sv

power-estimate:
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@test -f $(GATE_DUTY) || { echo "power estimate: $(GATE_DUTY) is missing, run make gate-duty"; exit 1; }
	@$(FLOW_ENV) FLOW_IN=$(abspath $(POWER_DB)) GATE_DUTY=$(abspath $(GATE_DUTY)) \
		REPORT_OUT=$(abspath $(FLOW_REPORTS))/power_estimate_$(basename $(notdir $(POWER_DB))).txt \
		$(OPENROAD_RUN) $(abspath scripts/power_estimate.tcl) > $(FLOW_LOGS)/power_estimate.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/power_estimate.log; exit 1; }
	@cat $(FLOW_REPORTS)/power_estimate_$(basename $(notdir $(POWER_DB))).txt

# ------------------------------------------------------------------------------
# End of project checks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Report of a release run: doc/report.rst
# ------------------------------------------------------------------------------
#
#   make report RUN=NAME [COMMIT=SHA]  writes doc/report.rst from the run's outputs with
#                                      scripts/write_report.py; COMMIT defaults to HEAD
#   make report-test                   the generator's own tests (tests/report, inputs in tests/cases/report)
#
# The report reads and builds nothing: make signoff (final reports, width-32 bench, full sign-off)
# and make flow-final-reports (final_utilization.txt) come first. A missing input or a figure that
# does not parse stops it, and doc/report.rst is then left as it was.

REPORT_OUT ?= doc/report.rst
REPORT_SIGNOFF ?= $(SIGNOFF_OUT)/full
REPORT_BENCH_W32 ?= build/bench_w32

.PHONY: report report-test
report:
	@test -n "$(RUN)" || { echo "report: name the run, as in make report RUN=release_3"; exit 1; }
	python3 scripts/write_report.py --run $(RUN) $(if $(COMMIT),--commit $(COMMIT)) \
		--flow-reports $(FLOW_REPORTS) --signoff $(REPORT_SIGNOFF) --bench-w32 $(REPORT_BENCH_W32) \
		--design design.json --limits signoff/seguidilla_attn.limits.toml --out $(REPORT_OUT)

report-test:
	python3 -m pytest tests/report -q

ci: report-test

# ------------------------------------------------------------------------------
# End of report
# ------------------------------------------------------------------------------

# Full sign-off from a clean checkout: every level to GDS, the hand-off views (which sign-off's
# rebuilt check compares with views/), the command, and the project's own checks
.PHONY: signoff
# The project's checks run after the command, whatever its verdict, and either failing fails the target.
# SIGNOFF_FLAGS passes flags to the command, as in make signoff SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
signoff: final views scan-flush xcheck bench-w32
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT)/full || status=$$?; \
	$(MAKE) -k --no-print-directory project-checks ring-reads || status=1; \
	exit $$status

# The README's picture, the small copy that the picture rule writes beside the layout picture
readme-picture: $(FLOW_REPORTS)/placed.png
	cp $(FLOW_REPORTS)/placed_small.png runs/flow/placed_small.png
