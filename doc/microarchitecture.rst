Microarchitecture
=================

This note fixes the ports and the cycle protocol between the units of
:doc:`specification`. Inside a unit the pipeline is the unit's own, as long as its
results are those of the arithmetic and the protocol below holds.

Common rules
------------

* Every clk unit has ``clk``, ``rst_n`` (synchronous core reset, active low, from the reset
  synchronizer), ``run`` (its region's freeze enable) and ``scan_en`` (the test enable of its
  clock gates).
* Frozen flops are clocked through ``clock_gate`` instances whose enable includes ``run``.
  A flop that must keep running during a pause (listed in :doc:`specification`, Pause) is
  clocked by ``clk`` directly. A pulse that crosses from one unit to another is seen in a
  cycle in which both units run, because units of one region share ``run``, and units of
  different regions only exchange levels or pulses that the receiver holds (see Regions).
* The synchronous reset clears every control flop of the unit. Wide datapath registers
  whose value is never used before it is written need no reset.
* Delays are 16-bit two's complement in 1/64 sample. Complex values are ``{Q, I}``, I in the
  low half.

Regions
-------

=============  ========================================================================
Region         Units
=============  ========================================================================
``north``      sequencer (frozen part), ingest (write side), tone reader, lanes,
               residual updater, leakage canceller, path search, detector (write side)
``bank_pair``  the three SRAM pair channels, one ``run`` each
=============  ========================================================================

We keep a single logical region for all processing units, so that every pulse between them
is seen in a cycle in which both run. The sequencer drives one ``run_core`` and one
``run_bank[2:0]`` from separate registers (the bank pair copies and the profile memory use
``run_core``). The registers are separate flops kept through synthesis, so that each can be
placed with its loads.

Top-level configuration vector
------------------------------

``cfg[461:0]`` from the register file to the sequencer, and ``shadow[461:0]`` from the
sequencer to the other units, have the layout

=============  ======================================================================
Bits           Field
=============  ======================================================================
3..0           station mask
35..4          thresholds, station ``s`` in bits ``4 + 8s + 7 .. 4 + 8s``
75..36         windows, station ``s`` in bits ``36 + 10s + 9 .. 36 + 10s`` (signed)
459..76        coupling entries, entry ``e = 3s + (o < s ? o : o - 1)`` for ``s != o`` in bits
               ``76 + 32e + 31 .. 76 + 32e`` (real in the low 16 bits)
461..460       ``PATHS``, the number of paths searched for each station, minus one
=============  ======================================================================

Units
-----

``sram_wrapper #(ADDR_WIDTH, DATA_WIDTH)``
  ``clk, rst_n, run, ce, we, addr, wdata -> rdata``. Request registered on a run edge, the
  macro accessed on the next run edge, ``rdata`` registered on the run edge after. The
  macro's chip enable is ``ce_q & run & rst_n``. A read completing on an edge where ``run``
  is low is held and delivered on the next run edge. The hold register has a clock gate of
  its own, enabled by ``read_pending & ~run``. An 8-bit address with 128-bit data
  selects fakeram_256x128 (the station and residual banks), and a 7-bit address with 64-bit
  data selects fakeram7_128x64 (the profile memory). The macro instance is
  ``g_256x128.u_macro`` or ``g_128x64.u_macro`` inside the wrapper.

