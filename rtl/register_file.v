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
  output wire [461:0] cfg,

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
  localparam [9:0] WORD_PATHS     = 10'd8;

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

  // FABRIC RESET
  // hresetn may be asserted asynchronously and is released synchronously. Its assertion
  // reaches the bus state through a two-flop synchronizer, so that no flop that feeds the
  // configuration samples the pin while it can change near an edge: the bus state is
  // cleared from the third hclk edge that samples hresetn low. Its release acts at once,
  // on the first hclk edge that samples it high, where the pin meets the bus inputs'
  // timing. While the synchronizer output is high the pin has no effect on the bus state,
  // and the configuration registers see only the synchronizer output.
  wire fabric_reset_sync_n;

  synchronizer_noreset u_fabric_reset_sync (
    .clk     (hclk),
    .async_in(hresetn),
    .sync_out(fabric_reset_sync_n)
  );

  // One kit gate joins the pin to the synchronizer output, so that the masking cannot be
  // restructured into a gate that glitches. Apart from it the pin reaches only the
  // synchronizer and the two response flops below.
  wire bus_reset;

  NOR2xp33_ASAP7_75t_L u_bus_reset (
    .A(hresetn),
    .B(fabric_reset_sync_n),
    .Y(bus_reset)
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
  reg [1:0]   paths;         // paths searched for each station, minus one

  // DATA PHASE
  wire write_phase = data_valid & data_write;
  wire read_phase  = data_valid & ~data_write;

  // A CONTROL write while BUSY is refused in its address phase, whatever its data, so that
  // no response depends on hwdata within the cycle.
  wire control_write  = write_phase & (data_word == WORD_CONTROL);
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
    if (word == WORD_CONTROL)
      config_word = 1'b1;
    if (word == WORD_MASK)
      config_word = 1'b1;
    if (word == WORD_THRESHOLD)
      config_word = 1'b1;
    if (word == WORD_PATHS)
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
    if (bus_reset) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word  <= 10'd0;
      data_busy  <= 1'b0;
    end else begin
      data_valid <= take_good;
      if (take) begin
        data_write <= hwrite;
        data_word  <= word;
        data_busy  <= busy_ahead;
      end
    end
  end

  // RESPONSE
  // AHB-Lite wants a slave in reset to show OKAY, so the two response flops are cleared
  // from the first edge that samples hresetn low, straight from the pin. They drive only
  // hreadyout and hresp, so a fall of the pin near an edge can upset no more than the
  // response seen by a master that is itself in reset.
  always @(posedge hclk) begin
    if (!hresetn) begin
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first  <= take_error;
      error_second <= error_first;
    end
  end

  assign hreadyout = ~error_first;
  assign hresp     = error_first | error_second;

  // START HANDSHAKE
  always @(posedge hclk) begin
    if (bus_reset)
      request <= 1'b0;
    else if (ack_sync)
      request <= 1'b0;
    else if (start_accepted)
      request <= 1'b1;
  end

  assign start_req = request;

  // STATUS
  always @(posedge hclk) begin
    if (bus_reset)
      rounds <= 8'd0;
    else if (start_accepted)
      rounds <= rounds + 8'd1;
  end

  // The core reset wins over a write-one-to-clear in the same cycle, and over hresetn.
  always @(posedge hclk) begin
    if (core_reset_sync)
      reset_seen <= 1'b1;
    else if (bus_reset)
      reset_seen <= 1'b0;
    else if (status_write & hwdata[2])
      reset_seen <= 1'b0;
  end

  // CONFIGURATION REGISTERS
  // Cleared only when both resets are seen through their synchronizers, so a fabric reset
  // alone keeps them. A write whose data phase ends on an edge of the clear is still
  // applied, and the clear acts again on the next edge while both resets last; this lets
  // a write in the first cycle after the fabric reset ends stand while the core reset is
  // still seen. Neither the enable nor the clear depends on the hresetn pin.
  wire config_reset = ~fabric_reset_sync_n & core_reset_sync;
  wire config_write = write_phase;

  // Entry of COUPLING_s_o, s = data_word[3:2] and o = data_word[1:0]
  wire       coupling_word  = (data_word[9:4] == 6'd1) & (data_word[3:2] != data_word[1:0]);
  wire       other_below    = (data_word[1:0] < data_word[3:2]);
  wire [1:0] coupling_other = other_below ? data_word[1:0] : data_word[1:0] - 2'd1;
  wire [3:0] coupling_entry = 4'd3 * {2'd0, data_word[3:2]} + {2'd0, coupling_other};

  integer station;
  integer entry;

  always @(posedge hclk) begin
    if (config_reset) begin
      mask      <= 4'd0;
      threshold <= 32'd0;
      windows   <= 40'd0;
      couplings <= 384'd0;
      paths     <= 2'd3;
    end
    if (config_write) begin
      if (data_word == WORD_MASK)
        mask <= hwdata[3:0];
      if (data_word == WORD_THRESHOLD)
        threshold <= hwdata;
      if (data_word == WORD_PATHS)
        paths <= hwdata[1:0];
      for (station = 0; station < 4; station = station + 1) begin
        if ((data_word[9:2] == 8'd1) && (data_word[1:0] == station))
          windows[10 * station +: 10] <= hwdata[9:0];
      end
      for (entry = 0; entry < 12; entry = entry + 1) begin
        if (coupling_word && (coupling_entry == entry))
          couplings[32 * entry +: 32] <= hwdata;
      end
    end
  end

  assign cfg = {paths, couplings, windows, threshold, mask};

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
    if (data_word == WORD_PATHS)
      read_word = {30'd0, paths};
    if (data_word[9:2] == 8'd1)
      read_word = {22'd0, windows[10 * data_word[1:0] +: 10]};
    if (coupling_word)
      read_word = couplings[32 * coupling_entry +: 32];
  end

  assign hrdata = read_phase ? read_word : 32'd0;

endmodule
