// AHB-Lite register file holding the round configuration and the start request.
module register_file (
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

  // CONFIGURATION
  output wire [459:0] cfg,

  // CORE CROSSING
  output wire         start_req,
  input  wire         start_ack,
  input  wire         core_reset
);

  // WORD ADDRESSES
  localparam [9:0] WORD_CONTROL   = 10'd0;
  localparam [9:0] WORD_STATUS    = 10'd1;
  localparam [9:0] WORD_MASK      = 10'd2;
  localparam [9:0] WORD_THRESHOLD = 10'd3;

  // SYNCHRONIZERS
  // Neither has a reset. The acknowledge must keep BUSY high through a fabric reset
  // while the core still holds it, so that a START cannot be taken twice or lost.
  wire ack_sync;
  wire core_reset_sync;

  synchronizer_noreset u_ack_sync (
    .clk     (hclk),
    .async_in(start_ack),
    .sync_out(ack_sync)
  );

  synchronizer_noreset u_core_reset_sync (
    .clk     (hclk),
    .async_in(core_reset),
    .sync_out(core_reset_sync)
  );

  // STATE
  reg         data_valid;    // transfer in its data phase, no error
  reg         data_write;
  reg [9:0]   data_word;
  reg         data_busy;     // BUSY when the address phase was taken
  reg         error_first;
  reg         error_second;
  reg         request;
  reg         reset_seen;
  reg [7:0]   rounds;

  reg [3:0]   mask;
  reg [31:0]  threshold;
  reg [39:0]  windows;       // station s in bits 10s+9..10s
  reg [383:0] couplings;     // entry e in bits 32e+31..32e

  // DATA PHASE
  wire write_phase = data_valid & data_write;
  wire read_phase  = data_valid & ~data_write;

  // START is judged on hwdata, which only arrives in the data phase. A refused START
  // therefore drives the first ERROR cycle straight from hwdata[0].
  wire control_write  = write_phase & (data_word == WORD_CONTROL);
  wire start_refused  = control_write & data_busy & hwdata[0];
  wire start_accepted = control_write & ~data_busy & hwdata[0];
  wire status_write   = write_phase & (data_word == WORD_STATUS);

  wire busy = request | ack_sync;

  // ADDRESS PHASE
  wire [9:0] word = haddr[11:2];
  wire       take = hsel & hready & htrans[1];
  wire       bad_format = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  reg config_word;

  always @(*) begin
    config_word = 1'b0;
    if (word == WORD_MASK)
      config_word = 1'b1;
    if (word == WORD_THRESHOLD)
      config_word = 1'b1;
    if (word[9:2] == 8'd1)
      config_word = 1'b1;
    if ((word[9:4] == 6'd1) && (word[3:2] != word[1:0]))
      config_word = 1'b1;
  end

  // A START in its data phase makes the next transfer see BUSY already.
  wire busy_ahead   = busy | start_accepted;
  wire config_busy  = hwrite & config_word & busy_ahead;
  wire take_error   = take & (bad_format | config_busy);
  wire take_good    = take & ~bad_format & ~config_busy;

  // BUS STATE
  always @(posedge hclk) begin
    if (!hresetn) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_word    <= 10'd0;
      data_busy    <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid   <= take_good;
      error_first  <= take_error;
      error_second <= error_first | start_refused;
      if (take) begin
        data_write <= hwrite;
        data_word  <= word;
        data_busy  <= busy_ahead;
      end
    end
  end

  assign hreadyout = ~(error_first | start_refused);
  assign hresp     = error_first | error_second | start_refused;

  // START HANDSHAKE
  always @(posedge hclk) begin
    if (!hresetn)
      request <= 1'b0;
    else if (ack_sync)
      request <= 1'b0;
    else if (start_accepted)
      request <= 1'b1;
  end

  assign start_req = request;

  // STATUS
  always @(posedge hclk) begin
    if (!hresetn)
      rounds <= 8'd0;
    else if (start_accepted)
      rounds <= rounds + 8'd1;
  end

  // The core reset wins over a write-one-to-clear in the same cycle, and over hresetn.
  always @(posedge hclk) begin
    if (core_reset_sync)
      reset_seen <= 1'b1;
    else if (!hresetn)
      reset_seen <= 1'b0;
    else if (status_write & hwdata[2])
      reset_seen <= 1'b0;
  end

  // CONFIGURATION REGISTERS
  // Cleared only when both resets are seen, so a fabric reset alone keeps them.
  wire config_reset = ~hresetn & core_reset_sync;
  wire config_write = write_phase & hresetn;

  // Entry of COUPLING_s_o, s = data_word[3:2] and o = data_word[1:0]
  wire       coupling_word  = (data_word[9:4] == 6'd1) & (data_word[3:2] != data_word[1:0]);
  wire       other_below    = (data_word[1:0] < data_word[3:2]);
  wire [1:0] coupling_other = other_below ? data_word[1:0] : data_word[1:0] - 2'd1;
  wire [3:0] coupling_entry = 4'd3 * {2'd0, data_word[3:2]} + {2'd0, coupling_other};

  always @(posedge hclk) begin
    if (config_reset) begin
      mask      <= 4'd0;
      threshold <= 32'd0;
      windows   <= 40'd0;
      couplings <= 384'd0;
    end else if (config_write) begin
      if (data_word == WORD_MASK)
        mask <= hwdata[3:0];
      if (data_word == WORD_THRESHOLD)
        threshold <= hwdata;
      if (data_word[9:2] == 8'd1)
        windows[10 * data_word[1:0] +: 10] <= hwdata[9:0];
      if (coupling_word)
        couplings[32 * coupling_entry +: 32] <= hwdata;
    end
  end

  assign cfg = {couplings, windows, threshold, mask};

  // READ DATA
  reg [31:0] read_word;

  always @(*) begin
    read_word = 32'd0;
    if (data_word == WORD_STATUS)
      read_word = {16'd0, rounds, 5'd0, reset_seen, core_reset_sync, busy};
    if (data_word == WORD_MASK)
      read_word = {28'd0, mask};
    if (data_word == WORD_THRESHOLD)
      read_word = threshold;
    if (data_word[9:2] == 8'd1)
      read_word = {22'd0, windows[10 * data_word[1:0] +: 10]};
    if (coupling_word)
      read_word = couplings[32 * coupling_entry +: 32];
  end

  assign hrdata = read_phase ? read_word : 32'd0;

endmodule
