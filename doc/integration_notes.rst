=====================================
Agrigento-KVD chip integration notes
=====================================

Agrigento-KVD is delivered as one hard macro, ``kvd_top``, 300 x 450 um in
ASAP7, which the chip places 32 times. It routes on M1 to M7 and carries its
own supply mesh on M8 and M9, which the chip's bumps feed directly. This
document gives what a chip team needs to place, feed, clock, constrain and
test the engine. Function, ports and registers are in the *Agrigento-KVD
engine specification* and the *Agrigento-KVD interface specification*.

1 Views
=======

``make views`` writes the hand-off views of both levels into
``build/views/kvd_top/`` and ``build/views/kvd_tile/`` from the databases,
netlists and extracted parasitics that the sign-off runs read, and
``make check-views`` reads them back as a chip flow would. The following
table lists the views of the engine.

==========================  ==================================================
File                        Content
==========================  ==================================================
``kvd_top.gds``             layout, the eight tiles and their cells included
``kvd_top.lef``             abstract: signal pins, M1 to M7 blocked, the M8 and
                            M9 supply mesh as the ``VDD`` and ``VSS`` pins
``kvd_top_SS.lib``,         timing models at SS 0.63 V 100 C, TT and FF, each
``_TT.lib``, ``_FF.lib``    written from the routed netlist with that corner's
                            extracted parasitics, functional mode
``kvd_top.v``               routed netlist, tiles as ``kvd_tile`` instances
``kvd_top_SS.spef``,        extracted parasitics of the top's own nets at each
``_TT``, ``_FF``            corner
``kvd_top_func.sdc``,       constraints of each mode, written flat
``_mbist``, ``_shift``
==========================  ==================================================

The tile's folder holds the same views of ``kvd_tile`` (modes ``func`` and
``shift``), which a flat analysis of the engine needs. The models describe
the functional mode only. The clock ports have no driving cell in them, so
each arc starts at the pin, and no derate for on-chip variation, which the
writer leaves out.

The views and the figures of this document come from the signed-off
databases of runs ``tile-so9`` and ``top-so9``. These were built in stages
rather than by one command: the tile by ``make tile-views`` at commit
374719d, the top by ``make top-eco`` on that tile (run ``top_eco_p3``) and
signed off at commit f567e2d (run record ``mbist_mend_1``).

2 Bumps and abutment
====================

The engine is fed from bumps at 50 um pitch in both directions, 6 columns by
9 rows, the first at (25, 25) um from the engine's lower-left corner. VDD and
VSS alternate in a checkerboard: the bump in column ``i`` and row ``j``
(counted from 0) carries VDD where ``i`` + ``j`` is even, so the lower-left
bump is VDD. That gives 27 bumps of each net. Each pad is 20 um square, lies
above M9 outside the engine's layout and joins only the M9 straps of its own
net under it.

The mesh below the pads is the following.

=======  ===========  ======  =======  ===========================================
Layer    Direction    Width   Pitch    Net centres
=======  ===========  ======  =======  ===========================================
M9       vertical     1.6 um  5.0 um   VDD at x = 1.25 + 5 ``k`` um, VSS at 3.75 + 5 ``k``
M8       horizontal   1.6 um  5.0 um   VDD at y = 1.25 + 5 ``k`` um, VSS at 3.75 + 5 ``k``
=======  ===========  ======  =======  ===========================================

Every pad therefore lands on four straps of its net. Engines abut on the
bump grid, since both sides of the outline are multiples of 50 um. Side by
side the checkerboard continues, because 300 um is an even number of
columns. Above one another it does not, because 450 um is an odd number of
rows: the top row of one engine and the bottom row of the next both start
with VDD at their left edge. The chip's bump map must follow each engine's
own pattern, which repeats the row parity at every 450 um seam, or the chip
must move its supply assignment there. No other arrangement was analysed.

3 Pins
======

Every signal pin lies on the edge that the following table gives, in
coordinates of the engine's lower-left corner (R0).

