# ------------------------------------------------------------------
# Makefile  Agrigento-KVD implementation and CI targets
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

PYTHON          ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD        ?= openroad -no_init -no_splash -exit
OPENROAD_PYTHON ?= openroad -python -exit

include flow/common/dont_use.mk
include flow/tile/files.mk

# ==================================================================
# Kit views for the project's own scripts
# ==================================================================

ASAP7     := $(FLOW_HOME)/platforms/asap7
ASAP7_VTS := LVT RVT SLVT
ASAP7_LEF := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_SS  := $(foreach vt,$(ASAP7_VTS),$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))

.PHONY: help
help:
	@echo "kvd_tile: tile-synth tile-floorplan tile-place tile-check tile-early ci-tile tile-clean"
	@echo "          tile-cts tile-route tile-final tile-eco tile-views tile-scan-sim tile-picture"
	@echo "          tile-power-sources tile-signoff test-scan-sim"
	@echo "kvd_top:  top-synth top-place top-cts top-grt top-route top-final top-eco top-signoff"
	@echo "both:     signoff own-signoff power-split views check-views"

# ==================================================================
# kvd_tile
# ==================================================================

TILE_BUILD    := build/kvd_tile
TILE_RESULTS  := $(TILE_BUILD)/results
TILE_REPORTS  := $(TILE_BUILD)/reports
TILE_ECO      := $(TILE_BUILD)/eco
TILE_VIEWS    := $(TILE_BUILD)/views
TILE_CONFIG   := flow/tile/config.mk
TILE_LAYOUT   := flow/tile/layout.mk
TILE_CTS      := flow/tile/cts.mk flow/common/set_rc.tcl
TILE_ROUTE    := flow/tile/route.mk
TILE_SETTINGS := $(TILE_CONFIG) flow/tile/files.mk flow/common/asap7.mk flow/common/dont_use.mk
TILE_SDC      := constraints/kvd_tile_flow.sdc constraints/kvd_tile_func.sdc \
                 constraints/kvd_tile_shift.sdc constraints/kvd_tile_common.sdc
# Results repeat only at a fixed thread count, so it is pinned here. The tile
# builds alone in make signoff, so it takes most of the machine's 15 cores.
TILE_CORES    ?= 12

# Synthesis has its own list, later stages the kit's
TILE_SYNTH_DONT_USE ?= $(DONT_USE_SYNTHESIS)
TILE_DONT_USE        = $(DONT_USE_ASAP7)

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
              WORK_HOME=$(abspath $(TILE_BUILD)) \
              RESULTS_DIR=$(abspath $(TILE_RESULTS)) \
              REPORTS_DIR=$(abspath $(TILE_REPORTS)) \
              LOG_DIR=$(abspath $(TILE_BUILD))/logs \
              OBJECTS_DIR=$(abspath $(TILE_BUILD))/objects \
              NUM_CORES=$(TILE_CORES) \
              DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_VIEW_FILES := kvd_tile.lef kvd_tile_slow.lib kvd_tile_typical.lib kvd_tile_fast.lib \
                   kvd_tile.v kvd_tile.spef

# The ECO stage runs the flow's last steps again in a folder of its own
TILE_ECO_ORFS = $(TILE_ORFS) RESULTS_DIR=$(abspath $(TILE_ECO)) \
                  REPORTS_DIR=$(abspath $(TILE_ECO))/reports LOG_DIR=$(abspath $(TILE_ECO))/logs

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early ci-tile tile-clean
.PHONY: tile-cts tile-route tile-final tile-eco tile-views tile-abstract tile-scan-sim tile-signoff \
        tile-picture

tile-synth:     $(TILE_REPORTS)/synth_cells.txt
tile-floorplan: $(TILE_REPORTS)/floorplan_cells.txt
tile-place:     $(TILE_REPORTS)/floorplan_cells.txt $(TILE_REPORTS)/place_cells.txt $(TILE_REPORTS)/place_timing_func.txt \
                $(TILE_REPORTS)/place_timing_shift.txt
