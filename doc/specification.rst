==================================
Agrigento-KVD engine specification
==================================

1 Design
========

Agrigento-KVD expands compressed multi-head latent attention (MLA) latents
into per-head keys and values. A batch of eight tokens, each a 512-element
FP8 (E4M3) latent, is multiplied by a 512 x (8 x ``COLUMNS``) FP8
up-projection slice, and the engine returns 8 x ``COLUMNS`` BF16 outputs for
every token (24 at the chosen three columns a tile). At the 0.9 GHz core
clock one batch is finished every 256 cycles, which is 28.1 million tokens a
second.

The engine has two levels. ``kvd_tile`` is hardened once and placed eight
times. ``kvd_top`` holds the ten SRAM macros in a central spine, the three
AXI4-Stream interfaces, the broadcast pipeline, the MBIST controller and the
register ring node. The package ``kvd_pkg`` sets ``COLUMNS``, the number of
output columns in a tile, once for both levels, so no tile instance carries a
parameter override. ``COLUMNS`` is 3, and 4 is supported (section 1.1).

1.1 Size and the choice of COLUMNS
----------------------------------

The requirements estimate 27,000 cells for a tile, 16,000 for the top's own
logic and 232,000 in all, and accept 3 or 4 columns. The first synthesis of
the tile gave the counts in the following table, from plain Yosys and ABC
with the ASAP7 libraries at the slow corner, and from the project's flow
after placement (runs ``tile-p5`` and ``tile-p6``).

=========  ==========================  ============  ==================
COLUMNS    Flow                        Tile cells    Tile flip-flops
=========  ==========================  ============  ==================
4          plain Yosys and ABC         39,497        7,089
3          plain Yosys and ABC         29,628        5,368
4          project flow, placed        56,830        7,221
3          project flow, placed        41,543        5,467
=========  ==========================  ============  ==================

Three columns come nearest the estimate, so ``COLUMNS`` is 3. The engine then
returns 24 BF16 outputs per token, and throughput scales accordingly:
one batch still takes 256 cycles, which is 384 FP8 products a cycle and
10.8 Gb/s of results. Output beats keep their 32-beat batch, with bits 127
to 96 zero.

The ports and registers are specified in the document *Agrigento-KVD
interface*. This document specifies the function, the schedule, the clocks,
the floorplan and the budgets.

2 Numerics
==========

2.1 Element format
------------------

Latent and weight elements are E4M3 as defined by the OCP 8-bit floating
point specification. The following table gives the decoding of an element
with sign ``s``, exponent field ``e`` and mantissa field ``m``.

============================  ==============================================
Encoding                      Value
============================  ==============================================
``e`` = 0                     (-1)^s x 2^-6 x m/8 (zero and subnormals)
``e`` = 1 to 15               (-1)^s x 2^(e-7) x (1 + m/8)
``e`` = 15, ``m`` = 7         NaN (``0x7F`` and ``0xFF``)
============================  ==============================================

Both zero encodings (``0x00`` and ``0x80``) are zero. There is no infinity.

2.2 Products
------------

Each element is taken as a significand ``M`` = (``e`` > 0 ? 8 : 0) + ``m``
(4 bits) and an exponent ``E`` = max(``e``, 1) (4 bits, 1 to 15). The
product of a latent element and a weight element is exact:

* significand ``P`` = ``M_lat`` x ``M_wgt`` (8 bits, 0 to 225),
* exponent ``Q`` = ``E_lat`` + ``E_wgt`` (5 bits, 2 to 30),
* sign ``S`` = ``s_lat`` XOR ``s_wgt``,
* value (-1)^S x ``P`` x 2^(``Q`` - 20).

A product is NaN when either operand is NaN.

2.3 Aligned sum
---------------

The sixteen products of one column in one cycle are summed in fixed point.
Let ``Qmax`` be the largest ``Q`` of the sixteen products, zero products
included. Each product is placed in a window of 24 bits whose top eight bits
hold ``P`` at ``Q`` = ``Qmax`` and shifted right by ``Qmax`` - ``Q``:

    ``A`` = floor(``P`` x 2^16 / 2^(``Qmax`` - ``Q``))

Bits shifted out of the window are dropped, which truncates the magnitude
towards zero before the sign is applied. The column sum is the exact two's
complement sum

    ``Z`` = sum over the sixteen products of (-1)^S x ``A``

