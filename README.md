# Agrigento-KVD

Agrigento-KVD is the multi-head latent attention KV decompressor of an LLM
inference accelerator. It multiplies eight-token batches of 512-element FP8
(E4M3) latents by an FP8 up-projection slice and returns BF16 keys and values,
one batch every 256 cycles at 0.9 GHz. It is built in ASAP7 as a top level
(`kvd_top`, ten SRAM macros in a central spine, 300 x 450 um) around one
hardened tile (`kvd_tile`, three output columns, 101.7 x 103.7 um) placed
eight times.

<img src="runs/kvd_top_layout.png" width="300" alt="Routed kvd_top, 300 x 450 um">

*The routed top: eight tiles, the SRAM spine between them.*

The design signed off at both levels is the one of commit 1b1c094: `signoff run signoff/kvd_tile.toml` says SIGNOFF
PASS in run `tile-so5` (27 checks) and `signoff run signoff/kvd_top.toml`
in run `top-so6` (30 checks). The outline goals of RTL freeze, added to the
limits since, pass in a placement run on the same databases (`signoff run
--only placement,goals`: tile 10,548 um2 against at most 10,548, top
135,000 um2 against at most 135,000). The design is **not signed
off** as a whole, because one of the project's own checks fails: the power
virus reaches 1.313 times the sustained workload's standard-cell power,
against at least 1.4. That miss stands in `signoff/pending` with its figure
and cause. The following table gives each target against its latest
measured figure and the run that made it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns, no negative slack in any mode | tile: setup +113.2 ps SS, hold +9.0 ps FF, shift +6,476 ps (sign-off, pass); top: setup +36.3 ps, hold +5.8 ps at FF (a stream-input port path), shift +5,365 ps, over every mode and corner (sign-off, pass) | `tile-so4`, `top-so5`, repeated by `tile-so5`, `top-so6` |
| Flat timing across both levels | no negative slack, func, mbist and shift at SS and FF | setup +33.4 ps SS, hold +18.4 ps SS and +8.2 ps FF in every mode, both netlists with each tile's parasitics by its instance path (18 items pass) | `scripts/flat_timing.py` on `top-so6`, `tile-so5` (run `top-own2`) |
| Tile clock insertion | reported for the top's balance | 264.4 ps mean at SS (239.7 to 281.5), 165.2 ps at FF | tile ECO stage report |
| SRAM clock lead | about 40 ps ahead of the launching registers at every corner | 32.7 to 45.8 ps at FF, 37.9 to 55.3 ps at SS; 8 of 868 SRAM input pins behind 9 hold cells | `top_eco_3` |
| Throughput | one batch every 256 cycles | 256 cycles between `m_out_tlast` beats (sign-off goal, pass) | `top-so5` |
| Broadcast latency | at most 5 cycles from the SRAM read | 5: four spine flip-flops on every path from the SRAM outputs to the 183 input bits of each of the 8 tiles, then the tile's input register (34 items pass) | `scripts/broadcast_latency.py` on `top-so6` (run `top-own2`) |
| Tile utilization and outline | 58% at floorplan, near square | 58.0%, 101.736 x 103.680 um | `tile-p6` |
| Outline goals | tile at most 10,548 um2, top at most 135,000 um2 | 10,548 um2 and 135,000 um2 (pass) | `signoff run --only placement,goals` on `tile-so5`, `top-so6` databases |
| Top outline | multiples of 50 um | 300 x 450 um | `top_place_5`, `scripts/check_top_floorplan.py` |
| Channels between tiles | at most 12 um | 8.256 um | `top_place_5` |
| SLVT share | at most 32% of cells | 0.00%: 2 of 403,925 cells (tile 0 of 47,679, top 2 of 22,493) (pass) | `scripts/slvt_share.py` on `tile-so5`, `top-so6` |
| Skew across the hierarchy | at most 100 ps | 49.0 ps at SS and 45.5 ps at FF over 49,766 registers, tile registers included, flat across both levels from sign-off parasitics (pass) | `scripts/clock_skew.py` on `top-so6` (run `top-own2`) |
| Static IR drop | 3% per rail at 1.25 x virus power | at every tile placement, top and tile drop added at 1.25 x virus: at most 1.49% on VDD (u_tile_4) and 1.23% on VSS (u_tile_0) (pass); top alone 1.27% VDD and 1.17% VSS at 1.0 x virus (337.4 mW, tiles at 28.41 mW) against its 1.6% share; tile alone 0.181% VDD and 0.141% VSS against 0.8% | `scripts/ir_per_tile.py` (run `top-own2`), `top-so6`, `tile-so5` |
| DRC, LVS, routing | no marker, no open or short | tile: pass; top: pass | `tile-so4`, `top-so5` |
| Clock slew | at most 60 ps at TT | tile 55.5 ps; top 31.4 ps (pass) | `tile-so4`, `top-so5` |
| Signal slew | within the kit's limits | top 312.1 ps at worst (u_wgt_path_5/_215_/Y, pass); one INVx1 at 328.4 ps moved to LVT by the ECO stage's swap step | `top-so5`, `top_eco_3` |
| Virus against workload power | at least 1.4 | 1.313: virus 251.4 mW against workload 191.5 mW of standard-cell power over the compute phase, top and 8 tiles (tile 1.314, top 1.304) (fail: with no data activity the tile draws 40.5% and the top 68.7% of its workload power, mostly clock buffers and flip-flop clock pins; ceiling 2.682 with every data net switching, `make power-split`; with smaller clock buffers the routed engine reached 1.354, runs `tile-so7`, `top-so7`, whose top is not signed off) | `scripts/power_ratio.py` on `tile-so5`, `top-so6` (run `top-own2`) |
| MBIST | passes on the final netlist | passes: bench runs `mbist_pass`, `mbist_fault` and `mbist_layer` on the top's final netlist from four starts (gatesim 24 of 24) | `top-so5` |
| Scan | every chain shifts on the final netlist | tile: 2 chains (2,734 and 2,733 flops); top: 17 chains, 49,915 scan flops, each pattern out after as many cycles as the chain has flops (longest 3,111), on the final netlists (pass; with one scan input tied low it fails on that chain, as it must) | `scripts/scan_shift_sim.py`, `scripts/top_scan_shift_sim.py` on `tile-so5`, `top_eco_4` |
| Cells | tile 27,000, top 16,000, total 232,000 (estimates) | tile 47,679 routed; top 22,493 placed after the ECO stage (3,600.6 um2); engine 403,925 | `tile-so4`, `top-so5` |
| Bench | every run passes | 12 of 12 (power virus of twelve batches); top mutants 29 of 30 and 20 of 20; tile mutants 29 of 30 and 19 of 20; coverage 100% of 568 lines and 210 branches | `top-so5`, `tile-so4` |

