# Pool-HMR build targets
#
# The flow is OpenROAD-flow-scripts with the settings and hooks in flow/. A stage reruns when the
# content of its inputs changes: each has a digest under build/orfs/stamps that is rewritten only
# when it differs, and the stage's result depends on that digest, not on the inputs' dates.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
WORK_HOME = $(CURDIR)/build/orfs
STAMPS = $(WORK_HOME)/stamps
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/pool_hmr/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/pool_hmr/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
DIGEST = scripts/stage_digest.sh

RTL = $(sort $(wildcard rtl/*.sv))
SDC = flow/pool_hmr.sdc
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/sram_roles.tcl \
  flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/global_place.tcl flow/bist_place.tcl flow/bist_release.tcl flow/fanout.tcl flow/scan_chains.tcl flow/sram_roles.tcl
CTS_SCRIPTS = flow/cts.tcl flow/post_cts.tcl flow/clock_leaves.tcl flow/sram_roles.tcl
ROUTE_SCRIPTS = flow/global_route.tcl flow/post_global_route.tcl flow/rebuffer_strings.tcl
ECO_SCRIPTS = flow/parasitics.tcl flow/extract.tcl flow/eco.tcl flow/spef_merge.py

.PHONY: all synth floorplan place check-placed ci ci-function ci-early four-state bist-faults views view-check cts route eco gds signoff release rtl-synthesized clean-flow FORCE
.DELETE_ON_ERROR:
all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(REPORTS)/3_placed_timing.rpt

# synthesis
$(STAMPS)/synthesis: FORCE
	@$(DIGEST) synthesis $@ $(RTL) $(SDC)

$(RESULTS)/1_synth.odb: $(STAMPS)/synthesis
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/synth_cells.tcl RUN_LOG_NAME_STEM=1_synth_cells

# floorplan: scan replacement, die size, SRAMs, pins, power grid
$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	@$(DIGEST) floorplan $@ $(RESULTS)/1_2_yosys.v $(SDC) $(FLOORPLAN_SCRIPTS)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan

# placement: global placement, register cloning, scan chains, placed timing
$(STAMPS)/placement: $(RESULTS)/2_floorplan.odb FORCE
	@$(DIGEST) placement $@ $(STAMPS)/floorplan $(SDC) $(PLACE_SCRIPTS)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/placement
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/placed-report: $(RESULTS)/3_3_place_gp.odb FORCE
	@$(DIGEST) placed-report $@ $(STAMPS)/placement scripts/report_placed.tcl

$(REPORTS)/3_placed_timing.rpt: $(STAMPS)/placed-report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing

# buffering and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, SRAM clocks ahead of the registers, setup and hold repair
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/clock-tree: $(RESULTS)/3_place.odb FORCE
	@$(DIGEST) "clock tree" $@ $(STAMPS)/placement $(SDC) $(CTS_SCRIPTS)

$(RESULTS)/4_cts.odb: $(STAMPS)/clock-tree
	$(ORFS) do-cts

# global routing, detailed routing with antenna repair, fill
route: $(RESULTS)/5_route.odb

$(STAMPS)/routing: $(RESULTS)/4_cts.odb FORCE
	@$(DIGEST) routing $@ $(STAMPS)/clock-tree $(ROUTE_SCRIPTS)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/routing
	$(ORFS) do-5_1_grt

# Global routing stops on overflow by itself, detailed routing on setup out of reach (detail_route.tcl).
$(STAMPS)/detail-routing: $(RESULTS)/5_1_grt.odb FORCE
	@$(DIGEST) detail-routing $@ $(STAMPS)/routing flow/detail_route.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/detail-routing
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database, then the final report and the GDS
eco: $(RESULTS)/5_6_eco.odb
gds: $(RESULTS)/6_final.gds

# Three rounds, each on the wires that the round before it routed. The first two close the layout;
# the third starts from a layout that is nearly closed, so that it changes few nets and its estimate,
# made before its routing, lies close to the extraction of its result (runs/eco-correlation.rst).
$(STAMPS)/eco: $(RESULTS)/5_route.odb FORCE
	@$(DIGEST) eco $@ $(STAMPS)/routing flow/detail_route.tcl $(ECO_SCRIPTS)

$(RESULTS)/5_6_eco.odb: $(STAMPS)/eco
	ECO_INPUT=5_route $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	ECO_INPUT=5_route ECO_OUTPUT=5_4_eco ECO_ESTIMATE=global_routing $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	ECO_INPUT=5_4_eco $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_ESTIMATE=placement $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	ECO_INPUT=5_5_eco $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract
	ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco ECO_ESTIMATE=placement $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco
	@# The first two rounds' estimates against the extraction of their results are figures for the run
	@# record, not gates: the own checks hold the last round's estimate to sign-off's timing.
	python3 scripts/eco_correlation.py $(REPORTS)/5_4_eco_endpoints_end.rpt $(REPORTS)/5_5_eco_endpoints_start.rpt \
	  --label "round 1 against its extraction" | tee $(REPORTS)/5_5_eco_correlation.txt || true
	python3 scripts/eco_correlation.py $(REPORTS)/5_5_eco_endpoints_end.rpt $(REPORTS)/5_6_eco_endpoints_start.rpt \
	  --label "round 2 against its extraction" | tee $(REPORTS)/5_6_eco_correlation.txt || true

# Clock-tree drivers over the fanout limit get copies on the last round's database (no repair).
$(STAMPS)/clock-copies: $(RESULTS)/5_6_eco.odb FORCE
	@$(DIGEST) "clock copies" $@ $(STAMPS)/eco flow/clock_copies.tcl

$(RESULTS)/5_7_clock.odb: $(STAMPS)/clock-copies
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_copies.tcl RUN_LOG_NAME_STEM=5_7_clock

$(RESULTS)/6_final.gds: $(RESULTS)/5_7_clock.odb
	cp $(RESULTS)/5_7_clock.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds elapsed

# Power and static IR drop of the final layout while the memory test runs, the block's highest-current
# state, judged by sign-off's power and ir checks in a configuration of their own.
BIST_POWER = signoff run signoff/pool_hmr_bist.toml --only power,ir --out build/signoff/pool_hmr_bist -j 8

# sign-off on the final layout, then the project's own measurements; both run whatever the first gives
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
signoff: $(RESULTS)/6_final.gds
	@status=0; \
	signoff run signoff/pool_hmr.toml -j 8 $(SIGNOFF_FLAGS) || status=$$?; \
	python3 flow/signoff_summary.py build/signoff/pool_hmr/report.json || status=1; \
	$(BIST_POWER) || status=1; \
	if [ -f scripts/own_checks.sh ]; then bash scripts/own_checks.sh || status=1; fi; \
	$(MAKE) --no-print-directory rtl-synthesized || status=1; \
	exit $$status

# Release 1.0: the flow to GDS, the hand-off views and their check, sign-off with the release bars
# (nothing may be open, and the planted fault of the view check runs too), the own checks, the rtl
# check on the synthesized netlist and the mutant proof. Each step runs whatever the ones before
# gave, and any failure fails the target. A release compares its figures with runs/signoff.csv and
# cannot renew it: record first with 'make signoff SIGNOFF_FLAGS=--record' on the same build.
release: $(RESULTS)/6_final.gds
	@status=0; \
	scripts/views.sh $(RESULTS) || status=1; \
	scripts/view_check.sh || status=1; \
	signoff run signoff/pool_hmr.toml -j 8 --release || status=$$?; \
	python3 flow/signoff_summary.py build/signoff/pool_hmr/report.json || status=1; \
	$(BIST_POWER) || status=1; \
	bash scripts/own_checks.sh || status=1; \
	$(MAKE) --no-print-directory rtl-synthesized || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	if [ $$status -ne 0 ]; then echo "release: FAIL"; else echo "release: pass"; fi; \
	exit $$status

# Sign-off's rtl check on the synthesized netlist, a second run beside the same check on the final
# layout in sign-off: it compares the netlist before any layout step, with no scan hold.
rtl-synthesized: $(RESULTS)/1_synth.odb
	scripts/rtl_synthesized.sh

# checks on the placed database and the flow's settings
check-placed: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed

# CI: sign-off's function checks, the flow through global placement, the placed checks, the early
# sign-off run and the four-state check
ci: ci-function place check-placed ci-early four-state bist-faults

SIGNOFF_CONFIG = signoff/pool_hmr.toml

# sign-off's function checks need only the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(NUM_CORES)

# constraints in every mode and corner on the placed database
ci-early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early

four-state:
	scripts/four_state.sh

# memory test against faults planted in the SRAM models
bist-faults:
	scripts/bist_faults.sh

# equivalence proof of the sort window's surviving control mutant
.PHONY: formal
formal:
	formal/run.sh

clean-flow:
	rm -rf $(WORK_HOME)

FORCE:

# hand-off views for chip integration, from the final database, and their check against each other
# and the flat timing
views: $(RESULTS)/6_final.gds
	scripts/views.sh $(RESULTS)

view-check: views
	scripts/view_check.sh
