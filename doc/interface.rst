Interface
=========

This is what the block shows at its ports and registers. A testbench can be written from
it and from the arithmetic in :doc:`specification`.

Ports
-----

=================  ====  =======  ========  ===================================================
Port               Dir   Width    Clock     Function
=================  ====  =======  ========  ===================================================
``clk``            in    1                  core clock, 1.12 GHz
``rst_n``          in    1        async     core reset, active low
``est_valid``      in    1        clk       a beat is offered
``est_ready``      out   1        clk       the block takes the beat
``est_station``    in    2        clk       station of the beat
``est_first``      in    1        clk       the beat is beat 0 of the station's stream
``est_data``       in    128      clk       four tones, tone ``j`` I in bits ``32j+15..32j``,
                                            Q in bits ``32j+31..32j+16``, signed Q1.15
``pause``          in    1        clk       freeze request from the radio controller
``res_valid``      out   1        clk       a result is offered
``res_ready``      in    1        clk       the sink takes the result
``res_data``       out   64       clk       result word
``hclk``           in    1                  fabric clock, 400 MHz
``hresetn``        in    1        hclk      fabric reset, active low, released synchronously
``hsel``           in    1        hclk      AHB-Lite slave select
``haddr``          in    12       hclk      byte address
``htrans``         in    2        hclk      transfer type
``hwrite``         in    1        hclk      write
``hsize``          in    3        hclk      transfer size
``hwdata``         in    32       hclk      write data
``hready``         in    1        hclk      previous transfer complete
``hreadyout``      out   1        hclk      this slave's transfer complete
``hresp``          out   1        hclk      1 for ERROR
``hrdata``         out   32       hclk      read data
``scan_en``        in    1                  scan shift enable
``test_mode``      in    1                  test mode (reset synchronizer bypass)
``scan_in``        in    8                  scan chain inputs
``scan_out``       out   8                  scan chain outputs
=================  ====  =======  ========  ===================================================

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Both stream ports follow the usual valid/ready rules. A transfer happens on a clk edge
where valid and ready are both high. Once valid is high it stays high, with its data
unchanged, until the transfer. Ready may rise and fall freely.

Registers
---------

Only 32-bit transfers to word-aligned addresses are supported. A transfer of another
size or to an unaligned address gets an ERROR response and has no effect. Reads of
unmapped addresses return 0, and writes to them are ignored, both with OKAY. ERROR
responses take the usual two cycles (``hreadyout`` low and ``hresp`` high, then both high).
Every other transfer completes with no wait state. Only ``htrans[1]`` is read, so NONSEQ and
SEQ transfers are handled alike, and IDLE and BUSY are ignored.

===========  ================  ======  ==========================================================
Address      Register          Access  Fields
===========  ================  ======  ==========================================================
0x000        ``CONTROL``       W       bit 0 ``START``: writing 1 requests a round. Reads as 0.
0x004        ``STATUS``        R/W1C   bit 0 ``BUSY``, bit 1 ``CORE_RESET``, bit 2
                                       ``CORE_RESET_SEEN`` (write 1 to clear), bits 15..8
                                       ``ROUNDS``: rounds accepted since ``hresetn``, modulo 256
0x008        ``MASK``          R/W     bits 3..0: stations in the round
0x00C        ``THRESHOLD``     R/W     bits ``8s+7..8s``: detection fraction ``f`` of station ``s``,
                                       in 1/256
0x010+4s     ``WINDOW_s``      R/W     bits 9..0: first coarse tap of station ``s``, signed,
                                       in samples
0x020        ``PATHS``         R/W     release 1.2: bits 1..0, the number of paths searched for
                                       each station, minus one. Unmapped in release 1.1.
0x040+16s    ``COUPLING_s_o``  R/W     ``s != o``: bits 15..0 real, bits 31..16 imaginary part of
+4o                                    ``c(s, o)``, signed Q1.15. The diagonal ``s = o`` is unmapped.
===========  ================  ======  ==========================================================

Configuration registers (``MASK``, ``THRESHOLD``, ``WINDOW_s``, ``COUPLING_s_o`` and, in release
1.2, ``PATHS``) are cleared when both resets are seen. ``PATHS`` clears to 3, which searches
four paths as release 1.1 does, and every other register to 0. Bits 31..2 of ``PATHS`` read
as 0.

``BUSY`` is high from an accepted ``START`` until the core has ended the round and the
handshake has returned. While ``BUSY`` is high, a write to a configuration register or to
``CONTROL`` gets an ERROR response and has no effect, whatever its data. The refusal is
decided in the address phase, so the transfer right after an accepted ``START`` already
sees ``BUSY``. Reads, and writes to
``STATUS``, are always allowed. ``CORE_RESET`` shows the core reset as seen through its
synchronizer, and ``CORE_RESET_SEEN`` is set while it is high.

