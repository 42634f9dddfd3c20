# ------------------------------------------------------------------
# views.mk  Hand-off views of both signed-off levels
# ------------------------------------------------------------------

# Views are written from the databases and the extracted parasitics that
# the sign-off runs read, so make signoff (or both sign-off runs) comes
# first. Nothing here is committed.

VIEWS        := build/views
VIEW_CORNERS := SS TT FF
VIEW_SCRIPT  := flow/common/write_views.tcl
VIEW_RUN      = PLATFORM_DIR=$(ASAP7) $(OPENROAD) $(VIEW_SCRIPT)

# The kit's releases that sign-off reads; the kit holds a second SIMPLE
# release at FF, with the same cells
VIEW_KIT_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib \
                   SIMPLE_%_211120.lib.gz
view_kit_libs = $(foreach vt,$(ASAP7_VTS),$(foreach group,$(VIEW_KIT_GROUPS), \
                  $(ASAP7)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group))))
VIEW_SRAM_LIBS := $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib

# The sign-off runs' own copies of the databases, whose names their
# extracted parasitics use
VIEW_TILE_SO  := build/signoff/kvd_tile
VIEW_TOP_SO   := build/signoff/kvd_top
VIEW_TILE_DB  := $(VIEW_TILE_SO)/layout/final.odb
VIEW_TOP_DB   := $(VIEW_TOP_SO)/layout/final.odb

VIEW_TILE_FILES := kvd_tile.gds kvd_tile.lef kvd_tile.v \
                   $(foreach c,$(VIEW_CORNERS),kvd_tile_$(c).lib kvd_tile_$(c).spef) \
                   $(foreach m,func shift,kvd_tile_$(m).sdc)
VIEW_TOP_FILES  := kvd_top.gds kvd_top.lef kvd_top.v \
                   $(foreach c,$(VIEW_CORNERS),kvd_top_$(c).lib kvd_top_$(c).spef) \
                   $(foreach m,func mbist shift,kvd_top_$(m).sdc)

.PHONY: views check-views

views: $(addprefix $(VIEWS)/kvd_tile/,$(VIEW_TILE_FILES)) $(addprefix $(VIEWS)/kvd_top/,$(VIEW_TOP_FILES))

# ==================================================================
# Copies of the signed-off files
# ==================================================================

$(VIEWS)/kvd_tile/kvd_tile.gds: build/kvd_tile/eco/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/kvd_top/kvd_top.gds: build/kvd_top/eco/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/kvd_tile/kvd_tile.v: $(VIEW_TILE_SO)/layout/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/kvd_top/kvd_top.v: $(VIEW_TOP_SO)/layout/final.v
	mkdir -p $(@D)
	cp $< $@

# Sign-off's extraction divides by '|', since the flat cell names hold '/'.
# A Verilog reader keeps those names escaped, so the views divide by '/'
# and escape it inside names.
VIEW_SPEF_NAMES = sed -e 's|^\*DIVIDER .*|*DIVIDER /|' -e '/^\*DIVIDER/!s|/|\\/|g'

$(VIEWS)/kvd_tile/kvd_tile_%.spef: $(VIEW_TILE_SO)/parasitics/%.spef
	mkdir -p $(@D)
	$(VIEW_SPEF_NAMES) $< > $@

$(VIEWS)/kvd_top/kvd_top_%.spef: $(VIEW_TOP_SO)/parasitics/%.spef
	mkdir -p $(@D)
	$(VIEW_SPEF_NAMES) $< > $@

# The tile's abstract is the one that the top was built with
$(VIEWS)/kvd_tile/kvd_tile.lef: build/kvd_tile/views/kvd_tile.lef
	mkdir -p $(@D)
	cp $< $@

# ==================================================================
# Written views
# ==================================================================

# M1 to M7 are blocked whole. M8 and M9 carry the supply mesh, which the
# abstract gives as the VDD and VSS pins for the bumps.
$(VIEWS)/kvd_top/kvd_top.lef: $(VIEW_TOP_DB) $(VIEW_SCRIPT)
	mkdir -p $(@D)
	VIEW_KIND=lef VIEW_DB=$< VIEW_SUPPLY_LAYERS="M8 M9" VIEW_OUT=$@ $(VIEW_RUN) > $@.log

