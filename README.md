# Agrigento-KVD

Agrigento-KVD is the multi-head latent attention KV decompressor of an LLM
inference accelerator. It multiplies eight-token batches of 512-element FP8
(E4M3) latents by an FP8 up-projection slice and returns BF16 keys and values,
one batch every 256 cycles at 0.9 GHz. It is built in ASAP7 as a top level
(`kvd_top`, ten SRAM macros in a central spine, 300 x 450 um) around one
hardened tile (`kvd_tile`, three output columns, 101.7 x 103.7 um) placed
eight times.

<img src="runs/kvd_tile_layout.png" width="320" alt="Routed kvd_tile, 101.7 x 103.7 um">

*The routed tile (M1 to M6, the kept M6 bands free for the top).*

<img src="runs/kvd_top_layout.png" width="320" alt="Routed kvd_top, 300 x 450 um">

*The routed top after its first ECO round (run `top_route_1`): eight tiles, the SRAM spine between them.*

The design is **not signed off**. The tile's full sign-off run (recorded
in `runs/signoff.csv`) passed every check except mutants (25 of 30 against
the bar of 26). The bench has since gained directed column sums (`corners`)
that bring the tile's mutant check to 29 of 30; the tile's full run has not
been repeated with them. Both levels are routed
at the full size and the real clock. The tile is repaired by its ECO stage
and written out as views for the top. The top has its clock tree (SRAM
early taps and a tile trunk), is routed with no router violation and has
been through one round of its ECO stage, which balanced the tile trunk and
repaired hold but left one setup miss of 24 ps and 16 slew misses. A second
ECO round and the top's full sign-off run are still open, so IR drop under the
power virus at the top and MBIST on the final netlist are not yet measured.
The following table gives each target against its latest measured
figure and the run that made it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns, no negative slack in any mode | tile signed-off timing: setup +113.2 ps at SS, hold +9.0 ps at FF, shift +6,474 ps, every mode and corner; top after its ECO stage, flow extraction: setup -24.0 ps func and mbist at SS (one endpoint, a port input behind a hold buffer), +5,315.4 ps shift, hold +7.0 ps at FF, 16 slew misses (before the ECO: +61.6 ps, hold -0.8 ps, 12 slew misses) | tile sign-off run, `top_route_1` (runs/) |
| Tile clock insertion | reported for the top's balance | 264.4 ps mean at SS (239.7 to 281.5), 165.2 ps at FF | `tile` ECO stage report |
| Throughput | one batch every 256 cycles | 256 cycles between `m_out_tlast` beats | bench `test=workload` |
| Broadcast latency | at most 5 cycles from the SRAM read | 5 (4 spine registers and the tile input register on all 1,464 tile input bits) | `scripts/broadcast_latency.py`, placed top |
| Tile utilization and outline | 58% at floorplan, near square | 58.0%, 101.736 x 103.680 um | `tile-p6` |
| Top outline | multiples of 50 um | 300 x 450 um | `top_place_5`, `scripts/check_top_floorplan.py` |
| Channels between tiles | at most 12 um | 8.256 um | `top_place_5` |
| SLVT share | at most 32% of cells | 0% (tile placed, top placed) | `scripts/slvt_share.py`, `top_place_6` |
| Skew across the hierarchy | at most 100 ps | 91.0 ps at SS, 66.2 ps at FF after the top's ECO (110.9 and 74.0 ps before it), flow report with the tiles by their Liberty insertion range; flat measurement not yet made | `top_route_1` |
| Static IR drop | 3% per rail at 1.25 x virus power | tile 0.133% at 1.0 x virus from the top's M7 crossings (limit 0.8%); top and every placement not measured | tile sign-off run |
| Tile DRC, LVS, routing | no marker, no open or short | 0 router violations, DRC and LVS pass | tile sign-off run |
| Tile clock | skew and slew | skew 41.8 ps, clock-pin slew 55.5 ps at TT (limit 60) | tile sign-off run |
| Virus against workload power | at least 1.4 | not measured | |
| MBIST | passes on the final netlist | passes on the RTL (bench `test=mbist_pass`, `test=mbist_fault`, `test=mbist_layer`); netlist not yet | |
| Cells | tile 27,000, top 16,000, total 232,000 (estimates) | tile 41,543 placed, top 18,384 placed, total 350,728 | `tile-p6`, `top_place_6` |
| Bench | every run passes | 12 of 12 (7.6 s of simulation); top mutants 29 of 30 and 20 of 20; tile mutants 29 of 30 and 19 of 20 with the directed `corners` data; coverage 100% of lines and branches | signoff --only bench, mutants, coverage (build/tilemut_*) |

`COLUMNS` is 3 because three columns come nearest the cell estimates
(*Agrigento-KVD engine specification*, section 1.1), so the engine returns 24
outputs per token. Every open sign-off item is listed with its figure in
`signoff/pending`.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, numerics, schedule, clocks, modes, MBIST, floorplan, power, sizes |
| doc/interface.rst | ports, ring registers, ordering and outcomes |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/tile_implementation_notes.rst | tile flow, floorplan, grid and partition budgets |
| doc/top_implementation_notes.rst | top flow, floorplan, grid, bumps and budgets |
| doc/signoff_scripts.rst | the project's own sign-off scripts |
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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `python3 model/gen_vectors.py` | regenerates the testbench data from the reference model |

Make `build/` a link to a folder outside the checkout before a long run.