which needs 29 bits with its sign. Its value is ``Z`` x 2^(``Qmax`` - 36).

2.4 FP32 conversion and accumulation
------------------------------------

``Z`` is converted to FP32 with round to nearest, ties to even (RNE). ``Z`` =
0 gives +0. Every converted sum is a multiple of 2^-34, and so are all sums of
them, so no FP32 subnormal, infinity or overflow can arise, and a zero result
of an addition is +0. The largest accumulated magnitude is below 2^27.

The accumulator of a token is loaded with the converted sum of segment 0 and
then updated with ``acc = RNE(acc + sum)`` for segments 1 to 31, in segment
order. After segment 31 the accumulator is rounded to BF16 with RNE (the upper
16 bits of the FP32 pattern, rounded on the lower 16).

A NaN product makes the column sum NaN, a NaN sum makes the accumulator NaN
until the next segment 0, and a NaN accumulator gives the BF16 result
``0x7FC0``. The quiet FP32 NaN used inside the column is ``0x7FC00000``.

2.5 Reference model
-------------------

The Python model in ``model/`` implements sections 2.1 to 2.4 with integers
and is bit exact with the RTL. The testbench's expected data is generated by
it.

3 Data flow and schedule
========================

3.1 Latent ingress and the ping-pong buffers
--------------------------------------------

Latents arrive token by token, 32 beats of 16 elements each. Beat ``b`` of a
batch (``b`` = 32``t`` + ``s``, token ``t``, segment ``s``) carries elements
16``s`` to 16``s`` + 15 of token ``t``, element 16``s`` + ``j`` in bits
[8``j`` + 7 : 8``j``]. It is written to address ``b`` of the filling latent
SRAM. The two latent SRAMs (``u_lat_sram_0`` and ``_1``) are filled
alternately, starting with ``u_lat_sram_0`` after reset and after MBIST.

Each latent SRAM has one port and in steady state is written for 256 cycles
and read for 256 cycles in every two batches, with no spare cycle. The
hand-off is scheduled from counters. ``s_lat_tready`` for the next fill of a
buffer rises early enough that the first write of the refill lands in the
cycle after the last read of that buffer, and a batch's first read is issued
in the cycle after the 256th write of its buffer. A write never lands in a
buffer in or before the cycle of its last pending read. With a gap-free
latent stream and full ``m_out_tready`` the engine takes exactly 512 cycles
for every two batches. Each idle input cycle delays the next batch by one
cycle.

3.2 Weight loading
------------------

Weights stream tile by tile, 256 beats a tile and 2,048 in all. Beat ``k`` of
a load is written to address ``k`` mod 256 of weight SRAM floor(``k``/256).
Word 8``s`` + ``b`` of weight SRAM ``n`` holds rows 16``s`` + 2``b`` and
16``s`` + 2``b`` + 1 of the slice of tile ``n``. Within the word, the weight
of row 16``s`` + 2``b`` + ``r`` (``r`` = 0, 1) and column ``c`` is in bits
[8(``r`` x ``COLUMNS`` + ``c``) + 7 : 8(``r`` x ``COLUMNS`` + ``c``)]. Bits
above 16 x ``COLUMNS`` are ignored. Column ``c`` of tile ``n`` produces output
``n`` x ``COLUMNS`` + ``c`` of the token.

The weight set is marked empty after reset, after MBIST, and after the last
read of a batch whose last beat carried ``s_lat_tlast``, which ends a layer.
``s_wgt_tready`` is high only while the set is empty or partly loaded, and a
batch starts only while the set is full. The set is full once the write of
beat 2,047 has landed. A weight stream that is queued early therefore waits
until the current layer has ended, whatever gaps the latent stream has. The
gather fabric must not hold the latent stream behind the weight stream, or
the engine waits for ever.

3.3 Batch schedule
------------------

A batch is read segment by segment. In batch cycle ``i`` = 8``s`` + ``t`` the
sequencer reads address 32``t`` + ``s`` of the full latent SRAM and address
(``i`` + 8) mod 256 of every weight SRAM, so the weights arrive one segment
ahead of the latents they multiply. Before the first batch after a weight
load, the sequencer spends eight cycles reading addresses 0 to 7 of every
weight SRAM (the weights of segment 0). This prefetch starts as soon as the
set is full.

