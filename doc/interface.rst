=============================
Agrigento-KVD interface
=============================

1 Top ports
===========

``kvd_top`` is the engine. Its ports are listed in the following table. All
streams follow AXI4-Stream: a beat transfers in a ``clk`` cycle in which
``tvalid`` and ``tready`` are both high, and a source must not withdraw
``tvalid`` or change ``tdata`` or ``tlast`` while ``tvalid`` is high and
``tready`` low.

=====================  =====  =====  ======  ==========================================
Port                   Dir    Width  Edge    Function
=====================  =====  =====  ======  ==========================================
``clk``                in     1      south   core clock, 1.111 ns
``rst_n``              in     1      south   core reset, active low, asynchronous
``s_lat_tdata``        in     128    west    latent segment, 16 E4M3 elements
``s_lat_tvalid``       in     1      west    latent beat valid
``s_lat_tready``       out    1      west    latent beat accepted
``s_lat_tlast``        in     1      west    on beat 255 of a batch: the batch ends a layer
``s_wgt_tdata``        in     64     west    weight word
``s_wgt_tvalid``       in     1      west    weight beat valid
``s_wgt_tready``       out    1      west    weight beat accepted
``s_wgt_tlast``        in     1      west    marks beat 2,047 of a weight set
``m_out_tdata``        out    128    east    results, two tiles of one token
``m_out_tvalid``       out    1      east    result beat valid
``m_out_tready``       in     1      east    result beat accepted
``m_out_tlast``        out    1      east    beat 31 of a batch, low while ``m_out_tvalid`` is low
``ring_clk``           in     1      south   ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``         in     1      south   ring reset, active low, asynchronous
``ring_shift``         in     1      south   shift the ring chain one bit
``ring_capture``       in     1      south   load the status image into the chain
``ring_update``        in     1      south   load the configuration from the chain
``ring_in``            in     1      south   chain input from the previous engine
``ring_out``           out    1      south   chain output to the next engine
``scan_en``            in     1      south   scan shift enable
``test_mode``          in     1      south   test mode, opens every clock gate
``scan_in``            in     17     south   scan chain inputs
``scan_out``           out    17     south   scan chain outputs
=====================  =====  =====  ======  ==========================================

The plan's ring has data in and out. The three strobes ``ring_shift``,
``ring_capture`` and ``ring_update`` are broadcast to every engine on the
ring, while ``ring_in`` and ``ring_out`` are chained, so a ring controller
can reach all 32 engines of the die with one shift of their joined chains.

2 Tile ports
============

``kvd_tile`` is instantiated without parameter overrides. Every port except
the clock is on its spine-facing edge (east in R0).

=====================  =====  ===============  ===========================================
Port                   Dir    Width            Function
=====================  =====  ===============  ===========================================
``clk``                in     1                core clock
``rst_n``              in     1                synchronous reset, active low, from the top
``scan_en``            in     1                scan shift enable
``test_mode``          in     1                test mode, opens every clock gate
``scan_in``            in     2                scan chain inputs
``scan_out``           out    2                scan chain outputs
``lat_valid``          in     1                broadcast segment valid
``lat_data``           in     128              broadcast segment, 16 E4M3 elements
``lat_token``          in     3                token index of the segment
``lat_first``          in     1                segment 0: load the accumulator
``lat_last``           in     1                segment 31: write the result buffer
``wgt_valid``          in     1                weight word valid
``wgt_data``           in     16 x COLUMNS     weight word, two rows
``res_token``          in     3                result buffer row to read
``res_data``           out    16 x COLUMNS     BF16 results of that row, one cycle later
=====================  =====  ===============  ===========================================

Weight words arrive in aligned groups of eight: after reset the first valid
word goes to shadow slot 0 and each further valid word to the next slot,
modulo 8.

3 Ring registers
================

Each engine's ring node holds a 136-bit chain. On a ``ring_clk`` edge with
``ring_shift`` high the chain moves one bit towards ``ring_out``:
``ring_in`` enters at bit 135 and bit 0 is driven on ``ring_out``. With
``ring_shift`` low and ``ring_capture`` high, the chain is loaded with the
image below. With ``ring_shift`` and ``ring_capture`` low and ``ring_update``
high, bit 0 of the chain is loaded into the configuration register
``mbist_enable``. Where strobes meet in one cycle, shift wins over capture
and capture over update. Every strobe is ignored during a ring reset, and a
ring reset clears the chain and the configuration.