====================================  =====  =====  ================================
Pins                                  Edge   Layer  Position (um)
====================================  =====  =====  ================================
``s_lat_tdata[127:0]``                west   M6     y 192.40 to 261.65
``s_lat_tlast``, ``_tready``,         west   M6     y 261.78, 261.90, 262.03
``_tvalid``
``s_wgt_tdata[63:0]``                 west   M6     y 175.12 to 278.54
``s_wgt_tlast``, ``_tready``,         west   M6     y 278.67, 278.80, 278.93
``_tvalid``
``m_out_tdata[127:0]``                east   M6     y 192.40 to 261.65
``m_out_tlast``, ``_tready``,         east   M6     y 261.78, 261.90, 262.03
``_tvalid``
``clk``, ``rst_n``                    south  M5     x 150.49, 149.29
``ring_clk``, ``ring_rst_n``          south  M5     x 148.81, 150.97
``ring_in``, ``ring_out``             south  M5     x 149.05, 150.73
``ring_shift``, ``_capture``,         south  M5     x 151.21, 148.57, 151.45
``_update``
``scan_en``, ``test_mode``            south  M5     x 142.33, 148.33
``scan_in[16:0]``                     south  M5     x 142.57 to 148.09
``scan_out[16:0]``                    south  M5     x 151.69 to 157.45
====================================  =====  =====  ================================

The stream pins sit in the M6 bands that cross the tiles, in groups between
the tiles' own M6 straps, so a bus spreads over the height of the west or
east edge as the LEF gives it. The latent input of one engine faces the
output of its west neighbour when engines abut in a row.

4 Clocks
========

``clk`` is the core clock, 1.111 ns, and ``ring_clk`` the register ring's,
10 ns, asynchronous to ``clk``. Both enter on the south edge. Scan shift runs
at 10 ns on ``clk`` (``test_mode`` = 1, ``scan_en`` = 1). The engine's
insertion delay from the ``clk`` pin to the registers of its own top level,
which the chip's tree balances against, is the mean clock arrival that the
top's sign-off measures (run ``top-so9``), and the tiles' registers lie
within 61.4 ps of each other and of the top's at SS and within 60.8 ps at
FF (flat analysis, run ``top-own4``). The following table gives it.

======  ==============  ==================
Corner  ``clk`` mean    ``ring_clk`` mean
======  ==============  ==================
SS      479.8 ps        162.6 ps
TT      368.3 ps        128.5 ps
FF      304.7 ps        110.1 ps
======  ==============  ==================

The timing models carry the same latency in their arcs. Skew inside the
engine is at most 100 ps, the specification's limit.

5 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asynchronous at the pin and is synchronized by two flip-flops in its own
domain, so the clock must run. A domain enters and leaves reset on the third
edge of its clock at which the pin is sampled at its new level (*Agrigento-KVD
engine specification*, section 4.2). The following table gives the ports
during and right after each reset.

======================  ===========  ==================================================
Port                    During       After
======================  ===========  ==================================================
``s_lat_tready``        low          high from the third ``clk`` edge at which
                                     ``rst_n`` is sampled high, with ``mbist_enable``
                                     = 0; a beat then is beat 0; with
                                     ``mbist_enable`` = 1 high at that edge for one
                                     cycle, a beat then being taken as accepted
                                     before the request; after a one-edge reset in
                                     MBIST run the engine is in drain
                                     (*Agrigento-KVD engine specification*, section
                                     4.2), so with ``mbist_enable`` = 1 it stays
                                     low, and with 0 it rises one edge later
``s_wgt_tready``        low          high from the same edge, the weight set empty;
                                     with ``mbist_enable`` = 1 for one cycle; after a
                                     one-edge reset in MBIST run as ``s_lat_tready``
``m_out_tvalid``        low          low until a batch completes
``ring_*``              unaffected   unaffected
======================  ===========  ==================================================

During a ring reset the ring's strobes are ignored and ``ring_out`` carries
bit 0 of the cleared chain. A core reset keeps the ring's registers, and a
ring reset does not disturb a batch in flight. Either may be applied alone.

6 Port budgets
==============

The engine is closed against the following budgets of its neighbours, all
relative to the ``clk`` or ``ring_clk`` edge at the engine's pins, with the
neighbour's driver taken as a BUFx4 and each output loaded with 4 fF.

==================================================  ==========  ==========
Ports                                               Input       Output
                                                    delay       delay