A batch starts when its latent buffer is full, the weight set is full and the
prefetch is done. Its 256 reads are issued in consecutive cycles, except that
the reads of segment 31 are held back while the previous batch's results are
still in the result buffers (section 3.6).

3.4 Broadcast and weight pipeline
---------------------------------

A latent segment reaches every tile's input register exactly five cycles
after its SRAM read. The weight path has the same depth, so one counter
drives all ten SRAMs. The stages are placed for distance as the following
table gives.

=======  ==============================================  ======================================
Cycle    Latent path                                     Weight path
=======  ==============================================  ======================================
c        address into the latent SRAM being read         address into weight SRAM ``n``
c+1      read register at the latent SRAM pins, after    read register at the pins of SRAM
         the ping-pong select                            ``n``
c+2      two trunk registers, north and south halves     stage register
c+3      four row registers, one for each tile row       stage register
c+4      eight port registers, beside each tile's ports  port register beside tile ``n``
c+5      tile input register                             tile weight shadow slot
=======  ==============================================  ======================================

The latent sideband travels with the data: valid, token index, first segment
and last segment. An assertion in ``kvd_top`` checks the five-cycle relation
at every tile input.

3.5 Tile
--------

The tile is a weight-stationary array of ``COLUMNS`` output columns. Its
weight input register is the shadow register itself. Weight words arrive in
aligned groups of eight, and word ``b`` of a group lands directly in shadow
slot ``b``. The active weight register loads from the whole shadow at the
edge at which token 0 of a segment enters the latent input register. At that
same edge word 0 of the following segment lands in slot 0, so the copy takes
all eight words of the right segment. Each active weight tile serves all
eight tokens of its segment.

Each column multiplies the sixteen latent elements by its sixteen weights,
sums them as section 2.3 gives, converts the sum to FP32 and adds it into the
accumulator of its token. Token ``t`` is updated every eighth cycle, so the
FP32 adder may take up to seven pipeline stages without a forwarding path.
Segment 0 loads the accumulator instead of adding to it. In segment 31 the
sum is rounded to BF16 and written to row ``t`` of the tile's result buffer.
The accumulator loop is never stalled.

The following table gives the tile's pipeline, counted in edges from the
edge E0 at which a segment enters the latent input register.

======  ===========================================================
Edge    Stage
======  ===========================================================
E0      latent input register, weight copy into the active register
E1      products, maximum exponent of each group of four products
E2      ``Qmax`` and the window shift amounts
E3      alignment and the first adder tree levels
E4      rest of the adder tree, column sum ``Z``
E5-E7   FP32 conversion (leading zeros, normalization, rounding)
E8-E11  FP32 addition with the accumulator row
E12     accumulator row write, BF16 result row write in segment 31
======  ===========================================================

``kvd_pkg::TILE_LATENCY`` (12) is the number of cycles from the edge at which
a segment-31 token enters the input register to the edge that writes its
result row. The accumulator loop (read at E8, write at E12) uses five of the
eight cycles between two updates of a token.

Clock gates (``ICGx1`` behind the wrapper ``kvd_clock_gate``, test enable on
``test_mode``) gate each token row of the accumulator file, each slot of the
weight shadow register, the active weight register and each row of the
result buffer. Only one eighth of the accumulator flip-flops are clocked in
any cycle.

3.6 Result collection
---------------------

The collector reads the eight result buffers in token order and sends four
128-bit beats per token on ``m_out``. Beat 4``t`` + ``p`` of a batch carries
token ``t`` of tiles 2``p`` (bits [16 x ``COLUMNS`` - 1 : 0]) and 2``p`` + 1
(the next 16 x ``COLUMNS`` bits), output ``c`` of a tile in bits [16``c`` +
15 : 16``c``] of its half. At ``COLUMNS`` = 3 bits 127 to 96 are zero.
``m_out_tlast`` marks beat 31 of every batch.

The result buffer holds one batch, so the sequencer holds back segment 31 of
batch ``n`` + 1 until every result of batch ``n`` has been read from the
result buffers. At full ``m_out_tready`` this never stalls.

3.7 Worked timing
-----------------

With a gap-free latent stream and full ``m_out_tready``, consecutive
``m_out_tlast`` beats are exactly 256 cycles apart. The testbench measures
this interval as the figure ``batch_interval_cycles``.

