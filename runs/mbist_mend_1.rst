======================================================
MBIST mend: tile rebuild, new top and top sign-off
======================================================

The top's own logic was mended in three places of its MBIST entry and
result crossing (commit 2db4037, bench scenarios in 2db4037 and a3e0cd1).
The tile's RTL is unchanged. This record gives the rebuild of both levels
on a new machine of the same kind (15 cores of a 2.0 GHz AMD EPYC, 48 GB),
with ``build/`` an empty link to a folder under ``/var/cache``: the tile by
``make tile-views`` at commit 374719d, then the top by ``make top-eco`` at
commit 44b5dbe, whose flow differs from 374719d in the top's stage report
and ECO stage alone (section 3).

1 RTL and bench
===============

The bench scenarios were written from the specification's rules and run
against the RTL before and after the mend (``signoff run
signoff/kvd_top.toml --only lock,design,bench``). Before the mend:

.. code-block:: text

   mbist_pass   s_lat accepted beat 256 while MBIST drains, after the last beat of the layer
   mbist_layer  s_lat accepted beat 256 while MBIST drains, after the last beat of the layer
   mbist_fault  reset in done, delay 0, capture 0 reads done: ring image ...0005,
                expected ...9470001085 (enable 1 state 10 ... fail 0000000000)

The reset in MBIST run (``core_reset``) shows at no port in zero-delay
simulation. It fails on the RTL before the mend only with the new
controller's Gray-code assertion added to it (``Assertion failed in
kvd_tb.dut.u_mbist_controller``). After the mend all 12 runs pass, in
17.8 s of simulation. The first mutant draw on the mended RTL left the
core's wait for ``results_shown`` uncaught (mutant 27, the synchronizer's
first stage stuck at 0), because the scenario's ten-cycle reset started
the new run after the last capture that reads done. One- and two-edge
resets in done now catch it, and the draw leaves one survivor in 30 (the
clock-gate inversion that has always survived) and none in 20.

``xprop_check`` passes (0 of 4,120 core and 0 of 456 ring samples
unknown). Its faulted run had passed in CI only because the fault patch no
longer applied to the mended controller. The patch now leaves out the new
state reset (913 of 4,120 core samples unknown, exit 1), and a patch that
does not apply exits with 2, which the CI step does not take as a pass.

2 Tile
======

Detailed routing now runs on eight threads, since the tile routes alone
in ``make signoff``. The stage took 1 h 22 min with a peak of 16.6 GB,
against 2 h 27 min and 15.1 GB on four threads in ``make_signoff_2``, and
the whole tile took 1 h 55 min from synthesis to its views (19:39 to
21:34 UTC). ``signoff run signoff/kvd_tile.toml -j 4 --record`` (run
``tile-so9``) says **SIGNOFF PASS** with 27 checks, and every figure equals
``tile-so8``'s: setup +114.3 ps at SS, hold +8.5 ps at FF, 25.849 mW,
6,243.7 um2 of cells, 21,864 timed endpoints. Mutants 14 and 98 survive, as
before.

3 Top global route
==================

Synthesis gives 17,554 cells (60,825 um2 with the macros). Chain 16 now
holds 150 ``ring_clk`` flip-flops, one more than before (``results_shown``).
The global route stage stopped at its gate:

.. code-block:: text

   FAIL 5_1_grt func: hold slack -8.257061734038267 ps at slow is below -5 ps

The worst hold paths ran from the stream inputs into the latent ingress's
boundary registers. The SDC puts each port delay on the register nearest
the mean clock arrival, and the stage report read the SDC before its
parasitics, so the choice rested on the clock tree's cells alone. It took
``u_wgt_mbist_cmp_0/compare_pattern[0]``, whose clock arrives at 319.3 ps at
FF against a mean of 343.3 ps, and ``s_lat_tdata[17]`` read -13.1 ps. Read
after the parasitics, as in sign-off, the choice moves to
``u_latent_ingress/beat_data[7]`` (321.3 ps) and the worst hold is -4.1 ps at
SS and -11.1 ps at FF, all of it at the stream inputs, whose capture
registers hang on leaves up to 49 ps later than the reference.

