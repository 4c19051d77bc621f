Interface
=========

This is what the block shows at its ports and registers. A testbench can be written from
it and from the arithmetic in :doc:`specification`.

Ports
-----

=================  ====  =======  ========  ===================================================
Port               Dir   Width    Clock     Function
=================  ====  =======  ========  ===================================================
``clk``            in    1                  core clock, 560 MHz to 1.12 GHz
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
``hclk``           in    1                  fabric clock, 250 to 400 MHz
``hresetn``        in    1        hclk      fabric reset, active low, asserted asynchronously
                                            or synchronously, released synchronously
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

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. Every output
then comes from registers clocked by its port's clock, with no path from an input.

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
1.2, ``PATHS``) are cleared when the register file sees both resets (Resets). ``PATHS`` clears
to 3, which searches four paths as release 1.1 does, and every other register to 0. Bits
that a register does not define read as 0, and writes to them are ignored.

``BUSY`` is high from an accepted ``START`` until the core has ended the round and the
handshake has returned. While ``BUSY`` is high, a write to a configuration register or to
``CONTROL`` gets an ERROR response and has no effect, whatever its data. The refusal is
decided in the address phase, so the transfer right after an accepted ``START`` already
sees ``BUSY``. Reads, and writes to
``STATUS``, are always allowed. ``CORE_RESET`` shows the core reset as seen through its
synchronizer, and ``CORE_RESET_SEEN`` is set while it is high. It is set on the hclk edge
after ``CORE_RESET`` rises, so one read can show ``CORE_RESET`` without it.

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
#. The round ends when the last result has entered the result FIFO. ``BUSY`` falls at most
   4 clk and 2 hclk cycles later, not counting paused clk cycles.

A round with an empty mask takes no beats and sends no result. ``BUSY`` falls at most 12 clk
and 5 hclk cycles, not counting paused clk cycles, after its ``START``.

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
mask is complete. Beats still in the skid buffer then are discarded. ``est_ready`` falls at
most 5 clk cycles, not counting paused cycles, after the transfer of the beat that completes
the last station of the mask, and 3 cycles after it if no pause came during the ingest
phase. At most 4 further beats (3 without a pause) are therefore taken, and they are
discarded.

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

We name the clk edges after ``rst_n`` falls c1, c2 and c3, and the hclk edges that sample
``hresetn`` low e1, e2, e3 and so on.

===============================  ==============================================================
Event                            Effect
===============================  ==============================================================
``rst_n`` low (core alone)       The reset synchronizer's output falls on c2, so ``est_ready``
                                 and ``res_valid`` are low from c2. Every clk flop is cleared
                                 on c3, also during a pause, except the request synchronizer
                                 and the returned acknowledge, which follow the start
                                 handshake. The round is aborted and the result FIFO emptied.
                                 The register file keeps its configuration, and
                                 ``STATUS.CORE_RESET`` rises within three hclk cycles of c2. A
                                 request that the core took before c2 ends with the aborted
                                 round: the register file drops it, ``BUSY`` falls once the
                                 acknowledge has returned, and the round is never run again. A
                                 take on c2 or later does not stand. The request then stays in
                                 the register file, as one not yet taken does, and the core
                                 takes it after the reset and runs the round with the
                                 configuration that was written.
``hresetn`` low (fabric alone)   From e1 on, while ``hresetn`` is low, the response is OKAY
                                 (``hreadyout`` high, ``hresp`` low), and a transfer that would
                                 get an ERROR has no effect. Any other transfer whose data
                                 phase ends on e1 or e2 completes normally: a configuration
                                 write is applied, and a ``START`` sets the request. From e3 on, while ``hresetn`` is low, the
                                 bus interface, ``START``, the request, ``STATUS`` and
                                 ``ROUNDS`` are cleared on every edge. A transfer ending on e3
                                 still writes a configuration register or returns its read
                                 data, but a ``START`` or a ``STATUS`` write ending there has
                                 no effect. A transfer ending from e4 to the first edge that
                                 samples ``hresetn`` high has no effect and gets OKAY. A
                                 cleared request runs only if the core had taken it: that round
                                 runs on with the configuration it copied, and ``BUSY`` stays
                                 high until the core's acknowledge has fallen. The
                                 configuration registers keep their values unless the register
                                 file also sees the core reset (both low). The release acts on
                                 the first hclk edge that samples ``hresetn`` high.
