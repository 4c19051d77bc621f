Ranging estimator specification
===============================

The ranging estimator takes the channel estimates of up to four stations from one
trigger-based ranging round and reports, for each station, the earliest propagation path
as a signed delay in 1/64 sample together with its amplitude. It is hardened once as the
flat ASAP7 macro ``ranging_estimator`` and placed three times in the access point SoC,
once for each radio. The core runs at 1.12 GHz (892.857 ps, 14 times the 80 MS/s sample
rate). The AHB-Lite register file runs on the 400 MHz fabric clock.

What is seen at the ports and registers is specified in :doc:`interface`. This document
fixes the arithmetic, which the reference model in ``model/`` implements bit for bit, the
units and their pipelines, the memories, clocks and resets, the floorplan and the timing
budget.

Round
-----

A round has four phases.

#. Ingest. Each station in the station mask delivers its 996 tones as 249 beats of four
   tones. Station ``s`` is written into station bank ``s``.
#. Coarse search. For each station, passes over its tones build a 32-tap delay profile
   (integer delays ``window_s`` to ``window_s + 31`` samples) in the profile memory.
#. Leakage cancellation. From each station's profile the canceller subtracts the profiles
   of the other stations in the mask, each scaled by a complex coupling coefficient.
#. Path search and detection. For each station, paths are found one after another: four
   in release 1.1, and ``PATHS + 1`` in release 1.2 (see Path count). For each path the
   strongest tap of the station's profile is refined by fine passes to a delay in 1/64
   sample. The path's response is then subtracted from the profile, which gives the next
   tap, and from the tones, which gives the residual that the next path is searched in.
   The detector then reports the earliest of the paths found whose magnitude is at least a
   programmable fraction of the strongest.

Stations are processed in increasing index order. Stations outside the mask are skipped
in every phase.

Tones
-----

The 996 tones of a station are the used tones of the 80 MHz grid, frequency indices
``k = -500 .. -3`` and ``k = 3 .. 500`` of a 1024-point grid. The five tones around DC are
not carried. In stream order, tone ``n`` (0 to 995) has

* ``k(n) = n - 500`` for ``n < 498``
* ``k(n) = n - 495`` for ``n >= 498``

Beat ``b`` of a station carries tones ``4b`` to ``4b + 3``, and is stored as word ``b`` of the
station's bank. Tone ``j`` of a word (``j`` = 0 to 3) holds I in bits ``32j + 15 .. 32j`` and Q in
bits ``32j + 31 .. 32j + 16``, both signed Q1.15.

Arithmetic
----------

Every operation below is on integers. ``>>>`` is an arithmetic shift right, which
truncates toward minus infinity. ``sat16`` and ``sat24`` clamp to the signed range of 16 and
24 bits. Delays are counted in 1/64 sample and held as 16-bit two's complement numbers, so
that a delay wraps at 1024 samples, the period of the grid.

Phasor
~~~~~~

The quarter-wave table has 256 entries of 9 bits,
``T[i] = round(511 * sin(2 * pi * (i + 0.5) / 1024))`` for ``i`` = 0 to 255. A 16-bit phase
``p`` selects the angle ``2 * pi * (p[15:6] + 0.5) / 1024``. With quadrant ``q = p[15:14]`` and
index ``i = p[13:6]``, the phasor ``(c, s)`` (cosine and sine, signed Q1.9) is

======  ===============  ===============
``q``   ``c``            ``s``
======  ===============  ===============
0       ``T[255 - i]``   ``T[i]``
1       ``-T[i]``        ``T[255 - i]``
2       ``-T[255 - i]``  ``-T[i]``
3       ``T[i]``         ``-T[255 - i]``
======  ===============  ===============

The phase of tone ``n`` for a candidate delay ``d`` is ``p(n, d) = (k(n) * d) mod 65536``. In
hardware the phase starts at ``-500 * d`` and steps by ``d`` each tone, and by ``6 * d`` at the
step from ``n = 497`` to ``n = 498`` (the DC gap).