tile-cts:       $(TILE_REPORTS)/cts_timing.txt
tile-route:     $(TILE_RESULTS)/5_route.odb
tile-final:     $(TILE_RESULTS)/6_final.gds $(TILE_REPORTS)/final_timing.txt
tile-eco:       $(TILE_ECO)/6_final.gds $(TILE_ECO)/reports/eco_timing.txt
tile-views:     tile-abstract

# Synthesis
$(TILE_RESULTS)/1_2_yosys.v: TILE_DONT_USE = $(TILE_SYNTH_DONT_USE)
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_RTL) $(TILE_SETTINGS)
	$(TILE_ORFS) do-yosys-canonicalize do-yosys

# The SDC is copied in again here, so that a constraint change
# restarts the flow after Yosys rather than before it.
$(TILE_RESULTS)/1_synth.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_SDC)
	cp constraints/kvd_tile_flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth

# Floorplan
$(TILE_BUILD)/cells.tsv: $(TILE_RESULTS)/1_synth.odb flow/common/cell_list.tcl
	DB_FILE=$< CELL_LIST=$@ PLATFORM_DIR=$(ASAP7) LIB_FILES='$(ASAP7_SS)' \
	  $(OPENROAD) flow/common/cell_list.tcl

$(TILE_BUILD)/floorplan.json: $(TILE_BUILD)/cells.tsv flow/tile_floorplan.py
	$(PYTHON) flow/tile_floorplan.py --cells $< --lef $(ASAP7_LEF) --out $(TILE_BUILD)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/floorplan.json $(TILE_LAYOUT) \
                                 flow/tile/post_floorplan.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl
	$(TILE_ORFS) do-floorplan

# Placement
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_LAYOUT) flow/common/global_connect.tcl
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_LAYOUT) flow/common/global_connect.tcl
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_CTS) flow/tile/post_cts.tcl \
                           constraints/kvd_tile_flow.sdc constraints/kvd_tile_common.sdc
	$(TILE_ORFS) do-4_1_cts do-4_cts

# Global route. Detailed routing starts only from a global route
# without overflow (global_route stops on any) and near closure.
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_ROUTE)
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_REPORTS)/grt_timing.txt flow/tile/pre_route.tcl
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database and GDS
$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds &: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO on the routed database, then the final steps again
$(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.gds &: $(TILE_RESULTS)/6_final.odb flow/tile/eco.tcl \
                                                  flow/common/eco_round.tcl constraints/kvd_tile_flow.sdc
	mkdir -p $(TILE_ECO)/logs $(TILE_ECO)/reports
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_INPUT=$(abspath $(TILE_RESULTS))/6_final.odb ECO_DIR=$(abspath $(TILE_ECO)) \
	  ECO_SIGNOFF=$(CURDIR)/build/signoff/kvd_tile
	$(TILE_ECO_ORFS) do-6_report do-gds

# Views for the top, one session a corner. flow/top/top.mk builds
# the copies in results/ through tile-abstract.
$(TILE_VIEWS)/kvd_tile.lef: $(TILE_ECO)/6_final.odb flow/tile/write_abstract.tcl
	mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/write_abstract.tcl RUN_LOG_NAME_STEM=views_lef \
	  VIEW_DB=$(abspath $<) VIEW_LEF=$(abspath $@)

$(TILE_VIEWS)/kvd_tile_%.lib: $(TILE_ECO)/6_final.odb constraints/kvd_tile_views.sdc \
                              constraints/kvd_tile_common.sdc flow/tile/write_timing_view.tcl
	mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/write_timing_view.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_CORNER=$* VIEW_DB=$(abspath $<) VIEW_SPEF=$(abspath $(TILE_ECO))/6_final.spef \
	  VIEW_LIB=$(abspath $@) VIEW_SDC=$(CURDIR)/constraints/kvd_tile_views.sdc

$(TILE_VIEWS)/kvd_tile.v $(TILE_VIEWS)/kvd_tile.spef &: $(TILE_ECO)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_ECO)/6_final.v $(TILE_VIEWS)/kvd_tile.v
	cp $(TILE_ECO)/6_final.spef $(TILE_VIEWS)/kvd_tile.spef