# Liberty from the views constraints, which leave out port drivers: the
# writer would count a clock port's driver into every arc.
$(VIEWS)/kvd_tile/kvd_tile_%.lib: $(VIEW_TILE_DB) $(VIEW_TILE_SO)/parasitics/%.spef $(VIEW_SCRIPT) \
                                  constraints/kvd_tile_views.sdc constraints/kvd_tile_common.sdc
	mkdir -p $(@D)
	VIEW_KIND=liberty VIEW_DB=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=constraints/kvd_tile_views.sdc \
	  VIEW_LIBS="$(call view_kit_libs,$*)" VIEW_CELL=kvd_tile VIEW_CORNER=$* VIEW_OUT=$@ $(VIEW_RUN) > $@.log

$(VIEWS)/kvd_top/kvd_top_%.lib: $(VIEW_TOP_DB) $(VIEW_TOP_SO)/parasitics/%.spef $(VIEWS)/kvd_tile/kvd_tile_%.lib \
                                $(VIEW_SCRIPT) constraints/kvd_top_views.sdc
	mkdir -p $(@D)
	VIEW_KIND=liberty VIEW_DB=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=constraints/kvd_top_views.sdc \
	  VIEW_LIBS="$(call view_kit_libs,$*) $(VIEW_SRAM_LIBS) $(word 3,$^)" VIEW_CELL=kvd_top VIEW_CORNER=$* \
	  VIEW_OUT=$@ $(VIEW_RUN) > $@.log

# Each mode's constraints, written out flat at the slow corner's parasitics
$(VIEWS)/kvd_tile/kvd_tile_%.sdc: $(VIEW_TILE_DB) $(VIEW_TILE_SO)/parasitics/SS.spef $(VIEW_SCRIPT) \
                                  constraints/kvd_tile_%.sdc constraints/kvd_tile_common.sdc
	mkdir -p $(@D)
	VIEW_KIND=sdc VIEW_DB=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=constraints/kvd_tile_$*.sdc \
	  VIEW_LIBS="$(call view_kit_libs,SS)" VIEW_OUT=$@ $(VIEW_RUN) > $@.log

$(VIEWS)/kvd_top/kvd_top_%.sdc: $(VIEW_TOP_DB) $(VIEW_TOP_SO)/parasitics/SS.spef $(VIEWS)/kvd_tile/kvd_tile_SS.lib \
                                $(VIEW_SCRIPT) constraints/kvd_top_%.sdc constraints/kvd_top_common.sdc
	mkdir -p $(@D)
	VIEW_KIND=sdc VIEW_DB=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=constraints/kvd_top_$*.sdc \
	  VIEW_LIBS="$(call view_kit_libs,SS) $(VIEW_SRAM_LIBS) $(word 3,$^)" VIEW_OUT=$@ $(VIEW_RUN) > $@.log

# ==================================================================
# Check as integration reads them
# ==================================================================

check-views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS)

# ==================================================================
# Deliverables of the statement of work
# ==================================================================

# The signed-off databases, the virus activity that the power and IR
# checks read, the IR reports with the drop at every tile placement, and
# the MBIST runs of the gate-level simulation on the top's final netlist
DELIVERABLES := build/deliverables

.PHONY: deliverables

deliverables:
	rm -rf $(DELIVERABLES)
	mkdir -p $(DELIVERABLES)/databases $(DELIVERABLES)/activity $(DELIVERABLES)/ir $(DELIVERABLES)/mbist
	cp build/kvd_tile/eco/6_final.odb $(DELIVERABLES)/databases/kvd_tile.odb
	cp build/kvd_top/eco/6_final.odb $(DELIVERABLES)/databases/kvd_top.odb
	for level in kvd_tile kvd_top; do \
	  cp build/signoff/$$level/activity/activity.tcl $(DELIVERABLES)/activity/$${level}_virus.tcl; \
	  for rail in VDD VSS; do \
	    cp build/signoff/$$level/ir/$$rail.voltage.csv $(DELIVERABLES)/ir/$${level}_$$rail.voltage.csv; \
	  done; \
	done
	$(PYTHON) scripts/ir_excerpt.py --signoff $(VIEW_TILE_SO) $(VIEW_TOP_SO) > $(DELIVERABLES)/ir/worst_points.txt
	$(PYTHON) scripts/ir_per_tile.py --top-signoff $(VIEW_TOP_SO) --tile-signoff $(VIEW_TILE_SO) \
	  > $(DELIVERABLES)/ir/tile_placements.txt
	cp $(VIEW_TOP_SO)/gatesim/final/run.test=mbist_*.log $(DELIVERABLES)/mbist/
	for log in $(DELIVERABLES)/mbist/*.log; do \
	  grep -q "BENCH PASS" $$log || { echo "no BENCH PASS in $$log"; exit 1; }; \
	done
	ls -R $(DELIVERABLES)
