// Unit testbench of the ingest: ingest rules, skid buffer under pause, and core reset.
`timescale 1ps/1ps

module tb_ingest_unit;

  // CLOCK AND CONTROLS
  reg clk = 1'b0;

  always #446 clk = ~clk;

  reg          rst_n = 1'b0;
  reg          run_region = 1'b1;
  wire         run = run_region | ~rst_n;
  reg  [3:0]   mask = 4'd0;
  reg          ingest_start = 1'b0;
  wire         ingest_done;
  reg          est_valid = 1'b0;
  wire         est_ready;
  reg  [1:0]   est_station = 2'd0;
  reg          est_first = 1'b0;
  reg  [127:0] est_data = 128'd0;
  wire [3:0]   station_ce;
  wire         station_we;
  wire [7:0]   station_addr;
  wire [127:0] station_wdata;

  ingest dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .scan_en      (1'b0),
    .shadow       ({456'd0, mask}),
    .ingest_start (ingest_start),
    .ingest_done  (ingest_done),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .est_station  (est_station),
    .est_first    (est_first),
    .est_data     (est_data),
    .station_ce   (station_ce),
    .station_we   (station_we),
    .station_addr (station_addr),
    .station_wdata(station_wdata)
  );

  // VECTORS
  localparam integer MAX_BEATS = 4096;

  reg [131:0] beats [0:MAX_BEATS-1];
  reg [137:0] writes [0:MAX_BEATS-1];
  reg [35:0]  rounds [0:3];
  integer     beat_count = 0;
  integer     write_count = 0;
  integer     errors = 0;
  integer     checks = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 20)
      $display("FAIL %0t: %s", $time, message);
  endtask

  // SOURCE
  // Offers the beats in order and keeps a beat valid until it is taken.
  bit     source_on = 1'b0;
  integer density = 70;      // percent of cycles with a new beat offered
  integer offer_index = 0;
  integer taken = 0;

  always @(posedge clk) begin
    if (!source_on) begin
      est_valid <= 1'b0;
    end else begin
      if (est_valid && est_ready) begin
        offer_index = offer_index + 1;
        taken = taken + 1;
      end
      if (!est_valid || est_ready) begin
        if (offer_index < beat_count && $urandom_range(99) < density) begin
          est_valid   <= 1'b1;
          est_first   <= beats[offer_index][130];
          est_station <= beats[offer_index][129:128];
          est_data    <= beats[offer_index][127:0];
        end else begin
          est_valid <= 1'b0;
        end
      end
    end
  end

  // PAUSE
  // Short and long freezes of the write side, as the pause pipeline would give.
  bit     pause_on = 1'b0;
  bit     pause_hold = 1'b0;
  integer pause_left = 0;

  always @(posedge clk) begin
    if (pause_hold) begin
      run_region <= 1'b0;
    end else if (!pause_on) begin
      run_region <= 1'b1;
      pause_left = 0;
    end else if (pause_left > 0) begin
      pause_left = pause_left - 1;
      run_region <= (pause_left == 0);
    end else if ($urandom_range(99) < 4) begin
      pause_left = ($urandom_range(3) == 0) ? 30 + $urandom_range(20) : 1 + $urandom_range(5);
      run_region <= 1'b0;
    end else begin
      run_region <= 1'b1;
    end
  end

  // START PULSE
  // Held until a run edge has taken it, like the frozen sequencer output.
  always @(posedge clk) begin
    if (ingest_start && run)
      ingest_start <= 1'b0;
  end

  // BANK WRITE MONITOR
  integer write_index = 0;
  integer done_count = 0;

  always @(posedge clk) begin
    if (rst_n && run) begin
      if (station_ce != 4'd0) begin
        checks = checks + 1;
        if (write_index >= write_count) begin
          fail("write beyond the expected list");
        end else if (station_ce != (4'd1 << writes[write_index][137:136]) || !station_we
                     || station_addr != writes[write_index][135:128]
                     || station_wdata != writes[write_index][127:0]) begin
          fail($sformatf("write %0d: ce %b addr %0d, expected station %0d addr %0d",
                         write_index, station_ce, station_addr, writes[write_index][137:136],
                         writes[write_index][135:128]));
        end
        write_index = write_index + 1;
      end
      if (ingest_done) begin
        done_count = done_count + 1;
        checks = checks + 1;
        if (write_index != write_count)
          fail($sformatf("ingest_done after %0d of %0d writes", write_index, write_count));
      end
    end
  end

  // READY RULES
  // est_ready is high only in the ingest phase, falls only when the buffer with the beat
  // in the port register holds four, and the buffer never overflows.
  integer ready_checks = 0;
  integer full_cycles = 0;
  reg     reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= ~rst_n;
    if (reset_seen && est_ready)
      fail("est_ready high in reset");
    if (rst_n && !reset_seen) begin
      ready_checks = ready_checks + 1;
      if (est_ready && !dut.phase)
        fail("est_ready outside the ingest phase");
      if (dut.phase && !est_ready) begin
        full_cycles = full_cycles + 1;
        if (dut.fill + {2'd0, dut.port_valid} != 3'd4)
          fail($sformatf("est_ready low with %0d held", dut.fill + {2'd0, dut.port_valid}));
      end
      if (dut.fill > 3'd4)
        fail("skid buffer overflow");
    end
  end

  // ROUND CONTROL
  task automatic load_round(input integer number);
    case (number)
      0: begin
        $readmemh({vector_dir, "/round0_beats.hex"}, beats);
        $readmemh({vector_dir, "/round0_writes.hex"}, writes);
      end
      1: begin
        $readmemh({vector_dir, "/round1_beats.hex"}, beats);
        $readmemh({vector_dir, "/round1_writes.hex"}, writes);
      end
      2: begin
        $readmemh({vector_dir, "/round2_beats.hex"}, beats);
        $readmemh({vector_dir, "/round2_writes.hex"}, writes);
      end
      default: begin
        $readmemh({vector_dir, "/round3_beats.hex"}, beats);
        $readmemh({vector_dir, "/round3_writes.hex"}, writes);
      end
    endcase
    mask        = rounds[number][35:32];
    beat_count  = rounds[number][31:16];
    write_count = rounds[number][15:0];
  endtask

  task automatic begin_round;
    offer_index = 0;
    write_index = 0;
    done_count  = 0;
    @(posedge clk);
    @(negedge clk);
    ingest_start = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic finish_round(input integer number);
    integer guard;
    guard = 0;
    while (done_count == 0 && guard < 40000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    repeat (3) @(posedge clk);
    checks = checks + 1;
    if (done_count != 1 || write_index != write_count)
      fail($sformatf("round %0d: %0d done pulses, %0d of %0d writes", number, done_count,
                     write_index, write_count));
    if (est_ready)
      fail("est_ready high after the ingest phase");
    source_on = 1'b0;
    repeat (60) @(posedge clk);
    checks = checks + 1;
    if (done_count != 1 || est_ready)
      fail("activity after the ingest phase");
    $display("round %0d: mask %b, %0d beats taken, %0d writes, %0d cycles not ready",
             number, mask, taken, write_index, full_cycles);
    taken = 0;
    full_cycles = 0;
  endtask

  string vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit_control/ingest";
    $readmemh({vector_dir, "/rounds.hex"}, rounds);

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Round 0: full rate source, no pause
    load_round(0);
    density = 100;
    begin_round();
    finish_round(0);

    // Round 1: aborted by a core reset during a pause, then run again
    load_round(1);
    density = 80;
    pause_on = 1'b1;
    begin_round();
    while (write_index < write_count / 2)
      @(posedge clk);
    pause_on = 1'b0;
    pause_hold = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    source_on = 1'b0;
    repeat (16) @(posedge clk);
    checks = checks + 1;
    if (station_ce != 4'd0 || est_ready || dut.phase || dut.fill != 3'd0)
      fail("state left after a core reset during a pause");
    @(negedge clk);
    rst_n = 1'b1;
    pause_hold = 1'b0;
    repeat (4) @(posedge clk);
    taken = 0;
    full_cycles = 0;
    begin_round();
    finish_round(1);

    // Rounds 2 and 3: random source and random pauses
    pause_on = 1'b1;
    load_round(2);
    density = 100;
    begin_round();
    finish_round(2);
    load_round(3);
    density = 60;
    begin_round();
    finish_round(3);
    pause_on = 1'b0;

    $display("ingest: %0d passed, %0d failed (%0d ready checks)", checks - errors, errors,
             ready_checks);
    $finish;
  end

endmodule
