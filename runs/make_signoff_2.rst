=========================================================================
make signoff of commit 8fa120f, and the sign-off of both levels in stages
=========================================================================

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

==================================  ==========  ============  ========================================
Stage                               Written     Since start   make_signoff_1, notes
==================================  ==========  ============  ========================================
tile synthesis                      22:05:20    0:04:37       0:01:46
tile placement                      22:14:46    0:14:03       0:06:07
tile clock tree                     22:18:50    0:18:07       0:08:03
tile global route                   22:25:22    0:24:39       0:10:56; setup +92.2 ps SS in both
tile detailed route                 00:53:51    2:53:08       1:25:37; 2 h 27 min on 4 threads
                                                              (1 h 14 min there), 15.1 GB peak
tile ECO and GDS                    01:02:04    3:01:21       1:30:28; nothing to repair, setup
                                                              +114.3 ps SS, hold +9.7 ps FF in both
tile views                          01:04:40    3:03:57       1:32:18
top synthesis                       01:05:45    3:05:02       1:33:07
top placement                       01:22:49    3:22:06       1:42:50
top clock tree                      01:34:10    3:33:27       1:49:52
top global route                    02:03:00    4:02:17       2:05:33; setup +72.6 ps SS in both
top detailed route and final        02:42:35    4:41:52       2:29:46
==================================  ==========  ============  ========================================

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

5 Top ECO of commit c23bafb and sign-off top-so8
=================================================

In the next working session, on the same machine, the build of this run
was taken up where it had ended. The checkout was moved to commit c23bafb,
whose flow before the ECO stages equals that of 8fa120f (the two differ in
``flow/common/eco_round.tcl``, ``flow/tile/eco.tcl``, ``flow/top/eco.tcl``,
``flow/top/eco_ports.tcl`` and the ECO rules of the Makefiles alone), and
the top's ECO stage ran again from the run's routed top as ``make -o
.../6_final.odb top-eco`` (12 threads, 04:17 to 05:44 UTC). The tile's
database was kept: the tile ECO stage of c23bafb finds nothing to repair
on it, as the stage of 8fa120f did (section 3). Its log:

.. code-block:: text

   [INFO FLW-0985] ECO: 0 BUFx4 ahead of the tile trunk (stage 26.9 ps slow, 15.0 ps fast)
   eco before slow setup    104.2 ps  hold     -1.7 ps
   eco before fast setup    277.2 ps  hold     -3.1 ps
   eco before slew violations 16, capacitance violations 0
   [INFO FLW-0989] ECO round 1: 5 port nets within 10.0 ps of the slew limit get a repeater at the spine edge
   [INFO RSZ-0032] Inserted 825 hold buffers.
   [INFO FLW-0993] ECO round 1: 1 output ports without a buffer of their own get one
   [INFO FLW-0982] ECO round 1: 1612 nets to route again
   eco round1 slow setup     21.7 ps  hold     16.3 ps
   eco round1 fast setup    207.4 ps  hold      9.4 ps
   eco round1 slew violations 7, capacitance violations 0
   eco port s_lat_tdata[13]        hold7596/A                   slew  329.5 ps, limit  320.0 ps
   [INFO FLW-0989] ECO round 2: 1 port nets within 10.0 ps of the slew limit get a repeater at the spine edge
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0982] ECO round 2: 39 nets to route again
   eco round2 slow setup     21.8 ps  hold     21.0 ps
   eco round2 fast setup    213.8 ps  hold     11.8 ps
   eco round2 slew violations 0, capacitance violations 0
   [INFO FLW-0986] ECO: closed on the extraction after round 2
   [INFO FLW-0992] ECO swap: 0 drivers of slew violations moved to LVT

Both rounds' detailed routes ended with no violation. The first round gave
every stream input within the margin its repeater (the three that the
first rule had left alone among them) and buffered ``scan_out[16]``; one
stream input whose port net took a hold buffer in that round came out 9.5
ps over the limit on its extraction and got its repeater in the second.
No ports-only round was needed, and the swap step found nothing to swap.
The worst setup path at SS is a stream input (``s_lat_tdata[107]``) behind
the hold cells that its minimum input delay of 0 asks for. On the flow's
extraction: skew across the hierarchy 60.1 ps at SS and 46.4 ps at FF,
SRAM clock lead 26.7 to 64.2 ps at FF and 34.9 to 99.0 ps at SS, 3,309 hold
buffers, 19 of the 868 SRAM input pins behind 30 of them.

