=============================
kvd_tile implementation notes
=============================

1 Design
========

``kvd_tile`` is hardened once with OpenROAD-flow-scripts and placed eight
times in ``kvd_top``. Its flow synthesizes the RTL at the slow corner,
swaps every flip-flop for a scan flip-flop, builds the floorplan, pins and
power grid from the synthesized cells, places the cells, stitches the two
scan chains by location, builds the clock tree, routes on M1 to M6 with the
kept M6 bands left free, and writes the GDS. A scripted ECO stage on the
routed database repairs what timing is left, and the views for the top are
written from its result. Each stage saves its database, and ``make``
restarts from the first stage whose inputs changed.

The following picture shows the routed tile (``make tile-picture``), with
the kept M6 bands free for the top.

.. image:: ../runs/kvd_tile_layout.png
   :width: 320
   :alt: Routed kvd_tile, 101.7 x 103.7 um

The following table lists the make targets and their outputs, which lie
under ``build/kvd_tile/`` unless a full path is given.

======================  ===========================================  ======================================
Target                  Work                                         Database and reports
======================  ===========================================  ======================================
``tile-synth``          Yosys at SS (slang front end)                ``results/1_synth.odb``,
                                                                     ``reports/synth_cells.txt``
``tile-floorplan``      outline, pins, scan swap, M6 bands, taps,    ``results/2_floorplan.odb``,
                        power grid                                   ``floorplan.json``
``tile-place``          global placement, scan stitching, repair,    ``results/3_place.odb``,
                        detailed placement, timing in both modes     ``reports/place_timing_*.txt``
``tile-cts``            clock tree, port delays on the tree, setup   ``results/4_cts.odb``,
                        and hold repair at both corners              ``reports/cts_timing.txt``
``tile-route``          global route, timing gate, detailed route,   ``results/5_route.odb``,
                        filler cells                                 ``reports/grt_timing.txt``
``tile-final``          extraction, final report, GDS                ``results/6_final.odb``, ``.gds``
``tile-eco``            ECO stage, final report and GDS again        ``eco/6_final.odb``, ``.gds``,
                                                                     ``eco/reports/eco_timing.txt``
``tile-views``          abstract LEF, Liberty at three corners,      ``views/``, copied to ``results/``
                        netlist and SPEF
``tile-scan-sim``       scan shift through both chains               ``scan_sim/``
``tile-picture``        layout picture                               ``runs/kvd_tile_layout.png``
``tile-power-sources``  sign-off sources against the top's M7        ``top_floorplan/``
``tile-signoff``        sign-off of the tile                         ``build/signoff/kvd_tile``
``tile-check``          floorplan and scan targets of the placed     (console)
                        tile
``tile-early``          sign-off's constraint and tap checks         ``build/signoff/kvd_tile.early``
``ci-tile``             flow through global placement, then the      ``reports/check_setup_*.txt``
                        constraint, supply and floorplan checks
======================  ===========================================  ======================================

``test-scan-sim`` runs the scan shift simulation on a netlist with a cut
chain and passes only when the simulation fails.

2 Size
======

The tile's size comes from its synthesis at ``COLUMNS`` = 3, with every
cell that survives the removal of dead logic and every flip-flop counted
at the area of its scan twin. The following table gives the figures of the
placed run ``tile-p6`` (section 7).

===================================  ===============
Quantity                             Value
===================================  ===============
Cells after synthesis                46,077
Cells at the floorplan               42,903
Cells after placement                41,543
Flip-flops (all scan)                5,467
Integrated clock gates               41
Cell area after the scan swap        5,872 um2
Starting utilization                 58%
Core area                            10,109 um2
Die                                  101.736 x 103.680 um
Core margin                          1.080 um
===================================  ===============

The core area is the scan cell area and the tap cells divided by 0.58. The
height is the whole number of M6 band periods (section 3.2) nearest to the
square root of the die area, and the width then sets the utilization on the
54 nm site grid. The aspect ratio is 0.98.

At ``COLUMNS`` = 4 the same flow gave 56,830 placed cells, 7,221
flip-flops and 7,757 um2 of cell area, in a die of 117.1 x 121.0 um.

3 Floorplan
===========