Correlation
~~~~~~~~~~~

A pass correlates the tones ``x(n) = (xi, xq)`` of one source against one candidate delay
``d`` in each lane. For each tone, with ``(c, s)`` the phasor of ``p(n, d)``:

* ``re(n) = (xi * c - xq * s) >>> 9``
* ``im(n) = (xi * s + xq * c) >>> 9``

The 40-bit accumulators sum ``re`` and ``im`` over the 996 tones of the pass. At the end of the
pass each sum is rounded half-up to 24 bits, ``R = (sum + 4) >>> 3``. The bound
``996 * 2^16 / 8 < 2^23`` keeps ``R`` within 24 bits without saturation. A path of amplitude
``a`` (in units of full scale) at delay ``d`` gives ``|R|`` of about ``a * 4.07e6``.

Magnitude
~~~~~~~~~

Profile taps, candidates and paths are compared by the 24-bit magnitude
``mag(I, Q) = max(|I|, |Q|) + ((3 * min(|I|, |Q|)) >> 3)``, which is within 7% of the
Euclidean magnitude.

Coarse search
~~~~~~~~~~~~~

Lane ``i`` of coarse pass ``p`` of station ``s`` tests tap ``t = p * LANES + i`` at delay
``d = 64 * (window_s + t)``. A station takes ``ceil(32 / LANES)`` passes, and results for
``t >= 32`` are dropped. The result ``R`` of tap ``t`` is written to profile word
``32 * s + t`` (I in bits 23..0, Q in bits 47..24; bits 63..48 are written as zero).

Leakage cancellation
~~~~~~~~~~~~~~~~~~~~

For each tap ``t`` and each station ``s`` in the mask, with ``P`` the coarse profiles and ``c(s, o)``
the coupling coefficient (signed Q1.15 real and imaginary parts ``cr``, ``ci``):

* ``term_re(o) = (cr * P_o.re - ci * P_o.im) >>> 15``
* ``term_im(o) = (cr * P_o.im + ci * P_o.re) >>> 15``
* ``P'_s = sat24(P_s - sum of term(o) over the other stations o in the mask)``

The sum is exact before saturation, so its order is free. An absent station contributes
nothing and its profile words are never read. The canceller works tap by tap, reading the
tap of every station in the mask before it writes any, which takes ``n`` reads, ``n * (n - 1)``
complex multiply-accumulates and ``n`` writes for ``n`` stations.

Path search
~~~~~~~~~~~

For path ``j`` (1 to 4) of station ``s``:

#. Tap. ``t_j`` is the tap with the largest magnitude in the station's current profile,
   the lowest tap on a tie.
#. Fine rounds. Round one has spacing ``g = ceil(64 / LANES)`` and centre
   ``m = 64 * (window_s + t_j)``. Lane ``i`` tests ``d_i = m - ceil((LANES - 1) * g / 2) + i * g``,
   so the candidates stand at the centres of ``LANES`` equal cells around ``m``, for an even
   lane count too. The best candidate is the one with the largest magnitude, the lowest lane
   on a tie. While ``g > 1``, the next round has spacing ``ceil(g / LANES)`` and the best
   candidate as centre, which places its candidates across the best candidate's cell. The
   round with ``g = 1`` is the last. At eight lanes the spacings are 8 and 1 (offsets -28 to
   +28, then -4 to +3), at six and seven lanes 11 (or 10), 2 and 1.
#. Path. The path's delay ``d_j`` and amplitude ``A_j = (I, Q)`` are those of the best
   candidate of the last round.
#. Profile update (paths 1 to 3). For each tap ``t`` of the station, with
   ``o = (64 * (window_s + t) - d_j)`` as a 16-bit signed number, and ``|o| < 512``:
   ``P_t = sat24(P_t - ((A_j * K[|o|]) >>> 15))`` for I and Q alike. ``K`` is the 512-entry
   kernel table, ``K[m] = round(32767 * D(m))`` with
   ``D(m) = (1/996) * sum over the 996 tones of cos(2 * pi * k * m / 65536)``. ``K`` is signed
   16-bit.