With full ``m_out_tready``, a batch's ``m_out_tlast`` is transferred 312
cycles after its last latent beat, or 324 cycles after the last beat of its
weight set if that comes later, and never less than 256 cycles after the
previous batch's. These figures hold at both ``COLUMNS`` settings.

4 Clocks, resets and modes
==========================

4.1 Clocks and modes
--------------------

The engine has two clocks and three modes. The same names are used in the
constraints, in the design description and in the sign-off limits.

========  ===========  ==========================  ===========================================
Mode      ``clk``      ``ring_clk``                Held by case analysis
========  ===========  ==========================  ===========================================
func      1.111 ns     10 ns, asynchronous         ``scan_en`` = 0, ``test_mode`` = 0, MBIST
                                                   select off
mbist     1.111 ns     10 ns, asynchronous         ``scan_en`` = 0, ``test_mode`` = 0, MBIST
                                                   select on
shift     10 ns        10 ns                       ``scan_en`` = 1, ``test_mode`` = 1
========  ===========  ==========================  ===========================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock. The slow
corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and 25 C, and
the typical corner TT at 0.70 V and 0 C.

4.2 Resets
----------

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
(``ring_clk``) domain. Each reset pin is asynchronous and passes through a
two-stage synchronizer (wrapper ``kvd_sync``) in its own domain, so the
domain enters and leaves reset two cycles after the pin changes, with its
clock running. Flip-flops have no asynchronous reset, since no ASAP7 scan
flip-flop has one. ``kvd_tile`` receives the core reset already synchronized.

A core reset alone clears the sequencer, the broadcast and weight pipeline
valid bits, both stream interfaces, the weight set (empty), both latent
buffers (empty), the collector and the MBIST controller. The MBIST state
steps to off one bit at a time, since the ring takes it bit by bit: run goes
to drain at the first reset edge, and every state to off at the next. The
MBIST results are held data and keep their values, because the ring may still
read the state as done. Only the start of a run clears them. The accumulators
and the result buffer also keep their contents, which no output shows. The ring's registers keep their values, and the core follows
the ring's ``mbist_enable`` again within three cycles after the reset ends.

A ring reset alone returns the ring registers to their defaults
(``mbist_enable`` = 0). The core sees ``mbist_enable`` fall through its
synchronizer. A batch in flight is not disturbed. An MBIST request that is
still draining is withdrawn, so the streams open again, a running MBIST
completes, and a finished one returns the engine to normal operation.

A domain is in reset from the third edge of its clock at which its reset pin
is sampled low to the third at which it is sampled high, since the
synchronizer takes two edges and the registers load their reset values at
the third. The registers act again at the third edge sampled high, so a ring
strobe sampled at that edge acts, just as the core raises ``s_lat_tready``
and ``s_wgt_tready`` at it. A pulse sampled low at fewer than three edges
resets the domain for as many edges as the pin was sampled low, so a
one-edge reset leaves a running MBIST in drain. While either domain is in reset, none of its ports accepts a
transfer: ``s_lat_tready``, ``s_wgt_tready`` and ``m_out_tvalid`` are low
during a core reset, and ``ring_shift``, ``ring_capture`` and ``ring_update``
are ignored during a ring reset. A beat transferred at the edge at which the
reset takes effect is discarded with everything accepted before it.

4.3 Clock crossings
-------------------

Every crossing between the domains is a two-stage synchronizer of a single
bit, or data held stable and qualified by such a bit. The following table
lists them.

======================  ==========  =======================================================
Signal                  Direction   Scheme
======================  ==========  =======================================================
``mbist_enable``        ring->core  synchronizer, quasi-static configuration bit
``ring_rst_n``          pin->ring   reset synchronizer
``rst_n``               pin->core   reset synchronizer
``mbist_state[1:0]``    core->ring  synchronizer of each bit, Gray coded
``idle``                core->ring  synchronizer
``weights_loaded``      core->ring  synchronizer
``framing_error``       core->ring  synchronizer of a sticky bit
MBIST results           core->ring  held data, captured only while the synchronized
                                    ``mbist_state`` is done
``results_shown``       ring->core  synchronizer: the capture has read the state as done
                                    up to the last ``ring_clk`` edge
======================  ==========  =======================================================

The configuration has a single bit, so it crosses by a synchronizer and needs
no update handshake. The ring's ``ring_update`` strobe loads the
configuration register, whose output is the synchronizer's source.

