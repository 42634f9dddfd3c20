==================================
Agrigento-KVD own sign-off scripts
==================================

1 Design
========

The sign-off command judges ``kvd_tile`` and ``kvd_top`` one level at a
time. Six targets of the *Agrigento-KVD engine specification* are not
measured there, because they span both levels or need a second bench run.
Each of them is checked by a Python script in ``scripts/`` that reads the
sign-off output folders of both levels, ``build/signoff/kvd_tile`` and
``build/signoff/kvd_top``. The following table lists the scripts and their
limits.

========================  ==============================================  ======================================
Script                    Target                                          Limit
========================  ==============================================  ======================================
``flat_timing.py``        setup and hold of the whole engine, timed flat  no negative slack, every mode and corner
``clock_skew.py``         core clock skew over top and tile registers     100 ps at each corner
``ir_per_tile.py``        static drop at each of the eight placements     3% of 0.70 V at 1.25 x virus power
``power_ratio.py``        virus against workload standard-cell power      at least 1.4
``slvt_share.py``         SLVT cells at each level and in the engine      at most 32%
``broadcast_latency.py``  flip-flops from SRAM read data to tile inputs    exactly 4
========================  ==============================================  ======================================

Each script prints one line for every item it judges, starting with
``PASS`` or ``FAIL``, and ends with the line ``N passed, N failed``. Its exit
code is zero only when every item passed. A script that cannot run prints
``FAIL  inputs  cannot run`` with the reason and exits with 1. That is the
case for a missing or empty input, a report without the section that the
script needs, a row that cannot be read, and a tool that stops with an error
or passes its time limit. Shared code (reading reports, Liberty and
netlists) is in ``scripts/target_check.py``.

Three more scripts serve the hand-off rather than a target.
``check_views.py`` (``make check-views``) reads the views of ``make views``
in OpenSTA and OpenROAD, checks that the top's netlist takes its SPEF with
no unannotated driver, and compares seven port paths of the top's SS Liberty
with the netlist and parasitics, within 1 ps. On the ``top-so6`` data it
failed at first on the sign-off SPEF, whose divider the Verilog reader does
not share (64,091 instances unannotated). On the ``top-so9`` data 13 items
pass and 3 fail, on three output ports (``m_out_tvalid``,
``m_out_tdata[17]`` and ``s_lat_tready``) whose minimum clock-to-output is
22.7 to 33.5 ps longer in the SS Liberty than in the netlist (22.7 to 26.1
ps on ``top-so8``). The setup
figures agree.
``ir_excerpt.py`` gives the worst drop points of each level and rail for
``make deliverables``. ``power_split.py`` (``make power-split``) sums the
power check's instance power by group for the workload, the virus,
constant operands, no data activity and every data net switching; it is a
measurement, and its figures are in the run record ``power_ratio_1``.

2 Flat timing
=============

``flat_timing.py`` times the top with its eight tiles as one design in
OpenSTA, once for every mode (func, mbist, shift) at the slow and at the
fast corner. Each mode and corner gets its own session, because with
several corners loaded in one session their delays mix. The following table
gives what a session reads.

==============  ==============================================================
Input           Source
==============  ==============================================================
Top netlist     ``build/signoff/kvd_top/layout/final.v``, linked as ``kvd_top``
Tile netlist    ``build/signoff/kvd_tile/layout/final.v``, the module of every
                ``u_tile_k``
Parasitics      ``parasitics/SS.spef`` (max RC) or ``FF.spef`` (min RC) of
                each level, the tile's read with ``-path`` for each
                ``u_tile_k``
Constraints     ``constraints/kvd_top_MODE.sdc``, read from the project root
Liberty         the kit's NLDM views in LVT, RVT and SLVT at SS or FF, and
                the typical ``fakeram_256x128`` and ``fakeram_256x64`` views
==============  ==============================================================

The Liberty files are unpacked into ``build/flat_timing/liberty/``. In these
copies the falling arc of ``ICGx1`` loses its condition on ``ENA`` and
``SE``, because OpenSTA otherwise passes no rising clock edge through a gate
held open by ``test_mode`` in shift, which would leave the gated registers
untimed. The 10% derate on the SRAM cells is set again after the mode's SDC.

For each mode and corner the script reports the worst and total negative
slack of setup and of hold. An item ``setup/MODE/CORNER`` or
``hold/MODE/CORNER`` fails on any negative slack. The item
``complete/MODE/CORNER`` fails when an instance is left as a black box, a
name in a SPEF file is not found, a driver has no parasitics, or
``check_setup`` finds an unconstrained endpoint, an unclocked register pin
or a loop. Partly annotated drivers, which are the nets that cross a tile
boundary and take their parasitics from two files, are accepted.