#. Residual (paths 1 to 3). The scaled amplitude ``As_j = sat16((A_j * 528) >>> 16)`` for I
   and Q alike. During the first fine pass of path ``j + 1`` each tone is replaced by
   ``r'(n) = sat16(r(n) - e(n))``, with ``(c, s)`` the phasor of ``p(n, d_j)``:

   * ``e_re(n) = (As.re * c + As.im * s) >>> 9``
   * ``e_im(n) = (As.im * c - As.re * s) >>> 9``

   The updated tones feed the lanes in that pass and are written to the other residual
   bank for the later rounds of the path.

The residual of path 4 is not computed, since nothing reads it. The tones read by each
pass are:

============================  ================================  ====================
Pass                          Reads                             Writes
============================  ================================  ====================
coarse, station ``s``         station bank ``s``                profile words
path 1, every round           station bank ``s``
path 2, round 1               station bank ``s``, minus path 1  residual bank 0
path 2, later rounds          residual bank 0
path 3, round 1               residual bank 0, minus path 2     residual bank 1
path 3, later rounds          residual bank 1
path 4, round 1               residual bank 1, minus path 3     residual bank 0
path 4, later rounds          residual bank 0
============================  ================================  ====================

Detection
~~~~~~~~~

With ``M = max(mag(A_j))`` over the paths found and ``f`` the station's 8-bit threshold, path
``j`` qualifies when ``mag(A_j) * 256 >= f * M``. The reported path is the qualifying one with
the smallest delay (signed 16-bit compare), the lowest ``j`` on a tie. The result word is
given in :doc:`interface`.

Path count
~~~~~~~~~~

Release 1.1 searches four paths for every station. Release 1.2 adds the ``PATHS`` register
(see :doc:`interface`), and each station's search ends after path ``P + 1``, where ``P`` is
the value of ``PATHS`` copied at the start of the round. The profile update and the
residual of the last path are not made, and the detection above runs over paths 1 to
``P + 1``. The reported path number therefore lies in 0 to ``P`` and the count of
qualifying paths is at most ``P + 1``. ``P = 3`` is the reset value, and with it a round is
the same as in release 1.1, cycle for cycle at every port.

Round length
------------

Each pass streams 996 tones at one tone a cycle. At eight lanes a four-station round takes
996 ingest beats, 16 coarse passes, the cancellation, and 32 fine passes (four stations,
four paths, two rounds), with the tap scans and profile updates between fine passes. We
count about 1,020 cycles for each pass with its fill and drain, 600 for the cancellation
and 110 for each path's scan and update, which gives about 51,800 cycles against the
64,000 allowed. At the six lanes that are built, the allowance is ``64,000 * 8 / 6`` =
85,333 cycles.

The figure is counted from the first accepted beat to the last result transfer, with the
source at full rate and the sink always ready. The workload run of the testbench prints
it as ``FIGURE round_cycles N``.

At the six lanes that are built, a station takes six coarse passes and each path three
fine rounds (spacings 11, 2 and 1). The four-station round with four paths then counts 996
beats, 24 coarse passes, the cancellation and 48 fine passes, about 76,800 cycles by the
counts above against that allowance, and the testbench measures 76,602.

In release 1.2 a round with one path for each station (``PATHS = 0``) has 12 fine passes
and 4 tap scans and no profile update:

``996 + 24 * 1,020 + 600 + 12 * 1,020 + 4 * 110 = 38,756``

so about 38,800 cycles for four stations, and it must stay under 40,000. The ``path_count``
run of the testbench prints it as ``FIGURE single_path_round_cycles N``.

Units
-----

