# ============================================================================
# top.mk    make targets for the kvd_top implementation
# ============================================================================

TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD    ?= $(TOP_ROOT)/build/kvd_top
TOP_RESULTS   = $(TOP_BUILD)/results/asap7/kvd_top/base
TOP_REPORTS   = $(TOP_BUILD)/reports/asap7/kvd_top/base
TOP_ECO       = $(TOP_BUILD)/eco
TOP_CORES    ?= 8
# Detailed routing, the final stage and the ECO run on twelve threads (the
# router took 17.8 GB at eight on run top_route_1). Results repeat only at
# a fixed count, so it is pinned here rather than taken from the machine.
TOP_ROUTE_CORES ?= 12
TOP_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TOP_OPENROAD  = openroad -no_init -no_splash -exit

# Views of the hardened tile, as the tile flow writes them
TILE_LEF         ?= build/kvd_tile/results/kvd_tile.lef
TILE_LIB_SLOW    ?= build/kvd_tile/results/kvd_tile_slow.lib
TILE_LIB_FAST    ?= build/kvd_tile/results/kvd_tile_fast.lib
TILE_GDS         ?= build/kvd_tile/eco/6_final.gds
TILE_NETLIST     ?= build/kvd_tile/views/kvd_tile.v
TILE_FLOORPLAN   ?= build/kvd_tile/floorplan.json
TILE_VIEW_TARGET ?= tile-abstract

include $(TOP_ROOT)/flow/common/dont_use.mk

