// Unit testbench of the sequencer with behavioural stand-ins of the units it drives.
`timescale 1ps/1ps

module tb_sequencer_unit #(
  parameter LANES = 8
);

  // CLOCK AND RESET
  reg clk = 1'b0;

  always #446 clk = ~clk;

  reg          rst_n = 1'b0;
  reg          pause = 1'b0;
  reg          start_req = 1'b0;
  reg  [461:0] cfg = 462'd0;

  wire         run_core;
  wire [2:0]   run_bank;
  wire         start_ack;
  wire [461:0] shadow;
  wire         ingest_start;
  reg          ingest_done = 1'b0;
  wire         coarse_start;
  reg          coarse_done = 1'b0;
  wire         cancel_start;
  reg          cancel_done = 1'b0;
  wire         pass_start;
  wire [2:0]   pass_source;
  wire         pass_update;
  wire         pass_dest;
  reg          pass_ready = 1'b0;
  wire         dly_shift;
  wire [15:0]  dly_in;
  wire         path_start;
  wire [1:0]   path_station;
  wire [1:0]   path_number;
  reg          candidate_valid = 1'b0;
  reg  [15:0]  candidate_base = 16'd0;
  reg  [15:0]  candidate_step = 16'd0;
  reg          path_done = 1'b0;
  wire         update_start;
  reg          update_done = 1'b0;
  reg          detector_busy = 1'b0;
  wire         round_abort;

  sequencer #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pause          (pause),
    .run_core       (run_core),
    .run_bank       (run_bank),
    .start_req      (start_req),
    .start_ack      (start_ack),
    .cfg            (cfg),
    .shadow         (shadow),
    .ingest_start   (ingest_start),
    .ingest_done    (ingest_done),
    .coarse_start   (coarse_start),
    .coarse_done    (coarse_done),
    .cancel_start   (cancel_start),
    .cancel_done    (cancel_done),
    .pass_start     (pass_start),
    .pass_source    (pass_source),
    .pass_update    (pass_update),
    .pass_dest      (pass_dest),
    .pass_ready     (pass_ready),
    .dly_shift      (dly_shift),
    .dly_in         (dly_in),
    .path_start     (path_start),
    .path_station   (path_station),
    .path_number    (path_number),
    .candidate_valid(candidate_valid),
    .candidate_base (candidate_base),
    .candidate_step (candidate_step),
    .path_done      (path_done),
    .update_start   (update_start),
    .update_done    (update_done),
    .detector_busy  (detector_busy),
    .round_abort    (round_abort)
  );

  // The stand-ins belong to the frozen region, so they run on the same gated clock.
  wire core_clk;

  clock_gate u_core_gate (
    .clk        (clk),
    .enable     (run_core),
    .test_enable(1'b0),
    .gated_clk  (core_clk)
  );

  // VECTORS
  localparam integer ROUNDS = 5;
  localparam integer MAX_PASSES = 512;
  localparam integer COARSE_PASSES = (32 + LANES - 1) / LANES;
  localparam integer TONES = 996;
  localparam integer READY_LEAD = 12;    // pass_ready rises this many tones before the end
  localparam integer READ_LATENCY = 7;   // pass_start to first tone at the lanes

  reg [495:0] rounds [0:ROUNDS-1];
  reg [271:0] passes [0:MAX_PASSES-1];
  reg [36:0]  candidates [0:MAX_PASSES-1];
  reg [1:0]   last_path = 2'd3;
  integer     pass_count = 0;
  integer     candidate_count = 0;
  integer     errors = 0;
  integer     checks = 0;

  // Failures are counted for each named check, and "base" holds the general ones
  string  check_name = "base";
  integer check_runs [string];
  integer check_failures [string];

  task automatic count_check;
    checks = checks + 1;
    if (check_runs.exists(check_name))
      check_runs[check_name] = check_runs[check_name] + 1;
    else
      check_runs[check_name] = 1;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    if (check_failures.exists(check_name))
      check_failures[check_name] = check_failures[check_name] + 1;
    else
      check_failures[check_name] = 1;
    if (check_failures[check_name] <= 12)
      $display("FAIL %0t: %s: %s", $time, check_name, message);
  endtask

  task automatic expect_true(input bit condition, input string message);
    count_check();
    if (!condition)
      fail(message);
  endtask

  // PAUSE PIPELINE CHECK
  // run falls two edges after pause is sampled and every gate opens in reset.
  reg pause_seen = 1'b0;
  reg run_expected = 1'b1;

  always @(posedge clk) begin
    pause_seen   <= rst_n ? pause : 1'b0;
    run_expected <= rst_n ? ~pause_seen : 1'b1;
  end

  always @(negedge clk) begin
    if ((run_core !== (run_expected | ~rst_n)) || (run_bank !== {3{run_core}}))
      fail("run does not follow the pause pipeline");
  end

  // LANE DELAY CHAIN
  reg [15:0] pending [0:LANES-1];
  integer    since_shift = 100;
  integer    lane;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      since_shift <= 100;
    end else if (dly_shift) begin
      for (lane = LANES - 1; lane > 0; lane = lane - 1)
        pending[lane] <= pending[lane - 1];
      pending[0] <= dly_in;
      since_shift <= 0;
    end else begin
      since_shift <= since_shift + 1;
    end
  end

  // TONE READER
  // Accepts a command while pass_ready is high, streams 996 tones after it, and raises
  // pass_ready again shortly before the last tone so that passes follow with no gap.
  reg         queued = 1'b0;
  reg [2:0]   queued_source;
  integer     queued_wait = 0;
  integer     remaining = 0;
  integer     accepted_index = 0;
  integer     stream_index = 0;
  reg         stream_end = 1'b0;
  bit         coarse_phase = 1'b0;
  integer     coarse_ended = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      queued     <= 1'b0;
      remaining   = 0;
      pass_ready <= 1'b0;
      stream_end <= 1'b0;
    end else begin
      stream_end <= 1'b0;
      if (pass_start && pass_ready) begin
        count_check();
        if (accepted_index >= pass_count) begin
          fail("more passes than expected");
        end else if ({pass_source, pass_update, pass_dest} !==
                     {passes[accepted_index][266:264], passes[accepted_index][260],
                      passes[accepted_index][256]}) begin
          fail($sformatf("pass %0d: source %0d update %0d dest %0d", accepted_index,
                         pass_source, pass_update, pass_dest));
        end
        accepted_index = accepted_index + 1;
        queued      <= 1'b1;
        queued_wait  = READ_LATENCY;
      end

      if (remaining > 0) begin
        remaining = remaining - 1;
        if (remaining == 0)
          stream_end <= 1'b1;
      end
      if (queued_wait > 0)
        queued_wait = queued_wait - 1;

      // First tone of the queued pass reaches the lanes
      if (queued && remaining == 0 && queued_wait == 0) begin
        queued   <= 1'b0;
        remaining = TONES;
        count_check();
        if (since_shift < 3 || dly_shift)
          fail($sformatf("delay shifted %0d cycles before the first tone", since_shift + 1));
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (pending[lane] !== passes[stream_index][16 * lane +: 16])
            fail($sformatf("pass %0d lane %0d delay %04x expected %04x", stream_index, lane,
                           pending[lane], passes[stream_index][16 * lane +: 16]));
        end
        stream_index = stream_index + 1;
      end

      pass_ready <= !(pass_start && pass_ready) && !queued && (remaining <= READY_LEAD);
    end
  end

  // INGEST, CANCELLER AND DETECTOR
  integer ingest_wait = 0;
  integer coarse_wait = 0;
  integer cancel_wait = 0;
  integer busy_wait = 0;
  integer busy_delay = 0;
  integer ingest_starts = 0;
  integer coarse_starts = 0;
  integer coarse_expected = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      ingest_done   <= 1'b0;
      coarse_done   <= 1'b0;
      cancel_done   <= 1'b0;
      detector_busy <= 1'b0;
      ingest_wait   = 0;
      coarse_wait   = 0;
      cancel_wait   = 0;
      busy_wait     = 0;
      busy_delay    = 0;
      coarse_phase  = 1'b0;
    end else begin
      ingest_done <= 1'b0;
      coarse_done <= 1'b0;
      cancel_done <= 1'b0;

      if (ingest_start) begin
        ingest_starts = ingest_starts + 1;
        count_check();
        if (shadow !== captured_cfg)
          fail("shadow differs from the configuration at ingest_start");
        ingest_wait = 20 + $urandom_range(200);
      end else if (ingest_wait > 0) begin
        ingest_wait = ingest_wait - 1;
        if (ingest_wait == 0)
          ingest_done <= 1'b1;
      end

      if (coarse_start) begin
        coarse_starts = coarse_starts + 1;
        coarse_phase = 1'b1;
        coarse_ended = 0;
        count_check();
        if (accepted_index != 0)
          fail("coarse_start after a pass");
      end
      if (coarse_phase && stream_end) begin
        coarse_ended = coarse_ended + 1;
        if (coarse_ended == coarse_expected)
          coarse_wait = 10 + LANES;
      end
      if (coarse_wait > 0) begin
        coarse_wait = coarse_wait - 1;
        if (coarse_wait == 0) begin
          coarse_done <= 1'b1;
          coarse_phase = 1'b0;
        end
      end

      if (cancel_start)
        cancel_wait = 50 + $urandom_range(600);
      else if (cancel_wait > 0) begin
        cancel_wait = cancel_wait - 1;
        if (cancel_wait == 0)
          cancel_done <= 1'b1;
      end

      // busy rises one to three cycles after the last path_done
      if (path_done && path_number == last_path) begin
        busy_delay = $urandom_range(2);
        busy_wait = 2 + $urandom_range(30);
      end else if (busy_delay > 0) begin
        busy_delay = busy_delay - 1;
      end else if (busy_wait > 0) begin
        busy_wait = busy_wait - 1;
      end
      detector_busy <= (busy_wait > 0) && (busy_delay == 0);
    end
  end

  // PATH SEARCH
  // Hands out the candidates of the list, one after each pass, and ends the path after
  // the candidate marked last.
  integer   candidate_index = 0;
  integer   scan_wait = 0;
  integer   update_wait = 0;
  reg       fine_pending = 1'b0;
  bit       path_last = 1'b0;
  reg [1:0] expected_station = 2'd0;
  reg [1:0] expected_path = 2'd0;
  reg [3:0] round_mask = 4'd0;
  integer   path_starts = 0;
  integer   update_starts = 0;
  integer   station_index;

  function automatic [1:0] first_in(input [3:0] mask_bits, input integer after);
    integer index;
    first_in = 2'd0;
    for (index = 3; index > after; index = index - 1)
      if (mask_bits[index])
        first_in = index[1:0];
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      path_done       <= 1'b0;
      update_done     <= 1'b0;
      scan_wait        = 0;
      update_wait      = 0;
      fine_pending    <= 1'b0;
    end else begin
      candidate_valid <= 1'b0;
      path_done       <= 1'b0;
      update_done     <= 1'b0;

      if (path_start) begin
        path_starts = path_starts + 1;
        count_check();
        if (path_station !== expected_station || path_number !== expected_path)
          fail($sformatf("path_start station %0d path %0d, expected %0d %0d", path_station,
                         path_number, expected_station, expected_path));
        if (detector_busy)
          fail("path_start while the detector is busy");
        scan_wait = 30 + $urandom_range(60);
      end

      if (scan_wait > 0) begin
        scan_wait = scan_wait - 1;
        if (scan_wait == 0) begin
          if (candidate_index >= candidate_count) begin
            fail("candidate list exhausted");
          end else begin
            candidate_valid <= 1'b1;
            candidate_base  <= candidates[candidate_index][31:16];
            candidate_step  <= candidates[candidate_index][15:0];
            path_last        = candidates[candidate_index][32];
            candidate_index  = candidate_index + 1;
            fine_pending    <= 1'b1;
          end
        end
      end

      // After each fine pass: the next candidate, or the end of the path
      if (stream_end && fine_pending && !coarse_phase) begin
        fine_pending <= 1'b0;
        if (path_last) begin
          path_done <= 1'b1;
          if (expected_path == last_path) begin
            expected_path    <= 2'd0;
            expected_station <= first_in(round_mask, expected_station);
          end else begin
            expected_path <= expected_path + 2'd1;
          end
        end else begin
          scan_wait = 10 + LANES;
        end
      end

      if (update_start) begin
        update_starts = update_starts + 1;
        update_wait = 20 + $urandom_range(80);
      end else if (update_wait > 0) begin
        update_wait = update_wait - 1;
        if (update_wait == 0)
          update_done <= 1'b1;
      end
    end
  end

  // PAUSE DRIVER
  bit     pause_on = 1'b0;
  integer pause_left = 0;

  always @(posedge clk) begin
    if (!pause_on) begin
      if (pause_left > 0)
        pause <= 1'b0;
      pause_left = 0;
    end else if (pause_left > 0) begin
      pause_left = pause_left - 1;
      pause <= (pause_left != 0);
    end else if ($urandom_range(999) < 3) begin
      pause_left = 1 + $urandom_range(40);
      pause <= 1'b1;
    end
  end

  // ROUND CONTROL
  reg [461:0] captured_cfg;
  string      vector_dir;
  integer     number;
  integer     cycles;
  integer     stations;
  integer     shadow_changes;

  task automatic load_round(input integer index);
    $readmemh($sformatf("%s/round%0d_passes.hex", vector_dir, index), passes);
    $readmemh($sformatf("%s/round%0d_candidates.hex", vector_dir, index), candidates);
    cfg             = rounds[index][493:32];
    pass_count      = rounds[index][31:16];
    candidate_count = rounds[index][15:0];
    round_mask      = cfg[3:0];
    last_path       = cfg[461:460];
    coarse_expected = COARSE_PASSES * (cfg[0] + cfg[1] + cfg[2] + cfg[3]);
  endtask

  task automatic reset_counters;
    accepted_index   = 0;
    stream_index     = 0;
    candidate_index  = 0;
    ingest_starts    = 0;
    coarse_starts    = 0;
    path_starts      = 0;
    update_starts    = 0;
    expected_station = first_in(round_mask, -1);
    expected_path    = 2'd0;
  endtask

  // Raises the request like the register file and drops it once the acknowledge is
  // seen, then scrambles cfg, which the shadow must not follow.
  task automatic request_round;
    captured_cfg = cfg;
    @(negedge clk);
    start_req = 1'b1;
    wait (start_ack);
    repeat (3) @(posedge clk);
    @(negedge clk);
    start_req = 1'b0;
    count_check();
    if (shadow !== captured_cfg)
      fail("shadow not loaded with the configuration");
    cfg = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic finish_round(input integer index);
    cycles = 0;
    shadow_changes = 0;
    while (start_ack && cycles < 400000) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (shadow !== captured_cfg && start_ack)
        shadow_changes = shadow_changes + 1;
    end
    count_check();
    count_check();
    if (shadow_changes != 0)
      fail($sformatf("round %0d: shadow changed in %0d cycles", index, shadow_changes));
    if (start_ack)
      fail($sformatf("round %0d did not end", index));
    if (accepted_index != pass_count || stream_index != pass_count)
      fail($sformatf("round %0d: %0d passes accepted, %0d streamed, %0d expected", index,
                     accepted_index, stream_index, pass_count));
    if (candidate_index != candidate_count)
      fail($sformatf("round %0d: %0d candidates used of %0d", index, candidate_index,
                     candidate_count));
    if (detector_busy || remaining != 0)
      fail("round ended while busy");
    if (round_mask != 4'd0 && (ingest_starts != 1 || coarse_starts != 1))
      fail("ingest_start or coarse_start not exactly once");
    if (round_mask == 4'd0 && (ingest_starts != 0 || coarse_starts != 0 || pass_count != 0))
      fail("an empty round did something");
    stations = round_mask[0] + round_mask[1] + round_mask[2] + round_mask[3];
    if (path_starts != (last_path + 1) * stations || update_starts != last_path * stations)
      fail("path_start or update_start count");
    $display("round %0d: mask %b, paths %0d, %0d passes, %0d cycles", index, round_mask,
             last_path + 1, accepted_index, cycles);
  endtask

  // HANDSHAKE AGAINST A CORE RESET
  // start_req rises before edge 1, so that the request synchronizer presents it to the
  // idle sequencer before edge 3, the take. rst_n falls after edge 3 + offset, the edge on
  // which the core reset takes effect, and rises RESET_EDGES edges later. Levels are
  // recorded on each falling clk edge and changed 100 ps after it, clear of the pause
  // check made on that edge.
  localparam integer TAKE_EDGE   = 3;
  localparam integer RESET_EDGES = 16;
  localparam integer POINT_EDGES = 60;

  reg     ack_after [1:POINT_EDGES];   // start_ack after each edge
  integer fall_edge;
  integer rise_edge;
  integer seen_edge;                   // first edge after the reset with start_ack high
  integer drop_edge;
  integer ingests_after_reset;

  // Edges first to last with start_ack other than level, or 0 if none
  function automatic integer first_other(input integer first, input integer last,
                                         input bit level);
    integer edge_number;
    first_other = 0;
    for (edge_number = last; edge_number >= first; edge_number = edge_number - 1)
      if (ack_after[edge_number] !== level)
        first_other = edge_number;
  endfunction

  // hold_edges > 0 drops start_req that many edges after the take. hold_edges = 0 keeps
  // it until start_ack is seen after the reset and drops it three edges later, as the
  // register file does.
  task automatic reset_point(input integer offset, input integer hold_edges);
    integer edge_number;
    load_round(3);
    reset_counters();
    captured_cfg = cfg;
    fall_edge = TAKE_EDGE + offset;
    rise_edge = fall_edge + RESET_EDGES;
    drop_edge = (hold_edges > 0) ? TAKE_EDGE + hold_edges : 0;
    seen_edge = 0;
    ingests_after_reset = 0;
    @(negedge clk);
    #100;
    start_req = 1'b1;
    for (edge_number = 1; edge_number <= POINT_EDGES; edge_number = edge_number + 1) begin
      @(posedge clk);
      @(negedge clk);
      ack_after[edge_number] = start_ack;
      if (edge_number > rise_edge && ingest_start)
        ingests_after_reset = ingests_after_reset + 1;
      if (hold_edges == 0 && seen_edge == 0 && edge_number > rise_edge && start_ack) begin
        seen_edge = edge_number;
        drop_edge = edge_number + 3;
      end
      #100;
      if (edge_number == fall_edge)
        rst_n = 1'b0;
      if (edge_number == rise_edge)
        rst_n = 1'b1;
      if (edge_number == drop_edge)
        start_req = 1'b0;
    end
  endtask

  // A take that stands: start_ack rises on the edge after it and stays high, through the
  // core reset, until start_req has been low for two edges
  task automatic expect_take_stands(input integer offset);
    integer last_high;
    last_high = drop_edge + 2;
    expect_true(ack_after[TAKE_EDGE] === 1'b0 && ack_after[TAKE_EDGE + 1] === 1'b1,
                $sformatf("offset %0d: start_ack %b%b after edges %0d and %0d, expected 01",
                          offset, ack_after[TAKE_EDGE], ack_after[TAKE_EDGE + 1], TAKE_EDGE,
                          TAKE_EDGE + 1));
    expect_true(first_other(TAKE_EDGE + 1, last_high, 1'b1) == 0,
                $sformatf("offset %0d: start_ack low after edge %0d, before start_req was seen low",
                          offset, first_other(TAKE_EDGE + 1, last_high, 1'b1)));
    expect_true(first_other(last_high + 1, POINT_EDGES, 1'b0) == 0,
                $sformatf("offset %0d: start_ack high after edge %0d, start_req low since edge %0d",
                          offset, first_other(last_high + 1, POINT_EDGES, 1'b0), drop_edge));
    expect_true(ingests_after_reset == 0,
                $sformatf("offset %0d: the aborted round ran again after the reset", offset));
  endtask

  // A take that does not stand: no start_ack through the reset, then the request is taken
  // after it and the round runs with the configuration it was written with
  task automatic expect_take_after_reset(input integer offset);
    expect_true(first_other(1, rise_edge, 1'b0) == 0,
                $sformatf("offset %0d: start_ack high after edge %0d, reset after edge %0d",
                          offset, first_other(1, rise_edge, 1'b0), fall_edge));
    expect_true(seen_edge != 0 && seen_edge <= rise_edge + 6,
                $sformatf("offset %0d: request not taken within 6 edges after the reset", offset));
    cfg = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    finish_round(3);
  endtask

  initial begin
    #5000000000;
    fail("timeout");
    $display("sequencer LANES=%0d: %0d passed, %0d failed", LANES, checks - errors, errors);
    $finish;
  end

  always @(posedge clk) begin
    if (round_abort)
      fail("round_abort raised");
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit_control/sequencer";
    $readmemh({vector_dir, "/rounds.hex"}, rounds);

    // Reset while pause is high: every gate must be open
    pause = 1'b1;
    repeat (20) @(posedge clk);
    count_check();
    if (!run_core || run_bank != 3'b111 || start_ack || pass_start || dly_shift)
      fail("outputs in reset");
    @(negedge clk);
    pause = 1'b0;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Full round without pauses, then with pauses
    for (number = 0; number < ROUNDS; number = number + 1) begin
      load_round(number);
      reset_counters();
      pause_on = (number != 0);
      request_round();
      finish_round(number);
      pause_on = 1'b0;
      repeat (20) @(posedge clk);
    end

    // The acknowledge is held while the request stays high after the round
    load_round(2);
    reset_counters();
    captured_cfg = cfg;
    @(negedge clk);
    start_req = 1'b1;
    wait (start_ack);
    repeat (200) @(posedge clk);
    count_check();
    if (!start_ack)
      fail("acknowledge dropped while the request is high");
    @(negedge clk);
    start_req = 1'b0;
    repeat (8) @(posedge clk);
    if (start_ack)
      fail("acknowledge held after the request fell");

    // Core reset in the coarse phase during a pause, with a request pending across it
    load_round(1);
    reset_counters();
    request_round();
    while (accepted_index < 3)
      @(posedge clk);
    pause_on = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    pause = 1'b1;
    repeat (10) @(posedge clk);
    count_check();
    if (run_core)
      fail("pause did not freeze the core");
    @(negedge clk);
    #100;
    rst_n = 1'b0;
    #100;
    count_check();
    if (!run_core || run_bank != 3'b111)
      fail("a core reset does not open every gate at once");
    repeat (3) @(posedge clk);
    @(negedge clk);
    start_req = 1'b1;
    repeat (13) @(posedge clk);
    count_check();
    if (!run_core || start_ack || pass_start || dut.state != 4'd0)
      fail("state left after a core reset during a pause");
    @(negedge clk);
    pause = 1'b0;
    cfg = captured_cfg;
    reset_counters();
    @(negedge clk);
    rst_n = 1'b1;
    wait (start_ack);
    repeat (3) @(posedge clk);
    @(negedge clk);
    start_req = 1'b0;
    pause_on = 1'b1;
    finish_round(1);
    pause_on = 1'b0;

    // CORE RESET AGAINST THE TAKE
    // Offsets 1 to 3 put the take before the edge on which the reset takes effect, and
    // start_req falls during the reset. Offset 0 takes on that edge, and offsets -1 and
    // -2 have the reset in effect on the take edge.
    check_name = "take_stands";
    for (number = 3; number >= 1; number = number - 1) begin
      reset_point(number, 7);
      expect_take_stands(number);
      repeat (10) @(posedge clk);
    end

    check_name = "take_on_reset_edge";
    reset_point(0, 0);
    expect_take_after_reset(0);
    repeat (10) @(posedge clk);

    check_name = "take_in_reset";
    for (number = -1; number >= -2; number = number - 1) begin
      reset_point(number, 0);
      expect_take_after_reset(number);
      repeat (10) @(posedge clk);
    end

    // start_req stays high until 10 edges after the reset ends, as with a slow hclk, and
    // the request is not taken a second time
    check_name = "no_second_take";
    reset_point(2, 2 + RESET_EDGES + 10);
    expect_take_stands(2);
    repeat (10) @(posedge clk);
    check_name = "base";

    foreach (check_runs[name])
      $display("check %s: %0d run, %0d failed", name, check_runs[name],
               check_failures.exists(name) ? check_failures[name] : 0);

    $display("sequencer LANES=%0d: %0d passed, %0d failed", LANES, checks - errors, errors);
    $finish;
  end

endmodule
