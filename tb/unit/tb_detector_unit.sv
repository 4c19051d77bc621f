// Unit testbench of the detector, its result FIFO and the result port.
`timescale 1ns / 1ps

module tb_detector_unit;

  localparam int RECORD_WORDS = 8;
  localparam int MAX_RECORDS  = 256;

  // VECTORS
  logic [63:0] records      [0:MAX_RECORDS*RECORD_WORDS-1];
  logic [31:0] record_count [0:0];

  initial begin
    $readmemh("vectors/detector_records.hex", records);
    $readmemh("vectors/detector_count.hex", record_count);
  end

  // CLOCK, RESET AND PAUSE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pause_region = 1'b0;
  logic pause_forced = 1'b0;
  int   pause_mode = 0;
  int   pause_left = 0;
  logic run_sampled = 1'b1;

  always #0.446 clk = ~clk;

  wire run = ~(pause_region | pause_forced) | ~rst_n;

  always @(negedge clk) run_sampled = run;

  always @(posedge clk) begin
    if (pause_left > 0) begin
      pause_left = pause_left - 1;
      pause_region <= (pause_left != 0);
    end else if (pause_mode == 1 && ($urandom % 100) < 30) begin
      pause_left = 1 + $urandom % 2;
      pause_region <= 1'b1;
    end else if (pause_mode == 2 && ($urandom % 100) < 4) begin
      pause_left = 1 + $urandom % 25;
      pause_region <= 1'b1;
    end
  end

  task automatic run_edge();
    do
      @(posedge clk);
    while (!run_sampled);
    @(negedge clk);
  endtask

  task automatic run_edges(int count);
    repeat (count) run_edge();
  endtask

  // UNIT
  logic [461:0] shadow = '0;
  logic         path_done = 1'b0;
  logic [15:0]  path_delay = '0;
  logic [47:0]  path_amplitude = '0;
  logic [1:0]   path_station = '0;
  logic [1:0]   path_number = '0;
  logic         round_abort = 1'b0;
  logic         res_ready = 1'b0;
  wire          detector_busy;
  wire          res_valid;
  wire [63:0]   res_data;

  detector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .scan_en       (1'b0),
    .shadow        (shadow),
    .path_done     (path_done),
    .path_delay    (path_delay),
    .path_amplitude(path_amplitude),
    .path_station  (path_station),
    .path_number   (path_number),
    .round_abort   (round_abort),
    .detector_busy (detector_busy),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  // SINK
  // Mode 0 is always ready, mode 1 ready half the time, mode 2 never ready.
  int          errors = 0;
  int          sink_mode = 0;
  logic [63:0] expected [$];
  int          transfers = 0;
  int          paused_transfers = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_reset = 1'b1;
  logic [63:0] last_data = '0;

  always @(posedge clk) begin
    if (!last_reset || !rst_n) begin
      if (res_valid) begin
        $display("ERROR res_valid high after a reset edge");
        errors++;
      end
    end else if (last_valid && !last_ready && (!res_valid || res_data !== last_data)) begin
      $display("ERROR result withdrawn or changed before its transfer");
      errors++;
    end
    if (res_valid && res_ready) begin
      transfers++;
      if (!run)
        paused_transfers++;
      if (expected.size() == 0) begin
        $display("ERROR unexpected result %016h", res_data);
        errors++;
      end else begin
        if (res_data !== expected[0]) begin
          $display("ERROR result %016h, want %016h", res_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
    last_valid <= res_valid;
    last_ready <= res_ready;
    last_reset <= rst_n;
    last_data  <= res_data;
    case (sink_mode)
      0:       res_ready <= 1'b1;
      1:       res_ready <= ($urandom % 2) == 1;
      default: res_ready <= 1'b0;
    endcase
  end

  // PATH DRIVER
  function automatic logic [63:0] record_word(int index, int offset);
    return records[index * RECORD_WORDS + offset];
  endfunction

  // Sends the paths of a record up to its last path, so that the unit still holds the
  // paths above it from earlier records. With abort_after >= 0 the round is aborted that
  // many cycles after the last path_done, and the result is expected only if it was in the
  // FIFO by then.
  task automatic send_record(int index, int abort_after, bit wait_idle);
    logic [63:0] head;
    logic [63:0] path;
    head = record_word(index, 0);
    shadow[4 + 8 * head[1:0] +: 8] = head[15:8];
    shadow[461:460] = head[17:16];
    for (int j = 0; j <= int'(head[17:16]); j++) begin
      run_edges(3 + $urandom % 12);
      path = record_word(index, 1 + j);
      path_station   = head[1:0];
      path_number    = j[1:0];
      path_delay     = path[63:48];
      path_amplitude = path[47:0];
      path_done      = 1'b1;
      run_edge();
      path_done = 1'b0;
    end
    if (!detector_busy) begin
      $display("ERROR record %0d: detector_busy low after the last path_done", index);
      errors++;
    end
    if (abort_after >= 0) begin
      run_edges(abort_after);
      if (detector_busy) begin
        round_abort = 1'b1;
        run_edge();
        round_abort = 1'b0;
        if (detector_busy) begin
          $display("ERROR record %0d: detector_busy high after round_abort", index);
          errors++;
        end
        return;
      end
    end
    expected.push_back(record_word(index, 5));
    if (wait_idle) begin
      run_edges(4);
      for (int k = 0; k < 2000 && detector_busy; k++)
        run_edge();
      if (detector_busy) begin
        $display("ERROR record %0d: detector_busy stuck", index);
        errors++;
      end
    end
  endtask

  // MAIN
  initial begin
    int total;
    int next;
    int waited;
    total = int'(record_count[0]);
    if (total < 160)
      errors++;
    shadow[3:0] = 4'hF;
    run_edges(4);
    rst_n = 1'b1;
    run_edges(2);

    // Back-pressure and short freezes
    sink_mode  = 1;
    pause_mode = 1;
    for (next = 0; next < 40; next++)
      send_record(next, -1, 1'b1);

    // A stalled sink fills the port register and the FIFO, after which the sixth result
    // keeps the detector busy until there is room.
    sink_mode = 0;
    waited = 0;
    while (expected.size() != 0 && waited < 2000) begin
      run_edge();
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d results not sent before the stall", expected.size());
      errors++;
      expected.delete();
    end
    sink_mode = 2;
    run_edges(4);
    for (int k = 0; k < 5; k++)
      send_record(next + k, -1, 1'b1);
    next += 5;
    send_record(next, -1, 1'b0);
    next++;
    run_edges(200);
    if (!detector_busy) begin
      $display("ERROR detector_busy fell while the FIFO was full");
      errors++;
    end
    sink_mode = 0;
    waited = 0;
    while (detector_busy && waited < 100) begin
      run_edge();
      waited++;
    end
    if (detector_busy) begin
      $display("ERROR detector_busy stayed high after the sink took results");
      errors++;
    end

    // Results waiting while the unit is frozen are still sent
    pause_mode = 2;
    sink_mode  = 1;
    for (; next < 70; next++)
      send_record(next, -1, 1'b1);
    sink_mode = 2;
    for (int k = 0; k < 3; k++)
      send_record(next + k, -1, 1'b1);
    next += 3;
    pause_mode = 0;
    run_edges(30);
    pause_forced = 1'b1;
    repeat (10) @(negedge clk);
    sink_mode = 0;
    repeat (60) @(negedge clk);
    if (expected.size() != 0 || paused_transfers < 3) begin
      $display("ERROR %0d results left and %0d sent during the freeze", expected.size(), paused_transfers);
      errors++;
    end
    pause_forced = 1'b0;

    // Aborted rounds
    sink_mode  = 1;
    pause_mode = 1;
    for (; next < 100; next++)
      send_record(next, (next % 3 == 0) ? int'($urandom % 14) : -1, 1'b1);

    // A core reset empties the FIFO and the port register
    sink_mode = 2;
    for (int k = 0; k < 3; k++)
      send_record(next + k, -1, 1'b1);
    next += 3;
    run_edges(5);
    rst_n = 1'b0;
    expected.delete();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    sink_mode = 1;
    run_edges(20);
    if (transfers == 0 || expected.size() != 0) begin
      $display("ERROR results survived the reset");
      errors++;
    end

    // Thresholds 0 and 255 and the rest of the records at full rate
    sink_mode  = 0;
    pause_mode = 2;
    for (; next < total; next++)
      send_record(next, -1, 1'b1);
    run_edges(20);

    if (expected.size() != 0) begin
      $display("ERROR %0d results never sent", expected.size());
      errors++;
    end
    if (errors == 0)
      $display("PASS detector: %0d records, %0d results, %0d sent during a freeze", total, transfers,
               paused_transfers);
    else
      $display("FAIL detector: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL detector: timeout, %0d errors, %0d results never sent", errors, expected.size());
    $finish;
  end

endmodule