Result word
-----------

One result is sent for each station in the mask, in station order, when that station's
search has ended.

===========  ==========================================================================
Bits         Field
===========  ==========================================================================
15..0        delay of the reported path, signed, in 1/64 sample
39..16       magnitude of the reported path
41..40       station
43..42       path number of the reported path (0 to 3, in the order found, at most
             ``PATHS`` in release 1.2)
45..44       number of qualifying paths minus one (at most ``PATHS`` in release 1.2)
63..46       bits 23..6 of the magnitude of the strongest path
===========  ==========================================================================

Round operation
---------------

#. Software writes the configuration and then ``START``.
#. The core takes the request, copies the configuration (``PATHS`` too, in release 1.2)
   and raises ``est_ready``. Beats
   are accepted until every station in the mask has all 249 of its beats.
#. The core searches, and sends one result for each station in the mask.
#. The round ends when the last result has entered the result FIFO. ``BUSY`` falls a few
   hclk cycles later.

A round with an empty mask takes no beats, sends no result and ends at once.

Ingest rules
~~~~~~~~~~~~

Each station in the mask has a beat counter, 0 at the start of the round.

* A beat with ``est_first`` high is written to word 0 of its station's bank and sets the
  counter to 1, unless the station already has all 249 beats.
* A beat with ``est_first`` low is written to the word given by the counter, which then
  counts up, if the counter is between 1 and 248.
* Every other beat is accepted and discarded: a beat for a station outside the mask, a
  beat for a station that is complete, and a beat without ``est_first`` for a station
  whose stream has not begun.

``est_ready`` is low outside the ingest phase, during a core reset and while the skid
buffer is full. The ingest phase ends, and ``est_ready`` falls, once every station in the
mask is complete. Beats still in the skid buffer then are discarded.

Outcomes where requests meet
----------------------------

===================================================  ============================================
Case                                                 Outcome
===================================================  ============================================
configuration write while ``BUSY``                   ERROR, the register keeps its value
``CONTROL`` write while ``BUSY``                     ERROR, no new round
beat for a complete station                          accepted and discarded
second ``est_first`` for an incomplete station        the station's stream restarts at word 0
result waiting when ``pause`` rises                  stays offered; a transfer completes as usual
beat offered during a pause                          accepted into the skid buffer until it is
                                                     full, then ``est_ready`` falls
``STATUS`` write in the same cycle as a core reset   the reset is seen, and ``CORE_RESET_SEEN``
                                                     stays set while ``CORE_RESET`` is high
===================================================  ============================================

Pause
-----

``pause`` is sampled on each clk edge. If it is high at edge 0, every flop except those
listed in :doc:`specification` holds its value from edge 2 until the second edge after
``pause`` is sampled low again, and no SRAM is accessed in that time. The ports keep their
handshake rules throughout. Results are the same, bit for bit, with and without pauses.

Resets
------

===============================  ==============================================================
Event                            Effect
===============================  ==============================================================
``rst_n`` low (core alone)       From the second clk edge after ``rst_n`` falls, ``est_ready`` and
                                 ``res_valid`` are low and every clk flop is cleared, also during
                                 a pause. The round is aborted and the result FIFO emptied. The
                                 register file keeps its configuration, ``STATUS.CORE_RESET``
                                 rises within three hclk cycles, and ``BUSY`` falls once the
                                 handshake has returned. A request that the core had not yet
                                 taken is taken after the reset.
``hresetn`` low (fabric alone)   From the next hclk edge the bus interface, ``START``, the
                                 request and ``STATUS`` are cleared. The configuration registers
                                 keep their values. A round that the core has taken runs on
                                 with the configuration it copied, and ``BUSY`` stays high
                                 until the core's acknowledge has fallen.
both low                         Everything is cleared, the configuration registers too.
===============================  ==============================================================

Beats transferred before the core reset takes effect are lost with the round. After the
reset, each station's stream is taken up again at its next ``est_first``. Results
transferred before the reset takes effect are complete and valid.

Minimum lengths:

* ``rst_n``: 16 clk cycles (14.3 ns), with ``clk`` running. This covers the two
  synchronizer edges, the clearing edge and three hclk cycles for ``CORE_RESET``.
* ``hresetn``: 5 hclk cycles (12.5 ns), with ``hclk`` running. This covers the handshake
  round trip of two clk and two hclk synchronizer edges.
* Both together: 16 clk cycles and 5 hclk cycles, overlapping by at least 5 hclk cycles,
  so that the register file sees the core reset while it is itself in reset.

No port accepts a transfer while the logic behind it is in reset. A transfer in the first
cycle after a reset ends is taken normally.