The stage report and the ECO stage now read the SDC after the parasitics,
so that the ECO repairs the port paths against the register that sign-off
takes. The gate holds hold at global route to 15 ps, since the ECO stage
repairs the stream inputs' hold from extraction. The post-CTS and
global-route repairs of the flow still read the SDC first; they met their
own 15 ps margin.

=====================  =============  ==============  =============  ==============
Stage, func            setup SS (ps)  setup FF (ps)   hold SS (ps)   hold FF (ps)
=====================  =============  ==============  =============  ==============
global route, before   +128.4         +298.1          -8.3           -13.1
global route, after    +124.0         +295.6          -4.1           -11.1
make_signoff_2         +72.6          +279.8          +15.4          +14.8
=====================  =============  ==============  =============  ==============

Detailed routing ended with no violation after its third pass (22:29 to
23:21 UTC), and the final stage wrote the GDS at 23:28.

4 Top ECO stage
===============

The ECO stage (``make top-eco``, 12 threads) started at 23:29 UTC from the
routed top. With the SDC read after the extracted parasitics, its first
reading and its first round were:

.. code-block:: text

   [INFO FLW-0985] ECO: 1 BUFx4 ahead of the tile trunk (stage 26.5 ps slow, 14.8 ps fast)
   eco before slow setup    138.8 ps  hold    -17.1 ps
   eco before fast setup    303.1 ps  hold    -18.2 ps
   eco before slew violations 4, capacitance violations 0
   [INFO RSZ-0032] Inserted 936 hold buffers.
   [INFO FLW-0982] ECO round 1: 1814 nets to route again
   eco round1 slow setup     12.5 ps  hold     23.6 ps
   eco round1 fast setup    206.5 ps  hold      7.8 ps
   eco round1 slew violations 11, capacitance violations 0
   [INFO FLW-0989] ECO round 2: 12 port nets within 10.0 ps of the slew limit get a repeater at the spine edge
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO FLW-0982] ECO round 2: 74 nets to route again

Round 2 ended on its extraction with two slew violations left, which the
swap step cured by moving one hold buffer to LVT:

.. code-block:: text

   eco round2 slow setup     49.8 ps  hold     23.7 ps
   eco round2 fast setup    237.0 ps  hold      4.9 ps
   eco round2 slew violations 2, capacitance violations 0
   [WARNING FLW-0987] ECO: violations left on the extraction after 2 rounds
   eco swap before fast setup    244.3 ps  hold     -1.1 ps
   [INFO FLW-0992] ECO swap: 1 drivers of slew violations moved to LVT
   eco swap after  slew violations 0

Eleven stream inputs were over the 320 ps slew limit after the first
round, each at a hold buffer that the round had put at its port, and
round 2 gave twelve of them a repeater at the spine edge. The setup margin
at SS fell from +138.8 ps to +12.5 ps in the first round and came back to
+49.8 ps in the second. The swap step still reads the SDC before the
parasitics, and its view puts the worst hold at FF 6 ps lower than the
rounds' (-1.1 ps against +4.9 ps), which shows how much the choice of the
port delays' register moves the stream inputs' hold. The stage wrote
``eco/6_final.odb`` at 01:04 UTC, 1 h 35 min after it started. The second
round's detailed routing of 74 nets took 40 minutes, as long as the
first round's 1,814.

5 Partial sign-off of the ECO database
======================================

``signoff run signoff/kvd_top.toml --only slack,electrical -j 8`` on the
ECO stage's database with the views of ``tile-so9`` (run ``top-t1``)
passes both checks, 54 and 19 items. The stage's own reports, which now
read the SDC after the parasitics, agree to 0.4 ps.

The following table compares them with the top before the mend.

============  ==========  ==========  =============
Figure        top-t1      ECO report  top-so8
============  ==========  ==========  =============
Setup, SS     +48.8 ps    +48.4 ps    +31.6 ps
Hold, SS      +25.3 ps    +24.9 ps    +12.7 ps
Hold, FF      +6.8 ps     +6.4 ps     +3.6 ps
============  ==========  ==========  =============