tile-abstract: $(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES))
	cp $(addprefix $(TILE_VIEWS)/,kvd_tile.lef kvd_tile_slow.lib kvd_tile_typical.lib kvd_tile_fast.lib) \
	  $(TILE_RESULTS)/

# Reports
$(TILE_REPORTS)/cts_timing.txt: $(TILE_RESULTS)/4_cts.odb flow/tile/stage_report.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/stage_report.tcl RUN_LOG_NAME_STEM=cts_timing \
	  DB_FILE=$(abspath $<) MODE_SDC=$(CURDIR)/constraints/kvd_tile_flow.sdc PARASITICS=placement \
	  STAGE=cts MODE=flow > $@
	grep -E "worst slack|insertion|violations" $@

$(TILE_REPORTS)/grt_timing.txt: $(TILE_RESULTS)/5_1_grt.odb flow/tile/stage_report.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/stage_report.tcl RUN_LOG_NAME_STEM=grt_timing \
	  DB_FILE=$(abspath $<) MODE_SDC=$(CURDIR)/constraints/kvd_tile_flow.sdc PARASITICS=global_routing \
	  STAGE=grt MODE=flow GATE_SETUP_PS=15 GATE_HOLD_PS=5 > $@
	grep -E "worst slack|insertion|violations" $@

$(TILE_REPORTS)/final_timing.txt: $(TILE_RESULTS)/6_final.odb flow/tile/stage_report.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/stage_report.tcl RUN_LOG_NAME_STEM=final_timing \
	  DB_FILE=$(abspath $<) MODE_SDC=$(CURDIR)/constraints/kvd_tile_flow.sdc \
	  PARASITICS=$(abspath $(TILE_RESULTS))/6_final.spef STAGE=final MODE=flow > $@
	grep -E "worst slack|insertion|violations" $@

$(TILE_ECO)/reports/eco_timing.txt: $(TILE_ECO)/6_final.odb flow/tile/stage_report.tcl
	for mode in func shift; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/stage_report.tcl RUN_LOG_NAME_STEM=eco_timing_$$mode \
	    DB_FILE=$(abspath $<) MODE_SDC=$(CURDIR)/constraints/kvd_tile_$$mode.sdc \
	    PARASITICS=$(abspath $(TILE_ECO))/6_final.spef STAGE=eco MODE=$$mode; \
	done > $@
	grep -E "worst slack|insertion|violations" $@

$(TILE_REPORTS)/synth_cells.txt: $(TILE_RESULTS)/1_synth.odb flow/common/cell_report.tcl
$(TILE_REPORTS)/floorplan_cells.txt: $(TILE_RESULTS)/2_floorplan.odb flow/common/cell_report.tcl
$(TILE_REPORTS)/place_cells.txt: $(TILE_RESULTS)/3_place.odb flow/common/cell_report.tcl
$(TILE_REPORTS)/%_cells.txt:
	DB_FILE=$(word 1,$^) $(OPENROAD) flow/common/cell_report.tcl | tee $@

$(TILE_REPORTS)/place_timing_%.txt: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/common/mode_timing.tcl
	MODE=$* MODE_SDC=constraints/kvd_tile_$*.sdc DB_FILE=$< LIB_FILES='$(ASAP7_SS)' \
	  PLATFORM_DIR=$(ASAP7) $(OPENROAD) flow/common/mode_timing.tcl > $@
	grep -E '^mode ' $@

# Floorplan and scan targets of the placed tile
tile-check: $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/floorplan.json
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $< \
	  --floorplan $(TILE_BUILD)/floorplan.json --settings $(TILE_LAYOUT)