3.1 Pins
--------

Every signal pin is on M4 at the east edge, and the clock pin sits at the
middle of that edge. The columns are stacked from south to north along the
edge, so each column's result bits and weight bytes (rows 0 and 1) face the
middle of its own strip. The broadcast segment, which every column reads, is
spread over the whole edge, and the control and test pins gather beside
the clock pin. The following table gives the resulting order from south to
north.

================================================  ===============
Pins                                              y (um)
================================================  ===============
column 0: ``res_data[15:0]``, weight bytes 0, 3   10.1 to 23.1
``lat_data``, lower half                          interleaved
column 1: first half of its group                 41.5 to 47.8
``lat_valid`` to ``res_token[0]``                 48.3 to 51.2
``clk``                                           51.852
``res_token[2:1]`` to ``scan_out``                52.5 to 55.8
column 1: second half of its group                56.3 to 62.5
``lat_data``, upper half                          interleaved
column 2: ``res_data[47:32]``, weight bytes 2, 5  80.8 to 93.7
================================================  ===============

Pins lie on M4 tracks at least 0.384 um apart. ``floorplan.json`` gives
every pin's layer and position for the top.

3.2 Kept M6 bands
-----------------

A third of the M6 tracks is kept free of tile wires and straps for the top's
buses (*Agrigento-KVD engine specification*, section 7.1). The bands repeat
with a period of 8.640 um, the least common multiple of the 0.270 um row and
the 0.064 um M6 pitch, which is 32 rows and 135 tracks. In each period
tracks 90 to 134 (45 of 135) belong to the top. A band covers the wires on
those tracks, so band ``k`` spans y = 8.640 ``k`` + 5.760 to 8.640 ``k`` +
8.608 um over the full width. The die height is a whole number of periods, so
exactly 540 of the 1,620 M6 tracks are kept. Each band is a routing blockage
on M6 in the tile's database, and ``floorplan.json`` lists the bands with
their first track.

3.3 Power grid
--------------

The grid reaches from the M1 and M2 rails to M6, and the tile's M6 straps
are its supply pins for the top. The following table gives the layers.

=====  =========  =========  ===================================  ==========================
Layer  Width      Spacing    Pitch                                Place
=====  =========  =========  ===================================  ==========================
M1     0.018 um   rail       0.540 um                             every row
M2     0.018 um   rail       0.540 um                             every row
M5     0.216 um   0.072 um   1.350 um                             west of x = 89.1 um
M5     0.216 um   0.072 um   2.700 um                             port strip east of it
M6     0.416 um   0.096 um   two pairs in each 8.640 um period    between the kept bands
=====  =========  =========  ===================================  ==========================

The closer M5 pitch covers the share of the core width that the columns'
cells take (89% of the cell area), which holds the product arrays, adder
trees and accumulator files. The port strip keeps the latent input
register, the weight shadow and the result buffer. The M6 pairs are centred
1.440 and 4.320 um into each period, so every strap edge stays at least
0.976 um clear of a band.

The pitches are set by the static drop. The tile's limit is 0.8% of the
supply at the power virus (*Agrigento-KVD engine specification*, section 8),
which is 5.6 mV at 0.70 V, counted from the top's M7 crossings (section
3.4). With the kit's resistances (M2 rail 46 ohm/um, M5 strap of 0.120 um
3.9 ohm/um, 46 ohm for a V2 to V4 stack), the drop of a cell is spent mostly
in the M5 strap between two M6 pairs and in the via stack that joins its
rail to the strap. Both scale with the M5 pitch, and the strap's share with
its width. The first grid, with M5 at 0.120 um on 2.7 and 5.4 um pitches and
M6 at 0.288 um, dropped 0.77% (VDD) and 0.85% (VSS) at 73 mW, a default
activity estimate. Halving the M5 pitches gave 0.43% and 0.46%, and the
widths above 0.26% and 0.27% (run ``tile-r1``). Sign-off later measured
the first power virus at 18.5 mW at TT and a drop of 0.13% on this grid, and
the twelve-batch virus at 28.41 mW and 0.181% (VDD) and 0.141% (VSS) (run
``tile-so4``, section 13). Scaled with power, the first grid would have
dropped about 0.3% at 28.41 mW and also held the limit of 0.8%. The denser grid is kept, at the cost of longer detailed
routing (section 10).

