// Uplink ranging timing estimator, top level.
module ranging_estimator #(
  parameter LANES = 6
) (
  // CORE CLOCK AND RESET
  input  wire         clk,
  input  wire         rst_n,

  // CHANNEL ESTIMATES
  input  wire         est_valid,
  output wire         est_ready,
  input  wire [1:0]   est_station,
  input  wire         est_first,
  input  wire [127:0] est_data,

  // PAUSE
  input  wire         pause,

  // RESULTS
  output wire         res_valid,
  input  wire         res_ready,
  output wire [63:0]  res_data,

  // AHB-LITE
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  // TEST
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // RESET
  wire core_rst_n;

  reset_synchronizer u_reset_synchronizer (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // REGISTER FILE
  wire [461:0] cfg;
  wire         start_req;
  wire         start_ack;

  register_file u_register_file (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .cfg       (cfg),
    .start_req (start_req),
    .start_ack (start_ack),
    .core_reset(~core_rst_n)
  );

  // SEQUENCER
  wire         run_core;
  wire [2:0]   run_bank;
  wire [461:0] shadow;
  wire         ingest_start;
  wire         ingest_done;
  wire         coarse_start;
  wire         coarse_done;
  wire         cancel_start;
  wire         cancel_done;
  wire         pass_start;
  wire [2:0]   pass_source;
  wire         pass_update;
  wire         pass_dest;
  wire         pass_ready;
  wire         dly_shift;
  wire [15:0]  dly_in;
  wire         path_start;
  wire [1:0]   path_station;
  wire [1:0]   path_number;
  wire         candidate_valid;
  wire [15:0]  candidate_base;
  wire [15:0]  candidate_step;
  wire         path_done;
  wire         update_start;
  wire         update_done;
  wire         detector_busy;
  wire         round_abort;

  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  // INGEST
  // Both stream ports are closed by the registered core reset from the edge on which it
  // takes effect, a cycle before the units' own flops are cleared.
  wire         ingest_ready;
  wire         detector_valid;
  wire [3:0]   station_ce;
  wire         station_we;
  wire [7:0]   station_addr;
  wire [127:0] station_wdata;

  ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run_core),
    .scan_en      (scan_en),
    .shadow       (shadow[459:0]),
    .ingest_start (ingest_start),
    .ingest_done  (ingest_done),
    .est_valid    (est_valid),
    .est_ready    (ingest_ready),
    .est_station  (est_station),
    .est_first    (est_first),
    .est_data     (est_data),
    .station_ce   (station_ce),
    .station_we   (station_we),
    .station_addr (station_addr),
    .station_wdata(station_wdata)
  );

  // STATION AND RESIDUAL BANKS
  // Ingest writes and tone reader reads of one bank never fall in the same phase, and the
  // updater never writes the residual bank that the tone reader reads in that pass.
  wire [5:0]   bank_ce;
  wire [7:0]   bank_addr;
  wire [1:0]   res_ce;
  wire         res_we;
  wire [7:0]   res_addr;
  wire [127:0] res_wdata;
  wire [127:0] bank_rdata0;
  wire [127:0] bank_rdata1;
  wire [127:0] bank_rdata2;
  wire [127:0] bank_rdata3;
  wire [127:0] bank_rdata4;
  wire [127:0] bank_rdata5;

  sram_wrapper #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(128)
  ) u_station_bank_0 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .run    (run_bank[0]),
    .scan_en(scan_en),
    .ce     (station_ce[0] | bank_ce[0]),
    .we     (station_ce[0] & station_we),
    .addr   (station_ce[0] ? station_addr : bank_addr),
    .wdata  (station_wdata),
    .rdata  (bank_rdata0)
  );

  sram_wrapper #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(128)
  ) u_station_bank_1 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .run    (run_bank[0]),
    .scan_en(scan_en),
    .ce     (station_ce[1] | bank_ce[1]),
    .we     (station_ce[1] & station_we),
    .addr   (station_ce[1] ? station_addr : bank_addr),
    .wdata  (station_wdata),
    .rdata  (bank_rdata1)
  );

  sram_wrapper #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(128)
  ) u_station_bank_2 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .run    (run_bank[1]),
    .scan_en(scan_en),
    .ce     (station_ce[2] | bank_ce[2]),
    .we     (station_ce[2] & station_we),
    .addr   (station_ce[2] ? station_addr : bank_addr),
    .wdata  (station_wdata),
    .rdata  (bank_rdata2)
  );

  sram_wrapper #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(128)
  ) u_station_bank_3 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .run    (run_bank[1]),
    .scan_en(scan_en),
    .ce     (station_ce[3] | bank_ce[3]),
    .we     (station_ce[3] & station_we),
    .addr   (station_ce[3] ? station_addr : bank_addr),
    .wdata  (station_wdata),
    .rdata  (bank_rdata3)
  );

  sram_wrapper #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(128)
  ) u_residual_bank_0 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .run    (run_bank[2]),
    .scan_en(scan_en),
    .ce     (res_ce[0] | bank_ce[4]),
    .we     (res_ce[0] & res_we),
    .addr   (res_ce[0] ? res_addr : bank_addr),
    .wdata  (res_wdata),
    .rdata  (bank_rdata4)
  );

  sram_wrapper #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(128)
  ) u_residual_bank_1 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .run    (run_bank[2]),
    .scan_en(scan_en),
    .ce     (res_ce[1] | bank_ce[5]),
    .we     (res_ce[1] & res_we),
    .addr   (res_ce[1] ? res_addr : bank_addr),
    .wdata  (res_wdata),
    .rdata  (bank_rdata5)
  );

  // TONE READER AND RESIDUAL UPDATER
  wire         raw_valid;
  wire         raw_first;
  wire         raw_gap;
  wire         raw_last;
  wire [15:0]  raw_i;
  wire [15:0]  raw_q;
  wire         raw_update;
  wire         raw_dest;
  wire         upd_valid;
  wire         upd_first;
  wire         upd_gap;
  wire         upd_last;
  wire [15:0]  upd_i;
  wire [15:0]  upd_q;
  wire         tone_valid;
  wire         tone_first;
  wire         tone_gap;
  wire         tone_last;
  wire [15:0]  tone_i;
  wire [15:0]  tone_q;
  wire [15:0]  path_delay;
  wire [47:0]  path_amplitude;
  wire [31:0]  path_scaled;

  tone_reader u_tone_reader (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .run        (run_core),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .pass_source(pass_source),
    .pass_update(pass_update),
    .pass_dest  (pass_dest),
    .pass_ready (pass_ready),
    .bank_ce    (bank_ce),
    .bank_addr  (bank_addr),
    .bank_rdata0(bank_rdata0),
    .bank_rdata1(bank_rdata1),
    .bank_rdata2(bank_rdata2),
    .bank_rdata3(bank_rdata3),
    .bank_rdata4(bank_rdata4),
    .bank_rdata5(bank_rdata5),
    .raw_valid  (raw_valid),
    .raw_first  (raw_first),
    .raw_gap    (raw_gap),
    .raw_last   (raw_last),
    .raw_i      (raw_i),
    .raw_q      (raw_q),
    .raw_update (raw_update),
    .raw_dest   (raw_dest),
    .upd_valid  (upd_valid),
    .upd_first  (upd_first),
    .upd_gap    (upd_gap),
    .upd_last   (upd_last),
    .upd_i      (upd_i),
    .upd_q      (upd_q),
    .tone_valid (tone_valid),
    .tone_first (tone_first),
    .tone_gap   (tone_gap),
    .tone_last  (tone_last),
    .tone_i     (tone_i),
    .tone_q     (tone_q)
  );

  residual_updater u_residual_updater (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .run        (run_core),
    .scan_en    (scan_en),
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

  // CORRELATOR LANES
  wire [16*LANES+15:0] delay_chain;
  wire [48*LANES+47:0] result_chain;
  wire [LANES-1:0]     lane_ready;
  wire                 chain_shift;

  assign delay_chain[15:0]                     = dly_in;
  assign result_chain[48*LANES+47:48*LANES]    = 48'd0;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      correlator_lane #(
        .LANE(lane)
      ) u_lane (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .run         (run_core),
        .scan_en     (scan_en),
        .tone_valid  (tone_valid),
        .tone_first  (tone_first),
        .tone_gap    (tone_gap),
        .tone_last   (tone_last),
        .tone_i      (tone_i),
        .tone_q      (tone_q),
        .dly_shift   (dly_shift),
        .dly_in      (delay_chain[16*lane+15:16*lane]),
        .dly_out     (delay_chain[16*lane+31:16*lane+16]),
        .chain_shift (chain_shift),
        .chain_in    (result_chain[48*lane+95:48*lane+48]),
        .chain_out   (result_chain[48*lane+47:48*lane]),
        .result_ready(lane_ready[lane])
      );
    end
  endgenerate

  wire        result_ready = lane_ready[0];
  wire [47:0] chain_out    = result_chain[47:0];

  // LEAKAGE CANCELLER AND PATH SEARCH
  wire        search_ce;
  wire        search_we;
  wire [6:0]  search_addr;
  wire [47:0] search_wdata;
  wire [47:0] profile_rdata;
  wire        canceller_shift;
  wire        search_shift;

  assign chain_shift = canceller_shift | search_shift;

  leakage_canceller #(
    .LANES(LANES)
  ) u_leakage_canceller (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run_core),
    .scan_en      (scan_en),
    .shadow       (shadow[459:0]),
    .coarse_start (coarse_start),
    .coarse_done  (coarse_done),
    .cancel_start (cancel_start),
    .cancel_done  (cancel_done),
    .result_ready (result_ready),
    .chain_out    (chain_out),
    .chain_shift  (canceller_shift),
    .search_ce    (search_ce),
    .search_we    (search_we),
    .search_addr  (search_addr),
    .search_wdata (search_wdata),
    .profile_rdata(profile_rdata)
  );

  path_search #(
    .LANES(LANES)
  ) u_path_search (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run_core),
    .scan_en        (scan_en),
    .shadow         (shadow[459:0]),
    .path_start     (path_start),
    .path_station   (path_station),
    .path_number    (path_number),
    .update_start   (update_start),
    .result_ready   (result_ready),
    .chain_out      (chain_out),
    .chain_shift    (search_shift),
    .profile_rdata  (profile_rdata),
    .search_ce      (search_ce),
    .search_we      (search_we),
    .search_addr    (search_addr),
    .search_wdata   (search_wdata),
    .candidate_valid(candidate_valid),
    .candidate_base (candidate_base),
    .candidate_step (candidate_step),
    .path_done      (path_done),
    .path_delay     (path_delay),
    .path_amplitude (path_amplitude),
    .path_scaled    (path_scaled),
    .update_done    (update_done)
  );

  // DETECTOR
  detector u_detector (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run_core),
    .scan_en       (scan_en),
    .shadow        (shadow),
    .path_done     (path_done),
    .path_delay    (path_delay),
    .path_amplitude(path_amplitude),
    .path_station  (path_station),
    .path_number   (path_number),
    .res_ready     (res_ready),
    .round_abort   (round_abort),
    .detector_busy (detector_busy),
    .res_valid     (detector_valid),
    .res_data      (res_data)
  );

  assign est_ready = ingest_ready & core_rst_n;
  assign res_valid = detector_valid & core_rst_n;

  // SCAN
  // The chains are stitched after placement, which replaces these ties.
  assign scan_out = 8'd0;

endmodule
