=================================================================
top_cts_1: kvd_top clock tree, SRAM taps and the tiles' balance
=================================================================

The clock tree was built three times on the placement of ``top_place_6``,
each with the SRAM clock pins taken off the clock net before the tree and
hung on the register tree after it. All three put the SRAM pins 31 to 61 ps
ahead of their launching registers (the level of the register tree above the
nearest launching register that came closest to 40 ps at FF, level 3 for all
ten SRAMs). They differed in how the tiles were clocked.

In the first run the tiles stayed on the clock net, and the tree builder put
them on a macro tree of their own and balanced it against the register tree
with the insertion delay of the tile's Liberty view. Its H-tree stopped after
one level, with four tiles to a branch, so the middle rows came early and the
outer rows late:

.. code-block:: text

   4_cts    func  slow  u_tile_1   clock pin  233.7 ps  insertion  210.1 to  265.8 ps  registers  443.8 to  499.6 ps
   4_cts    func  slow  u_tile_0   clock pin  365.3 ps  insertion  210.1 to  265.8 ps  registers  575.3 to  631.1 ps
   4_cts    func  slow  clk skew across the hierarchy  187.3 ps (443.8 to 631.1 ps)

In the second run each tile clock pin got its own buffer fed from a level of
the register tree above the register nearest the pin, as the SRAMs do. The
upper levels of the register tree are long H-tree wires, so one level moved a
tile by up to 175 ps, and the outer rows were still 82 to 108 ps late at the
root:

.. code-block:: text

   tile tap u_tile_4   level 6  registers against the top's mean  111.0 ps slow,   75.3 ps fast
   tile tap u_tile_4   level 7  registers against the top's mean  -64.2 ps slow,  -69.5 ps fast
   4_cts    func  slow  clk skew across the hierarchy  228.7 ps (517.2 to 746.0 ps)

The third run gives the tiles a trunk of their own from the clock port, up
the logic column to the middle of the spine, to the middle of each half and
to each row, so all eight pins see the same buffers and wire. On its own the
trunk came 195 ps late at SS, because a tile adds about 240 ps of its own
tree and the register tree had none of the delay that the tree builder had
added in the first run. A chain of BUFx4 at the foot of the register tree now
delays the top's registers and the SRAM taps together, and its length is
chosen by measurement:

.. code-block:: text

   register tree padding  6  tile registers off the top's mean by   31.7 ps at worst
   register tree padding  7  tile registers off the top's mean by   17.6 ps at worst
   register tree padding  8  tile registers off the top's mean by   38.0 ps at worst
   4_cts    func  slow  clk skew across the hierarchy   73.4 ps (505.7 to 579.0 ps)
   4_cts    func  fast  clk skew across the hierarchy   58.4 ps (334.2 to 392.6 ps)

The following table gives the three runs after setup and hold repair, with
placement parasitics against the functional constraints. The skew is taken
over the top's ``clk`` registers and the tiles' registers together, the
latter from their pin arrival and the insertion range of their Liberty view.

========================================  ============  ============  ============
Figure                                    Macro tree    Tile taps     Tile trunk
========================================  ============  ============  ============
Skew across the hierarchy, SS (ps)        187.3         228.7         73.4
Skew across the hierarchy, FF (ps)        152.5         189.6         58.4
Hold endpoints before repair              2,738         2,606         2,251
Hold buffers inserted                     3,968         3,708         2,678
Setup WNS, SS (ps)                        +27.1         +21.9         +27.4
Hold WNS, FF (ps)                         +8.6          +8.4          +8.5
========================================  ============  ============  ============

The trunk stays. Its balance rests on the tile's Liberty views, whose
insertion range is the tile's own figure, and on placement parasitics. The
skew of the routed top is measured again in the later records. Flat timing
across both levels, which would check the balance without the Liberty view,
was not run.