============================  ==========  ===================================================
Unit                          Clock       Function
============================  ==========  ===================================================
``ingest``                    clk         valid/ready beats with station index and first-beat
                                          marker, skid buffer, one beat counter per station,
                                          station bank writes
``tone_reader``               clk         reads one word every four cycles, serializes four
                                          tones, drives the tone register
``correlator_lane``           clk         lane input register, phase generator, quarter-wave
                                          table, two-stage complex multiplier, 40-bit
                                          accumulators, rounding, delay and result chains
``residual_updater``          clk         own phase generator and complex multiplier, tone
                                          update, residual bank writes
``leakage_canceller``         clk         owns the profile memory, coarse result writes,
                                          cancellation
``path_search``               clk         tap scan, fine-round bookkeeping, profile update
``detector``                  clk         earliest qualifying path, result FIFO, result port
``sequencer``                 clk         pause pipeline, start handshake, configuration
                                          shadow, round and pass schedule
``register_file``             hclk        AHB-Lite slave and configuration registers
``clock_gate``                            ICG cell wrapper
``synchronizer_noreset``                  two-flop synchronizer without reset
``reset_synchronizer``                    core reset synchronizer
``sram_wrapper``                          wrapper of fakeram_256x128 or fakeram7_128x64 with
                                          request register, read capture and pause hold
                                          register
``phasor_digits``                         quarter-wave table lookup and Booth digits of the
                                          cosine and sine of a phase
``phasor_dot_product``                    carry-save half of a lane or updater multiplier
``coefficient_dot_product``               carry-save half of a canceller or path search
                                          multiplier
``booth_encoder``                         radix-4 Booth digits of a value
``booth_rows``                            Booth partial product rows of one operand
``carry_save_tree``                       full adder tree of partial product rows
============================  ==========  ===================================================

The lane count is the parameter ``LANES`` of ``ranging_estimator``. It is set once, from the
first synthesis, and never overridden at instantiation.

Unit interfaces
~~~~~~~~~~~~~~~

Signals between units are active high unless their name ends in ``_n``. Every unit in the
clk domain has the inputs ``clk``, ``rst_n`` (the synchronous core reset from the reset
synchronizer), ``run`` (its region's freeze enable, see Pause) and ``scan_en`` (the test input
of its clock gates).

Tone stream. One tone a cycle while ``valid`` is high, with ``first`` on tone 0, ``gap`` on tone
498 and ``last`` on tone 995, and the 16-bit ``i`` and ``q``. The stream may have idle cycles
between passes and never inside one. The tone reader sends the raw stream (``raw_*``) to the
residual updater, which returns it (``upd_*``) after a fixed latency, updated or unchanged,
and the tone reader registers it as the tone register (``tone_*``), which is broadcast to
every lane.

Delay chain. ``dly_shift`` moves each lane's pending delay into the next lane. The
sequencer drives lane 0's ``dly_in`` and pushes the delays of lanes ``LANES - 1`` down to 0 in
that order. Each lane takes its pending delay as the pass delay when it sees the first
tone, so the chain may be loaded during the pass before. The last ``dly_shift`` comes at
least four cycles before the first tone.

Result chain. Each lane loads its 48-bit result ``{Q, I}`` into its chain register when
it has accumulated the last tone. All lanes do this in the same cycle, and lane 0 marks it
with a one-cycle ``result_ready``. Lane 0's ``chain_out`` then shows lane 0's result, and each
``chain_shift`` moves lane ``i + 1``'s register into lane ``i``. The collector takes ``LANES``
values in lane order. The chain must be drained before the next pass ends.

SRAM wrappers. A request (``ce``, ``we``, ``addr``, ``wdata``) is registered in the wrapper, the
macro is accessed on the next edge, and read data is registered on the edge after that.
``rdata`` therefore holds a read's word two run cycles after the request, and keeps it
until the next read's word arrives. Cycles in which ``run`` is low do not count.

Pipeline and timing budget
--------------------------

The timing budget is for the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and
wires and 27 ps of setup uncertainty.

