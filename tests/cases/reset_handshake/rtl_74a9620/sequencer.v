// Round sequencer with the pause pipeline, start handshake and configuration shadow.
module sequencer #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // PAUSE
  input  wire         pause,
  output wire         run_core,
  output wire [2:0]   run_bank,

  // START HANDSHAKE
  input  wire         start_req,
  output wire         start_ack,
  input  wire [461:0] cfg,
  output wire [461:0] shadow,

  // PHASES
  output wire         ingest_start,
  input  wire         ingest_done,
  output wire         coarse_start,
  input  wire         coarse_done,
  output wire         cancel_start,
  input  wire         cancel_done,

  // PASS COMMAND
  output wire         pass_start,
  output wire [2:0]   pass_source,
  output wire         pass_update,
  output wire         pass_dest,
  input  wire         pass_ready,

  // DELAY CHAIN
  output wire         dly_shift,
  output wire [15:0]  dly_in,

  // PATH SEARCH
  output wire         path_start,
  output wire [1:0]   path_station,
  output wire [1:0]   path_number,
  input  wire         candidate_valid,
  input  wire [15:0]  candidate_base,
  input  wire [15:0]  candidate_step,
  input  wire         path_done,
  output wire         update_start,
  input  wire         update_done,

  // DETECTOR
  input  wire         detector_busy,
  output wire         round_abort
);

  // SCHEDULE CONSTANTS
  localparam [5:0]  COARSE_PASSES = (32 + LANES - 1) / LANES;
  localparam [5:0]  LANE_COUNT    = LANES;
  localparam [15:0] LANE_STEP     = LANES;
  localparam [15:0] TOP_LANE      = LANES - 1;

  // The next coarse pass's delays are pushed this many cycles after the current pass
  // was accepted. By then the current pass's first tone has reached every lane, which
  // takes the tone reader a few tens of cycles at most, while a pass lasts 996.
  localparam [8:0]  PUSH_WAIT     = 9'd256;

  // detector_busy may rise a few cycles after the last path_done.
  localparam [8:0]  DETECT_SETTLE = 9'd4;

  localparam [3:0] S_IDLE        = 4'd0;
  localparam [3:0] S_BEGIN       = 4'd1;
  localparam [3:0] S_INGEST      = 4'd2;
  localparam [3:0] S_COARSE_LOAD = 4'd3;
  localparam [3:0] S_PUSH        = 4'd4;
  localparam [3:0] S_ISSUE       = 4'd5;
  localparam [3:0] S_COARSE_WAIT = 4'd6;
  localparam [3:0] S_COARSE_DONE = 4'd7;
  localparam [3:0] S_CANCEL      = 4'd8;
  localparam [3:0] S_PATH_START  = 4'd9;
  localparam [3:0] S_PATH_WAIT   = 4'd10;
  localparam [3:0] S_FINE_LOAD   = 4'd11;
  localparam [3:0] S_UPDATE      = 4'd12;
  localparam [3:0] S_DETECT      = 4'd13;
  localparam [3:0] S_FINISH      = 4'd14;

  // PAUSE PIPELINE
  // The pin register and the region registers run on the free clock. Each region
  // register is its own flop, kept through synthesis so that it can be placed with its
  // loads, and a core reset forces every run high so that the reset reaches every flop.
  reg pause_pin;
  reg run_core_q;
  reg run_bank0_q;
  reg run_bank1_q;
  reg run_bank2_q;

  always @(posedge clk) begin
    if (!rst_n)
      pause_pin <= 1'b0;
    else
      pause_pin <= pause;
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      run_core_q <= 1'b1;
    else
      run_core_q <= ~pause_pin;
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      run_bank0_q <= 1'b1;
    else
      run_bank0_q <= ~pause_pin;
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      run_bank1_q <= 1'b1;
    else
      run_bank1_q <= ~pause_pin;
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      run_bank2_q <= 1'b1;
    else
      run_bank2_q <= ~pause_pin;
  end

  assign run_core    = run_core_q | ~rst_n;
  assign run_bank[0] = run_bank0_q | ~rst_n;
  assign run_bank[1] = run_bank1_q | ~rst_n;
  assign run_bank[2] = run_bank2_q | ~rst_n;

  // REQUEST SYNCHRONIZER
  wire request_sync;

  synchronizer u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(start_req),
    .sync_out(request_sync)
  );

  // STATE
  reg [3:0]   state;
  reg         ack;
  reg [3:0]   shadow_mask;
  reg [457:0] shadow_rest;

  reg [1:0]   station;
  reg [5:0]   pass_index;
  reg [1:0]   path_index;
  reg         first_round;
  reg         fine;
  reg [15:0]  tap_first;     // coarse tap of lane 0
  reg [15:0]  push_value;
  reg [15:0]  push_step;
  reg [5:0]   push_count;
  reg [15:0]  base;
  reg [15:0]  step;
  reg [8:0]   wait_count;

  reg         ingest_start_q;
  reg         coarse_start_q;
  reg         cancel_start_q;
  reg         path_start_q;
  reg         update_start_q;
  reg         pass_start_q;
  reg [2:0]   pass_source_q;
  reg         pass_update_q;
  reg         pass_dest_q;
  reg         dly_shift_q;
  reg [15:0]  dly_in_q;

  wire take = (state == S_IDLE) & request_sync & ~ack;

  // CLOCK GATES
  wire control_clk;
  wire shadow_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (run_core),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (run_core & take),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  // CONFIGURATION SHADOW
  // cfg is held still by the register file from before start_req rises until the
  // acknowledge returns, so it is sampled here without a synchronizer.
  always @(posedge shadow_clk) begin
    shadow_rest <= cfg[461:4];
  end

  always @(posedge control_clk) begin
    if (!rst_n)
      shadow_mask <= 4'd0;
    else if (take)
      shadow_mask <= cfg[3:0];
  end

  assign shadow = {shadow_rest, shadow_mask};

  // STATION ORDER
  reg [1:0] first_station;
  reg [1:0] next_station;
  reg       more_stations;
  integer   station_index;
  integer   later_index;

  always @(*) begin
    first_station = 2'd0;
    for (station_index = 3; station_index >= 0; station_index = station_index - 1) begin
      if (shadow_mask[station_index])
        first_station = station_index[1:0];
    end
  end

  always @(*) begin
    next_station  = station;
    more_stations = 1'b0;
    for (later_index = 3; later_index >= 0; later_index = later_index - 1) begin
      if (shadow_mask[later_index] && (later_index > station)) begin
        next_station  = later_index[1:0];
        more_stations = 1'b1;
      end
    end
  end

  // Signed windows of the first and the next station
  wire [9:0] window_first = shadow_rest[32 + 10 * first_station +: 10];
  wire [9:0] window_next  = shadow_rest[32 + 10 * next_station +: 10];

  // Number of the last path searched for each station
  wire [1:0] last_path = shadow_rest[457:456];

  // FINE PASS SOURCES
  // Round one of path numbers 1 to 3 subtracts the previous path and writes
  // the residual bank that the later rounds read.
  reg [2:0] fine_source;
  reg       fine_update;
  reg       fine_dest;

  always @(*) begin
    fine_source = {1'b0, station};
    fine_update = 1'b0;
    fine_dest   = 1'b0;
    case (path_index)
      2'd1: begin
        if (first_round) begin
          fine_update = 1'b1;
        end else begin
          fine_source = 3'd4;
        end
      end
      2'd2: begin
        if (first_round) begin
          fine_source = 3'd4;
          fine_update = 1'b1;
          fine_dest   = 1'b1;
        end else begin
          fine_source = 3'd5;
        end
      end
      2'd3: begin
        if (first_round) begin
          fine_source = 3'd5;
          fine_update = 1'b1;
        end else begin
          fine_source = 3'd4;
        end
      end
      default: begin
        fine_source = {1'b0, station};
      end
    endcase
  end

  // ROUND SCHEDULE
  wire pass_taken = pass_start_q & pass_ready;
  wire last_pass  = (pass_index == COARSE_PASSES - 6'd1);

  always @(posedge control_clk) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      ack            <= 1'b0;
      station        <= 2'd0;
      pass_index     <= 6'd0;
      path_index     <= 2'd0;
      first_round    <= 1'b0;
      fine           <= 1'b0;
      tap_first      <= 16'd0;
      push_value     <= 16'd0;
      push_step      <= 16'd0;
      push_count     <= 6'd0;
      base           <= 16'd0;
      step           <= 16'd0;
      wait_count     <= 9'd0;
      ingest_start_q <= 1'b0;
      coarse_start_q <= 1'b0;
      cancel_start_q <= 1'b0;
      path_start_q   <= 1'b0;
      update_start_q <= 1'b0;
      pass_start_q   <= 1'b0;
      pass_source_q  <= 3'd0;
      pass_update_q  <= 1'b0;
      pass_dest_q    <= 1'b0;
      dly_shift_q    <= 1'b0;
      dly_in_q       <= 16'd0;
    end else begin
      ingest_start_q <= 1'b0;
      coarse_start_q <= 1'b0;
      cancel_start_q <= 1'b0;
      path_start_q   <= 1'b0;
      update_start_q <= 1'b0;
      dly_shift_q    <= 1'b0;

      case (state)
        S_IDLE: begin
          if (take) begin
            ack   <= 1'b1;
            state <= S_BEGIN;
          end
        end

        S_BEGIN: begin
          if (shadow_mask == 4'd0) begin
            state <= S_FINISH;
          end else begin
            ingest_start_q <= 1'b1;
            state          <= S_INGEST;
          end
        end

        S_INGEST: begin
          if (ingest_done) begin
            coarse_start_q <= 1'b1;
            station        <= first_station;
            pass_index     <= 6'd0;
            tap_first      <= {{6{window_first[9]}}, window_first};
            fine           <= 1'b0;
            state          <= S_COARSE_LOAD;
          end
        end

        S_COARSE_LOAD: begin
          push_value <= {tap_first[9:0] + TOP_LANE[9:0], 6'd0};
          push_step  <= 16'd64;
          push_count <= LANE_COUNT;
          state      <= S_PUSH;
        end

        S_PUSH: begin
          dly_shift_q <= 1'b1;
          dly_in_q    <= push_value;
          push_value  <= push_value - push_step;
          push_count  <= push_count - 6'd1;
          if (push_count == 6'd1) begin
            pass_start_q <= 1'b1;
            if (fine) begin
              pass_source_q <= fine_source;
              pass_update_q <= fine_update;
              pass_dest_q   <= fine_dest;
            end else begin
              pass_source_q <= {1'b0, station};
              pass_update_q <= 1'b0;
              pass_dest_q   <= 1'b0;
            end
            state <= S_ISSUE;
          end
        end

        S_ISSUE: begin
          if (pass_taken) begin
            pass_start_q <= 1'b0;
            if (fine) begin
              first_round <= 1'b0;
              state       <= S_PATH_WAIT;
            end else if (!last_pass) begin
              pass_index <= pass_index + 6'd1;
              tap_first  <= tap_first + LANE_STEP;
              wait_count <= PUSH_WAIT;
              state      <= S_COARSE_WAIT;
            end else if (more_stations) begin
              station    <= next_station;
              pass_index <= 6'd0;
              tap_first  <= {{6{window_next[9]}}, window_next};
              wait_count <= PUSH_WAIT;
              state      <= S_COARSE_WAIT;
            end else begin
              state <= S_COARSE_DONE;
            end
          end
        end

        S_COARSE_WAIT: begin
          wait_count <= wait_count - 9'd1;
          if (wait_count == 9'd1)
            state <= S_COARSE_LOAD;
        end

        S_COARSE_DONE: begin
          if (coarse_done) begin
            cancel_start_q <= 1'b1;
            state          <= S_CANCEL;
          end
        end

        S_CANCEL: begin
          if (cancel_done) begin
            station    <= first_station;
            path_index <= 2'd0;
            fine       <= 1'b1;
            state      <= S_PATH_START;
          end
        end

        S_PATH_START: begin
          path_start_q <= 1'b1;
          first_round  <= 1'b1;
          state        <= S_PATH_WAIT;
        end

        S_PATH_WAIT: begin
          if (candidate_valid) begin
            base  <= candidate_base;
            step  <= candidate_step;
            state <= S_FINE_LOAD;
          end else if (path_done) begin
            if (path_index != last_path) begin
              update_start_q <= 1'b1;
              state          <= S_UPDATE;
            end else begin
              wait_count <= DETECT_SETTLE;
              state      <= S_DETECT;
            end
          end
        end

        S_FINE_LOAD: begin
          push_value <= base + step * TOP_LANE;
          push_step  <= step;
          push_count <= LANE_COUNT;
          state      <= S_PUSH;
        end

        S_UPDATE: begin
          if (update_done) begin
            path_index <= path_index + 2'd1;
            state      <= S_PATH_START;
          end
        end

        S_DETECT: begin
          if (wait_count != 9'd0) begin
            wait_count <= wait_count - 9'd1;
          end else if (!detector_busy) begin
            if (more_stations) begin
              station    <= next_station;
              path_index <= 2'd0;
              state      <= S_PATH_START;
            end else begin
              state <= S_FINISH;
            end
          end
        end

        S_FINISH: begin
          if (!request_sync) begin
            ack   <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // OUTPUTS
  assign start_ack    = ack;
  assign ingest_start = ingest_start_q;
  assign coarse_start = coarse_start_q;
  assign cancel_start = cancel_start_q;
  assign pass_start   = pass_start_q;
  assign pass_source  = pass_source_q;
  assign pass_update  = pass_update_q;
  assign pass_dest    = pass_dest_q;
  assign dly_shift    = dly_shift_q;
  assign dly_in       = dly_in_q;
  assign path_start   = path_start_q;
  assign path_station = station;
  assign path_number  = path_index;
  assign update_start = update_start_q;

  // A core reset clears every flop of the round, so no abort pulse is needed.
  assign round_abort  = 1'b0;

endmodule
