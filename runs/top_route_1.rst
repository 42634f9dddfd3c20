==================================================================
top_route_1: kvd_top detailed routing and the tile clock balance
==================================================================

The top was routed from the global route of ``top_cts_1`` (no overflow, M2
to M7 at most 16.7% used) on 8 threads. Detailed routing ended with no
violation after 24 minutes at a peak of 17.8 GB, and the flow's final stage
wrote the GDS with the tile's GDS merged. The final report of each mode,
with the flow's extraction, reads:

.. code-block:: text

   6_final  func  slow  setup worst slack     61.6 ps  TNS        0.0 ps
   6_final  func  fast  hold  worst slack     -0.8 ps  TNS       -1.8 ps
   6_final  func  slew violations 12, capacitance violations 0
   6_final  shift slow  setup worst slack   5317.7 ps  TNS        0.0 ps
   6_final  func  slow  clk      register latency min  480.4  max  547.3  mean  509.1 ps  registers 6030
   6_final  func  slow  u_tile_7               clock pin  226.3 ps  insertion  210.1 to  265.8 ps  registers  436.3 to  492.1 ps
   6_final  func  slow  clk skew across the hierarchy  110.9 ps (436.3 to 547.3 ps)
   6_final  func  fast  clk skew across the hierarchy   74.0 ps (296.9 to 370.9 ps)

Routing made every clock arrival shorter than the placement estimate, the
tile trunk more than the register tree: the tile pins came 61 to 70 ps
earlier at SS, the top's registers 47 ps earlier on the mean. The tiles'
registers therefore lead the top's by 45 ps at worst, and the skew across
the hierarchy (the top's registers with the tiles' registers taken from their
pin and the insertion range of the tile's Liberty view) is 110.9 ps at SS
against 100 ps. The three hold misses at FF are tile outputs captured by the
collector's pair registers, which the early tile clock makes worse.

The ECO stage (``flow/top/eco.tcl``) therefore balances the tiles first. It
reads the flow's extraction of both corners, measures the offset of each
tile's registers from the mean of the top's, takes the stage delay of a
BUFx4 from the register tree's own padding chain (26.5 ps at SS, 14.8 ps at
FF), and puts the number of BUFx4 that leaves the smallest offset at both
corners between the clock port and the foot of the tile trunk:

.. code-block:: text

   eco tile balance 0 BUFx4  tile registers off the top's mean by   44.9 ps at worst
   eco tile balance 1 BUFx4  tile registers off the top's mean by   18.4 ps at worst
   eco tile balance 2 BUFx4  tile registers off the top's mean by   21.3 ps at worst

Design repair then found the 12 slew misses and hold repair, with its 15 ps
margin, 528 endpoints, for which it inserted 545 hold buffers. The stage
legalized only new and resized cells, routed again the 1,068 nets whose pins
changed (no violation left), filled, and wrote the database and GDS under
``build/kvd_top/eco``. The final report of the ECO database, extracted by
the flow, reads:

.. code-block:: text

   eco      func  slow  setup worst slack    -24.0 ps  TNS      -24.0 ps
   eco      func  slow  hold  worst slack     22.5 ps  TNS        0.0 ps
   eco      func  fast  hold  worst slack      7.0 ps  TNS        0.0 ps
   eco      func  slew violations 16, capacitance violations 0
   eco      func  slow  clk skew across the hierarchy   91.0 ps (460.4 to 551.4 ps)
   eco      func  fast  clk skew across the hierarchy   66.2 ps (310.0 to 376.3 ps)
   eco      func  hold buffers 3564, SRAM clock taps 10

The following table compares the routed top before and after the ECO stage.

==========================================  ==============  ==============
Figure                                      Routed          ECO
==========================================  ==============  ==============
Setup worst slack, func and mbist, SS       +61.6 ps        -24.0 ps
Setup worst slack, shift, SS                +5,317.7 ps     +5,315.4 ps
Hold worst slack, FF                        -0.8 ps         +7.0 ps
Hold worst slack, SS                        +3.4 ps         +22.5 ps
Skew across the hierarchy, SS               110.9 ps        91.0 ps
Skew across the hierarchy, FF               74.0 ps         66.2 ps
Tile clock pins, SS                         226.3 to 235.7  250.3 to 259.7
SRAM clock lead, FF                         34.7 to 50.6    34.7 to 50.5
Slew violations                             12              16
Hold buffers                                3,067           3,564
==========================================  ==============  ==============

The tile balance and hold repair did what they were meant to do, but the
stage made a setup miss of its own. The single failing endpoint is the
weight ingress register ``u_weight_ingress/beat_data[50]``, fed from the port
``s_wgt_tdata[50]`` through a hold buffer (HB4xp67, 233 ps at SS) that hold
repair put on the port's input. The stage repaired on the flow's extraction
of the routed database, with the new nets estimated from the global route,
and its own closing estimate (setup +38.2 ps, hold -43.3 ps at SS) differs
from the extraction afterwards, so the cause is likely the gap between the
estimate and the extraction on the rerouted nets. That was not examined
further. The 16 slew misses were not read
further. The next round of the stage must repair setup again after hold on
extracted parasitics, take that buffer back, and read the slew misses. The
sign-off run on this database, the flat timing and the shift simulation
were not made.