The following table gives the image that a capture loads.

==========  =====================  =====  ==========================================
Bits        Field                  Reset  Function
==========  =====================  =====  ==========================================
0           ``mbist_enable``       0      configuration: request MBIST (read back)
2:1         ``mbist_state``        00     00 off, 01 drain, 11 run, 10 done
3           ``idle``               1      nothing accepted, in flight or unsent
4           ``weights_loaded``     0      the weight set is full
5           ``framing_error``      0      a ``tlast`` was seen on a wrong beat
15:6        ``mbist_fail``         0      fail flag of macro 0 to 9
135:16      ``mbist_result``       0      12 bits a macro, macro ``m`` at 16 + 12``m``:
                                          address in bits 7:0, element in bits 11:8
==========  =====================  =====  ==========================================

Macro 0 and 1 are ``u_lat_sram_0`` and ``_1``, macros 2 to 9 are
``u_wgt_sram_0`` to ``_7``. ``mbist_fail`` and ``mbist_result`` are captured
only while the synchronized ``mbist_state`` is done, and read as zero
otherwise. They are those of the last finished run, kept through a core
reset until the next run starts. The status bits reach the ring through two-stage synchronizers,
so they lag the core by up to three ``ring_clk`` cycles.

``idle`` is high when both latent buffers are empty, no latent beat of a
partial batch and no weight beat of a partial set is held, no batch is being
read or computed and ``m_out`` has nothing to send. ``framing_error`` is
sticky until a core reset.

4 Ordering and outcomes
=======================

The following table gives the outcome wherever requests can meet on one
address or resource.

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
Refill of a latent buffer against its own reads        The first write lands in the cycle after the last read.
Weight beats while a layer is in progress              ``s_wgt_tready`` stays low until the set is empty.
Weight set loaded while latents wait                   The waiting batch starts after the prefetch.
``s_lat_tlast`` on a beat other than beat 255          Ignored for the layer end, sets ``framing_error``.
No ``s_lat_tlast`` on beat 255                         The batch does not end the layer.
``s_wgt_tlast`` on a beat other than 2,047             Ignored, sets ``framing_error``.
No ``s_wgt_tlast`` on beat 2,047                       The set is full all the same, sets ``framing_error``.
MBIST request during a layer                           Takes effect after the layer's last batch (*Agrigento-KVD
                                                       engine specification*, section 5.2).
MBIST request between layers with a batch waiting      ``s_wgt`` stays open for that batch's weight set, and
for its weights                                        ``s_lat`` until that layer's last batch.
MBIST request while a new layer's weight set loads     ``s_lat`` stays open until that layer's last batch,
and none of its latents has arrived                    because nothing else would empty the set.
MBIST request with nothing accepted                    Both streams close at once and MBIST runs.
``mbist_enable`` cleared while draining                Request withdrawn, streams open again.
``mbist_enable`` cleared while MBIST runs              The run finishes, then normal operation.
Ring update against the core's copy                    The core takes the new value within three ``clk``
                                                       cycles of the ``ring_clk`` edge, through its
                                                       synchronizer. The streams close, or open again,
                                                       two ``clk`` cycles after the core takes it.
Ring capture while MBIST runs                          Results read as zero; state reads 11.
First cycle after a core reset ends                    With ``mbist_enable`` = 0, ``s_lat_tready`` and
                                                       ``s_wgt_tready`` rise at the third ``clk`` edge at which
                                                       ``rst_n`` is sampled high, and a beat presented then is
                                                       accepted as beat 0. With ``mbist_enable`` = 1 both also
                                                       rise at that edge and fall one cycle later, so one beat
                                                       of each stream may be accepted, which the drain treats
                                                       as accepted before the request. After a one-edge reset
                                                       in MBIST run the engine is in drain (*Agrigento-KVD
                                                       engine specification*, section 4.2), so with
                                                       ``mbist_enable`` = 1 both stay low, and with 0 both
                                                       rise one edge later.
First cycle after a ring reset ends                    A strobe in that cycle acts.
Shift, capture and update in one cycle                 Shift wins, then capture, then update.
=====================================================  ===========================================================
