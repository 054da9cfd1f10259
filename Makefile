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
PLACE_SCRIPTS = flow/global_place.tcl flow/fanout.tcl flow/scan_chains.tcl

.PHONY: all synth floorplan place check-placed ci clean-flow FORCE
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

# checks on the placed database and the flow's settings
check-placed: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed

# CI: the flow through global placement, then the placed checks
ci: place check-placed

clean-flow:
	rm -rf $(WORK_HOME)

FORCE:
