# Agrigento-KVD

Agrigento-KVD is the multi-head latent attention KV decompressor of an LLM
inference accelerator. It multiplies eight-token batches of 512-element FP8
(E4M3) latents by an FP8 up-projection slice and returns BF16 keys and values,
one batch every 256 cycles at 0.9 GHz. It is built in ASAP7 as a top level
(`kvd_top`, ten SRAM macros in a central spine, 300 x 450 um) around one
hardened tile (`kvd_tile`, three output columns, 101.7 x 103.7 um) placed
eight times.

<img src="runs/kvd_top_layout.png" width="300" alt="Routed kvd_top, 300 x 450 um">

*The routed top after the MBIST mend (run `top_eco_p3`): eight tiles, the SRAM spine between them.*

Both levels of this checkout say SIGNOFF PASS. The tile: `signoff run
signoff/kvd_tile.toml` in run `tile-so9` (27 checks), built by `make
tile-views` at commit 374719d, with every figure equal to `tile-so8`'s.
The top, whose own logic has been mended in its MBIST entry and result
crossing (see "RTL freeze"): built by `make top-eco` on that tile, then
`signoff run signoff/kvd_top.toml` in run `top-so9` (29 checks) at commit
f567e2d (record `runs/mbist_mend_1.rst`). The project's own scripts ran on
both runs' data (run `top-own4`) and pass but the power ratio (1.354
against at least 1.4, listed in `signoff/pending`), so the design is **not
signed off** as a whole. The mended top was built again by the flow, not
changed by an ECO of the earlier top, so no ECO script or metal patch of
that top is left unused in the tree. The following table gives each target
against its latest measured figure and the run that made it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns, no negative slack in any mode | tile: setup +114.3 ps SS, hold +8.5 ps FF, shift +6,455.5 ps (sign-off, pass); top: setup +48.8 ps SS (`s_lat_tdata[113]`), hold +25.3 ps SS and +6.8 ps FF (`s_lat_tdata[91]`), all on stream-input port paths, shift +5,287.3 ps, over every mode and corner (sign-off, pass) | `tile-so9`, `top-so9` |
| Flat timing across both levels | no negative slack, func, mbist and shift at SS and FF | setup +38.7 ps SS, hold +24.3 ps SS and +1.1 ps FF in every mode (the FF hold from `u_broadcast/g_port[0].data[89]` into `u_tile_0/latent[89]`), both netlists with each tile's parasitics by its instance path (18 items pass) | `scripts/flat_timing.py` on `top-so9`, `tile-so9` (run `top-own4`) |
| Tile clock insertion | reported for the top's balance | 246.0 ps mean at SS, 149.2 ps at FF | `tile-so8`, equal in `tile-so9` |
| SRAM clock lead | about 40 ps ahead of the launching registers at every corner | 21.0 to 58.4 ps at FF, 33.4 to 78.6 ps at SS; 64 of 868 SRAM input pins behind 73 hold buffers | `top_eco_p3` |
| Throughput | one batch every 256 cycles | 256 cycles between `m_out_tlast` beats (sign-off goal, pass) | `top-so9` |
| Broadcast latency | at most 5 cycles from the SRAM read | 5: four spine flip-flops on every path from the SRAM outputs to the 183 input bits of each of the 8 tiles, then the tile's input register (34 items pass) | `scripts/broadcast_latency.py` on `top-so9` (run `top-own4`) |
| Tile utilization and outline | 58% at floorplan, near square | 58.0%, 101.736 x 103.680 um | `tile-p6` |
| Outline goals | tile at most 10,548 um2, top at most 135,000 um2 | tile 10,548 um2 and top 135,000 um2 (both goals pass) | `tile-so9`, `top-so9` |
| Top outline | multiples of 50 um | 300 x 450 um | `top_place_5`, `scripts/check_top_floorplan.py` |
| Channels between tiles | at most 12 um | 8.256 um | `top_place_5` |
| SLVT share | at most 32% of cells | 0.00%: 2 of 401,608 cells (tile 0 of 47,370, top 2 of 22,648) (pass) | `scripts/slvt_share.py` on `tile-so9`, `top-so9` (run `top-own4`) |
| Skew across the hierarchy | at most 100 ps | 61.4 ps at SS and 60.8 ps at FF over 49,768 registers, tile registers included, flat across both levels from sign-off parasitics (pass) | `scripts/clock_skew.py` on `top-so9` (run `top-own4`) |
| Static IR drop | 3% per rail at 1.25 x virus power | at every tile placement, top and tile drop added at 1.25 x virus: at most 1.34% on VDD (u_tile_4) and 1.10% on VSS (u_tile_0) (pass); top alone 1.26% VDD and 1.34% VSS at 1.0 x virus (314.5 mW, tiles at 25.85 mW) against its 1.6% share; tile alone 0.147% VDD and 0.116% VSS against 0.8% | `scripts/ir_per_tile.py` (run `top-own4`), `top-so9`, `tile-so9` |
| DRC, LVS, routing | no marker, no open or short | tile: pass; top: pass | `tile-so9`, `top-so9` |
| Clock slew | at most 60 ps at TT | tile 51.7 ps; top 55.1 ps (pass) | `tile-so9`, `top-so9` |
| Signal slew | within the kit's limits | tile 276.3 ps, top 316.5 ps at worst, against 320 ps; every port behind a buffer of its own (pass) | `tile-so9`, `top-so9` |
| Virus against workload power | at least 1.4 | 1.354: virus 228.6 mW against workload 168.8 mW of standard-cell power over the compute phase, top and 8 tiles (tile 1.354, top 1.360) (fail: with no data activity the tile draws 40.5% and the top 68.7% of its workload power, mostly clock buffers and flip-flop clock pins, measured on the design before the present clock trees; ceiling 2.682 with every data net switching, `make power-split`) | `scripts/power_ratio.py` on `tile-so9`, `top-so9` (run `top-own4`) |
| MBIST | passes on the final netlist | passes: bench runs `mbist_pass`, `mbist_fault` and `mbist_layer` on the top's final netlist from four starts (gatesim 24 of 24), and their twelve logs in the deliverables | `top-so9` |
| Scan | every chain shifts on the final netlist | tile: 2 chains (2,734 and 2,733 flops); top: 17 chains, 49,918 scan flops, each pattern out after as many cycles as the chain has flops (longest 3,111), on the final netlists (pass; with one scan input tied low it fails on that chain, as it must) | `scripts/scan_shift_sim.py` on `tile-so9`, `scripts/top_scan_shift_sim.py` on `top-so9` (run `top-own4`) |
| Cells | tile 27,000, top 16,000, total 232,000 (estimates) | tile 47,370 routed; top 22,648 placed after the ECO stage (3,531.7 um2); engine 401,608 | `tile-so9`, `top-so9` |
| Bench | every run passes | on the mended RTL: 12 of 12 (power virus of twelve batches), top mutants 29 of 30 and 20 of 20, coverage 100% of lines and branches; tile mutants 29 of 30 and 19 of 20 | `top-f1`, `tile-so9` |