TOP_RTL      = $(wildcard $(TOP_ROOT)/rtl/*.sv)
TOP_SDC      = $(wildcard $(TOP_ROOT)/constraints/kvd_top_*.sdc)
TOP_SETTINGS = $(TOP_ROOT)/flow/top/config.mk $(TOP_ROOT)/flow/common/asap7.mk \
               $(TOP_ROOT)/flow/common/dont_use.mk
TOP_HOOKS    = $(TOP_ROOT)/flow/top/layout.mk $(TOP_ROOT)/flow/top/floorplan.tcl \
               $(TOP_ROOT)/flow/top/pdn.tcl $(TOP_ROOT)/flow/top/pdn_post.tcl $(TOP_ROOT)/flow/top/fastroute.tcl \
               $(TOP_ROOT)/flow/common/scan_swap.tcl
TOP_CLOCKING = $(TOP_ROOT)/flow/top/backend.mk $(TOP_ROOT)/flow/top/pre_cts.tcl \
               $(TOP_ROOT)/flow/top/post_cts.tcl $(TOP_ROOT)/flow/top/clock_taps.tcl \
               $(TOP_ROOT)/flow/common/set_rc.tcl
TOP_MODES    = func mbist shift

TOP_DONT_USE = $(DONT_USE_ASAP7)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
           WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) KVD_ROOT=$(TOP_ROOT) \
           TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
           TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) TILE_GDS=$(abspath $(TILE_GDS)) \
           NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# The ECO stage runs the final report and the GDS again in a folder of its own
TOP_ECO_ORFS = $(TOP_ORFS) RESULTS_DIR=$(TOP_ECO) REPORTS_DIR=$(TOP_ECO)/reports \
               LOG_DIR=$(TOP_ECO)/logs

# One report of one mode and stage: $(call top_report,STAGE,MODE,DB,PARASITICS)
top_report = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/stage_report.tcl \
             RUN_LOG_NAME_STEM=$(1)_timing_$(2) KVD_STAGE=$(1) KVD_MODE=$(2) KVD_DB=$(3) \
             KVD_PARASITICS=$(4) KVD_REPORT=$@

.DELETE_ON_ERROR:

.PHONY: top-tile-views top-floorplan-data top-synth top-floorplan top-scan top-place top-report \
        top-cts top-grt top-route top-final top-eco top-scan-sim test-top-scan-sim top-picture \
        top-early top-signoff ci-top top-clean signoff

top-tile-views:     $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_FLOORPLAN)
top-floorplan-data: $(TOP_BUILD)/floorplan/floorplan.json
top-synth:          $(TOP_REPORTS)/synth_cells.txt
top-floorplan:      $(TOP_REPORTS)/floorplan_cells.txt
top-scan:           $(TOP_RESULTS)/3_3_place_gp.odb
top-place:          $(TOP_REPORTS)/place_cells.txt \
                    $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/3_place_timing_$(mode).rpt)
top-cts:            $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/4_cts_timing_$(mode).rpt)
top-grt:            $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/5_1_grt_timing_$(mode).rpt)
top-route:          $(TOP_RESULTS)/5_route.odb
top-final:          $(TOP_RESULTS)/6_final.gds \
                    $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/6_final_timing_$(mode).rpt)
top-eco:            $(TOP_ECO)/6_final.gds \
                    $(foreach mode,$(TOP_MODES),$(TOP_ECO)/reports/eco_timing_$(mode).rpt)

# ----------------------------------------------------------------------------
# Tile views and floorplan data
# ----------------------------------------------------------------------------

$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) &: $(TILE_GDS)
	$(MAKE) $(TILE_VIEW_TARGET)

$(TOP_BUILD)/floorplan/floorplan.json: $(TOP_ROOT)/flow/top_floorplan.py $(TILE_LEF) $(TILE_FLOORPLAN)
	$(TOP_PYTHON) $(TOP_ROOT)/flow/top_floorplan.py --tile-lef $(TILE_LEF) \
	  --tile-floorplan $(TILE_FLOORPLAN) --out $(TOP_BUILD)/floorplan

# ----------------------------------------------------------------------------
# Synthesis and floorplan
# ----------------------------------------------------------------------------

# Synthesis maps to LVT and RVT only, as the tile does, and leaves SLVT to repair
$(TOP_RESULTS)/1_2_yosys.v: TOP_DONT_USE = $(DONT_USE_SYNTHESIS)
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) $(TOP_SETTINGS) $(TILE_LIB_SLOW)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

# The SDC is copied in again, so that a constraint change restarts the flow
# after Yosys rather than before it.
$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TILE_LEF) $(TILE_LIB_FAST)
	cp $(TOP_ROOT)/constraints/kvd_top_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	ln -sf results/asap7/kvd_top/base/1_2_yosys.v $(TOP_BUILD)/synth.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/floorplan/floorplan.json $(TOP_HOOKS)
	$(TOP_ORFS) do-floorplan
	ln -sf results/asap7/kvd_top/base/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/3_3_place_gp_unstitched.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_ROOT)/flow/common/global_connect.tcl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mv $(TOP_RESULTS)/3_3_place_gp.odb $@

# The chains are stitched by location once the cells have their global places,
# ahead of repair and legalization
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/3_3_place_gp_unstitched.odb $(TOP_ROOT)/flow/top/scan_stitch.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/scan_stitch.tcl RUN_LOG_NAME_STEM=3_3_scan_stitch \
	  SCAN_INPUT=$< SCAN_OUTPUT=$@ SCAN_REPORT=$(TOP_REPORTS)/scan_chains.txt
	cat $(TOP_REPORTS)/scan_chains.txt

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_ROOT)/flow/top/place_post.tcl \
                            $(TOP_ROOT)/flow/top/port_buffers.tcl
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ln -sf results/asap7/kvd_top/base/3_place.odb $(TOP_BUILD)/placed.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CLOCKING) $(TOP_SDC)
	$(TOP_ORFS) do-4_1_cts do-4_cts

# Detailed routing starts only from a global route without overflow
# (global_route stops on any) and near closure
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb \
                            $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/5_1_grt_timing_$(mode).rpt)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds &: $(TOP_RESULTS)/5_route.odb $(TILE_GDS)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO rounds on the routed database. The round script writes 6_1_fill, which
# is kept as the rounds' result together with the last extraction.
$(TOP_ECO)/6_1_rounds.odb: $(TOP_RESULTS)/6_final.odb $(TOP_ROOT)/flow/top/eco.tcl $(TOP_ROOT)/flow/top/eco_extract.tcl \
                           $(TOP_ROOT)/flow/top/eco_ports.tcl $(TOP_ROOT)/flow/common/eco_round.tcl \
                           $(TOP_ROOT)/constraints/kvd_top_flow.sdc
	mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	rm -f $(TOP_ECO)/eco_round_*.spef
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_INPUT=$(TOP_RESULTS)/6_final.odb ECO_DIR=$(TOP_ECO) ECO_SIGNOFF=$(TOP_ROOT)/build/signoff/kvd_top
	spef=$$(ls -v $(TOP_ECO)/eco_round_*.spef 2>/dev/null | tail -n 1); \
	  cp $${spef:-$(TOP_RESULTS)/6_final.spef} $(TOP_ECO)/6_1_rounds.spef
	mv $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_1_rounds.sdc
	mv $(TOP_ECO)/6_1_fill.odb $@

# Threshold swaps for the slew misses that the rounds leave, then the final
# report and GDS again
$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds &: $(TOP_ECO)/6_1_rounds.odb $(TOP_ROOT)/flow/top/eco_swap.tcl
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_swap.tcl \
	  RUN_LOG_NAME_STEM=eco_swap ECO_INPUT=$< ECO_SPEF=$(TOP_ECO)/6_1_rounds.spef ECO_DIR=$(TOP_ECO)
	$(TOP_ECO_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-6_report do-gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

$(TOP_REPORTS)/synth_cells.txt:     $(TOP_RESULTS)/1_synth.odb $(TOP_ROOT)/flow/common/cell_report.tcl
$(TOP_REPORTS)/floorplan_cells.txt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_ROOT)/flow/common/cell_report.tcl
$(TOP_REPORTS)/place_cells.txt:     $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/flow/common/cell_report.tcl
$(TOP_REPORTS)/%_cells.txt:
	DB_FILE=$(word 1,$^) $(TOP_OPENROAD) $(TOP_ROOT)/flow/common/cell_report.tcl | tee $@

# Placement, with ideal clocks
$(TOP_REPORTS)/3_place_timing_%.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_ROOT)/flow/top/report_modes.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_modes.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_$* KVD_MODE=$* KVD_STAGE=3_place

top-report:
	rm -f $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/3_place_timing_$(mode).rpt)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top/top.mk \
	  $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/3_place_timing_$(mode).rpt)

# Clock tree onwards, both corners, with clock arrivals
TOP_STAGE_REPORT = $(TOP_SDC) $(TOP_ROOT)/flow/top/stage_report.tcl $(TOP_ROOT)/flow/top/clock_taps.tcl

$(TOP_REPORTS)/4_cts_timing_%.rpt: $(TOP_RESULTS)/4_cts.odb $(TOP_STAGE_REPORT)
	$(call top_report,4_cts,$*,$<,placement)
	grep -E "worst slack|violations|lead|hold buffers|hierarchy" $@

# Hold is held to 15 ps, since the ECO stage repairs the stream inputs' hold
# from extracted parasitics: with the port delays placed as in sign-off they
# read up to 13 ps short here, and the routed top closes them.
$(TOP_REPORTS)/5_1_grt_timing_%.rpt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAGE_REPORT)
	$(call top_report,5_1_grt,$*,$<,global_routing) GATE_SETUP_PS=15 GATE_HOLD_PS=15
	grep -E "worst slack|violations|lead|hold buffers|hierarchy" $@

$(TOP_REPORTS)/6_final_timing_%.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_STAGE_REPORT)
	$(call top_report,6_final,$*,$<,$(TOP_RESULTS)/6_final.spef)
	grep -E "worst slack|violations|lead|hold buffers|hierarchy" $@

$(TOP_ECO)/reports/eco_timing_%.rpt: $(TOP_ECO)/6_final.odb $(TOP_STAGE_REPORT)
	$(call top_report,eco,$*,$<,$(TOP_ECO)/6_final.spef)
	grep -E "worst slack|violations|lead|hold buffers|hierarchy" $@

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

TOP_SCAN_SIM = $(TOP_BUILD)/scan_sim

top-scan-sim: $(TOP_ECO)/6_final.gds $(TILE_NETLIST) $(TOP_ROOT)/scripts/top_scan_shift_sim.py
	$(TOP_PYTHON) $(TOP_ROOT)/scripts/top_scan_shift_sim.py --netlist $(TOP_ECO)/6_final.v \
	  --tile-netlist $(TILE_NETLIST) --out $(TOP_SCAN_SIM)

# The simulation must fail on a netlist in which one scan input of the top
# is tied low, which cuts that chain.
test-top-scan-sim: $(TOP_ECO)/6_final.gds $(TILE_NETLIST) $(TOP_ROOT)/scripts/top_scan_shift_sim.py
	mkdir -p $(TOP_SCAN_SIM)_cut
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(TOP_ECO)/6_final.v > $(TOP_SCAN_SIM)_cut/6_final.v
	if $(TOP_PYTHON) $(TOP_ROOT)/scripts/top_scan_shift_sim.py --netlist $(TOP_SCAN_SIM)_cut/6_final.v \
	     --tile-netlist $(TILE_NETLIST) --out $(TOP_SCAN_SIM)_cut > $(TOP_SCAN_SIM)_cut/result.txt; then \
	  echo "top_scan_shift_sim passed a netlist with a cut chain"; exit 1; \
	fi
	grep FAIL $(TOP_SCAN_SIM)_cut/result.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

top-picture: $(TOP_ECO)/6_final.gds
	$(TOP_PYTHON) $(TOP_ROOT)/scripts/layout_picture.py --gds $< --png $(TOP_ROOT)/runs/kvd_top_layout.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/kvd_top.toml --early $(TOP_BUILD)/placed.odb

# CI: through global placement and scan, then constraints, macros and supplies
ci-top: $(TOP_RESULTS)/3_3_place_gp.odb
	for mode in $(TOP_MODES); do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    MODE=$$mode MODE_SDC=$(TOP_ROOT)/constraints/kvd_top_$$mode.sdc DB_FILE=$< \
	    LIB_FILES='$$(SLOW_LIB_FILES)' REPORT_DIR=$(TOP_REPORTS) || exit 1; \
	done

# Whole sign-off of the top; the levels check reads the tile's own run
top-signoff: $(TOP_ECO)/6_final.gds
	signoff run signoff/kvd_top.toml -j $(TOP_CORES)

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Every level is built to its GDS, ECOs included, then each level's sign-off
# and the project's own checks run. All of them run whatever one gives, and
# the target fails at the end if any failed. Four groups run side by side:
# the two top scan simulations (about 50 minutes each, one thread), the
# tile's own checks, and the sign-off runs followed by the checks that read
# them. Each step leaves its log and exit code in SIGNOFF_LOGS.
SIGNOFF_JOBS  ?= 8
SIGNOFF_LOGS   = $(TOP_ROOT)/build/signoff_logs
SIGNOFF_STEPS  = tile-signoff top-signoff own-signoff test-own-signoff test-own-signoff-layout \
                 top-scan-sim test-top-scan-sim tile-scan-sim test-scan-sim tile-check \
                 tile-power-sources xprop-check columns-check
signoff_step   = { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).rc; }

signoff: $(TILE_GDS) $(TILE_NETLIST) $(TOP_ECO)/6_final.gds
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	set +e; \
	$(call signoff_step,top-scan-sim,$(MAKE) --no-print-directory top-scan-sim) & \
	$(call signoff_step,test-top-scan-sim,$(MAKE) --no-print-directory test-top-scan-sim) & \
	{ $(call signoff_step,tile-scan-sim,$(MAKE) --no-print-directory tile-scan-sim); \
	  $(call signoff_step,test-scan-sim,$(MAKE) --no-print-directory test-scan-sim); \
	  $(call signoff_step,tile-check,$(MAKE) --no-print-directory tile-check); \
	  $(call signoff_step,tile-power-sources,$(MAKE) --no-print-directory tile-power-sources); \
	  $(call signoff_step,xprop-check,$(TOP_PYTHON) scripts/xprop_check.py); \
	  $(call signoff_step,columns-check,$(TOP_PYTHON) scripts/columns_check.py); } & \
	{ $(call signoff_step,tile-signoff,signoff run signoff/kvd_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)); \
	  $(call signoff_step,top-signoff,signoff run signoff/kvd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)); \
	  $(call signoff_step,own-signoff,$(MAKE) --no-print-directory -k own-signoff); \
	  $(call signoff_step,test-own-signoff,$(MAKE) --no-print-directory test-own-signoff); \
	  $(call signoff_step,test-own-signoff-layout,$(MAKE) --no-print-directory test-own-signoff-layout); } & \
	wait; \
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  code=$$(cat $(SIGNOFF_LOGS)/$$step.rc 2>/dev/null || echo none); \
	  if [ "$$code" = 0 ]; then echo "pass  $$step"; \
	  else echo "FAIL  $$step (exit $$code, log $(SIGNOFF_LOGS)/$$step.log)"; status=1; fi; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | sed 's/^/      /'; \
	done; \
	exit $$status

top-clean:
	rm -rf $(TOP_BUILD)
