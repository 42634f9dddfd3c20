# ============================================================================
# own_checks.mk    Project's own sign-off scripts
# ============================================================================

TOP_SIGNOFF  ?= build/signoff/kvd_top
TILE_SIGNOFF ?= build/signoff/kvd_tile
OWN_CHECKS   ?= build/own_checks

.PHONY: own-signoff flat-timing clock-skew ir-per-tile power-ratio slvt-share broadcast-latency test-own-signoff \
        power-split

own-signoff: flat-timing clock-skew ir-per-tile power-ratio slvt-share broadcast-latency

flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-signoff $(TOP_SIGNOFF) --tile-signoff $(TILE_SIGNOFF) --out build/flat_timing --jobs 2

clock-skew: flat-timing
	$(PYTHON) scripts/clock_skew.py --flat-out build/flat_timing

ir-per-tile:
	$(PYTHON) scripts/ir_per_tile.py --top-signoff $(TOP_SIGNOFF) --tile-signoff $(TILE_SIGNOFF)

# The sign-off runs take the virus; the workload runs go outside build/signoff
power-ratio:
	signoff run signoff/kvd_tile.toml --only power -D workload=test=workload --out build/power_ratio/kvd_tile
	signoff run signoff/kvd_top.toml --only power -D workload=test=workload --out build/power_ratio/kvd_top
	$(PYTHON) scripts/power_ratio.py --tile-virus $(TILE_SIGNOFF) --tile-workload build/power_ratio/kvd_tile \
	  --top-virus $(TOP_SIGNOFF) --top-workload build/power_ratio/kvd_top

# Power by group on the power check's own inputs, with constant operands,
# no data activity and every data net switching in each cycle. A report,
# not a check: it runs after power-ratio, outside make signoff.
power-split:
	$(PYTHON) scripts/power_split.py --tile-virus $(TILE_SIGNOFF) --tile-workload build/power_ratio/kvd_tile \
	  --top-virus $(TOP_SIGNOFF) --top-workload build/power_ratio/kvd_top --out build/power_split

slvt-share:
	$(PYTHON) scripts/slvt_share.py --tile-netlist $(TILE_SIGNOFF)/layout/final.v --top-netlist $(TOP_SIGNOFF)/layout/final.v

broadcast-latency:
	$(PYTHON) scripts/broadcast_latency.py --netlist $(TOP_SIGNOFF)/layout/final.v

# Each script on its kept bad input must fail on the expected item
test-own-signoff:
	mkdir -p $(OWN_CHECKS)
	! $(PYTHON) scripts/slvt_share.py --tile-netlist tests/cases/slvt_heavy.v --top-netlist tests/cases/slvt_heavy.v > $(OWN_CHECKS)/slvt_share.txt
	grep -q "^FAIL  slvt/kvd_tile" $(OWN_CHECKS)/slvt_share.txt
	! $(PYTHON) scripts/ir_per_tile.py --top-signoff tests/cases/ir_per_tile/top --tile-signoff tests/cases/ir_per_tile/tile > $(OWN_CHECKS)/ir_per_tile.txt
	grep -q "^FAIL  u_tile_5/VDD" $(OWN_CHECKS)/ir_per_tile.txt
	! $(PYTHON) scripts/power_ratio.py --tile-virus tests/cases/power_ratio/tile_virus --tile-workload tests/cases/power_ratio/tile_workload \
	    --top-virus tests/cases/power_ratio/top_virus --top-workload tests/cases/power_ratio/top_workload > $(OWN_CHECKS)/power_ratio.txt
	grep -q "^FAIL  engine/ratio" $(OWN_CHECKS)/power_ratio.txt
	! $(PYTHON) scripts/clock_skew.py --flat-out tests/cases/clock_skew > $(OWN_CHECKS)/clock_skew.txt
	grep -q "^FAIL  skew/SS" $(OWN_CHECKS)/clock_skew.txt

test-own-signoff-layout:
	mkdir -p $(OWN_CHECKS)
	LIBS="$(ASAP7_SS) $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib" \
	  NETLIST_IN=$(TOP_SIGNOFF)/layout/final.v NETLIST_OUT=$(OWN_CHECKS)/skip_port.v \
	  sta -no_init -no_splash -exit tests/cases/broadcast_skip_port.tcl > $(OWN_CHECKS)/skip_port.log
	! $(PYTHON) scripts/broadcast_latency.py --netlist $(OWN_CHECKS)/skip_port.v > $(OWN_CHECKS)/broadcast_latency.txt
	grep -q "^FAIL  u_tile_3/lat_data .*lat_data\[17\] .* at 3" $(OWN_CHECKS)/broadcast_latency.txt
	! $(PYTHON) scripts/flat_timing.py --top-signoff $(TOP_SIGNOFF) --tile-signoff $(TILE_SIGNOFF) --modes func --corners SS \
	    --extra-sdc tests/cases/flat_timing_uncertainty.sdc --out $(OWN_CHECKS)/flat_timing > $(OWN_CHECKS)/flat_timing.txt
	grep -q "^FAIL  setup/func/SS" $(OWN_CHECKS)/flat_timing.txt