both low                         From e3 to the second hclk edge that samples ``hresetn`` high
                                 again, the configuration registers are cleared on every edge
                                 at which ``STATUS.CORE_RESET`` is high. Everything else is
                                 cleared as by each reset alone. A configuration write that
                                 ends on an edge of the clear is still applied, and the clear
                                 acts again on the next edge if both resets are still seen, so
                                 a write in the first cycle after ``hresetn`` is released
                                 stands although the core reset is still seen. A fabric reset
                                 that begins as a core reset ends therefore clears the
                                 configuration only if ``CORE_RESET`` is still high on e3. This
                                 holds whenever ``hresetn`` falls at least one hclk cycle
                                 before ``rst_n`` rises, and never when it falls three clk
                                 cycles or more after it. If ``hresetn`` falls at least
                                 three hclk cycles and one clk cycle before ``rst_n`` rises
                                 (minimum lengths, below), the core never takes the request
                                 that the fabric reset clears; if it falls later, the core
                                 can take it as the core reset ends and run that round.
===============================  ==============================================================

Beats transferred before c2 are lost with the round. After the reset, each station's stream
is taken up again at its next ``est_first``. Results transferred before c2 are complete and
valid.

Minimum lengths, which hold at every clock pair in the ranges of the Ports table:

* ``rst_n``: 16 clk cycles (14.3 ns at 1.12 GHz), with ``clk`` running. This keeps the core
  reset state high for at least 15 clk cycles (13.4 ns at 1.12 GHz), so that the register
  file samples it on at least three hclk edges at 250 MHz and sets ``CORE_RESET_SEEN``. It
  also covers the two synchronizer edges and the clearing edge.
* ``hresetn``: 8 hclk cycles (20 ns at 400 MHz), with ``hclk`` running. The request is
  cleared on e3, and the core can still take it up to two clk cycles and one crossing bound
  (892.857 ps, *Timing constraints*, Asynchronous paths) later, for example on the first clk
  edge after a pause or a core reset. The acknowledge of that take reaches ``BUSY`` one clk
  cycle, one crossing bound and the two edges of the acknowledge synchronizer after the take.
  From e1 this adds up to 4 hclk cycles, 3 clk cycles and two crossing bounds, at most 6.9
  hclk cycles (with ``clk`` at 560 MHz and ``hclk`` at 400 MHz), and ``BUSY`` must show
  such a round to the first transfer after the release. The minimum of 8 leaves more than
  one hclk cycle beyond that.
* Both together: each for its own minimum, overlapping by at least three clk cycles and one
  hclk cycle (at most 9.4 ns, with ``clk`` at 560 MHz and ``hclk`` at 250 MHz), and with
  ``hresetn`` falling at least three hclk cycles and one clk cycle before ``rst_n`` rises
  (at most 13.8 ns, at the same pair).

  With the overlap, ``rst_n`` falls at least three clk cycles before the last hclk edge that
  samples ``hresetn`` low, so the core reset state, two clk edges and one crossing bound
  after ``rst_n`` falls, reaches the first stage of its synchronizer in the register file by
  that edge. ``hresetn`` falls more than one hclk cycle before ``rst_n`` rises, so e1 comes
  before the end of the core reset reaches that stage. Both synchronizers have two stages,
  so the register file sees both resets together on at least one hclk edge and clears the
  configuration registers.

  The request is cleared on e3, at most three hclk cycles after ``hresetn`` falls, and
  reaches the first stage of the request synchronizer within one crossing bound, no longer
  than one clk cycle. The first request that the core can take after its reset is the one
  that this stage samples on the first clk edge after ``rst_n`` rises, so with ``hresetn``
  falling that early the core, once out of its reset, never takes a request that the fabric
  reset clears. With less, a request flop that powers up set can be taken as the core reset
  ends, and a round runs on the power-up configuration without a ``START``.

The stream ports take no transfer from c2 until the core reset ends, and a bus transfer that
ends after e3 has no effect until the fabric reset ends. A transfer in the first cycle after
a reset ends is taken normally.