* A register-to-register stage has ``893 - 27 - 70 - 25 = 771 ps``, the 70 ps being the
  clock-to-output of SDFHx1 at 3 fF and the 25 ps its setup. Less 5% on the data path this
  leaves about 735 ps for logic and wire.
* A 16 x 10 multiply with its final add needs about 670 ps, so the lane multiplier takes
  two stages: the partial products of both terms of a component reduced to carry-save
  form, then the final add. The 40-bit accumulate takes one more stage, and the phase
  generator runs one stage ahead of the table lookup so that phasor and tone meet at the
  multiplier.
* The tone register reaches every lane input register in one cycle. The lanes stand up to
  about 100 um from the centre of the band, and the 32 bits of the tone drive
  ``32 * LANES`` flops through a buffer tree.
* SRAM reads take 218 ps, derated by 10% because the views are typical only, plus the wire
  to the capture register in the channel. SRAM inputs need 50 ps of setup and hold, so
  every macro input comes from the wrapper's request register beside it.
* Ports: about 480 ps from the ``est_*`` pins to the first register, 390 ps from ``pause``, and
  460 ps from the last register to ``res_*``. Each port register stands next to its pin.

Memories
--------

==========================  ================  ==========  ===================================
Instance                    Macro             Size        Use
==========================  ================  ==========  ===================================
``u_station_bank[0..3]``    fakeram_256x128   256 x 128   one station each, 249 words used
``u_residual_bank[0..1]``   fakeram_256x128   256 x 128   residual ping-pong
``u_profile_memory``        fakeram7_128x64   128 x 64    32 taps of 4 stations
==========================  ================  ==========  ===================================

All seven are single-port with a 218 ps read access. Their views are typical only, so
timing derates them by 10% and every figure that rests on them is an estimate. The kit
ships no simulation model for fakeram7_128x64, and its fakeram_256x128 model ORs each write
into the old word. We therefore use our own overwriting models of both
(``tb/models/``) in every simulation. A read during a write returns the old word, and a
cycle without chip enable drives X on the read data, so every read is captured in the
cycle after the access and never later.

Clocks and resets
-----------------

=========  =======  ===================================  ===========================================
Clock      Port     Period                               Domain
=========  =======  ===================================  ===========================================
``clk``    clk      0.892857 ns (1.12 GHz)               everything except the register file
``hclk``   hclk     2.5 ns (400 MHz), asynchronous       register file and its side of the crossings
=========  =======  ===================================  ===========================================

The periods are the fast ends of the ranges that the block allows (*Integration notes*,
Clocks).

The core reset ``rst_n`` is asynchronous to both clocks. The reset synchronizer samples it
on two clk edges, for assertion and release alike, and its output is the synchronous
reset of every clk flop. The output closes ``est_ready`` and ``res_valid`` on the edge on
which it falls, and the units' flops are cleared on the edge after. A registered reset
changes the ports only on clock edges, so a neighbour never sees ``est_ready`` or
``res_valid`` fall inside its setup window. In test mode the synchronizer is bypassed and
the pin drives the reset directly.

The fabric reset ``hresetn`` may be asserted asynchronously, and the SoC releases it
synchronously to hclk, as AHB-Lite requires. It enters a two-flop synchronizer. The bus
interface, the request, ``STATUS`` and the round count are cleared through one kit NOR2
cell of the pin and the synchronizer output, on every hclk edge from the third that samples
``hresetn`` low until the release. The release therefore acts at once and is timed as an
AHB-Lite input, and a transfer in the first cycle after it is taken. The configuration
registers see only the synchronizer output, and they are cleared only while it shows the
fabric reset and the synchronized core reset is high. The two flops of the AHB-Lite
response alone are cleared straight from the pin, from the first edge that samples
``hresetn`` low, so the slave shows OKAY while in reset.

Configuration crosses from hclk to clk by a four-phase handshake on two synchronized
levels, ``start_req`` and ``start_ack``:

#. A ``CONTROL`` write of 1 while ``BUSY`` is low sets the request.
#. The core's two-flop request synchronizer sees it, and the sequencer, when idle, takes
   it. The take copies the configuration into the shadow registers, with an enable that
   follows from the synchronized request, and raises the acknowledge.
#. The acknowledge returns to hclk from its own flop on the free-running clk
   (``start_ack``) through a two-flop synchronizer, and the register file clears the
   request.
#. The core drops the acknowledge at the end of the round, once it sees the request low.

The register file is busy while ``start_req`` or its synchronized ``start_ack`` is high.
With the clocks within their ranges and each reset at least its minimum length, no
configuration register changes between the request and the end of the round. The returned
acknowledge rises on the clk edge after a take only if the core reset has not taken effect
by then, and once risen it falls only after the request is seen low, so a core reset cannot
cut it short. A take on the edge on which the core reset takes effect does not stand, and
the request stays for the core to take after the reset. Neither the request synchronizer nor
the returned acknowledge has a reset. The core's reset state returns to hclk through a
synchronizer. No other signal crosses.

The effect of each reset alone, and each reset's minimum length, are given in
:doc:`interface`.

Pause
-----

``pause`` is synchronous to clk. It is registered next to its pin (edge 1) and copied into
one register for each region (edge 2). The region registers drive the clock-gate enables
and the SRAM chip enables of their region, so every lane, accumulator and SRAM access is
frozen from edge 3 until two edges after ``pause`` falls. The region's freeze enable is
``run = !pause_region | !rst_n``. A core reset opens every clock gate, so a reset during a
pause clears every flop. SRAM chip enables stay low during a reset.

These flops keep running during a pause:

* the pause pipeline and the reset synchronizer
* the ingest's input side: the skid buffer, its pointers and ``est_ready``
* the detector's result FIFO read pointer and the result port register
* every synchronizer, the sequencer's returned acknowledge, and the whole hclk domain
* each SRAM wrapper's read-pending and hold-valid flags, and its hold register, whose own
  clock gate opens only when a read completes on a freeze edge
* the spare flops (*Floorplan*, Spare cells), which load 0 and feed only the scan chains

A read that completes on the freeze edge is kept in its wrapper's hold register and is
taken into the capture register on the first edge after the freeze, ahead of any new read,
so the consumer sees the same words in the same order as without the pause. While paused,
``est_ready`` falls only when the skid buffer is full, and a waiting result can still be
transferred.

Floorplan
---------

The outline is a 3:2 rectangle (width to height) sized for 56% utilization of standard
cells and macros after synthesis, and it is fixed at RTL freeze.

* The six 256x128 macros (16.72 x 84 um, pins on the west long side on M4) stand in one row
  along the south edge, flush with the west and south core edges, as three facing pairs:
  station banks 0 and 1, station banks 2 and 3, residual banks 0 and 1, west to east. The
  west macro of each pair is mirrored (MY), so both face a 16 um channel that holds the
  pair's request, capture and hold registers. Pairs stand back to back.
* The east column beside the row holds the 128x64 macro in the south-east corner with its
  pins facing west, the canceller, path search, residual updater, detector and the result
  port under the ``res_*`` pins.
* The north band, the full core width, holds the ingest at its west end under the ``est_*``
  pins, the lanes in two rows across the band with the tone register at the centre, the
  tone reader's word multiplexer where the three channels meet the band, and the
  sequencer. The register file and synchronizers sit in the north-east corner under the
  AHB-Lite pins.
* Signals use M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
  that forms the supply pins. Each macro joins the grid through its M4 pins from the M5 and
  M6 straps.
* The clock enters at the middle of the north edge. Clock gates stand with their
  register groups, and the SRAM clock pins join the register tree.

The floorplan script reports the cell density of each region after placement. The sizes
of the outline and the regions are derived in :doc:`floorplan`.