3.4 Supply sources
------------------

The top joins the tile's M6 straps from its M7 straps, which are vertical,
0.544 um wide and 5.4 um apart, with VDD on the top's vertical centre line
and VSS half a pitch off (``flow/top_floorplan.py``). The tiles of the west
column (R0) and their mirrors in the east column (MY) lie symmetrically
about that line, so every tile sees the crossings at the same tile
coordinates. With the top at 300 um and the tiles 5 um from its edge, the
VDD straps cross at x = 4.6 + 5.4 ``k`` um (18 crossings) and the VSS straps
at x = 1.9 + 5.4 ``k`` um (19 crossings). The tile's sign-off feeds each
supply only at these points on every one of its M6 straps of that net, 432
points for VDD and 456 for VSS, so the drop along M6 between crossings is
counted at the tile level.

``make tile-power-sources`` runs the top's floorplan generator on the tile's
abstract and holds the sources in ``signoff/kvd_tile_impl.toml`` to the
crossings that it gives. A change of the top's outline, tile margin or M7
pitch moves the crossings, and the check then fails.

4 Partition budgets
===================

Every tile input comes from a port register of the top in the tile-side
channel, and every output goes to a register beside the tile. The port
delays are counted from the mean clock arrival at the tile's registers
(``at_mean_arrival clk``). The top side of a port path is the part that the
top must close; the following table derives its need at SS from the kit's
Liberty at 20 ps input slew and 5% late derate.

======================================================  ============
Top side of an input path                               Delay
======================================================  ============
``DFFHQNx2`` (LVT) clock to output                      56 ps
``BUFx4`` (LVT) driving the channel wire                36 ps
about 16 um of M4 and M5 wire                           2 ps
5% late derate                                          5 ps
skew allowance between top and tile registers           100 ps
Total                                                   199 ps
======================================================  ============

The top side gets 30% of the period (333 ps at 1,111 ps), which leaves it
134 ps for a repeater and hold cells. The tile keeps 1,111 - 333 - 33 =
745 ps for the path from its pin, although its inputs land in registers at
the port edge and ``res_data`` leaves a registered read port. An output's top
side needs the wire, a scan flop's setup (24 ps at a slow slew) and the same
skew, about 130 ps, inside the same 333 ps. The minimum delays are 0, so the
tile closes hold with no credit for the top's clock to output. Shift mode
uses the same 30% of its 10 ns period.

The inputs, the clock too, are driven by ``BUFx4_ASAP7_75t_L`` (drive 4).
Each output drives 4 fF, the channel wire and one flop input. The timing
views leave the clock port without a driver (section 12).

5 Modes
=======

The tile is timed in two modes, and the flow and the timing views use two
more constraint files. The following table gives them.

=========  =======================  ========  =======================================
Use        SDC                      ``clk``   Held by case analysis
=========  =======================  ========  =======================================
func       ``kvd_tile_func.sdc``    1,111 ps  ``scan_en`` = 0, ``test_mode`` = 0
shift      ``kvd_tile_shift.sdc``   10 ns     ``scan_en`` = 1, ``test_mode`` = 1
flow       ``kvd_tile_flow.sdc``    1,111 ps  none
views      ``kvd_tile_views.sdc``   1,111 ps  none, and no driver on ``clk``
=========  =======================  ========  =======================================

All four have 33 ps of setup and 8 ps of hold uncertainty and 5% early and
late derates on cells and nets, and share
``constraints/kvd_tile_common.sdc``. The tile has no MBIST logic, so it has
no mbist mode. The flow runs on ``kvd_tile_flow.sdc``, in which
``scan_en`` and ``test_mode`` are free, so that repair sees the shift paths
as well as the functional ones. Hold does not depend on the period, and
setup of a shift path at 1,111 ps is stricter than at 10 ns, so that one
file closes both modes. Sign-off reads the two mode files, which hold both
pins by case analysis.

After the clock tree is built, the flow reads its SDC again with
``clock_tree_built`` set, so the port delays count from the register
nearest the mean clock arrival, at each corner.

OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
shift mode the flow's own timing leaves the registers behind the clock
gates untimed. Sign-off times them.

6 Synthesis, Vt and scan
========================

Synthesis runs without the stock adder map and without the inner ABC pass
(``SYNTH_ARGS = -noabc``), with hierarchy kept for every module
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``). It maps to
LVT and RVT cells only. SLVT stays open to timing repair, which has used
none so far, so the SLVT share is far below its limit of 32%. LVT is the
first Vt and gives the flip-flops. ``DFFHQx4`` is barred, since it has no
scan twin.

The settings were chosen from runs ``tile-p1`` to ``tile-p4`` (section 7).
At equal Vt the stock adder map with the inner ABC pass saved 10% of the
area and 5% of the cells but lost 8.5 ps of slack, and it brings back the
``HAxp5`` cells that the kit's dont-use list bars for pin access. With SLVT
in synthesis 36.5% of the cells were SLVT, above the limit.

After the floorplan every ``DFFHQNx1`` to ``x3`` is rebuilt as the
``SDFHx1`` to ``x3`` of the same Vt, under the same name, with SE on
``scan_en``. Until the chains are stitched by location after global
placement (section 8), each SI takes its flop's own D net. The clock gates are the
``ICGx1_ASAP7_75t_R`` cells of the ``kvd_clock_gate`` wrapper, kept as
instantiated.

7 Results at placement
======================

The following table gives the placed runs at the slow corner, with
estimated placement parasitics and ideal clocks. Slack is the worst setup
slack over all endpoints.

=======  =======  ======================  ========  ========  =======  ==========  ============
Run      COLUMNS  Synthesis               Cells     Area      SLVT     func slack  shift slack
=======  =======  ======================  ========  ========  =======  ==========  ============
tile-p1  4        -noabc, SLVT allowed    54,942    7,576     36.5%    +147.5 ps   +3,960 ps
tile-p2  4        stock map, SLVT         52,728    6,825     27.5%    +111.5 ps   +3,960 ps
tile-p3  4        -noabc, LVT and RVT     56,371    7,706     0%       +117.9 ps   +3,960 ps
tile-p4  4        stock map, LVT and RVT  53,357    6,900     0%       +109.4 ps   +3,960 ps
tile-p5  4        -noabc, LVT and RVT     56,830    7,757     0%       +100.5 ps   +3,960 ps
tile-p6  3        -noabc, LVT and RVT     41,543    5,738     0%       +127.9 ps   +3,960 ps
=======  =======  ======================  ========  ========  =======  ==========  ============

Area is the placed cell area in um2. Runs ``tile-p1`` to ``tile-p5`` were
made on the tile RTL while it was still being written, so ``tile-p3`` and
``tile-p5`` differ by the RTL alone. The worst functional path of
``tile-p6`` runs through 15 cells of the FP32 adder, from
``u_convert/value[23]`` to ``u_add/aligned_second[0]`` of column 2. Hold
misses by 1.9 ps on the two ``scan_in`` to ``scan_out`` feedthroughs, which
disappear when the chains are stitched. The records in ``runs/`` give the
details.

8 Scan chains
=============

The two chains are stitched by ``flow/tile/scan_stitch.tcl`` in the
global placement step (``POST_GLOBAL_PLACE_TCL``), once the cells have
their global places and before repair and legalization. Chain 0 takes the
southern half of the scan flops and chain 1 the northern half. Each half is
split again by y into two lanes. A chain runs west through the lane next to
the middle of the tile, in vertical strips 4.32 um wide that alternate up
and down, and comes back east through the outer lane, so it starts and ends
near the scan pins in the middle of the port edge. Each SI takes the QN of
the flop before it, and ``scan_in`` and ``scan_out`` each get a
``BUFx4_ASAP7_75t_L`` port buffer. The following table gives the chains.

=====  ===============  ================  ======  ===========================
Chain  Input            Output            Flops   Output polarity
=====  ===============  ================  ======  ===========================
0      ``scan_in[0]``   ``scan_out[0]``   2,734   true (even number of QN stages)
1      ``scan_in[1]``   ``scan_out[1]``   2,733   inverted (odd number)
=====  ===============  ================  ======  ===========================

