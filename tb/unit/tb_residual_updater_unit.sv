// Unit testbench of residual_updater against the reference residual update.
`timescale 1ns / 1ps

module tb_residual_updater_unit;

  localparam int PASSES  = 6;
  localparam int TONES   = 996;
  localparam int WRITES  = 4 * 249;
  localparam int LATENCY = 6;

  // VECTORS
  logic [31:0]  tones_in  [0:PASSES*TONES-1];
  logic [31:0]  tones_out [0:PASSES*TONES-1];
  logic [143:0] writes    [0:WRITES-1];
  logic [79:0]  plan      [0:PASSES-1];

  initial begin
    $readmemh("vectors/updater_in.hex", tones_in);
    $readmemh("vectors/updater_out.hex", tones_out);
    $readmemh("vectors/updater_writes.hex", writes);
    $readmemh("vectors/updater_plan.hex", plan);
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b1;

  always #0.446 clk = ~clk;

  // UNIT
  logic         raw_valid = 1'b0;
  logic         raw_first = 1'b0;
  logic         raw_gap = 1'b0;
  logic         raw_last = 1'b0;
  logic [15:0]  raw_i = 16'd0;
  logic [15:0]  raw_q = 16'd0;
  logic         raw_update = 1'b0;
  logic         raw_dest = 1'b0;
  logic [15:0]  path_delay = 16'd0;
  logic [31:0]  path_scaled = 32'd0;
  wire          upd_valid;
  wire          upd_first;
  wire          upd_gap;
  wire          upd_last;
  wire  [15:0]  upd_i;
  wire  [15:0]  upd_q;
  wire  [1:0]   res_ce;
  wire          res_we;
  wire  [7:0]   res_addr;
  wire  [127:0] res_wdata;

  residual_updater u_updater (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run),
    .scan_en    (1'b0),
    .raw_valid  (raw_valid),
    .raw_first  (raw_first),
    .raw_gap    (raw_gap),
    .raw_last   (raw_last),
    .raw_i      (raw_i),
    .raw_q      (raw_q),
    .raw_update (raw_update),
    .raw_dest   (raw_dest),
    .path_delay (path_delay),
    .path_scaled(path_scaled),
    .upd_valid  (upd_valid),
    .upd_first  (upd_first),
    .upd_gap    (upd_gap),
    .upd_last   (upd_last),
    .upd_i      (upd_i),
    .upd_q      (upd_q),
    .res_ce     (res_ce),
    .res_we     (res_we),
    .res_addr   (res_addr),
    .res_wdata  (res_wdata)
  );

  // STIMULUS
  // The raw stream acts only on edges where run is high, as the tone reader does. The
  // path registers change two cycles before the first tone of an update pass, also when
  // the previous pass is still streaming.
  int cycle = 0;
  int pass_index = 0;
  int tone_index = -1;
  int idle_left = 0;
  int sent = 0;
  int sent_cycle [0:PASSES*TONES-1];
  int pause_left = 0;
  bit pauses_on = 1'b0;
  int errors = 0;

  function automatic int pass_idle(int p);
    return int'(plan[p][79:64]);
  endfunction

  // Cycles until the first tone of the next pass, counted from the tone now being set up
  function automatic int next_first_in();
    if (tone_index >= 0)
      return TONES - 1 - tone_index + (pass_index + 1 < PASSES ? pass_idle(pass_index + 1) : 0) + 1;
    return idle_left;
  endfunction

  task automatic present_tone(int p, int n);
    logic [31:0] word;
    word = tones_in[p*TONES + n];
    raw_valid  <= 1'b1;
    raw_first  <= (n == 0);
    raw_gap    <= (n == 498);
    raw_last   <= (n == TONES - 1);
    raw_i      <= word[15:0];
    raw_q      <= word[31:16];
    raw_update <= (n == 0) ? plan[p][48] : 1'b0;
    raw_dest   <= (n == 0) ? plan[p][49] : 1'b0;
    sent_cycle[sent] = cycle + 1;
    sent++;
  endtask

  task automatic present_idle();
    raw_valid <= 1'b0;
    raw_first <= 1'b0;
    raw_gap   <= 1'b0;
    raw_last  <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && run) begin
      cycle <= cycle + 1;

      if (pass_index < PASSES) begin
        if (tone_index >= 0 && tone_index < TONES - 1) begin
          tone_index = tone_index + 1;
          present_tone(pass_index, tone_index);
        end else if (tone_index == TONES - 1) begin
          pass_index = pass_index + 1;
          tone_index = -1;
          idle_left = pass_index < PASSES ? pass_idle(pass_index) : 0;
          if (pass_index < PASSES && idle_left == 0) begin
            tone_index = 0;
            present_tone(pass_index, 0);
          end else begin
            present_idle();
          end
        end else if (idle_left > 1) begin
          idle_left = idle_left - 1;
          present_idle();
        end else begin
          tone_index = 0;
          present_tone(pass_index, 0);
        end
      end else begin
        present_idle();
      end

      // path registers for the next update pass
      if (pass_index < PASSES) begin
        int target;
        target = tone_index >= 0 ? pass_index + 1 : pass_index;
        if (target < PASSES && plan[target][48] && next_first_in() == 2) begin
          path_delay  <= plan[target][47:32];
          path_scaled <= plan[target][31:0];
        end
      end
    end
  end

  // PAUSE
  int paused = 0;

  always @(posedge clk) begin
    if (!run)
      paused++;
    if (pause_left > 0) begin
      pause_left = pause_left - 1;
      run <= (pause_left == 0);
    end else if (pauses_on && ($urandom % 100) < 3) begin
      pause_left = 1 + $urandom % 24;
      run <= 1'b0;
    end
  end

  // CHECKS
  int received = 0;
  int written = 0;
  int update_tones = 0;

  always @(posedge clk) begin
    if (rst_n && run) begin
      if (upd_valid) begin
        int p;
        int n;
        logic [31:0] want;
        p = received / TONES;
        n = received % TONES;
        want = tones_out[received];
        if ({upd_q, upd_i} !== want) begin
          $display("ERROR pass %0d tone %0d got %h expected %h", p, n, {upd_q, upd_i}, want);
          errors++;
        end
        if (upd_first !== (n == 0) || upd_gap !== (n == 498) || upd_last !== (n == TONES - 1)) begin
          $display("ERROR pass %0d tone %0d flags %b%b%b", p, n, upd_first, upd_gap, upd_last);
          errors++;
        end
        if (cycle != sent_cycle[received] + LATENCY) begin
          $display("ERROR pass %0d tone %0d latency %0d", p, n, cycle - sent_cycle[received]);
          errors++;
        end
        if (plan[p][48])
          update_tones++;
        received++;
      end else if (upd_first || upd_gap || upd_last) begin
        $display("ERROR flags without upd_valid");
        errors++;
      end

      if (res_ce != 2'b00) begin
        logic [143:0] want;
        want = writes[written];
        if (res_ce == 2'b11 || !res_we || res_ce[want[136]] !== 1'b1 || res_addr !== want[135:128]
            || res_wdata !== want[127:0]) begin
          $display("ERROR write %0d ce %b we %b addr %0d data %h, expected bank %0d addr %0d data %h",
                   written, res_ce, res_we, res_addr, res_wdata, want[136], want[135:128], want[127:0]);
          errors++;
        end
        written++;
      end else if (res_we) begin
        $display("ERROR res_we without res_ce");
        errors++;
      end
    end
  end

  // SEQUENCE
  initial begin
    void'($urandom(11));
    idle_left = pass_idle(0);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait (pass_index == 1);
    pauses_on = 1'b1;
    wait (received == PASSES * TONES);
    repeat (20) @(posedge clk);
    if (written != WRITES) begin
      $display("ERROR %0d residual writes, expected %0d", written, WRITES);
      errors++;
    end
    if (errors == 0)
      $display("PASS residual_updater: %0d passes, %0d tones, %0d updated, %0d writes, %0d cycles, %0d paused",
               PASSES, received, update_tones, written, cycle, paused);
    else
      $display("FAIL residual_updater: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL residual_updater: timeout with %0d tones and %0d writes", received, written);
    $finish;
  end

endmodule