`COLUMNS` is 3 because three columns come nearest the cell estimates
(*Agrigento-KVD engine specification*, section 1.1), so the engine returns 24
outputs per token. Every open sign-off item is listed with its figure in
`signoff/pending`.

## Closed and open

The power ratio was measured at its cause (`make power-split`, record
`runs/power_ratio_1.rst`). With no data activity the tile still draws 8.76
of its 21.62 mW workload power (clock buffers 3.15 mW, clock wires and pins
1.64 mW, flip-flops 3.94 mW), and the top 12.75 of 18.56 mW. With every data
net switching in every cycle the engine would reach 2.682 times the
workload, so the limit lies inside what the netlists allow. Two attempts
followed:

- Stimulus: free codes for even and odd tokens, screened from the reference
  model, gave the tile 28.21 and 27.66 mW against the present virus's 28.41
  mW, so the complement pairs stay.
- Design: the tree builder had built every clock tree of `BUFx24` (4.67 mW
  of the tile's workload). Trees of `BUFx8` and `BUFx12f` raised the routed
  tile's ratio from 1.314 to 1.354 with every tile check passing (run
  `tile-so6`), but the top built with them failed two electrical items
  (run `top-so7`: one port input slew 0.6 ps over its 320 ps limit, and
  `scan_out[16]` without a port buffer).

The trees are in the flow again since commit 8fa120f, together with two
port repairs in the top's ECO rounds aimed at those two items
(`flow/top/eco_ports.tcl`): every output whose driver is not a buffer of
its own gets one, and stream inputs are taken 10 ps below the slew limit,
with one more round for the ports alone where one is still over it. So the
flow of this checkout is **not** the flow of the signed-off databases, and
its top has not been signed off. The port repairs have run on a small
hand-placed case in CI (`scripts/test_eco_ports.tcl`), not yet on a routed
top. The one-command run of the present flow (commit 8fa120f, record
`runs/make_signoff_2.rst`) ran on a machine on which every stage took about
twice as long as before: it needs about 9 h there, longer than a working
session, and had reached the first ECO round of the top when this was
written. That round showed a fault of the port repair as first written:
it left alone stream inputs whose loads already stand at the spine edge,
three of which were 36 to 62 ps over the slew limit. The rule now gives
them their repeater too, so that their wires are routed again, as the
rounds of `make_signoff_1` did. Its
tile, signed off beside it, says SIGNOFF PASS with 27 checks and every
figure of run `tile-so7` (run `tile-so8`: setup +114.3 ps SS, hold +8.5 ps
FF, virus 25.849 mW).