==================================================  ==========  ==========
``s_lat_tdata``, ``_tvalid``, ``_tlast``;           555 ps      555 ps
``s_lat_tready``
``s_wgt_tdata``, ``_tvalid``, ``_tlast``;           500 ps      500 ps
``s_wgt_tready``
``m_out_tready``; ``m_out_tdata``, ``_tvalid``,     445 ps      445 ps
``_tlast``
``ring_in``, ``ring_shift``, ``_capture``,          4 ns        4 ns
``_update``; ``ring_out``
``scan_in``, ``scan_out`` (shift mode)              40% of      40% of
                                                    the period  the period
==================================================  ==========  ==========

The budgets leave the gather fabric 555 ps and the attention neighbour
445 ps of the cycle. ``rst_n`` and ``ring_rst_n`` must reach the engine
within one period of their clock, and their hold is not checked, because
each passes a synchronizer.

7 Scan
======

The engine has 17 scan chains of scan flip-flops, which invert from stage to
stage (ASAP7's scan flip-flop has only an inverted output). Chains 0 to 15
each pass through one tile chain and a share of the top's ``clk``
flip-flops, 3,111 flip-flops at most. Chain 16 holds the 150
``ring_clk`` flip-flops. Shift runs with ``test_mode`` = 1 and ``scan_en`` =
1 at up to 100 MHz, both clocks pulsed. A pattern loaded on ``scan_in[c]``
leaves ``scan_out[c]`` after as many cycles as the chain has flip-flops,
inverted where the chain has an odd number of stages. In functional use
``scan_en`` and ``test_mode`` are tied low.

8 MBIST
=======

MBIST runs March C- and a checkerboard on all ten SRAMs at the core clock. It
is requested and read through the register ring (*Agrigento-KVD interface
specification*, section 3), with ``ring_clk`` running:

1. Shift a chain image with bit 0 set into the ring and pulse ``ring_update``
   (``mbist_enable`` = 1).
2. The engine closes both streams at the next layer boundary, finishes every
   accepted batch, drains ``m_out`` and then runs.
3. Pulse ``ring_capture`` and shift the image out until ``mbist_state``
   (bits 2:1) reads done (10).
4. Read ``mbist_fail`` (bits 15:6, one flag a macro) and ``mbist_result``
   (bits 135:16, the first failing address and element of each macro).
5. Clear ``mbist_enable``. The weight set is then empty, and the next transfer
   on ``s_wgt`` must be a complete weight set.

A run takes 14 x 256 operations on every SRAM in parallel, about 3,600
core cycles (*Agrigento-KVD engine specification*, section 5.1). Failures are reported,
not repaired, since the SRAMs have no redundancy.

9 Power and IR drop
===================

The engine's sign-off counts the static drop from the bumps to every cell,
with each bump as a set of sources on its own M9 straps. The following table
gives the engine's share at 1.25 times the power virus, the drop of the top
and of the tile added at every one of the eight tile placements (run
``top-own4``, on runs ``top-so9`` and ``tile-so9``).

======  ==========  ============================================
Rail    Worst drop  Where
======  ==========  ============================================
VDD     1.34%       ``u_tile_4``, top 6.47 mV and tile 1.03 mV
VSS     1.10%       ``u_tile_0``, top 5.38 mV and tile 0.81 mV
======  ==========  ============================================

The limit of 3% a rail holds from the pads down, so the chip's grid and
package must deliver the nominal 0.7 V at every pad, within their own budget
outside the engine's. At the virus the engine draws 314.5 mW at TT (run
``top-so9``), about 17 mA a bump on each net.

10 Estimates and known misses
=============================

The following items rest on estimates or stand open.

- The SRAMs are the kit's ``fakeram`` models with typical Liberty only. Their
  timing carries a 10% derate at every corner, and each counts at 6 mW on top
  of its Liberty power. Timing and power that involve them are estimates.
- The kit's ASAP7 cells have no antenna rules and no DRC deck beyond the
  flow's, so those checks are the kit's as installed.
- The top's Liberty views give the minimum clock-to-output of three output
  ports (``m_out_tvalid``, ``m_out_tdata[17]`` and ``s_lat_tready``) 22.7 to
  33.5 ps longer than the netlist does at SS (``make check-views`` on the
  ``top-so9`` data), and they leave out on-chip variation, which the chip's
  flow applies. Their setup figures agree with the netlist.
- The power virus draws 1.354 times the sustained workload's standard-cell
  power, against at least 1.4 (run ``top-own4``). The design is not signed
  off on that item.
- Activity for power comes from zero-delay simulation, so glitch power is not
  counted.
