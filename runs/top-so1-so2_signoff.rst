=======================================================================
Runs top-so1, top-so2 and top-so3: the top's first full sign-off runs
=======================================================================

Command: ``signoff run signoff/kvd_top.toml -j 10 --record`` (signoff 1.6d,
25 minutes, drc the last to finish), on the ECO database of run ``top_eco_2``
(commit d8bb1d2) and the tile's run ``tile-so3``. Verdict lines as printed::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  design       14 of 14 items passed, 46 s
  PASS  crossings    8 of 8 items passed, 79 s
  PASS  parasitics   3 of 3 items passed, 95 s
  FAIL  electrical   10 of 19 items passed, 97 s
  PASS  slack        54 of 54 items passed, 99 s
  PASS  corners      14 of 14 items passed, 102 s
  PASS  grid         7 of 7 items passed, 121 s
  PASS  bench        16 of 16 items passed, 214 s
  PASS  constrained  26 of 26 items passed, 232 s
  FAIL  clocks       21 of 24 items passed, 234 s
  PASS  exceptions   3 of 3 items passed, 245 s
  PASS  sdc          30 of 30 items passed, 246 s
  PASS  gatesim      24 of 24 items passed, 248 s
  PASS  macros       15 of 15 items passed, 254 s
  PASS  power        4 of 4 items passed, 272 s
  PASS  coverage     3 of 3 items passed, 279 s
  FAIL  equiv        5 of 6 items passed, 285 s
  FAIL  lvs          6 of 7 items passed, 479 s
  PASS  ir           2 of 2 items passed, 481 s
  FAIL  rtl          5 of 6 items passed, 555 s
  FAIL  routing      5 of 18 items passed, 758 s
  PASS  mutants      2 of 2 items passed, 792 s
  FAIL  drc          2 of 7 items passed, 1504 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kvd_top (not signed off): 22 passed; failed: equiv, rtl, routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Main figures (written to runs/signoff.csv): setup slack +9.1 ps and hold
slack +10.1 ps over every mode and corner on sign-off's own extraction,
44,556 timed endpoints, 253.4 mW on the power-virus run at TT, static drop
1.46% on VDD and 1.58% on VSS at the top's bumps (limit 1.6% for the top's
part), batch interval 256 cycles.

