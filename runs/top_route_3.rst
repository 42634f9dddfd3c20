=============================================================
top_route_3: kvd_top grid, band routing and stray clock sinks
=============================================================

The top was run again from its floorplan with three changes, each aimed at
a miss of run ``top-so3`` whose cause had been read from that run's data.

1. **SRAM drop.** The largest drop of ``top-so3`` (1.46% VDD, 1.58% VSS
   against the top's 1.6%) lay at single points, one per SRAM, while the
   cells around them read about 0.5%. Sign-off puts an SRAM's whole current
   on the pin-side end of its lowest M4 supply rail, and on the core's
   5.4 um M5 straps that end lay 0.7 to 3.4 um of 96 nm rail from the
   nearest via. A trial on the old database with each tile at 30 mW, about
   the power of the new virus, gave 1.61% on VSS there, while the tile pins
   read 1.07% and the cells 1.14%: the mesh had room, the SRAM's rail end had
   none. Each SRAM now has a macro grid of seven M5 pairs (0.12 um, pitch
   2.64 um, the first 0.3 um inside the edge), joined to every M4 rail and
   to the M6 straps, and the core straps stop at its halo (385 V4 vias a net
   on one weight SRAM, no via removed by pdngen).
2. **Stream-input slew.** The two slew misses of ``top-so3`` (s_wgt_tdata[51]
   and [61], 434 and 400 ps) had routed 107 um along M2 in the channel
   between tiles 1 and 2 instead of across the tile on M6. The global route
   guides showed 180 of the 329 stream nets with under 80 um of M6. The
   congestion report of its first iterations named the band-edge gcells:
   ``capacity:3 usage:4`` on the 0.57 um rows that a 2.85 um band covers only
   in part, because the platform's 25% adjustment also derated M6, where the
   pins take every second track. ``flow/top/fastroute.tcl`` keeps the other
   layers at 25% and gives M6 its whole capacity.
3. **Clock slew.** u_wgt_sram_3/macro_data[62] hung on clkbuf_leaf_84_clk,
   100 um away, from the tree builder's clustering on (139.3 ps at TT against
   60 ps). After the tree, a register more than 40 um from its leaf buffer
   now moves to the nearest leaf buffer under the same gate or port
   (``flow/top/post_cts.tcl``).

Stage logs, in part:

.. code-block:: text

   [INFO FLW-0979] clock sink u_wgt_sram_3/macro_data\[62\]$_DFF_P_ moved to clknet_leaf_82_clk, 10.8 um from its buffer   (trial on the old 4_cts.odb)
   [INFO FLW-0975] 10 stray clock sinks moved to a nearer leaf buffer
   M6         Horizontal    1942637       1942637          0.00%
   [INFO GRT-0018] Total wirelength: 401492 um
   5_1_grt  func  slow  setup worst slack     93.5 ps  TNS        0.0 ps
   5_1_grt  func  fast  hold  worst slack      8.6 ps  TNS        0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:30:20, elapsed time = 00:28:26, memory = 14739.41 (MB), peak = 17202.68 (MB)

The ECO stage then ran as before (run ``top_eco_3``).

.. code-block:: text

   [INFO FLW-0985] ECO: 1 BUFx4 ahead of the tile trunk (stage 26.5 ps slow, 14.8 ps fast)
   eco before slow setup    100.5 ps  hold      8.4 ps
   eco before fast setup    265.2 ps  hold     -1.8 ps
   eco before slew violations 10, capacitance violations 0
   [INFO FLW-0989] ECO round 1: 5 port nets over the slew limit get a repeater at the spine edge
   [INFO RSZ-0032] Inserted 582 hold buffers.
   [INFO FLW-0982] ECO round 1: 1126 nets to route again
   eco round1 slow setup     25.5 ps  hold     20.0 ps
   eco round1 fast setup    220.6 ps  hold      9.4 ps
   eco round1 slew violations 2, capacitance violations 0
   [INFO FLW-0989] ECO round 2: 1 port nets over the slew limit get a repeater at the spine edge
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0982] ECO round 2: 28 nets to route again
   eco round2 slow setup     25.7 ps  hold     26.3 ps
   eco round2 fast setup    220.7 ps  hold     15.0 ps
   eco round2 slew violations 1, capacitance violations 0

