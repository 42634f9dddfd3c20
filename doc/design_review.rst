==============================
Agrigento-KVD design review
==============================

1 Findings
==========

The review of the plan, made before design work from the requirements and
the plan alone, found the faults that the following table keeps, each with
a failing case, its severity, the fix, and the test or run that covers it. A second reading of the plan found three more cases (R10 to R12),
and the first simulations of the RTL found R13. The status column says whether the covering test or run
has been done.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A "buffer free" flag raises ``s_lat_tready`` after the last read of a
       latent buffer, so the refill lands one or more cycles late and a batch
       takes 256.5 to 258 cycles.
     - high
     - The hand-off is scheduled from counters (specification, section 3.1).
     - Bench run ``test=workload`` prints ``batch_interval_cycles``, held to
       256 by the top's sign-off goal.
     - passed (bench, ``batch_interval_cycles`` 256)
   * - R2
     - Weight word 7 of a segment reaches a separate shadow register one edge
       after the shadow-to-active copy, so every segment uses one stale word.
     - high
     - The weight input register is the shadow slot, and the copy edge is the
       one at which token 0 enters the latent input register (section 3.5).
     - Every bench run: weights differ in every row, and each output is
       compared with the model.
     - passed (bench, 12 runs)
   * - R3
     - Next-layer weights queued during a latent gap overwrite the weights of
       the layer still in progress.
     - high
     - ``s_wgt_tready`` is high only while the set is empty or partly loaded
       (section 3.2).
     - Bench run ``test=layers``.
     - passed (bench)
   * - R4
     - MBIST entered with an accepted batch or a weight load in progress loses
       data or hangs.
     - high
     - Drain rules of section 5.2, MBIST only at a layer boundary.
     - Bench run ``test=mbist_fault`` (request during a weight load with a
       full latent buffer).
     - passed (bench)
   * - R5
     - At ``COLUMNS`` = 3 a dense collector never reaches beat 31, and eight
       weights a word break the segment addressing.
     - low
     - Two rows a weight word and two tiles an output beat, upper bits zero
       (sections 3.2 and 3.6).
     - Own simulation at ``COLUMNS`` = 3 against the model.
     - passed (own check, 160 beats)
   * - R6
     - Bump pads drawn on M9 in a checkerboard short the rails.
     - high
     - Pads lie above M9 and join only their own net's straps. The sources of
       a net are points on its own M9 straps inside its pads (section 8).
     - Top sign-off (grid, routing, ir) with generated sources, and the drop
       at every tile placement.
     - passed (top sign-off ``ir`` on run ``top-so9``: 1.26% on VDD and
       1.34% on VSS at the 648 bump points at 314.5 mW, share 1.6%; at
       every tile placement at most 1.34% on VDD and 1.10% on VSS at 1.25 x
       virus power, ``scripts/ir_per_tile.py`` on runs ``top-so9`` and
       ``tile-so9``, run ``top-own4``)
   * - R7
     - A 375 um outline breaks the 50 um bump grid of abutted engines.
     - medium
     - Both sides of the outline are multiples of 50 um (section 7.2).
     - Floorplan check in CI.
     - passed (floorplan, 300 x 450 um)
   * - R8
     - SRAM inputs miss the 50 ps macro hold against a balanced macro clock.
     - medium
     - Macro clock pins on an early tap of the register tree (section 4.4).
     - Top sign-off hold at the fast corner in every mode, with the macro
       clock arrivals and hold-cell count in the run record.
     - passed (run ``top-so9``: hold slack +6.8 ps over every mode and
       corner, at FF on a stream-input port path, +25.3 ps at SS; on the
       flow's extraction after the ECO stage, run ``top_eco_p3``, SRAM clock
       pins 21.0 to 58.4 ps ahead of their launching registers at FF and
       33.4 to 78.6 ps at SS, and 64 of the 868 SRAM input pins behind hold
       buffers, 73 cells in all; flat across both levels +1.1 ps at FF and
       +24.3 ps at SS, run ``top-own4``)
   * - R9
     - A parameter override on the hardened tile fails the levels check.
     - low
     - ``COLUMNS`` is set in ``kvd_pkg``, and no tile instance overrides it.
     - Top sign-off, checks design and levels.
     - passed (run ``top-so9``: design and levels, the tile's run
       ``tile-so9`` saying PASS)
   * - R10
     - MBIST requested between layers while the other latent buffer holds the
       next layer's first batch: the drain closes ``s_wgt``, the batch waits
       for weights, and MBIST waits for the batch.
     - high
     - ``s_wgt`` stays open while an accepted latent beat waits for a weight
       set, and ``s_lat`` until that layer's last batch (section 5.2, rules
       1 and 2).
     - Bench run ``test=mbist_layer``.
     - passed (bench)
   * - R11
     - MBIST in mid-layer destroys the layer's weights, and the queued next
       layer's set is then loaded and applied to the rest of the layer.
     - high
     - MBIST takes effect only at a layer boundary, with the weight set empty
       (section 5.2).
     - Bench run ``test=mbist_fault``, which requests MBIST in mid-layer.
     - passed (bench)
   * - R12
     - With the tile's whole M6 pins as ideal sources, the drop along M6
       between the top's M7 crossings is counted at neither level.
     - medium
     - The tile's sign-off sources are points on its M6 straps at the top's
       M7 crossings, the same in R0 and MY (section 8).
     - Tile sign-off ``ir`` with those sources, and the drop at every tile
       placement.
     - passed (tile sign-off ``ir``, 0.147% on VDD and 0.116% on VSS at
       25.849 mW against 0.8%, run ``tile-so9``; at every placement the
       top's drop at the tile's pins plus the tile's own is at most 1.34% at
       1.25 x virus power, run ``top-own4``)

   * - R13
     - MBIST requested while a new layer's weight set loads and none of its
       latents has arrived: with ``s_lat`` closed at the layer boundary, the
       set fills, nothing empties it, and the drain never ends.
     - high
     - A weight set started after the last layer end opens a new layer, and
       the drain waits for its last batch (section 5.2, rule 1).
     - Bench run ``test=mbist_layer``, second request.
     - passed (bench)

2 Considered and not adopted
============================

Placing each rail's bumps on its own 50 um grid, offset by 25 um, was
considered with an IR split of about 0.4% for the tile and 2.6% for the top.
The offset grid puts neighbouring bumps about 35 um apart, which is not the
50 um pitch of the requirements, so the checkerboard stays. The split stays at
1.0% for the tile and 2.0% for the top, and the first full pass measures both
shares.