The MBIST results stay unchanged from the end of a run until the start of
the next, which clears them. A run therefore starts only once
``results_shown`` has been seen low in the core, so the ring has stopped
taking the state as done before the results change. The results never depend
on the relation between the two clocks.

4.4 Clock distribution
----------------------

``clk`` enters at the south edge and runs up the logic column to the centre
of the spine, then out to the four tile rows. Each tile's clock pin is at the
middle of its port edge. The top's tree reaches a tile clock pin earlier than
its own registers by the tile's insertion delay, so tile and top registers
stay within the 100 ps skew target. The SRAM clock pins hang on an early tap
of the register tree, about 40 ps ahead of their launching registers at every
corner, to give the SRAM inputs their 50 ps of hold. ``ring_clk`` has its own
small tree at the south end.

5 MBIST
=======

5.1 Algorithm
-------------

MBIST runs on all ten macros in parallel at the core clock, with one address
and data sequence from the controller in the spine. It runs March C-
(``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)``, ten operations per
word), then a checkerboard (write, then read, the word pattern ``0xAA..`` at
even addresses and ``0x55..`` at odd ones) and its inverse. A read and a
write of one March element take consecutive cycles at one address. ``mbist_state``
reads 11 for 3,589 cycles, 3,584 operations and five of pipeline.

A comparator beside each macro's pins compares the read data with the
expected data one cycle after the read. It records a pass or fail flag, the
first failing address, and the failing element of that first failing word
(the lowest-numbered byte that differs: 0 to 15 for a latent SRAM, 0 to 7 for
a weight SRAM). The macros have no redundancy, so failures are reported and
never repaired.

5.2 Entry and exit
------------------

MBIST is requested by setting ``mbist_enable`` in the ring. A request takes
effect at a layer boundary, so that no accepted transfer is lost and no
weight set is destroyed while latents of its layer are still to come:

1. In the drain state, ``s_lat`` stays open until it has accepted a complete
   batch whose last beat carried ``s_lat_tlast`` and is then closed, so no
   beat is accepted after that last beat. If the last batch accepted ended a
   layer, and neither a latent beat of a new batch nor a beat of a new
   weight set has been accepted since, ``s_lat`` closes at once. A weight set
   loaded after a layer end serves the earliest accepted layer that has no
   set, and opens a new layer only when no accepted batch waits for it. The
   drain must then wait for that new layer's last batch, because nothing
   else would empty the set. While ``s_lat_tready`` is high for a beat that
   would complete a batch, and that batch could end the layer at a
   boundary, it is low in the next cycle. It rises again after a beat that
   did not end the layer, or when no beat came.
2. ``s_wgt`` follows its normal rule while a weight load is in progress or
   while an accepted latent beat still waits for a weight set. It is closed
   once the weight set is empty, no load is in progress and no accepted
   latent beat waits.
3. MBIST runs when both streams are closed, every accepted batch has been
   processed, ``m_out`` has sent its last beat, the weight set is empty and
   the ring no longer reads the previous run's results as done
   (``results_shown`` low, section 4.3).

MBIST leaves the weight set and both latent buffers empty. In the done state
both streams stay closed and the results are held. Clearing
``mbist_enable`` returns the engine to normal operation with the weight set
empty, so the next transfer on ``s_wgt`` must be a complete weight set.
Clearing ``mbist_enable`` in the drain state withdraws the request and opens
the streams again. Clearing it while MBIST runs lets the run finish, after
which the engine returns to normal operation. The engine acts on
``mbist_enable`` as it stands when the run ends, so a request set again by
then ends the run in done.

6 Test
======

Scan replaces every flip-flop in both levels. A tile has two chains. The top
has 17 chains: chains 0 to 15 each pass through one tile chain (tile ``k``
chain ``j`` on top chain 2``k`` + ``j``) and a share of the top's own ``clk``
flip-flops, and chain 16 holds the ``ring_clk`` flip-flops, since no chain
mixes clocks. Shift runs at 100 MHz with ``scan_en`` = 1 and ``test_mode`` =
1. In the RTL the scan outputs are driven by their scan inputs, and the flow
stitches the chains.

7 Floorplan
===========

7.1 Tile
--------