``correlator_lane #(LANE)``
  ======================  ====  ======  ================================================
  Port                    Dir   Width   Function
  ======================  ====  ======  ================================================
  ``tone_valid``          in    1       tone register
  ``tone_first``          in    1
  ``tone_gap``            in    1
  ``tone_last``           in    1
  ``tone_i``, ``tone_q``  in    16
  ``dly_shift``           in    1       delay chain
  ``dly_in``              in    16
  ``dly_out``             out   16      this lane's pending delay
  ``chain_shift``         in    1       result chain
  ``chain_in``            in    48      from lane ``LANE + 1`` (0 for the last lane)
  ``chain_out``           out   48      this lane's chain register
  ``result_ready``        out   1       one cycle, when the chain registers were loaded
  ======================  ====  ======  ================================================

  The lane takes its pending delay as the pass delay with the first tone and loads its
  rounded result ``{Q, I}`` into the chain register a fixed number of cycles after the last
  tone. ``result_ready`` is used from lane 0 only. The lanes are chained by
  ``dly_in[i] = dly_out[i-1]`` (lane 0's from the sequencer) and
  ``chain_in[i] = chain_out[i+1]``.

``tone_reader``
  Inputs ``pass_start`` (pulse), ``pass_source[2:0]`` (0 to 3 station bank, 4 residual bank 0,
  5 residual bank 1), ``pass_update`` and ``pass_dest`` (the pass subtracts a path and writes
  residual bank ``pass_dest``), sampled with ``pass_start``. Output ``pass_ready``: a
  ``pass_start`` is accepted in a cycle where it is high. The reader issues a read every four
  cycles to the selected bank (``bank_ce[5:0]``, shared ``bank_addr[7:0]``), takes
  ``bank_rdata`` from the selected bank's wrapper, and sends 996 tones with no idle cycle as
  ``raw_valid, raw_first, raw_gap, raw_last, raw_i, raw_q, raw_update, raw_dest``. It
  registers ``upd_valid, upd_first, upd_gap, upd_last, upd_i, upd_q`` as the tone register
  ``tone_*`` that drives the lanes. ``pass_ready`` may rise before the last tone has left, so
  that coarse passes follow each other with no gap.

``residual_updater``
  Inputs the raw stream, and the path parameters ``path_delay[15:0]`` and
  ``path_scaled[31:0]`` (``As`` as ``{Q, I}``), which hold still during the pass. When
  ``raw_update`` is high with ``raw_first``, the pass's tones are replaced by ``r'`` and written
  four to a word to residual bank ``raw_dest`` (``res_ce[1:0], res_we, res_addr[7:0],
  res_wdata[127:0]``), words 0 to 248 in order. Otherwise the tones pass unchanged. The
  output ``upd_*`` stream has the same fixed latency either way.

``leakage_canceller``
  Owns ``u_profile_memory``. Inputs ``shadow``, ``coarse_start`` (pulse at the start of the
  coarse phase), the lane 0 ``result_ready`` and ``chain_out``, ``cancel_start`` (pulse), and a
  request port from the path search (``search_ce, search_we, search_addr[6:0],
  search_wdata[47:0]``). Outputs ``chain_shift``, ``coarse_done`` (pulse once every coarse
  result of every station in the mask is written), ``cancel_done`` (pulse) and
  ``profile_rdata[47:0]``. The canceller counts coarse results itself: stations in mask
  order, ``ceil(32 / LANES)`` passes each, taps ``p * LANES + i`` below 32 written to word
  ``32s + t``. The search port is used only outside the coarse and cancel phases.

``path_search``
  Inputs ``shadow``, ``path_start`` (pulse) with ``path_station[1:0]`` and ``path_number[1:0]``,
  ``update_start`` (pulse), the lane 0 ``result_ready`` and ``chain_out``, and
  ``profile_rdata``. Outputs the search port to the canceller, ``chain_shift``, and:

  * ``candidate_valid`` (pulse) with ``candidate_base[15:0]`` and ``candidate_step[15:0]``: the
    next fine pass tests ``base + i * step`` in lane ``i``. The first comes after the tap
    scan that follows ``path_start``, the others after each pass's results.
  * ``path_done`` (pulse) after the last round, with ``path_delay[15:0]``,
    ``path_amplitude[47:0]`` (``A``) and ``path_scaled[31:0]`` (``As``), which hold until the next
    ``path_done``.
  * ``update_done`` (pulse) when the profile update that ``update_start`` asked for is written.

  The canceller's and the path search's ``chain_shift`` are ORed at the top. Only one of them
  collects in any pass.

``detector``
  Inputs ``shadow``, ``path_done``, ``path_delay``, ``path_amplitude``, ``path_station``,
  ``path_number``, ``res_ready``, ``round_abort``. Outputs ``detector_busy`` (high from the
  fourth ``path_done`` of a station until its result is in the FIFO), ``res_valid``,
  ``res_data``. The FIFO holds four results. Its read side and the port register run on
  ``clk`` directly.

``ingest``
  Inputs ``ingest_start`` (pulse, with the mask in ``shadow``), the ``est_*`` inputs, ``pause``
  state ``run``. Outputs ``est_ready``, ``ingest_done`` (pulse when every station in the mask is
  complete), and station bank write requests ``station_ce[3:0], station_we,
  station_addr[7:0], station_wdata[127:0]``. The skid buffer and ``est_ready`` run on ``clk``
  directly, and ``est_ready`` is low during reset and outside the ingest phase.

``sequencer``
  Holds the pause pipeline (``pause`` to ``pause_pin`` to ``run_core``, ``run_bank[2:0]``),
  the start handshake, the configuration shadow and the round schedule. The request
  synchronizer is a ``synchronizer_noreset``. A take needs the idle state, the synchronized
  request high, and both the round's acknowledge ``ack`` and the returned acknowledge
  ``ack_return`` low. It loads the shadow and sets ``ack``, which the core reset clears.
  ``start_ack`` is ``ack_return``, a flop on the free-running ``clk`` without reset, loaded
  with ``(ack & rst_n) | (ack_return & request_sync)``. It therefore rises on the edge after
  a take only if the core reset has not taken effect by then, and once risen it falls only
  after ``ack`` has fallen and the request is seen low. Drives ``ingest_start``,
  ``coarse_start``, ``cancel_start``, ``path_start``, ``update_start``, the tone reader's
  pass command, the lane 0 ``dly_shift`` and ``dly_in``, and ``round_abort``. A coarse pass
  pushes ``64 * (window + p * LANES + i)``, a fine pass
  ``candidate_base + i * candidate_step``, lane ``LANES - 1`` first. The round ends when the
  detector is not busy after the last station.

``register_file``
  The AHB-Lite slave of :doc:`interface` on ``hclk`` and ``hresetn``. Outputs ``cfg[461:0]``
  and ``start_req``. Inputs ``start_ack`` and ``core_reset`` (clk-domain levels), each through
  its own ``synchronizer_noreset``. The ``start_ack`` synchronizer has no reset, so that a
  fabric reset alone keeps ``BUSY`` while the core holds its acknowledge.

  ``hresetn`` enters a third ``synchronizer_noreset``, ``u_fabric_reset_sync``, with output
  ``fabric_reset_sync_n``. The kit cell ``u_bus_reset`` (``NOR2xp33_ASAP7_75t_L``, A =
  ``hresetn``, B = ``fabric_reset_sync_n``) is the synchronous clear of the bus state, the
  request, ``STATUS`` and the round count. It acts from the third hclk edge that samples
  ``hresetn`` low until the release. Apart from this cell and the synchronizer's first stage,
  the pin reaches only the two response flops (``error_first``, ``error_second``), which it
  clears from the first edge that samples it low and which drive only ``hreadyout`` and
  ``hresp``. The configuration registers are cleared while ``fabric_reset_sync_n`` is low
  and the synchronized core reset is high, and a write in the same cycle is applied over the
  clear.

Shared arithmetic
-----------------

The multipliers of the lanes, the residual updater, the leakage canceller and the path
search are built from the same combinational modules, and each unit keeps its own
pipeline registers around them.

* ``phasor_digits`` looks up the cosine and sine of a phase in two ``quarter_wave_table``
  instances and gives their radix-4 Booth digits, with the sign folded into the neg bits.
* ``phasor_dot_product`` forms ``a * da + b * db`` for 16-bit ``a`` and ``b`` as a 26-bit
  sum and carry, from twelve rows in five full adder levels. The lanes and the updater
  use it.
* ``coefficient_dot_product #(TERMS)`` does the same for 24-bit operands and Q1.15
  coefficient digits, one term in 40 bits (path search, nine rows in four levels) or two
  terms in 41 bits (canceller, seventeen rows in six levels).
* ``booth_encoder``, ``booth_rows`` and ``carry_save_tree`` are the digit encoder, the
  partial product rows and the adder tree under both.