Both ECO routes ended with no violation. The slew miss left after the rounds
is not on a port wire: u_wgt_path_5/_212_, an INVx1_ASAP7_75t_R into the
pin tile_wgt_data[286] of u_tile_5, at 328.4 ps against 320 ps (sign-off
``electrical`` on run ``top-so4`` reads the same pin and figure).
``repair_design`` in the rounds times a net that they did not touch on its
global-route estimate, which did not show the miss. A new scripted step,
``flow/top/eco_swap.tcl``, gives the driver of each pin over the limit on
the last round's extraction the LVT cell of the same size, which keeps the
footprint and the wires. On this database it swapped that one inverter and
left no slew violation on the extraction, with slack unchanged.

Stream nets with under 80 um of M6, counted on the routed wires (top
``eco/6_final.odb`` of ``top_eco_2`` against ``5_route.odb`` here), fell
from 175 to 112, and stream inputs among them from 106 to 60. The rest still
take the channels. Their slew is within the limit on this run, but the
cause (the band-edge gcells and the jog at the spine end) is not removed.

The following table compares the ECO databases, extracted by the flow.

==========================================  ==============  ==============
Figure                                      top_eco_2       top_eco_3
==========================================  ==============  ==============
Setup worst slack, func and mbist, SS       -0.2 ps         +25.7 ps
Hold worst slack, FF                        +14.9 ps        +15.0 ps
Hold worst slack, SS                        +22.5 ps        +26.3 ps
Skew across the hierarchy, SS               91.0 ps         63.4 ps
Skew across the hierarchy, FF               66.2 ps         44.5 ps
SRAM clock lead, FF                         34.7 to 50.4    32.7 to 45.8
SRAM clock lead, SS                         40.1 to 64.8    37.9 to 55.3
Slew violations                             2               1, then 0
Hold buffers                                3,591           3,384
SRAM input pins behind hold buffers         4 of 868        8 of 868 (9 cells)
Stream nets off the M6 bands                175             112
==========================================  ==============  ==============

Sign-off
--------

The tile was signed off again first (run ``tile-so4``, SIGNOFF PASS, 26
checks), because the bench's virus changed and the top counts each tile at
the power of the tile's own run (28.41 mW, was 18.50 mW). The top's full run
on the ECO database before the swap step (``top-so4``) said SIGNOFF FAIL:
27 checks passed, ``clocks`` passed its items (clock slew 31.4 ps at worst)
and failed only on its stale pending row, and ``electrical`` stayed open on
the inverter above. With the swap step and the rows removed, run
``top-so5`` says:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 76 s
   PASS  slack        54 of 54 items passed, 78 s
   PASS  clocks       24 of 24 items passed, 264 s
   PASS  ir           2 of 2 items passed, 541 s
   SIGNOFF PASS kvd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ==============  ==============
Figure                                      top-so3         top-so5
==========================================  ==============  ==============
Verdict                                     OPEN, 27 pass   PASS, 29 pass
Setup worst slack, every mode and corner    +9.1 ps         +36.3 ps
Hold worst slack, every mode and corner     +10.1 ps        +5.8 ps (FF)
Clock slew at worst, TT                     139.3 ps        31.4 ps
Slew at worst                               434 ps          312.1 ps
Virus power, top with 8 tiles and SRAMs     253.4 mW        337.4 mW
Drop VDD / VSS (limit 1.6%)                 1.46% / 1.58%   1.27% / 1.17%
==========================================  ==============  ==============

The worst drop is still at an SRAM's injection point (u_wgt_sram_0, 8.9 mV
on VDD), now with a third more power. The hold slack fell from +10.1 to
+5.8 ps at FF, the least margin of the run. The worst slew left, 312.1 ps at
u_wgt_path_5/_215_/Y, is another INVx1 into a tile pin.

Not checked in this record: the router's run time and memory in the ECO
rounds, which were not read from the logs.
