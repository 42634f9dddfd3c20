=========================================================
make signoff as one command from a clean checkout
=========================================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command from a clean
clone of commit 16ba03d, with ``build/`` an empty link to a folder under
``/var/cache``. That commit carries the clock trees of ``BUFx8`` and
``BUFx12f`` (record ``runs/power_ratio_1.rst``), so both sign-off runs were
asked to record their figures in ``runs/signoff.csv``, as the command wants
after a change that moves them. The tile ran on 12 threads (its detailed
routing on 4, which ``flow/tile/pre_route.tcl`` sets) and the top on 8,
its routing, final stage and ECO on 12. The run started at 16:47:55 UTC.

1 Flow
======

The following table gives the time at which each stage's database was
written.

==================================  ==========  ===================================
Stage                               Written     Notes
==================================  ==========  ===================================
tile synthesis                      16:49:41
tile placement                      16:54:02
tile clock tree                     16:55:58    4,985 hold buffers, as at the
                                                clock tree stage experiment
tile global route                   16:58:51    setup +92.2 ps SS, hold +15.0 ps FF
tile detailed route                 18:13:32    1 h 14 min on 4 threads, 14.9 GB,
                                                0 violations
tile ECO and GDS                    18:18:23    setup +114.3 ps SS, hold +9.7 ps FF
                                                before it: nothing to repair
tile views                          18:20:13
top synthesis                       18:21:02
top placement                       18:30:45
top clock tree                      18:37:47    2,584 hold buffers
top global route                    18:53:28    setup +72.6 ps SS, hold +14.8 ps FF
top detailed route and final        19:17:41    18 min 38 s, 18.6 GB, 0 violations
top ECO and GDS                     19:57:45    two rounds, 1,604 and 46 nets routed
                                                again; setup +61.3 ps SS, hold
                                                +12.1 ps FF on the flow's
                                                extraction, one slew miss left
                                                (``input64/A``)
==================================  ==========  ===================================

2 Sign-off
==========

The target then ran its four groups side by side. The following table gives
each step that had ended when this record was written (20:39 UTC) and the
time its exit code was written.

=========================  ==========  =====================================================
Step                       Ended       Result
=========================  ==========  =====================================================
``tile-scan-sim``          20:00:42    pass, 5,467 scan flops in chains of 2,734 and 2,733
``test-scan-sim``          20:02:32    pass (the cut chain fails, as it must)
``tile-check``             20:02:33    pass
``tile-power-sources``     20:02:33    pass
``xprop-check``            20:03:44    pass, 0 of 4,120 core and 0 of 456 ring samples
                                       unknown
``columns-check``          20:04:17    pass, 2 of 2
``tile-signoff``           20:07:15    SIGNOFF PASS, 27 checks (run ``tile-so7``)
``top-signoff``            20:38:00    SIGNOFF FAIL, 28 passed, ``electrical`` failed
                                       (run ``top-so7``)
=========================  ==========  =====================================================

The remaining steps ended at about 21:00 UTC, as follows.

=============================  =====================================================
Step                           Result
=============================  =====================================================
``top-scan-sim``               pass, 49,915 scan flops in 17 chains, longest 3,111
``test-top-scan-sim``          pass (the cut chain fails, as it must)
``own-signoff``                exit 2, ``power_ratio.py`` alone failing: flat timing
                               18 pass (setup +70.6 ps SS, hold +7.6 ps SS and +10.4 ps
                               FF in func), skew 43.7 ps SS and 47.3 ps FF over 49,766
                               registers, drop at every placement at most 1.34% VDD
                               (``u_tile_4``) and 1.10% VSS at 1.25 x virus, SLVT
                               0.00%, broadcast 34 pass; engine ratio 1.354 (virus
                               228.577 mW, workload 168.795 mW; tile 1.354, top 1.359)
``test-own-signoff``           pass
``test-own-signoff-layout``    still running when this record was written
=============================  =====================================================

The run took about 4 h 15 min from the clean clone to the own checks.

The tile's figures equal those of
run ``tile-so6``, the same database signed off beside the top's flow:
setup +114.3 ps at SS, hold +8.5 ps at FF, virus power 25.849 mW, drop
0.147% on VDD and 0.116% on VSS, clock slew 51.7 ps, skew 27.0 ps, 47,370
placed cells, mutants 29 of 30 and 19 of 20.

The top passed every other check: setup +71.1 ps, hold +3.8 ps, shift
+5,283.6 ps over every mode and corner, power 314.5 mW with the tiles at
25.85 mW, drop 1.26% on VDD and 1.18% on VSS against 1.6%, clock slew
58.3 ps, port skew 22.5 ps, 22,475 placed cells, mutants 29 of 30 and 20 of
20, gatesim with MBIST on the final netlist. The two failed items of
``electrical`` are these.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 117 s
           fail slew/func/SS: 1 pins over; worst input64/A 0.3206 ns (at most 0.32)
           fail slew/mbist/SS: 1 pins over; worst input64/A 0.3206 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst input64/A 0.3206 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]

The slew miss is the input buffer of a stream port whose wire crosses a
tile row on M6. The flow's ECO stage saw it too (320.56 ps against 320)
and its port repeater rule did not take it after two rounds. ``scan_out[16]``,
the ring chain's output, lost its port buffer in the new top. Both are left
for an ECO on this database. Because the top is not signed off with the new
clock trees, the trees were taken back out of the flow after this run, and
the committed flow is again that of the signed-off databases of runs
``tile-so5`` and ``top-so6``. The run also wrote new figures into
``runs/signoff.csv`` of its checkout, which were not committed for the same
reason.