Note that the port budgets of the SDC count from the mean clock arrival
over every register of the session, so in the flat run the tile registers
take part in that mean. The top's own sign-off counts only the top's
registers. The two differ by the offset between the means, which the skew
target bounds.

On the placed databases a session took about four minutes and 4.7 GB. Two
sessions run at once by default (``--jobs``), and each has a time limit of
one hour (``--timeout``).

3 Clock skew
============

``clock_skew.py`` reads the register clock arrivals that the func sessions
of ``flat_timing.py`` write, ``build/flat_timing/func_SS/arrivals.tsv`` and
``func_FF/arrivals.tsv``. These hold the early and late arrival of the
rising edge at the clock pin of every ``clk`` register of the top and of
all eight tiles. A register's arrival is the mean of the two, so the 5%
derate does not count as skew.

The skew is the spread of these arrivals over all registers, taken globally
rather than over the pairs that exchange data, which makes it the stricter
figure. SRAM clock pins are left out, since they hang on an early tap on
purpose (*Agrigento-KVD engine specification*, section 4.4), and clock gates
are no registers. The limit is 100 ps at each corner. A register without an
arrival, or a level without registers, fails the check. The script also
prints the earliest, latest and mean arrival of each level.

4 Static drop at every tile placement
=====================================

``ir_per_tile.py`` adds the drops of both levels at each tile placement, for
each rail. It reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of
both sign-off runs, in which the solver gives one voltage for each instance
terminal. The top's drop at tile ``k`` is the worst drop in the rows of
``u_tile_k``. The tile's own drop is the worst drop over all rows of the
tile's file, measured from the points where the top's M7 straps cross its
M6 straps, so it holds for an R0 and an MY placement alike. The sum is
scaled to 1.25 times the power-virus power and taken as a share of the
typical supply of 0.70 V.

    share = 1.25 x (top drop + tile drop) / 0.70 V, at most 3%

Static drop is linear in the current, so the scaling is exact for the
resistive grid. Both runs must have taken their power from the bench run
``test=virus``, which each ``report.json`` states in its power check. The
items ``kvd_tile/workload`` and ``kvd_top/workload`` fail otherwise.

Note that the solver reports a hardened tile at one node near its centre (as
seen in a trial on the placed top), so the top's figure stands for the
tile's supply connection as a whole, not for its worst pin.

5 Power virus ratio
===================

``power_ratio.py`` compares the standard-cell power of the whole engine in
the power virus and in the sustained workload.

    P = power_mw - macro_power_mw - pad_power_mw of a level's power check

    ratio = (P_top,virus + 8 x P_tile,virus) / (P_top,workload + 8 x P_tile,workload), at least 1.4

The top counts each tile and each SRAM as a macro, so its figure holds only
its own cells. The tile is simulated where it stands, as ``u_tile_0`` in the
top's bench, so every tile counts at that tile's figure. Each level needs
one power run on each bench run. The sign-off run gives one of them, and a
second run of the command's own power check gives the other.

Both bench runs print the start and the end of their compute phase as
``compute_start_ns`` and ``compute_end_ns``, and ``from_ns`` and ``to_ns`` of
each level's ``[power]`` table name these figures, so activity is counted
only between them. The weight load before the first batch is left out. In
that phase no batch is computed, and a run with fewer batches would
otherwise be diluted more (*Agrigento-KVD engine specification*, section
8.1). The figure ``workload_ns`` of each power check gives the length of the
window.

    signoff run signoff/kvd_tile.toml --only power -D workload=test=workload --out build/power_ratio/kvd_tile
    signoff run signoff/kvd_top.toml --only power -D workload=test=workload --out build/power_ratio/kvd_top

The sign-off command makes its activity by simulating the bench on the
final netlist and counting transitions, with no VCD or SAIF file. A second
run of its own check gives the other figure by the same method, so no
second power flow is kept. This needs the bench run of a configuration's
power check to be given as a variable.

.. code-block:: toml

   [vars]
   workload = "test=virus"

   [power]
   workload = "$workload"

The second run writes outside ``build/signoff``, because the top looks
there for the tile's own run.

Each report must name the bench run that it was taken for, its power check
must have passed, and both runs of a level must name the same database. The
top's macro power must hold at least the eight tiles at their own power,
since a tile counted among the top's cells would count twice.

6 SLVT share
============

