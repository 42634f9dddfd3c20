=====================================
Run tile-so3: tile full sign-off
=====================================

The build folder was rebuilt from the committed files (``make tile-eco
tile-views`` on TILE_CORES 6 with detailed routing on 4 threads). Every
stage report came out equal to run ``tile-r2`` (global route setup
+89.7 ps, ECO stage setup +113.2 ps SS and hold +9.0 ps FF), and the
figures written by ``--record`` equal those of runs/signoff.csv.

Command: ``signoff run signoff/kvd_tile.toml -j 4 --record`` (signoff 1.6d,
16 minutes), on the RTL of commit 5c002b1 and the bench with the directed
``corners`` data. Verdict lines as printed::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 27 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  design       14 of 14 items passed, 60 s
  PASS  lvs          7 of 7 items passed, 119 s
  PASS  equiv        5 of 5 items passed, 277 s
  PASS  crossings    2 of 2 items passed, 311 s
  PASS  routing      6 of 6 items passed, 551 s
  PASS  grid         7 of 7 items passed, 566 s
  PASS  power        3 of 3 items passed, 607 s
  PASS  parasitics   3 of 3 items passed, 642 s
  PASS  electrical   13 of 13 items passed, 642 s
  PASS  slack        30 of 30 items passed, 643 s
  PASS  corners      11 of 11 items passed, 643 s
  PASS  bench        15 of 15 items passed, 653 s
  PASS  rtl          6 of 6 items passed, 720 s
  PASS  coverage     3 of 3 items passed, 761 s
  PASS  exceptions   3 of 3 items passed, 770 s
  PASS  clocks       10 of 10 items passed, 770 s
  PASS  constrained  19 of 19 items passed, 770 s
  PASS  sdc          20 of 20 items passed, 770 s
  PASS  ir           2 of 2 items passed, 892 s
  PASS  gatesim      24 of 24 items passed, 961 s
  PASS  drc          3 of 3 items passed, 978 s
  PASS  mutants      2 of 2 items passed, 1046 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kvd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Notes printed with the checks, in part:

- gatesim runs every bench run, the three MBIST runs included, on the
  synthesized and the final netlist from three random starts and from all
  ones.
- mutants: survivors 14 (a row clock gate's clock inverted) and 98 (the
  write stage's valid stuck at 1); their reasons are in the tile
  implementation notes.
- ir: 0.133% on VDD and VSS at virus power, against 0.8%.
- drc: the deck ran on 36 of the die's 121 windows.
