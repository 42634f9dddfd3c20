==========================================================
top_eco_2: kvd_top ECO in two extracted rounds
==========================================================

The build folder was rebuilt from the committed files on a new machine:
``make tile-eco tile-views`` (run ``tile-so3``) and ``make top-eco`` through
the top's global route and detailed route, whose reports equal those of
``top_route_1`` (global route skew across the hierarchy 95.1 ps SS; final
report setup +61.6 ps SS, hold -0.8 ps FF, 12 slew misses). The ECO stage
was then run from ``results/.../6_final.odb`` by the commands that
``make -n top-eco`` prints, since ``make`` would have routed the top again
after a change to the stage report script (on 8 threads, TOP_ROUTE_CORES).

Stage log (``logs/.../eco.log``), in part:

.. code-block:: text

   [INFO FLW-0985] ECO: 1 BUFx4 ahead of the tile trunk (stage 26.5 ps slow, 14.8 ps fast)
   eco before slow setup     61.6 ps  hold      3.4 ps
   eco before fast setup    233.4 ps  hold     -0.8 ps
   eco before slew violations 12, capacitance violations 0
   [INFO FLW-0989] ECO round 1: 12 port nets over the slew limit get a repeater at the spine edge
   [INFO RSZ-0032] Inserted 548 hold buffers.
   [INFO FLW-0989] ECO round 1h: 0 port nets over the slew limit get a repeater at the spine edge
   [INFO FLW-0982] ECO round 1: 1095 nets to route again
   eco round1 slow setup    -50.9 ps  hold     22.5 ps
   eco round1 fast setup    171.8 ps  hold      7.0 ps
   eco round1 slew violations 9, capacitance violations 0
   [INFO FLW-0989] ECO round 2: 9 port nets over the slew limit get a repeater at the spine edge
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0989] ECO round 2h: 0 port nets over the slew limit get a repeater at the spine edge
   [INFO FLW-0982] ECO round 2: 71 nets to route again
   eco round2 slow setup     -0.2 ps  hold     22.5 ps
   eco round2 fast setup    210.4 ps  hold     14.9 ps
   eco round2 slew violations 2, capacitance violations 0
   [WARNING FLW-0987] ECO: violations left on the extraction after 2 rounds

Both detailed routes ended with no violation (``eco_route_drc.rpt`` and
``eco_route_drc_2.rpt`` empty); each took about 22 minutes at a peak of
20.4 GB, most of it in the router's passes over the whole block rather than
on the touched nets. The final report of the ECO database (flow extraction,
``eco/reports/eco_timing_func.rpt``) reads:

.. code-block:: text

   eco      func  slow  setup worst slack     -0.2 ps  TNS       -0.2 ps
   eco      func  slow  hold  worst slack     22.5 ps  TNS        0.0 ps
   eco      func  fast  setup worst slack    210.4 ps  TNS        0.0 ps
   eco      func  fast  hold  worst slack     14.9 ps  TNS        0.0 ps
   eco      func  slew violations 2, capacitance violations 0
   port_repeater_2_08624/A               320.00  434.26 -114.26 (VIOLATED)
   port_repeater_2_28626/A               320.00  400.31  -80.31 (VIOLATED)
   eco      func  slow  clk skew across the hierarchy   91.0 ps (460.4 to 551.4 ps)
   eco      func  fast  clk skew across the hierarchy   66.2 ps (310.0 to 376.3 ps)
   eco      func  hold buffers 3591, SRAM clock taps 10
   eco      func  SRAM input pins 868, 4 of them behind 4 hold buffers
   eco      shift slow  setup worst slack   5315.4 ps  TNS        0.0 ps

The remaining misses share one cause. Two stream inputs, s_wgt_tdata[51]
and [61], reach their repeater at the spine edge with 434 and 400 ps of slew
against 320 ps, and the setup miss of -0.2 ps is the first of them: 148.5 ps
of port wire, 129.4 ps in the repeater under that slew, then the first
round's repeater and four hold buffers into ``u_weight_ingress/beat_data[51]``.
The wire from the die-edge pin to the spine edge is about 108 um. The
port's driver (the specification's BUFx4 at the port) drives it within the
slew limit on the other stream inputs but not on these two; their routes
(layers and detours) were not read. The layout picture shows port wires
running along the die edge in that strip beside tiles 1, 2, 5 and 6, which
lengthens them; which nets they are was not read either.
A repeater at the spine edge cannot help with that first wire, and the
pins face a tile, while the 5 um strip between the die edge and the tiles
is a placement blockage (floorplan.json), so no cell can stand along the
way. The fixes left open are a
pin placement that puts each stream pin at a channel between tiles, where
a repeater can stand near the pin, or a higher routing layer for these
port nets.

==========================================  ==============  ==============
Figure                                      top_route_1     top_eco_2
                                            ECO, 1 round    ECO, 2 rounds
==========================================  ==============  ==============
Setup worst slack, func and mbist, SS       -24.0 ps        -0.2 ps
Setup worst slack, shift, SS                +5,315.4 ps     +5,315.4 ps
Hold worst slack, FF                        +7.0 ps         +14.9 ps
Hold worst slack, SS                        +22.5 ps        +22.5 ps
Skew across the hierarchy, SS               91.0 ps         91.0 ps
Skew across the hierarchy, FF               66.2 ps         66.2 ps
Tile clock pins, SS                         250.3 to 259.7  250.3 to 259.7
SRAM clock lead, FF                         34.7 to 50.5    34.7 to 50.4
SRAM clock lead, SS                         40.1 to 64.8    40.1 to 64.8
Slew violations                             16              2
Hold buffers                                3,564           3,591
Port repeaters                              0               21
SRAM input pins behind hold buffers         not counted     4 of 868 (4 cells)
==========================================  ==============  ==============

A third round was tried on the first version of the two-round script: it
stopped in ``repair_design`` with RSZ-0074, having no global-route tree
for a net that round 2 had routed again, so the stage now stops after two
rounds by default.