``slvt_share.py`` counts the cells of each level's final netlist
(``layout/final.v``), which sign-off writes from the final database without
fill, tap and decap cells. A cell is SLVT when its name ends in
``_ASAP7_75t_SL``. The engine counts the top's own cells and eight times the
tile's, the number of ``kvd_tile`` instances found in the top. The tile, the
top and the engine are each held to at most 32%. A cell that is neither the
kit's nor a known macro stops the check.

7 Broadcast latency
===================

``broadcast_latency.py`` traces the top's final netlist forward from each
SRAM's read data to the tile inputs and counts the flip-flops on every
path. The stages c+1 to c+4 of the *Agrigento-KVD engine specification*,
section 3.4, lie in the top, and the tile's input register is the fifth, so
every path must pass exactly four flip-flops. The following table gives the
source that each tile input must be reached from.

===========================================  ====================================================
Tile input                                   Source
===========================================  ====================================================
``lat_data[b]``                              ``rd_out[b]`` of both latent SRAMs
``lat_valid``                                ``u_broadcast/macro_valid``
``lat_token[2:0]``, ``lat_first``,           ``u_broadcast/macro_side[4:0]``
``lat_last``
``wgt_data[b]`` of tile ``k``                ``rd_out[b]`` of ``u_wgt_sram_k``
``wgt_valid`` of tile ``k``                  ``u_wgt_path_k/macro_valid``
===========================================  ====================================================

The sideband has no macro pin to start from. Its trace starts at the
registers that are loaded at the macro's read edge, found by the names that
synthesis keeps, and a missing one stops the check. Pin directions and the
kind of each cell come from the kit's Liberty. A trace passes logic cells,
enters a flip-flop only at its data pin (never at ``SI``, ``SE`` or the
clock), and ends at tile pins, macros and clock gates. Paths longer than 12
flip-flops are not followed. A tile input fails when it is reached from any
other source, at any other depth, or not at all, and a latch on any path
fails the check.

8 Failing inputs
================

Each script was seen to fail on a bad input kept in ``tests/cases/``. The
following table gives the input and the item that failed.

=================================  ================================================  ================================================
Script                             Bad input                                         Item seen failing
=================================  ================================================  ================================================
``flat_timing.py``                 ``flat_timing_uncertainty.sdc``, 1,111 ps of      ``setup/func/SS``, WNS -79,101.5 ps against
                                   setup uncertainty on ``clk``                      -78,023.5 ps without it (placed data)
``clock_skew.py``                  ``clock_skew/``, one tile 3 register late at SS   ``skew/SS`` 168.0 ps, ``skew/FF`` passes at 12.1
``ir_per_tile.py``                 ``ir_per_tile/``, 14 mV at ``u_tile_5`` on VDD    ``u_tile_5/VDD`` 3.39%, the others 2.32%
``power_ratio.py``                 ``power_ratio/``, virus at 1.229 of workload      ``engine/ratio`` 1.229
``slvt_share.py``                  ``slvt_heavy.v``, two of five tile cells SLVT     ``slvt/kvd_tile`` 40.00%, ``slvt/engine`` 39.02%
``broadcast_latency.py``           ``broadcast_skip_port.tcl``, the port register    ``u_tile_3/lat_data``, bit 17 at 3 flip-flops
                                   of ``lat_data[17]`` at tile 3 made an inverter
=================================  ================================================  ================================================

``broadcast_skip_port.tcl`` edits the top's final netlist in ``sta`` and
writes the bad copy under ``build/``. Every script was also run with a
missing input and failed as unable to run, and ``flat_timing.py`` failed in
the same way when its session passed a time limit of 20 s.

9 Use
=====

The following table gives the commands, run from the project root after
both sign-off runs.

========================  ==========================================================================================
Script                    Command
========================  ==========================================================================================
``flat_timing.py``        ``python3 scripts/flat_timing.py --top-signoff build/signoff/kvd_top
                          --tile-signoff build/signoff/kvd_tile``
``clock_skew.py``         ``python3 scripts/clock_skew.py --flat-out build/flat_timing``
``ir_per_tile.py``        ``python3 scripts/ir_per_tile.py --top-signoff build/signoff/kvd_top
                          --tile-signoff build/signoff/kvd_tile``
``power_ratio.py``        ``python3 scripts/power_ratio.py --tile-virus build/signoff/kvd_tile
                          --tile-workload build/power_ratio/kvd_tile --top-virus build/signoff/kvd_top
                          --top-workload build/power_ratio/kvd_top``
``slvt_share.py``         ``python3 scripts/slvt_share.py --tile-netlist build/signoff/kvd_tile/layout/final.v
                          --top-netlist build/signoff/kvd_top/layout/final.v``
``broadcast_latency.py``  ``python3 scripts/broadcast_latency.py --netlist build/signoff/kvd_top/layout/final.v``
========================  ==========================================================================================