`COLUMNS` is 3 because three columns come nearest the cell estimates
(*Agrigento-KVD engine specification*, section 1.1), so the engine returns 24
outputs per token. Every open sign-off item is listed with its figure in
`signoff/pending`.

## Closed and open

The power ratio was measured at its cause (`make power-split`, record
`runs/power_ratio_1.rst`, on the design of runs `tile-so5` and `top-so6`).
With no data activity the tile still drew 8.76 of its 21.62 mW workload
power (clock buffers 3.15 mW, clock wires and pins 1.64 mW, flip-flops
3.94 mW), and the top 12.75 of 18.56 mW. With every data net switching in
every cycle the engine would reach 2.682 times the workload, so the limit
lies inside what the netlists allow. Two attempts followed:

- Stimulus: free codes for even and odd tokens, screened from the reference
  model, gave the tile 28.21 and 27.66 mW against the present virus's 28.41
  mW, so the complement pairs stay.
- Design: the tree builder had built every clock tree of `BUFx24` (4.67 mW
  of the tile's workload). Trees of `BUFx8` and `BUFx12f` raised the
  engine's ratio from 1.313 to 1.354 (tile 1.354, top 1.359). The first top
  built with them failed two electrical items (run `top-so7`: one port
  input slew 0.6 ps over its 320 ps limit, and `scan_out[16]` without a
  port buffer).

Two port repairs in the top's ECO rounds answer those items
(`flow/top/eco_ports.tcl`): every output whose driver is not a buffer of
its own gets one, and every stream input within 10 ps of the slew limit
gets a repeater at the spine edge, with one more round for the ports alone
where one is still over it. On the routed top of the `make signoff` run of
commit 8fa120f the ECO stage closed after its two rounds (six repeaters,
`scan_out[16]` buffered, no slew violation), and the top says SIGNOFF PASS
with the new trees (run `top-so8`). The design with the new trees is thus
signed off at both levels and replaces the one of commit 1b1c094 (runs
`tile-so5`, `top-so6`, ratio 1.313).

`make signoff` has not yet run as one command on this flow to both
verdicts. On the machine of the last three runs every stage takes about
twice as long as on the machine of record `runs/make_signoff_1.rst`, and
the one-command run of commit 8fa120f needed about 9 h there, longer than
a working session allows (record `runs/make_signoff_2.rst`). The tile's
detailed routing now runs on eight threads, which brought the tile from
about 3 h to 1 h 55 min (record `runs/mbist_mend_1.rst`). Release 1.0
waits for a one-command run of the release commit.

The mended top was built again from synthesis on the tile of `tile-so9`
(record `runs/mbist_mend_1.rst`). The stage reports and the ECO stages of
both levels, the top's swap step included, read the SDC after the
parasitics, as sign-off does. The ECO stage closed in two rounds and a
swap (run `top_eco_p3`: 963 hold buffers, 13 repeaters), and the top says SIGNOFF PASS with 29 checks (run `top-so9`, 52 min on 12
jobs). On the same data the project's own scripts (run `top-own4`), the
top's scan simulation and its cut-chain test, `make views`, `make
check-views` and `make deliverables` ran to their ends, with the results
in the table above and below. The release bars on these databases are in
section "Release 1.0".

Open besides, each in `signoff/pending` or the implementation notes with
its figure:

- The power ratio, 1.354 against at least 1.4.
- The Liberty views' minimum clock-to-output at three output ports, 22.7 to
  33.5 ps longer than the netlist's at SS (`make check-views` on the
  `top-so9` and `tile-so9` data): the model writer gives each
  clock-to-output arc the maximum path's delay alone.
- The tile mutants 14 and 98, which the bench cannot reach (tile
  implementation notes).
- The hold margin at FF is thin: +6.8 ps at sign-off on a stream input
  (run `top-so9`), and +1.1 ps flat across both levels, from a broadcast
  register into a tile's input register (run `top-own4`). Sign-off reads
  the tiles through their Liberty views, so it does not see that path as
  the flat analysis does.
- The SRAM clock lead spreads wider than the plan's "about 40 ps": 21.0 to
  58.4 ps at FF and 33.4 to 78.6 ps at SS on the flow's extraction (the
  least, `u_wgt_sram_3`, the most, `u_lat_sram_1`), run `top_eco_p3`.
  Timing into and out of every SRAM passes at every corner in `top-so9`.
- The ECO stages of both levels share their round steps
  (`flow/common/eco_round.tcl`); given violations on the routed tile (a
  period 140 ps shorter), the tile's stage stops in setup repair with
  RSZ-0074, as a third round did at the top, so its repair path is open (it
  has had nothing to repair in every run of the flow).

## Hand-off views and deliverables

| Command | Where | What |
|---|---|---|
| `make views` | `build/views/kvd_tile/`, `build/views/kvd_top/` | GDS, LEF (top: M1 to M7 blocked, the M8 and M9 mesh as its supply pins), Liberty at SS, TT and FF written one corner a session, netlist, SPEF at each corner, SDC of each mode, all from the sign-off runs' databases |
| `make check-views` | console | the views read in OpenSTA and OpenROAD, and seven port paths of the top's Liberty against its netlist with parasitics: 13 items pass on the `top-so9` and `tile-so9` data, 3 fail (minimum clock-to-output 22.7 to 33.5 ps long) |
| `make deliverables` | `build/deliverables/` | both signed-off databases, the virus activity of both levels, the IR voltage files with the worst points and the drop at every tile placement, and the MBIST runs `mbist_pass`, `mbist_fault` and `mbist_layer` of the gate-level simulation on the top's final netlist (each must print BENCH PASS) |

On the `top-so9` and `tile-so9` data `make views` built both levels' views,
and the deliverables hold twelve MBIST logs that pass, with the drop at
every tile placement at most 1.34% on VDD and 1.10% on VSS at 1.25 x virus
(`build/deliverables/ir/tile_placements.txt`). The chip team's notes are
`doc/integration_notes.rst`.

## Release 1.0

Release 1.0 has not been made, and the tag `v1.0` has not been set. Its
bar is a one-command `make signoff` from a clean checkout of the release
commit, with `signoff run --release` at both levels, and the one-command
run does not fit in a working session on the present machine (section
"Closed and open"). The release bars were run on the staged databases of
the signed-off design, the mended top of `top-so9` on the tile of
`tile-so9`, at commit f567e2d (record `runs/mbist_mend_1.rst`, section 8):

| Run | Command | Verdict |
|---|---|---|
| tile release bars | `signoff run signoff/kvd_tile.toml --release -j 6 --out build/release_tile` on the `tile-so9` database | SIGNOFF PASS, 28 checks; record 17 of 17 against the recorded tile figures |
| top release bars | `signoff run signoff/kvd_top.toml --release -j 8 --out build/release_top` on the `top-so9` database | SIGNOFF PASS, 30 checks; record 18 of 18 against `top-so9`'s figures |

What a release of this design would leave open: the power ratio (1.354
against at least 1.4) and the views' minimum clock-to-output at three
output ports, both in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit 93714b0. The full sign-off runs of both levels
(`tile-so3`, `top-so1`, and since then `tile-so4`, `top-so5`) called for no
RTL change: their misses lay in the layout, and the two equivalence items
on the tiles' scan inputs were a configuration matter (the scan inputs act
only while `scan_en` is 1). The top's own logic has changed once since, to
mend three MBIST faults that failing bench runs showed: the drain took one
latent beat after a layer's last beat, a weight set that started for a layer
already in reopened `s_lat`, and a core reset in MBIST run or done could let
the ring read done with cleared results. The tile's RTL is unchanged. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit. Coverage (100% of lines and branches, bar 90%) is
measured in CI by `.ci/run`.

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