The distance between neighbouring flops sums to 8,888 um, 1.6 um a flop.
The tile has no synchronizer. The script stops if a chain would end on a
flop whose name marks one. ``scripts/check_floorplan.py`` traces both
chains from ``scan_in`` to ``scan_out`` through any buffers that repair adds,
and fails on a fork, a break, a flop on no chain or chains that differ by
more than one flop.

``scripts/scan_shift_sim.py`` (``make tile-scan-sim``) shifts through the
final netlist in Icarus, with the kit's cell models read from the kit at run
time. The kit ships models of its RVT cells only, so the script writes a
wrapper for every LVT and SLVT cell that instantiates the RVT model of the
same function, and one for every flip-flop that delays its output by 50 ps.
The kit's models have no delay, and without it a flop behind a deeper branch
of the clock tree could take its neighbour's new value in the same time
step. With ``scan_en``, ``test_mode`` and ``rst_n`` at 1 and the other inputs
at 0, both chains take a random stream for the chain length and 256 more
cycles at 100 MHz. The check passes when each ``scan_out`` repeats its
``scan_in`` after exactly the chain's length, with the polarity of that many
QN stages. ``make test-scan-sim`` runs it on a copy of the netlist whose
first SI is tied low, and passes only when the simulation fails.

9 Clock tree
============