The worst setup path runs from ``s_lat_tdata[113]`` and the worst hold at
FF from ``s_lat_tdata[91]``, both into the latent ingress's boundary
registers.

6 Top sign-off
==============

``signoff run signoff/kvd_top.toml -j 12 --record`` at commit f567e2d, on
the ECO stage's database with the views of ``tile-so9`` (run ``top-so9``),
says **SIGNOFF PASS** with 29 checks, 01:55 to 02:47 UTC; ``drc`` ended
last, at 2,950 s. Its summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  electrical   19 of 19 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  slack        54 of 54 items passed, 115 s
   PASS  corners      14 of 14 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    8 of 8 items passed, 180 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  bench        16 of 16 items passed, 372 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  constrained  26 of 26 items passed, 532 s
   PASS  clocks       24 of 24 items passed, 536 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  power        4 of 4 items passed, 570 s
   PASS  sdc          30 of 30 items passed, 572 s
   PASS  macros       15 of 15 items passed, 577 s
   PASS  rtl          6 of 6 items passed, 669 s
   PASS  mutants      2 of 2 items passed, 820 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  lvs          7 of 7 items passed, 1126 s
   PASS  routing      6 of 6 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 2950 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, against the top before the mend:

=============================  ================  ================
Figure                         top-so9           top-so8
=============================  ================  ================
Setup, SS                      +48.8 ps          +31.6 ps
Hold, SS                       +25.3 ps          +12.7 ps
Hold, FF                       +6.8 ps           +3.6 ps
Shift setup, SS                +5,287.3 ps       +5,283.6 ps
Worst signal slew              316.5 ps          314.9 ps
Clock slew, TT                 55.1 ps           58.3 ps
Port skew, clk, SS             16.9 ps           22.5 ps
Virus power                    314.5 mW          314.5 mW
Drop, VDD and VSS              1.26%, 1.34%      1.26%, 1.18%
Cell area                      3,531.7 um2       3,518.4 um2
Timed endpoints                44,574            44,556
gatesim                        24 of 24          24 of 24
mutants                        29/30, 20/20      29/30, 20/20
=============================  ================  ================

The worst setup and hold paths are those of run ``top-t1`` (section 5).
The VSS drop peaks at a clock buffer of the core tree, ``clkbuf_4_7__f_clk``
(9.36 mV), within the top's share of 1.6%.

7 Own scripts, scan, views and deliverables
===========================================

``make own-signoff`` on ``top-so9`` and ``tile-so9`` (run ``top-own4``)
ran every script to its end. ``power_ratio.py`` fails, as before; make
stops there, so ``slvt_share.py`` and ``broadcast_latency.py`` were run
after it by their own targets.

========================  =========================================================================
Script                    Result (run ``top-own4``)
========================  =========================================================================
``flat_timing.py``        18 passed: setup +38.7 ps SS, +212.5 ps FF; hold +24.3 ps SS, +1.1 ps
                          FF, the same in func, mbist and shift (shift setup +5,287.3 ps SS,
                          +5,511.4 ps FF)
``clock_skew.py``         6 passed: 61.4 ps at SS, 60.8 ps at FF over 49,768 registers
``ir_per_tile.py``        18 passed: at most 1.34% on VDD (``u_tile_4``: top 6.47 mV, tile
                          1.03 mV) and 1.10% on VSS (``u_tile_0``: top 5.38 mV, tile 0.81 mV)
                          at 1.25 x virus
``power_ratio.py``        fails: 1.354 (virus 228.591 mW, workload 168.799 mW; tile 1.354,
                          top 1.360)
``slvt_share.py``         4 passed: 2 of 401,608 engine cells SLVT, both in the top (tile 0 of
                          47,370, top 2 of 22,648)
``broadcast_latency.py``  34 passed: every tile input bit four flip-flops from its source
========================  =========================================================================

The flat hold at FF, +1.1 ps, runs from ``u_broadcast/g_port[0].data[89]``
through three hold buffers and the tile's input buffer into
``u_tile_0/latent[89]``; before the mend the flat figure was +10.4 ps
(run ``top-own3``). The flat skew's earliest register is the core reset
synchronizer at 444.2 ps at SS, its latest a tile's result register at
505.6 ps.