# CI: through global placement, then constraints, supplies and floorplan
ci-tile: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_BUILD)/floorplan.json
	for mode in func shift; do \
	  MODE=$$mode MODE_SDC=constraints/kvd_tile_$$mode.sdc DB_FILE=$< LIB_FILES='$(ASAP7_SS)' \
	    PLATFORM_DIR=$(ASAP7) REPORT_DIR=$(TILE_REPORTS) $(OPENROAD) flow/common/ci_check.tcl; \
	done
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $< \
	  --floorplan $(TILE_BUILD)/floorplan.json --settings $(TILE_LAYOUT)
	$(MAKE) --no-print-directory test-check-floorplan

# The check must fail on a tile flow that routes above M6.
.PHONY: test-check-floorplan
test-check-floorplan: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_BUILD)/floorplan.json
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $< \
	     --floorplan $(TILE_BUILD)/floorplan.json \
	     --settings $(TILE_LAYOUT) tests/cases/tile_routing_m7.mk > $(TILE_REPORTS)/check_m7.txt; then \
	  echo "check_floorplan passed a tile flow that routes on M7"; exit 1; \
	fi
	grep -q "MAX_ROUTING_LAYER is 'M7'" $(TILE_REPORTS)/check_m7.txt
	echo "check_floorplan rejects tests/cases/tile_routing_m7.mk"

# Scan shift through both chains of the final netlist
TILE_SCAN_SIM := $(TILE_BUILD)/scan_sim

tile-scan-sim: $(TILE_ECO)/6_final.gds scripts/scan_shift_sim.py
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(TILE_ECO)/6_final.v --out $(TILE_SCAN_SIM)

# The simulation must fail on a netlist whose first scan input is tied
# low, which cuts chain 0.
.PHONY: test-scan-sim
test-scan-sim: $(TILE_ECO)/6_final.gds scripts/scan_shift_sim.py
	mkdir -p $(TILE_SCAN_SIM)_cut
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(TILE_ECO)/6_final.v > $(TILE_SCAN_SIM)_cut/6_final.v
	if $(PYTHON) scripts/scan_shift_sim.py --netlist $(TILE_SCAN_SIM)_cut/6_final.v \
	     --out $(TILE_SCAN_SIM)_cut > $(TILE_SCAN_SIM)_cut/result.txt; then \
	  echo "scan_shift_sim passed a netlist with a cut chain"; exit 1; \
	fi
	grep FAIL $(TILE_SCAN_SIM)_cut/result.txt

# Supply sources of the sign-off configuration against the top's M7
# straps, as the top's floorplan generator places them for this tile
.PHONY: tile-power-sources
tile-power-sources: $(TILE_VIEWS)/kvd_tile.lef $(TILE_BUILD)/floorplan.json
	$(PYTHON) flow/top_floorplan.py --tile-lef $(TILE_VIEWS)/kvd_tile.lef \
	  --tile-floorplan $(TILE_BUILD)/floorplan.json --out $(TILE_BUILD)/top_floorplan
	$(PYTHON) scripts/tile_power_sources.py --tile-floorplan $(TILE_BUILD)/floorplan.json \
	  --top-floorplan $(TILE_BUILD)/top_floorplan/floorplan.json --check signoff/kvd_tile_impl.toml

# Layout picture for the run records
tile-picture: $(TILE_ECO)/6_final.gds scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --gds $< --png runs/kvd_tile_layout.png

# Whole sign-off of the tile
tile-signoff: $(TILE_ECO)/6_final.gds
	signoff run signoff/kvd_tile.toml -j $(TILE_CORES)

# Sign-off's constraint and tap checks on the placed tile
tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/kvd_tile.toml --early $<

tile-clean:
	rm -rf $(TILE_BUILD)

# ==================================================================
# Top level
# ==================================================================

-include flow/top/top.mk
include flow/ci.mk
include scripts/own_checks.mk
include flow/views.mk