What passed that the first full pass asked for: gatesim runs every bench
run, the three MBIST runs included, on the synthesized and on the final
netlist of the top with the tiles' final netlists, from three random starts
and from all ones (24 of 24); bench, coverage (100% of 568 lines and 210
branches), mutants (29 of 30, 20 of 20), levels (the tile's run says PASS),
slack, corners, parasitics, grid, macros, power and ir.

Failures and their causes, as read from the report:

- routing, drc and lvs. routing counts 16,619 M2, 1,022 M3, 1,224 M4 and
  976 M5 min-area markers and 955 corner-spacing markers on M2 to M6, and
  notes that no wire has a patch. drc counts 13,659 V1.M2.EN.2 enclosure,
  89 M2.S.6 and 542 M3.S.6 corner-spacing and one V1.S.3 marker. The ECO
  stage of ``top_eco_2`` extracted the block in its own session after
  each round, and extract_parasitics drops the router's patches from the
  database it runs on, so the ECO database lost every patch. The stage now
  extracts in a process of its own (``flow/top/eco_extract.tcl``). Two
  M3 spacing markers (net3375, u_collector/_1592_) and the 7 database wires
  missing from the GDS (lvs gds/wires and drc gds/wires, on M2 near the
  spine's east edge) were not traced further in this run.
- electrical: the two stream-input slew misses of ``top_eco_2``
  (port_repeater_2_0/A 434 ps and port_repeater_2_2/A 400 ps at SS,
  limit 320 ps), at every corner and mode.
- clocks: one clock pin, u_wgt_sram_3/macro_data[62] CLK, has 139.3 ps of
  slew at TT against 60 ps; not traced further in this run.
- equiv and rtl: 4 of 2,430 macro inputs differ, the scan inputs of the
  tiles on the four chains that pass top flops before their tile
  (u_tile_3/scan_in[0], u_tile_6/scan_in[0] and [1], u_tile_7/scan_in[0]).
  They act only while scan_en is 1, which both checks hold at 0; the
  configuration now holds the tiles' scan inputs at 0 as well, with that
  reason.

Run top-so2: the same, after the ECO stage ran again
=====================================================

The ECO stage ran again with its extraction in a process of its own
(commit a8a28ad); every round gave the same figures as in ``top_eco_2``
(round 1 setup -50.9 ps, round 2 -0.2 ps SS, hold +14.9 ps FF, 2 slew
misses), and the database kept the router's patches. The full run
(``signoff run signoff/kvd_top.toml -j 12 --record``, 22 minutes) printed::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 20 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 33 s
  PASS  equiv        6 of 6 items passed, 60 s
  PASS  parasitics   3 of 3 items passed, 64 s
  OPEN  electrical   10 of 19 items passed, 64 s
  PASS  corners      14 of 14 items passed, 66 s
  PASS  slack        54 of 54 items passed, 66 s
  PASS  crossings    8 of 8 items passed, 78 s
  PASS  grid         7 of 7 items passed, 130 s
  PASS  bench        16 of 16 items passed, 185 s
  OPEN  clocks       21 of 24 items passed, 250 s
  PASS  constrained  26 of 26 items passed, 250 s
  PASS  gatesim      24 of 24 items passed, 260 s
  PASS  exceptions   3 of 3 items passed, 260 s
  PASS  sdc          30 of 30 items passed, 261 s
  PASS  macros       15 of 15 items passed, 269 s
  PASS  coverage     3 of 3 items passed, 274 s
  PASS  rtl          6 of 6 items passed, 277 s
  PASS  power        4 of 4 items passed, 286 s
  PASS  ir           2 of 2 items passed, 525 s
  FAIL  lvs          7 of 8 items passed, 533 s
  FAIL  routing      6 of 7 items passed, 554 s
  PASS  mutants      2 of 2 items passed, 591 s
  FAIL  drc          3 of 4 items passed, 1322 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kvd_top (not signed off): 24 passed; failed: routing, drc, lvs; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, drc and lvs now find nothing: each fails only because its pending
row from top-so1 was still listed ("nothing fails under the pending row"),
and those rows are removed. The 7 database wires missing from the GDS in
top-so1 were part of the same loss. equiv and rtl pass with the tiles' scan
inputs held at 0. Electrical and clocks are open on their pending rows.
Setup slack +9.1 ps, hold +10.1 ps, 253.4 mW, drop as in top-so1.

Run top-so3: the same database with the stale rows removed
===========================================================

The same command on the same ECO database (commit ac2845f), 22 minutes,
printed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  design       14 of 14 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 63 s
  PASS  parasitics   3 of 3 items passed, 64 s
  OPEN  electrical   10 of 19 items passed, 65 s
  PASS  slack        54 of 54 items passed, 66 s
  PASS  corners      14 of 14 items passed, 68 s
  PASS  crossings    8 of 8 items passed, 89 s
  PASS  grid         7 of 7 items passed, 111 s
  PASS  bench        16 of 16 items passed, 116 s
  PASS  gatesim      24 of 24 items passed, 210 s
  PASS  constrained  26 of 26 items passed, 225 s
  OPEN  clocks       21 of 24 items passed, 225 s
  PASS  power        4 of 4 items passed, 226 s
  PASS  exceptions   3 of 3 items passed, 228 s
  PASS  sdc          30 of 30 items passed, 239 s
  PASS  macros       15 of 15 items passed, 247 s
  PASS  coverage     3 of 3 items passed, 252 s
  PASS  rtl          6 of 6 items passed, 259 s
  PASS  ir           2 of 2 items passed, 426 s
  PASS  lvs          7 of 7 items passed, 468 s
  PASS  routing      6 of 6 items passed, 487 s
  PASS  mutants      2 of 2 items passed, 549 s
  PASS  drc          3 of 3 items passed, 1296 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN kvd_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