`make signoff` ran as one command from a clean checkout of commit 16ba03d,
the design with the new trees (record `runs/make_signoff_1.rst`): the tile
said SIGNOFF PASS (`tile-so7`, 27 checks) and the top SIGNOFF FAIL on
`electrical` alone (`top-so7`), and the own checks all passed but the
power ratio, which reached 1.354 for the engine. The run took about 4 h 15
min. A one-command run of the signed-off design of commit
1b1c094 has not been made.

Open besides: the power ratio, the top with the new trees and its port
repairs (not yet routed or signed off), the Liberty views' minimum
clock-to-output at three output ports (21 to 28 ps long,
`signoff/pending`), and the tile mutants 14 and 98 that the bench cannot
reach. The ECO stages of both levels now share their round steps
(`flow/common/eco_round.tcl`); given violations on the routed tile (a
period 140 ps shorter), the tile's stage stops in setup repair with
RSZ-0074, as a third round did at the top, so its repair path is open (it
has had nothing to repair in every run of the flow).

## Hand-off views and deliverables

| Command | Where | What |
|---|---|---|
| `make views` | `build/views/kvd_tile/`, `build/views/kvd_top/` | GDS, LEF (top: M1 to M7 blocked, the M8 and M9 mesh as its supply pins), Liberty at SS, TT and FF written one corner a session, netlist, SPEF at each corner, SDC of each mode, all from the sign-off runs' databases |
| `make check-views` | console | the views read in OpenSTA and OpenROAD, and seven port paths of the top's Liberty against its netlist with parasitics: 13 items pass on the `top-so6` data, 3 fail (minimum clock-to-output 21 to 28 ps long) |
| `make deliverables` | `build/deliverables/` | both signed-off databases, the virus activity of both levels, the IR voltage files with the worst points and the drop at every tile placement, and the MBIST runs `mbist_pass`, `mbist_fault` and `mbist_layer` of the gate-level simulation on the top's final netlist (each must print BENCH PASS) |

On the `top-so6` and `tile-so5` data the deliverables hold twelve MBIST logs
that pass, and the drop at every tile placement is at most 1.49% on VDD and
1.23% on VSS at 1.25 x virus. The chip team's notes are
`doc/integration_notes.rst`.

## RTL freeze

The RTL is frozen at commit 93714b0, its last change. The full sign-off
runs of both levels (`tile-so3`, `top-so1`, and since then `tile-so4`,
`top-so5`) called for no RTL change: their misses lay in the layout, and the two equivalence items on the tiles' scan
inputs were a configuration matter (the scan inputs act only while
`scan_en` is 1). A later RTL change needs a reason from a report, a review
or a failing test, named in its commit. Coverage (100% of lines and
branches, bar 90%) is measured in CI by `.ci/run`.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, numerics, schedule, clocks, modes, MBIST, floorplan, power, sizes |
| doc/interface.rst | ports, ring registers, ordering and outcomes |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/tile_implementation_notes.rst | tile flow, floorplan, grid and partition budgets |
| doc/top_implementation_notes.rst | top flow, floorplan, grid, bumps and budgets |
| doc/signoff_scripts.rst | the project's own sign-off scripts |
| doc/integration_notes.rst | bumps, pins, clocks, resets, budgets, scan, MBIST and IR for the chip team |
| runs/ | table of runs (runs/runs.csv) and a record of each run that decided something |

## Tools

The project's sign-off is the machine's `signoff` command: only
`SIGNOFF PASS` at every level is signed off. The project also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
Python 3 with numpy and pytest.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: model tests, bench, mutants and coverage, own simulations, tile flow through global placement, floorplan checks, early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-eco`, `make top-eco` | a level to its routed and repaired database and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks, four groups side by side (logs and exit codes in `build/signoff_logs/`, a pass or FAIL line for each step at the end); `SIGNOFF_RECORD=--record` records the figures after a change that moves them |
| `make power-split` | power by group of both levels with constant operands, the floor and the ceiling |
| `make views`, `make check-views`, `make deliverables` | the hand-off views, their check and the deliverables |
| `python3 model/gen_vectors.py` | regenerates the testbench data from the reference model |

Make `build/` a link to a folder outside the checkout before a long run.