The tree is built by TritonCTS from the clock pin in the middle of the port
edge, with clock wires estimated on M5 (``set_wire_rc -clock -layer M5`` in
``flow/common/set_rc.tcl``, 19 instead of the kit's 51 ohm/um) and routed
on M4 to M6. The tree builder's own repair is skipped
(``SKIP_CTS_REPAIR_TIMING`` = 1). ``flow/tile/post_cts.tcl`` then reads the
flow SDC again with ``clock_tree_built`` set, repairs design rules, setup and
hold at both corners (``SETUP_SLACK_MARGIN`` = 20 ps, ``HOLD_SLACK_MARGIN`` =
15 ps, hold at the fast corner) and legalizes. The margins cover the
difference between the flow's estimates and sign-off's extraction.

The tree has 43 nets: one from the root to the 41 clock gates, one to the
ungated registers, and one behind each gate. The tree builder padded the
gated nets with 332 dummy loads (``BUFx24``) in the first run, and now runs
with ``-dont_use_dummy_load``. Left to choose its buffers, it also builds
the whole tree of ``BUFx24`` (494 of them), which drew 4.7 mW of the tile's
21.6 mW workload power. A tree of ``BUFx8`` and ``BUFx12f`` with a
``BUFx16f`` at each root, in leaf clusters of up to 30 sinks within 50 um,
halved the clock network's power at the clock tree stage and, routed, raised
the power virus ratio of the tile from 1.314 to 1.354 with every tile check
passing. The top built with the same settings missed two electrical items
of its sign-off, so the flow keeps the stock tree until the top closes with
the new one (records ``runs/power_ratio_1.rst`` and
``runs/make_signoff_1.rst``). The leaf buffers follow their sinks, so they
are spread over the core with the flip-flops. The densest 12.8 um square
holds 46 of the tree's buffers: the eight gated trees of column 1's
accumulator rows, whose flops share one span, branch at the same points.
Only one of the eight rows is clocked in a cycle, so that square switches
about one tree's worth.

The top balances its registers against the tile's by the tile's insertion
delay, the latency from the ``clk`` pin to a register's clock pin. The
following table gives it at each corner, as the mean of the early and late
arrival at every one of the 5,467 registers.

==========================  ======  ==========  ==========  ==========
Stage                       Corner  Minimum     Maximum     Mean
==========================  ======  ==========  ==========  ==========
after the tree, estimated   slow    248.6 ps    289.6 ps    272.9 ps
after the tree, estimated   fast    150.6 ps    180.3 ps    169.3 ps
routed, extracted (final)   slow    239.7 ps    281.5 ps    264.4 ps
routed, extracted (final)   fast    146.6 ps    178.0 ps    165.2 ps
==========================  ======  ==========  ==========  ==========

The final figures are the ones to balance against. The Liberty views carry
the same delay in their arcs (section 12). The spread within the tile is
42 ps at the slow corner and 31 ps at the fast one.

10 Routing and finishing
========================

Signals route on M2 to M6 and reach the cell pins on M1, clocks on M4 to
M6 (``MAX_ROUTING_LAYER`` = M6). The M6 blockages over the kept bands, set
at the floorplan, keep every tile wire out of them, and the grid leaves
them free by construction. Global routing repairs design rules and timing
once more on its own parasitics. Detailed routing starts only when the
global route has no overflow (``global_route`` stops on any) and its timing
report comes within 15 ps of setup and 5 ps of hold closure
(``reports/grt_timing.txt``). ASAP7 has no antenna rules and no diode
cell, so the antenna repair after global and detailed routing finds
nothing. Filler and decap cells of the kit fill every row after detailed
routing. Decap insertion before detailed routing was not needed, since
the static drop has margin (section 3.3) and decap does not change it.

Detailed routing runs on eight threads (``flow/tile/pre_route.tcl``),
because the tile routes alone in ``make signoff`` while the top waits for
its views. An earlier tile grew past 22 GB on six threads in its
stubborn-tile passes, when other runs shared the machine, so routing ran on
four until the present flow: 96 minutes and 21.9 GB at the peak in run
``tile-r2``, and 2 h 27 min and 15.1 GB on the slower machine of record
``make_signoff_2``. The following table gives the routed tile of run
``tile-r2``.

=======================================  ==================
Figure                                   Value
=======================================  ==================
Global route overflow                    0
Global route use of M2, M3, M4, M5, M6   46%, 45%, 19%, 8%, 5%
Detailed route violations                0 (from 15,768 after the first pass)
Signal wire                              175,548 um
Vias                                     438,578
Cells (without fill and taps)            47,679
Cell area                                6,376 um2
Hold buffers                             5,374
Clock tree buffers                       504
SLVT share                               0%
=======================================  ==================

The hold buffers sit mostly on the scan inputs, whose paths from the
neighbouring flop's QN are short. Setup with the flow SDC after extraction
is +113.2 ps at SS, and hold +9.0 ps at FF.

11 ECO stage
============

``flow/tile/eco.tcl`` (``make tile-eco``) works on the routed database
``results/6_final.odb``. It reads both corners, the flow SDC with
``clock_tree_built`` set, and the extracted parasitics of each corner:
sign-off's own from ``build/signoff/kvd_tile/parasitics`` when its last run
read this very database (by its SHA-256 in ``report.json``), otherwise the
flow's ``6_final.spef``. When setup, hold, slew or capacitance still fail,
it removes the fillers, repairs with the flow's margins, legalizes with
every unchanged cell locked, removes the wires of each net whose pins
changed or moved, routes those again globally and in detail (on three
threads, for the memory), and fills the rows again. It writes
``eco/6_1_fill.odb``, from which the flow's final report and GDS steps make
``eco/6_final.odb``, ``.gds``, ``.v`` and ``.spef``. On run ``tile-r2`` it
found nothing to repair::

  eco before slow setup    113.2 ps  hold     22.7 ps
  eco before fast setup    391.9 ps  hold      9.0 ps
  eco before slew violations 0, capacitance violations 0
  [INFO FLW-0941] ECO: nothing to repair

The repair branch has therefore not been run in the flow. The steps that
it shares with the top's ECO rounds (parasitics, violations, snapshot,
legalization, the nets to route again) stand in
``flow/common/eco_round.tcl``. On the routed tile of run ``tile-so8`` the
stage gives setup +114.3 ps SS and +352.1 ps FF, hold +12.9 ps SS and
+9.7 ps FF, and nothing to repair. The repair branch was tried on that
database with the clock period 140 ps shorter (971 ps, 42 setup endpoints
failing at SS by up to 25.7 ps): setup repair stopped with RSZ-0074, no
global-route tree for the 56-pin net ``g_column[2].u_column/u_add/net2582``,
also with a new global route ahead of the incremental one and with
buffering and cloning left out (record ``runs/make_signoff_2.rst``). It
stopped there once more with the parasitics of the whole block estimated
from placement ahead of the repair (run ``tile_eco_t2``): the setup repair
still builds its trees from the incremental global route, and the
placement estimate read setup -7.0 ps where the extraction reads -25.7 ps,
so it is no substitute either. The branch is therefore open: a tile that
needs an ECO repair today would stop there.