The virus and workload folders of ``power_ratio.py`` swap when a level's
sign-off run uses the workload, since each report is checked for the run it
holds.

10 Status
=========

When these scripts were written, neither level had a routed database or a
sign-off run. They were run on the placed tile (``tile-p6``, 41,543 cells)
and the placed top (``top_place_5``, 18,478 cells), with netlists from the
early sign-off runs and parasitics estimated from placement by OpenROAD.
The following table gives what each script found there.

========================  =========================================================================
Script                    Result on the placed databases
========================  =========================================================================
``broadcast_latency.py``  34 passed, all 1,464 tile input bits four flip-flops from their source
``slvt_share.py``         4 passed, no SLVT cell among 350,822 engine cells
``flat_timing.py``        all six sessions complete, every setup and hold item failed (WNS -59 to
                          -86 ns), since the top had no clock tree
``clock_skew.py``         105 ns at SS and 85 ns at FF, for the same reason
``ir_per_tile.py``        not run, no voltage files yet
``power_ratio.py``        not run, no power reports yet
========================  =========================================================================

The timing and skew figures show only that the scripts run on a design of
this size.

On the earlier final data of both levels (sign-off runs ``tile-so5`` and
``top-so6``, made from an empty build folder; run ``top-own2``) every script
ran to its end, and each was seen failing on its kept bad input (``make
test-own-signoff test-own-signoff-layout``). Every script but
``power_ratio.py`` passed there, and the power ratio was 1.313.

The final data are now those of the sign-off runs ``tile-so9`` and
``top-so9``, which both say SIGNOFF PASS, with the top's MBIST logic
mended. They were built in stages rather than by one command: the tile by
``make tile-views`` at commit 374719d, the top by ``make top-eco`` on that
tile (run ``top_eco_p3``), signed off at commit f567e2d (run record
``mbist_mend_1``). On these data ``make own-signoff`` ran every script to
its end (run ``top-own4``; make stops at the failing power ratio, so the
last two scripts ran by their own targets). The following table gives what
each found.

========================  =========================================================================
Script                    Result on the final data (run ``top-own4``)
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

The flat hold at FF, +1.1 ps, is on a path from a broadcast register
(``u_broadcast/g_port[0].data[89]``) into a tile's input register
(``u_tile_0/latent[89]``), which the top's own sign-off reads through the
tile's Liberty view.

Each power check counts over the compute phase, with the twelve-batch
power virus of the *Agrigento-KVD engine specification*, section 8.1. The
following table gives the standard-cell power of each level on the final
data (runs ``tile-so9`` and ``top-so9``, run ``top-own4``).

=============================  ==============  ================  ======
Level                          Virus (mW)      Workload (mW)     Ratio
=============================  ==============  ================  ======
``kvd_tile``                   25.849          19.096            1.354
``kvd_top``, own cells         21.799          16.030            1.360
Engine, top and eight tiles    228.591         168.799           1.354
=============================  ==============  ================  ======

The item ``engine/ratio`` fails at 1.354 against at least 1.4. The clock
trees of ``BUFx8`` and ``BUFx12f`` with ``BUFx16f`` roots, which draw less
than the earlier trees in both runs, raised it from 1.313 (run
``top-own2``). When ``power_ratio.py`` was first run, on the routed
databases before the top's last ECO stage of that time (the tile of run
``tile-so4``), the window was 3,488.5 ns in the virus and 1,782.0 ns in the
workload, and the earlier virus gave 1.025 over the same window. In that
tile, with the earlier clock tree, the virus gave 42% more net transitions
than the workload, but a run with constant operands still drew 9.9 mW, most
of it in the clock tree and at the flip-flop clock pins, so the power rose
by only 31%. The activity comes from a simulation without delays, so
glitches are not counted.

The floor was read from the tile's RTL, flattened by Yosys with its clock
gates kept as cells (``proc``, ``flatten``, ``opt_dff``, then each register
bit as one flip-flop): 1,920 of the 5,440 flip-flops sit behind the RTL's 41
clock gates (the active weight register, the eight weight slots and the
result rows), and 3,520 are clocked in every cycle, 2,430 of them the
columns' pipeline registers. Those registers move data in every cycle of
both runs, since every column is busy in the workload too, so a clock gate
on them would stay open in every cycle and save nothing, and no enable is
left for synthesis to gate. The virus can raise only the data's share, and the
codes of the *Agrigento-KVD engine specification*, section 8.1, were chosen
for the most net transitions among those tried. The miss therefore stays
open in ``signoff/pending`` with its figure and this cause.