``signoff run signoff/kvd_top.toml -j 12 --record`` then ran on that
database, with the tile's run ``tile-so8`` as the tile's own sign-off
(05:44 to 06:50 UTC): **SIGNOFF PASS**, 29 checks passing, not applicable
frozen, antenna, rebuilt, faults and record (16 figures written to
``runs/signoff.csv``). Run ``top-so8``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS kvd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +31.6 ps at SS (``s_lat_tdata[107]``), hold +3.6 ps at FF
(``s_lat_tdata[88]``, +12.7 ps at SS), shift setup +5,283.6 ps; worst
signal slew 314.9 ps against 320 (a collector register's input), no port
without a buffer; clock slew 58.3 ps at TT, port skew 22.5 ps; virus power
314.5 mW with the tiles at 25.85 mW; drop 1.26% on VDD and 1.18% on VSS
against 1.6%; 22,476 placed cells (3,518.4
um2); mutants 29 of 30 and 20 of 20; gatesim 24 of 24, the MBIST runs on
the final netlist among them. With ``tile-so8`` both levels of this
checkout's flow say SIGNOFF PASS, built in stages rather than by one
command.

6 Own checks, views and deliverables on tile-so8 and top-so8
============================================================

The steps of ``make signoff`` after the two sign-off runs ran on the same
build, each as its target or script, with its exit code kept (run
``top-own3``).

=============================  =====================================================
Step                           Result
=============================  =====================================================
``tile-scan-sim``              pass, 5,467 scan flops in chains of 2,734 and 2,733
``test-scan-sim``              pass (the cut chain fails, as it must)
``tile-check``                 pass
``tile-power-sources``         pass
``xprop-check``                pass, 0 of 4,120 core and 0 of 456 ring samples
                               unknown
``columns-check``              pass, 2 of 2
``own-signoff``                exit 2, ``power_ratio.py`` alone failing: flat timing
                               18 pass (setup +33.0 ps SS and +209.5 ps FF, hold
                               +9.1 ps SS and +10.4 ps FF in every mode), skew 43.7
                               ps SS and 47.3 ps FF over 49,766 registers, drop at
                               every placement at most 1.34% VDD (``u_tile_4``) and
                               1.10% VSS (``u_tile_0``) at 1.25 x virus, SLVT 2 of
                               401,436 cells, broadcast 34 pass; engine ratio 1.354
                               (virus 228.578 mW, workload 168.796 mW; tile 1.354,
                               top 1.359)
``test-own-signoff``           pass
``top-scan-sim``               pass, 49,915 scan flops in 17 chains, longest 3,111
``test-top-scan-sim``          pass (the cut chain fails, as it must)
``test-own-signoff-layout``    pass
=============================  =====================================================

``make views`` then built both levels' views from the two sign-off runs'
databases and parasitics, and ``make check-views`` read them: 13 items
pass and 3 fail, as on the data of run ``top-so6``. The three are the
minimum clock-to-output of ``m_out_tvalid``, ``m_out_tdata[17]`` and
``s_lat_tready``, 22.7 to 26.1 ps longer in the SS Liberty than in the
netlist with parasitics, while their setup agrees and every input agrees
in both setup and hold:

.. code-block:: text

   PASS  kvd_top/port/s_lat_tvalid  setup 791.1 ps netlist, 791.1 ps Liberty; hold 219.2 ps netlist, 219.2 ps Liberty (SS, within 1 ps)
   FAIL  kvd_top/port/m_out_tvalid  setup -34.8 ps netlist, -34.8 ps Liberty; hold 1077.7 ps netlist, 1102.9 ps Liberty (SS, within 1 ps)
   FAIL  kvd_top/port/m_out_tdata[17]  setup -65.6 ps netlist, -65.6 ps Liberty; hold 1091.5 ps netlist, 1114.2 ps Liberty (SS, within 1 ps)
   FAIL  kvd_top/port/s_lat_tready  setup -151.5 ps netlist, -151.5 ps Liberty; hold 1192.2 ps netlist, 1218.3 ps Liberty (SS, within 1 ps)

(The setup figures there are against the comparison's plain budgets, not
the sign-off's.) ``make deliverables`` built its folder: both databases,
the virus activity of both levels, the IR voltage files with the worst
points and the drop at every placement (18 pass), and the twelve MBIST
logs of the top's gate-level simulation on its final netlist, each with
BENCH PASS.

``signoff run signoff/kvd_tile.toml --release -j 8 --out
build/release_tile`` on the tile of run ``tile-so8``: **SIGNOFF PASS**, 28
checks passing (``goals`` 1 of 1, ``record`` 17 of 17 against the figures
that ``tile-so8`` wrote), not applicable frozen, macros, antenna, rebuilt,
levels and faults.

``signoff run signoff/kvd_top.toml --release -j 10 --out
build/release_top`` on the top of run ``top-so8`` (07:27 to 08:32 UTC):
**SIGNOFF PASS**, 30 checks passing (``goals`` 2 of 2, ``levels`` 1 of 1,
``record`` 18 of 18 against the figures that ``top-so8`` wrote), not
applicable frozen, antenna, rebuilt and faults.

CI (``.ci/run``) passed on a clean clone of commit 95ce41a with an empty
HOME: 15 of 15 steps.