12 Views for the top
====================

``make tile-views`` writes the views from ``eco/6_final.odb`` into
``views/`` and copies the abstract and Liberty files into ``results/``,
where ``flow/top/top.mk`` looks for them. The following table lists them.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``kvd_tile.lef``           outline, signal pins on M4, VDD and VSS pins on the M6 straps,
                           M1 to M5 blocked whole, M6 blocked only by the tile's own shapes
``kvd_tile_slow.lib``      timing model at SS, 0.63 V, 100 C
``kvd_tile_typical.lib``   timing model at TT
``kvd_tile_fast.lib``      timing model at FF
``kvd_tile.v``             final netlist (build only)
``kvd_tile.spef``          extracted parasitics (build only)
=========================  ==============================================================

The M6 band blockages are left out of the abstract, so the top may route in
the bands, and ``flow/tile/write_abstract.tcl`` stops if any M6
obstruction of the abstract overlaps a band. Each Liberty view is written
in a session of its own with that corner's cells alone, from the extracted
parasitics and ``kvd_tile_views.sdc``, which sets no driving cell on
``clk``. With several corners loaded, or with the driver, the views would
give the top the wrong clock to output. ``res_data[0]`` rises 348 ps after
``clk`` at SS, 262 ps at TT and 213 ps at FF, the tile's insertion delay
included.

13 Sign-off
===========

The tile's sign-off configuration is ``signoff/kvd_tile.toml``, whose
implementation part ``signoff/kvd_tile_impl.toml`` names the files (the
synthesized netlist ``results/1_2_yosys.v`` and the ECO stage's
``eco/6_final.odb`` and ``.gds``), the func and shift modes with their SDC,
the port budgets of section 4 (30% of the period at either side, driver
``BUFx4_ASAP7_75t_L``, 4 fF, against the mean clock arrival), the scan
inserted after synthesis with ``scan_en`` held at 0, and the power run: the
top's bench run ``test=virus`` (the tile is tested where it stands), with
the supply sources of section 3.4. The bench run can be changed with ``-D
workload=...``, which the power ratio script uses for the sustained
workload.

The following table gives the checks of the last whole run (``tile-so4``,
``signoff run signoff/kvd_tile.toml -j 4 --record``, with the twelve-batch
power virus), whose verdict is SIGNOFF PASS. The run before it
(``tile-so3``) gave the same figures but for power and drop.

=============================================  ===========================================
Checks                                         Result
=============================================  ===========================================
lock, design, bench, coverage, gatesim         pass (gatesim: all 12 bench runs, MBIST included,
                                               on both netlists from four starts)
size, equiv, rtl, structure, crossings         pass (equivalence with ``scan_en`` = 0)
placement, grid, routing, power, ir            pass, drop 0.181% VDD, 0.141% VSS at 28.41 mW
drc, lvs                                       pass (no marker beyond stock blocks')
corners, parasitics, slack, clocks             pass, setup +113.2 ps, hold +9.0 ps
electrical, sdc, constrained, exceptions       pass
mutants                                        pass, 29 of 30 and 19 of 20 in control
record                                         figures written to ``runs/signoff.csv``
frozen, macros, antenna, rebuilt, levels,      not applicable
goals, faults
=============================================  ===========================================

Two mutants survive, and neither shows at the top's ports in the bench's
zero-delay simulation. Mutant 14 inverts the clock of a row clock gate: the
write moves to the falling edge with the same data, and no read of that row
falls in the same cycle. Mutant 98 holds the write stage's valid at 1: the
sequencer's empty slots never carry the matching token index, except in the
flush after a core reset, whose rows are written again before they are read.
Both are weaknesses of the bench, not of the design; a test that would catch
them needs either a read in the write's cycle (which the schedule never
makes) or a look at the accumulator rows right after the flush. The record
check compares the next whole run with the figures written. The clock slew at the registers is
55.5 ps at TT against a limit of 60 ps, the nearest of the timing figures
to its limit.