The tile is near square at 58% utilization at floorplan. At ``COLUMNS`` = 3
its first placement gave a die of 101.736 x 103.680 um, whose derivation is
in *kvd_tile implementation notes*, section 2. Its ports lie on one edge, the
east edge in R0. The columns are stacked along the port edge,
and the input registers, clock root and result buffer sit at the port edge.
Each column's accumulator file is spread along its own column. The tile
routes on M1 to M6. One third of the M6 tracks, in horizontal bands across
the whole tile, carry no tile wire or strap and stay free for the top.

7.2 Top
-------

The top is arranged around a vertical spine: tiles 0 to 3 on the west side
(R0, port edge east), tiles 4 to 7 on the east side (MY, port edge west),
each weight SRAM beside its own tile, the two latent SRAMs at the middle of
the spine, and the logic column between the macro columns. The stream ports
on the west and east edges are on M6 in the kept bands, and the ring, clock,
reset and test ports are on the south edge. Both sides of the outline are
multiples of the 50 um bump pitch. The channels between tiles hold no cells
and are at most 12 um wide. The top routes on M1 to M7.

The following table gives the outline that the tile of section 7.1 yields.
The rules that derive it are in *kvd_top implementation notes*, section 1.

==========================  ===================
Quantity                    Value
==========================  ===================
Outline                     300 x 450 um
Width needed                272.91 um
Height needed               436.72 um
Channels between tiles      8.256 um
Margins, south and north    5.184 and 5.328 um
Logic column                29.09 um
Bumps                       6 x 9, 27 per net
==========================  ===================

The outline is 0.135 mm2 against the planned 0.100 mm2, because the tile's
first placement (run ``tile-p6``) held about 41,500 cells against the
estimate of 27,000. The signed-off tile (run ``tile-so8``) has 47,370
placed cells.

8 Power
=======

The requirement is 3% static drop on each rail at 1.25 times the power-virus
power, summed over the levels. Sign-off measures the drop at the virus power
itself, so each level's limit is its share divided by 1.25.

=========================================  ================  =====================
Level                                      Share at 1.25 x   Limit at 1.0 x virus
=========================================  ================  =====================
``kvd_tile``, from the top's M7 crossings  1.0%              0.8%
``kvd_top``, bumps to every tile pin       2.0%              1.6%
=========================================  ================  =====================

The tile's sign-off sources are points on its M6 straps where the top's M7
straps cross them, at the same tile coordinates for R0 and MY placements, so
the drop along M6 between crossings is counted at the tile level.

Each SRAM counts at 6 mW on top of its Liberty power, an estimate. The power
virus is a testbench run in which every column multiplies operands chosen for
the most toggling in every cycle. Its standard-cell power must be at least
1.4 times that of the sustained workload.

8.1 Workload data
-----------------

The sustained workload's latents are drawn from a normal distribution with
a standard deviation of 1.0 and its weights from one with 0.05, each rounded
to the nearest E4M3 value, which is the magnitude range of trained
up-projections and their latents.

The power virus runs twelve gap-free batches on one weight set. Every latent
element is complemented from one token to the next, so every bit of the
broadcast and of the latent input registers flips from token to token within
a segment. Weight rows are complemented from one word to the next and from one
segment to the next. The weight path then flips in seven cycles of eight,
and every shadow slot and the active weight register flip at each load. The
number of a row, in Gray code, takes eight mantissa bits of its weights, which
keeps the 512 rows of a tile distinct. Each element code has an exponent
field that keeps the code and its complement finite and nonzero. Among such
codes, the ones in ``model/gen_vectors.py`` gave the most net transitions in
the tile's final netlist of runs ``tile-so4`` and ``tile-so5``, with the
earlier clock tree, 42% more than the sustained workload. Free codes for
even and odd tokens in place of complement pairs, screened from the
reference model, gave the tile of run ``tile-so5`` 0.7% and 2.6% less power
in the two best candidates, because the latent bus then toggles fewer bits,
so the complement pairs stay.

Power is counted over the compute phase of each run. It starts at the
transfer of the last beat of the weight set or of the first batch's last
latent beat, whichever comes later, and ends with the last result beat. The
testbench prints these times as ``compute_start_ns`` and ``compute_end_ns``,
and the sign-off power check takes them as its window. The weight load
before the first batch is left out, because no batch is computed then, and
it would weigh more in a run with fewer batches.