``make test-own-signoff-layout`` saw ``broadcast_latency.py`` fail on the
netlist with one skipped spine stage and ``flat_timing.py`` fail on the
added uncertainty (setup -1,039.3 ps), as they must. ``make
top-scan-sim`` passed (49,918 scan flops in 17 chains, the longest 3,111),
and ``make test-top-scan-sim`` failed on chain 4 with its scan input tied
low, as it must. ``make tile-scan-sim`` passed on the tile of ``tile-so9``
(chains of 2,734 and 2,733), and ``make test-scan-sim`` failed on chain 0
with its input tied low.

``make views`` wrote both levels' views, one corner a session. ``make
check-views`` gives 13 passes and the 3 known failures: the top's SS
Liberty puts the minimum clock-to-output of ``m_out_tvalid``,
``m_out_tdata[17]`` and ``s_lat_tready`` 25.3, 22.7 and 33.5 ps later than
its netlist with parasitics (22.7 to 26.1 ps on ``top-so8``). ``make
deliverables`` copied both databases, the activity and IR files and the
twelve MBIST logs of the final gate-level simulation, each with BENCH PASS.

The ECO stage's report (run ``top_eco_p3``) puts the SRAM clock pins 21.0
to 58.4 ps ahead of their launching registers at FF and 33.4 to 78.6 ps at
SS, and 64 of the 868 SRAM input pins behind 73 hold buffers.

8 Release bars
==============

The release bars ran on the same databases at commit f567e2d, each with
its own output folder, side by side with the own scripts:

- ``signoff run signoff/kvd_top.toml --release -j 8 --out
  build/release_top`` (run ``release-p2``, 02:47 to 03:54 UTC): **SIGNOFF
  PASS** with 30 checks, record 18 of 18 against the figures that
  ``top-so9`` wrote, goals 2 of 2.
- ``signoff run signoff/kvd_tile.toml --release -j 6 --out
  build/release_tile`` (run ``release-t2``, 03:26 to 03:53 UTC): **SIGNOFF
  PASS** with 28 checks, record 17 of 17.

These are not the release of record, which needs a one-command ``make
signoff`` from a clean checkout of the release commit; that run has not
been made, and the tag ``v1.0`` has not been set.

9 Not run
=========

The one-command ``make signoff`` from an empty build folder has not run on
this design; both levels were built and signed off in the stages given
above. ``make power-split`` was not run again on these data.

10 Reading order of the ECO stages
==================================

After the sign-off, the ECO stage's swap step (``flow/top/eco_swap.tcl``)
was changed to read the SDC after the extraction, as the rounds and
sign-off do. Run by hand on the rounds' database of ``top_eco_p3``
(scratch output folder, four threads, 56 s), it swaps the same driver
(``wire8539``, ``HB1xp67`` to LVT) and writes a database identical byte
for byte to the one that was signed off; only its SDC names other
reference registers. Its report now agrees with the rounds' and to 0.4 ps
with sign-off's:

.. code-block:: text

   eco swap before slow setup     48.4 ps  hold     24.9 ps
   eco swap before fast setup    235.4 ps  hold      6.4 ps
   eco swap before slew violations 2
   [INFO FLW-0992] ECO swap: 1 drivers of slew violations moved to LVT
   eco swap after  slew violations 0

The earlier order had printed setup +60.8 ps at SS and hold -1.1 ps at FF
for the same database.

The tile's ECO stage (``flow/tile/eco.tcl``) had the same order and was
changed in the same way. Run by hand on the routed tile of ``tile-so9``
(scratch output folder, four threads, 2 min 8 s), it reads hold +14.7 ps
at SS and +8.6 ps at FF on the flow's extraction, against +14.5 ps and
+8.5 ps in sign-off (run ``tile-so9``) and +12.9 ps and +9.7 ps with the
earlier order, finds nothing to repair, as before, and writes a database
identical byte for byte to the signed-off tile's.
