=====================================================================
Power virus against workload: floor, ceiling, stimulus and clock tree
=====================================================================

The power virus drew 1.313 times the sustained workload's standard-cell
power on the signed-off databases of runs ``tile-so5`` and ``top-so6``
(run ``top-own2``), against at least 1.4. This record measures where the
power goes, then makes one attempt on the stimulus and one on the design.
Every figure below is standard-cell power at TT over the compute phase, as
the sign-off command's power check counts it.

1 Measurement
=============

``make power-split`` (``scripts/power_split.py`` and ``scripts/power_split.tcl``)
reads the power check's own inputs (Liberty, layout, extracted parasitics,
port loads and the bench's activity) and sums the check's instance power
into three groups: the clock network (buffers and clock gates, with the
switching of the clock wires and the clock pins they drive), flip-flops
(their internal power, clock pins included) and the other cells. The
constant-operand run is the power check on a copy of the project whose
virus data are all 1.0 (``case_constant`` of ``model/gen_vectors.py``). The
floor keeps the clock network's simulated activity and stops every other
net. The ceiling lets every net outside the clock network switch once in
every cycle, which no stimulus can exceed on these netlists. The group sums
of the workload and the virus equal the check's own figures (21.617 and
28.406 mW in the tile, 18.557 and 24.202 mW in the top).

The following table gives the tile (``tile-so5`` database, mW).

===================  =======  ==========  =======  =======  =======
Activity             Clock    Flip-flops  Others   Leakage  Total
===================  =======  ==========  =======  =======  =======
Workload             4.797    6.579       10.241   0.037    21.617
Virus                4.805    8.035       15.566   0.037    28.406
Constant operands    4.805    4.322       0.361    0.046    9.489
No data activity     4.794    3.944       0.018    0.037    8.756
Every data net       4.822    16.163      37.717   0.034    58.703
===================  =======  ==========  =======  =======  =======

The following table gives the top's own cells (``top-so6`` database, mW).

===================  =======  ==========  =======  =======  =======
Activity             Clock    Flip-flops  Others   Leakage  Total
===================  =======  ==========  =======  =======  =======
Workload             6.248    9.500       2.809    0.025    18.557
Virus                6.376    12.724      5.101    0.025    24.202
Constant operands    6.095    7.017       0.318    0.026    13.429
No data activity     6.248    6.499       0.005    0.025    12.752
Every data net       6.255    19.944      17.715   0.023    43.914
===================  =======  ==========  =======  =======  =======

The floor is 8.756 mW in the tile (40.5% of its workload): 3.154 mW in the
clock buffers and clock gates (the 41 clock gates draw 0.025 mW of it),
1.635 mW in the clock wires and the clock pins they drive, and 3.944 mW
inside the 5,467 flip-flops. In the top it is 12.752 mW (68.7%): 3.553,
2.692 and 6.499 mW. The ceiling ratio is 2.716 in the tile, 2.366 in the
top and 2.682 for the engine (top and eight tiles), so the limit of 1.4 lies
well inside what the netlists allow, and the stimulus is what falls short.

The clock buffers stood out. Every one of the tile's 494 clock buffers and
of the top's 331 was a BUFx24, the tree builder's own choice when it is
given no list, and they drew 4.67 mW in the tile and 5.73 mW in the top
with every data net still.

2 Stimulus
==========

The following table compares the virus with the ceiling unit by unit in the
tile (instance power summed by hierarchy, mW).

=========================  =======  =======  ========
Unit                       Virus    Ceiling  Share
=========================  =======  =======  ========
Alignment                  3.399    6.751    50%
Product array              2.202    5.322    41%
FP32 add                   1.615    4.536    36%
FP32 conversion            1.270    3.648    35%
Upper adder tree           1.040    2.107    49%
Lower adder tree           1.045    2.238    47%
Accumulator flip-flops     0.320    1.896    17%
Hold buffers               0.951    3.453    28%
=========================  =======  =======  ========

The accumulator rows are clocked one in eight by their clock gates, so
their share is set by the design. The FP32 add and conversion stay
furthest below their ceiling among the units that every cycle uses.

The attempt widened the search beyond complement pairs: the latents of even
and odd tokens became free codes (64 in all, for even and odd segments) in
place of a code and its complement, and the weight base codes became free
too, with the row number still in the mantissas so that rows stay distinct.
A register-level estimate of the toggling at each pipeline stage, computed
from the reference model, screened about 80,000 candidates in four searches
and raised its own figure by 9.6%. The two best candidates were then run
through the power check on the ``tile-so5`` database, each result compared
with the model by the bench. The following table gives them (mW).

=========================  ============  ===========  ===========
Unit                       Virus         Candidate 1  Candidate 2
=========================  ============  ===========  ===========
Product array              2.202         2.069        2.000
Alignment                  3.399         3.417        3.266
FP32 add                   1.615         1.574        1.568
FP32 conversion            1.270         1.334        1.331
Tile input cells           1.727         1.602        1.560
Tile total                 28.406        28.208       27.660
=========================  ============  ===========  ===========

