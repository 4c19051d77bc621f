// Unit testbench of a chain of four correlator lanes against the reference correlation.
`timescale 1ns / 1ps

module tb_correlator_lane_unit;

  localparam int LANES   = 4;
  localparam int PASSES  = 9;
  localparam int TONES   = 996;
  localparam int LATENCY = 7;

  // VECTORS
  logic [31:0] tone_words [0:PASSES*TONES-1];
  logic [15:0] delays     [0:PASSES*LANES-1];
  logic [47:0] results    [0:PASSES*LANES-1];
  logic [31:0] plan       [0:PASSES-1];

  initial begin
    $readmemh("vectors/lane_tones.hex", tone_words);
    $readmemh("vectors/lane_delays.hex", delays);
    $readmemh("vectors/lane_results.hex", results);
    $readmemh("vectors/lane_plan.hex", plan);
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b1;

  always #0.446 clk = ~clk;

  // LANES
  logic        tone_valid = 1'b0;
  logic        tone_first = 1'b0;
  logic        tone_gap = 1'b0;
  logic        tone_last = 1'b0;
  logic [15:0] tone_i = 16'd0;
  logic [15:0] tone_q = 16'd0;
  logic        dly_shift = 1'b0;
  logic [15:0] dly_in = 16'd0;
  logic        chain_shift = 1'b0;

  wire [15:0]      dly_chain   [0:LANES];
  wire [47:0]      chain       [0:LANES];
  wire [LANES-1:0] ready;

  assign dly_chain[0] = dly_in;
  assign chain[LANES] = 48'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    correlator_lane #(.LANE(lane)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .run         (run),
      .scan_en     (1'b0),
      .tone_valid  (tone_valid),
      .tone_first  (tone_first),
      .tone_gap    (tone_gap),
      .tone_last   (tone_last),
      .tone_i      (tone_i),
      .tone_q      (tone_q),
      .dly_shift   (dly_shift),
      .dly_in      (dly_chain[lane]),
      .dly_out     (dly_chain[lane+1]),
      .chain_shift (chain_shift),
      .chain_in    (chain[lane+1]),
      .chain_out   (chain[lane]),
      .result_ready(ready[lane])
    );
  end

  // STIMULUS
  // Everything below acts only on edges where run is high, like the frozen region that
  // drives the lanes in the block.
  int cycle = 0;
  int pass_index = 0;
  int tone_index = -1;
  int idle_left = 0;
  int load_pass = 0;
  int load_step = LANES;
  int last_cycle [0:PASSES-1];
  int pause_left = 0;
  bit pauses_on = 1'b0;
  int errors = 0;

  function automatic int pass_idle(int p);
    return int'(plan[p][31:16]);
  endfunction

  function automatic int pass_load(int p);
    return int'(plan[p][15:0]);
  endfunction

  task automatic present_tone(int p, int n);
    logic [31:0] word;
    word = tone_words[p*TONES + n];
    tone_valid <= 1'b1;
    tone_first <= (n == 0);
    tone_gap   <= (n == 498);
    tone_last  <= (n == TONES - 1);
    tone_i     <= word[15:0];
    tone_q     <= word[31:16];
    if (n == TONES - 1)
      last_cycle[p] = cycle + 1;
  endtask

  task automatic present_idle();
    tone_valid <= 1'b0;
    tone_first <= 1'b0;
    tone_gap   <= 1'b0;
    tone_last  <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && run) begin
      int next_tone;
      cycle <= cycle + 1;

      // tone stream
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

      // delay chain, lane LANES - 1 first
      next_tone = tone_index;
      if (load_step == LANES && load_pass + 1 < PASSES && pass_index == load_pass
          && next_tone == pass_load(load_pass + 1)) begin
        load_pass = load_pass + 1;
        load_step = 0;
      end
      if (load_step < LANES) begin
        dly_shift <= 1'b1;
        dly_in    <= delays[load_pass*LANES + LANES - 1 - load_step];
        load_step = load_step + 1;
      end else begin
        dly_shift <= 1'b0;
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

  // RESULT COLLECTOR
  int collect_pass = 0;
  int collect_lane = 0;
  int collect_wait = -1;
  bit taken = 1'b0;
  int ready_count = 0;

  always @(posedge clk) begin
    if (rst_n && run) begin
      if (ready[0]) begin
        ready_count++;
        if (collect_wait >= 0)
          $display("ERROR pass %0d result_ready before the previous chain was drained", collect_pass);
        if (collect_wait >= 0)
          errors++;
        if (cycle != last_cycle[collect_pass] + LATENCY) begin
          $display("ERROR pass %0d result_ready %0d cycles after the last tone", collect_pass,
                   cycle - last_cycle[collect_pass]);
          errors++;
        end
        collect_lane = 0;
        taken = 1'b0;
        collect_wait = $urandom % 30;
      end
      if (|ready[LANES-1:1]) begin
        $display("ERROR result_ready from a lane other than 0");
        errors++;
      end

      if (collect_wait > 0) begin
        collect_wait--;
      end else if (collect_wait == 0) begin
        if (!taken) begin
          if (chain[0] !== results[collect_pass*LANES + collect_lane]) begin
            $display("ERROR pass %0d lane %0d result %h expected %h", collect_pass, collect_lane,
                     chain[0], results[collect_pass*LANES + collect_lane]);
            errors++;
          end
          taken = 1'b1;
        end
        if (chain_shift) begin
          collect_lane++;
          taken = 1'b0;
        end
        if (taken && collect_lane == LANES - 1) begin
          collect_wait = -1;
          collect_pass++;
          chain_shift <= 1'b0;
        end else begin
          chain_shift <= (collect_lane < LANES - 1) && (($urandom % 4) != 0);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    void'($urandom(7));
    idle_left = pass_idle(0);
    load_step = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait (pass_index == 3);
    pauses_on = 1'b1;
    wait (collect_pass == PASSES);
    repeat (20) @(posedge clk);
    if (ready_count != PASSES) begin
      $display("ERROR %0d result_ready pulses for %0d passes", ready_count, PASSES);
      errors++;
    end
    if (errors == 0)
      $display("PASS correlator_lane: %0d passes of %0d lanes, %0d cycles, %0d paused", PASSES, LANES, cycle, paused);
    else
      $display("FAIL correlator_lane: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL correlator_lane: timeout at pass %0d, collected %0d", pass_index, collect_pass);
    $finish;
  end

endmodule
