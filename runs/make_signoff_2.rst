=========================================================
make signoff of commit 8fa120f, and tile sign-off tile-so8
=========================================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command from a clean
clone of commit 8fa120f, with ``build/`` an empty link to a folder under
``/var/cache``. That commit puts the clock trees of ``BUFx8`` and
``BUFx12f`` back into both flows and adds the port repairs of the top's ECO
rounds (``flow/top/eco_ports.tcl`` since the next commit). The run started
at 22:00:43 UTC on a new machine of the same kind (15 cores of a 2.0 GHz
AMD EPYC, 48 GB), on which each stage took about twice as long as on the
machine of record ``runs/make_signoff_1.rst``. It had not ended when this
record was written, and it ends with the working session, during the top's
ECO stage: the run needs about 9 h on this machine, against
about 4 h 15 min on the earlier one.

1 Flow
======

The following table gives the time at which each stage's database was
written, with the time of the same stage in make_signoff_1 from its own
start.

==================================  ==========  ==========  ===================================
Stage                               Written     Since start make_signoff_1, notes
==================================  ==========  ==========  ===================================
tile synthesis                      22:05:20    0:04:37     0:01:46
tile placement                      22:14:46    0:14:03     0:06:07
tile clock tree                     22:18:50    0:18:07     0:08:03
tile global route                   22:25:22    0:24:39     0:10:56; setup +92.2 ps SS in both
tile detailed route                 00:53:51    2:53:08     1:25:37; 2 h 27 min on 4 threads
                                                            (1 h 14 min there), 15.1 GB peak
tile ECO and GDS                    01:02:04    3:01:21     1:30:28; nothing to repair, setup
                                                            +114.3 ps SS, hold +9.7 ps FF in both
tile views                          01:04:40    3:03:57     1:32:18
top synthesis                       01:05:45    3:05:02     1:33:07
top placement                       01:22:49    3:22:06     1:42:50
top clock tree                      01:34:10    3:33:27     1:49:52
==================================  ==========  ==========  ===================================

Every tile figure that both runs print is equal, as the pinned thread
counts make it: the flow repeats on a machine of another speed.

2 Tile sign-off tile-so8
========================

Since the one-command run would reach the sign-off command only after the
top's ECO stage, the tile's database of this run was signed off beside the
top's flow, as ``signoff run signoff/kvd_tile.toml -j 4 --record --out
build/signoff_tile_so8`` (from 01:13:49 to 01:45:22 UTC): **SIGNOFF PASS**,
27 checks passing, the not-applicable ones as in tile-so7. Its figures are
those of tile-so7: setup +114.3 ps at SS, hold +8.5 ps at FF, virus power
25.849 mW, cell area 6,243.7 um2, wire 173,005 um, 21,864 timed endpoints.
Its ``--record`` wrote them to ``runs/signoff.csv`` (the tile's rows there
now come from this run). Mutants: 14 and 98 survive, as before.

3 ECO stages
============

The ECO stages of both levels share their round steps since commit
93db044 (``flow/common/eco_round.tcl``). On this run's routed tile the
refactored tile ECO stage gave the same figures as the stage of the run
itself (setup +114.3 ps SS and +352.1 ps FF, hold +12.9 ps SS and +9.7 ps
FF, no slew or capacitance violation, nothing to repair).

The repair path of the tile's stage was then tried on the same database
with the clock period 140 ps shorter (971 ps, setup -25.7 ps at SS on 42
endpoints). It stopped in setup repair with RSZ-0074 (no global-route tree
for a 56-pin net, ``g_column[2].u_column/u_add/net2582``), the error that
stopped a third round at the top, and it did so again with a new global
route ahead of the incremental one, and with buffering and cloning left out
of the setup repair. The tile's stage has had nothing to repair in every
run so far, so the path has not run in the flow; it is listed as open.

4 Top
=====

The top's global route gave setup +72.6 ps and hold +15.4 ps at SS, and
+279.8 ps and +14.8 ps at FF in func (``5_1_grt_timing_func.rpt``), as in
make_signoff_1. Detailed routing and the final stage wrote
``6_final.odb`` at 02:42:35, and the ECO stage, with the port repairs of
commit 8fa120f, started at about 02:50. Its log up to the first round's
detailed route reads:

.. code-block:: text

   eco before slow setup    104.2 ps  hold     -1.7 ps
   eco before fast setup    277.2 ps  hold     -3.1 ps
   eco before slew violations 16, capacitance violations 0
   eco port s_lat_tdata[114]       input64/A                    slew  319.2 ps, limit  320.0 ps
   eco port s_lat_tdata[115]       hold4771/A                   slew  311.5 ps, limit  320.0 ps
   eco port s_lat_tdata[124]       hold4806/A                   slew  381.8 ps, limit  320.0 ps
   eco port s_wgt_tdata[20]        input190/A                   slew  360.6 ps, limit  320.0 ps
   eco port s_wgt_tdata[27]        input197/A                   slew  356.6 ps, limit  320.0 ps
   [WARNING FLW-0995] ECO round 1: s_lat_tdata[115] has its loads at the spine edge already, no repeater
   [WARNING FLW-0995] ECO round 1: s_lat_tdata[124] has its loads at the spine edge already, no repeater
   [WARNING FLW-0995] ECO round 1: s_wgt_tdata[20] has its loads at the spine edge already, no repeater
   [WARNING FLW-0995] ECO round 1: s_wgt_tdata[27] has its loads at the spine edge already, no repeater
   [INFO FLW-0989] ECO round 1: 1 port nets within 10.0 ps of the slew limit get a repeater at the spine edge
   [INFO RSZ-0032] Inserted 821 hold buffers.
   eco port scan_out[16] driven by u_ring_node/chain\[92\]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L) with 1 other loads
   [INFO FLW-0993] ECO round 1: 1 output ports without a buffer of their own get one
   [INFO FLW-0982] ECO round 1: 1600 nets to route again

Two findings follow. First, ``scan_out[16]`` had no buffer of its own
before the ECO stage already: the ring chain's last scan flop drives the
port and one other load. The round gave it one. Second, the rule that left
alone a stream input whose loads already stand at the spine edge was
wrong: three such nets were 36.6 to 61.8 ps over the limit, and the rounds
of make_signoff_1, from the same database, gave every stream input over the
limit a repeater and ended with ``input64/A`` alone over it, so the
repeater's new route from the pin is what cures them. The rule was
changed after this run (every stream input within the margin gets its
repeater), and the small-case test follows it. Neither version has been
judged by sign-off on a routed top.

The first round's extraction, read before the session ended during the
second round's detailed routing, confirms both: ``scan_out[16]`` keeps its
new buffer (round 2 found no output without one), and the nets left alone
stay over the limit.

.. code-block:: text

   eco round1 slow setup     30.8 ps  hold     16.3 ps
   eco round1 fast setup    214.6 ps  hold      9.4 ps
   eco round1 slew violations 9, capacitance violations 0
   eco port s_lat_tdata[124]       hold4806/A                   slew  390.7 ps, limit  320.0 ps
   eco port s_lat_tdata[8]         hold7577/A                   slew  340.6 ps, limit  320.0 ps
   eco port s_wgt_tdata[27]        input197/A                   slew  359.1 ps, limit  320.0 ps
   [INFO FLW-0993] ECO round 2: 0 output ports without a buffer of their own get one
   [INFO FLW-0982] ECO round 2: 41 nets to route again