Both candidates draw less than the present virus. The conversion gained 5%,
but the latent bus toggled 86 to 90% of its bits in place of 99%, and the
input cells and the product array, which a complemented latent drives in
full, lost more. The estimate counted register bits and missed the fan-out
of the latent bus into three columns of multipliers. The virus of the
*Agrigento-KVD engine specification*, section 8.1, is kept, and the
screening script was not kept in the repository.

3 Design
========

Each candidate that a reading of the design gave was judged first at the
clock tree stage with the flow's power report on both runs' activity
(``scripts/power_split.tcl`` on the stage database with placement
estimates), or from the sign-off timing where it could not close.

Clock tree (adopted). Trees of BUFx8 and BUFx12f leaves, up to 30 sinks
within 50 um, with BUFx16f at each root, were built from the same placed
tile. The following table compares them at the clock tree stage.

=================================  =========  =========  =========  =========
Tile at clock tree synthesis       BUFx24     x4/x8/x12  x8/x12     x8/x12
                                   (stock)    stock      30, 50     40, 60
                                              clusters   um         um
=================================  =========  =========  =========  =========
Clock network, workload (mW)       4.833      4.023      2.292      2.131
Workload (mW)                      21.552     20.707     19.010     18.898
Virus (mW)                         28.274     27.387     25.693     25.591
Ratio                              1.312      1.323      1.352      1.354
Setup slack at SS (ps)             131.9      133.7      133.0      131.4
Hold slack at FF (ps)              14.6       14.9       14.8       14.5
Clock insertion at SS (ps)         272.9      252.7      254.2      258.7
Register spread at SS (ps)         41.0       24.7       25.8       33.6
Hold buffers                       5,126      4,937      4,985      5,161
=================================  =========  =========  =========  =========

Clusters of 30 within 50 um were taken: 40 within 60 um saved another
0.16 mW but spread the registers by 8 ps more and needed 176 more hold
buffers. The same settings at the top's clock tree stage lowered its clock
network from 8.03 to 5.39 mW at the workload, with setup +133.7 ps and
hold +9.0 ps after repair, and its tiles' registers 14.4 ps below and 25.0 ps
above the top's mean (18.8 ps before). Both levels were then built with
them in one ``make signoff`` run (section 4).

Window stage (not feasible at the clock). The window register of
``kvd_column`` carries the product significands and signs a cycle unchanged
(432 of its 705 flip-flops a tile). Removing it needs the largest exponent
and the shifts in the product stage. In ``tile-so5`` at SS that stage
already ends 249.1 ps inside the period at the group maxima, and the
window stage's shift path ends 251.6 ps inside, so the two in one cycle miss
by about 550 ps.

Partial stage (not carried). The partial register holds 8 x 29 bits a
column (696 flip-flops a tile) and ends 416.0 ps inside the period at SS.
Two more carry-save levels ahead of it would halve it and save 348
flip-flops, about 0.4 mW a tile at the floor's 1.1 uW a flip-flop, and raise
the ratio by about 0.01. It needs an RTL change with its bench, mutant and
equivalence runs, and was left for a later change.

Hold buffers (kept). The tile's 5,374 hold buffers draw 0.951 mW in the
virus and 0.523 mW in the workload, a ratio of 1.82. Fewer of them would
lower the ratio, since they switch with the scan flip-flops' outputs in
both runs.

Broadcast copies at the top (kept). The 2,024 broadcast flip-flops draw
5.822 mW in the virus and 3.732 mW in the workload (1.56). Removing latent
copies would also lower the ratio.

Clock gating. The 3,520 flip-flops of the tile that are clocked in every
cycle carry data in every cycle of both runs, so no enable would close
their clock, and the other 1,920 already sit behind the RTL's clock gates.

4 Routed result
===============

The tile was routed with the new tree in ``make signoff`` from a clean
checkout of commit 16ba03d (record ``runs/make_signoff_1.rst``). Its routed
database passed every check of the sign-off command but ``record``, whose
power and cell area moved with the tree (run ``tile-so6``). The power check
on the two bench runs gave the following (mW).

=====================  ===========  ===========  ======================
Tile, routed           Before       After        Run
=====================  ===========  ===========  ======================
Clock network, virus   4.805        2.266        ``tile-so5``, ``tile-so6``
Virus                  28.406       25.849
Workload               21.617       19.096
Ratio                  1.314        1.354
Setup slack at SS      +113.2 ps    +114.3 ps
Hold slack at FF       +9.0 ps      +8.5 ps
Clock slew at TT       55.5 ps      51.7 ps
Skew (sign-off)        41.8 ps      27.0 ps
Placed cells           47,679       47,370
Drop, VDD and VSS      0.181%,      0.147%,
                       0.141%       0.116%
=====================  ===========  ===========  ======================

The tile's ratio rose from 1.314 to 1.354, as the clock tree stage had
predicted (1.352). The top, built with the same trees, failed two items of
the ``electrical`` check (one input slew 0.6 ps over its limit and one scan
output without a port buffer), so it is not signed off with them, the
engine's ratio on that routed design, 1.354 (virus 228.577 mW, workload
168.795 mW, top 1.359), is not a signed-off figure, and the trees were
taken back out of the flow until the top closes with them. The miss of
the ratio therefore stands at 1.313 in ``signoff/pending``, with 1.354
measured on the routed tile as the best figure of a design change.
