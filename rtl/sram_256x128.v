// Wrapper of the fakeram_256x128 macro with request, capture and pause hold registers.
module sram_256x128 (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             run,
  input  wire             scan_en,
  input  wire             ce,
  input  wire             we,
  input  wire [7:0]       addr,
  input  wire [127:0]     wdata,
  output wire [127:0]     rdata
);

  // CLOCK GATES
  wire request_clk;
  wire data_clk;
  wire capture_clk;
  reg  read_pending;
  reg  hold_valid;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (run & ce),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (run & (read_pending | hold_valid)),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // REQUEST REGISTER
  reg             request_ce;
  reg             request_we;
  reg [7:0]       request_addr;
  reg [127:0]     request_wdata;

  always @(posedge request_clk) begin
    if (!rst_n) begin
      request_ce <= 1'b0;
      request_we <= 1'b0;
    end else begin
      request_ce <= ce;
      request_we <= we;
    end
  end

  always @(posedge data_clk) begin
    request_addr  <= addr;
    request_wdata <= wdata;
  end

  // MACRO
  wire             macro_ce = request_ce & run & rst_n;
  wire [127:0]     macro_rdata;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (request_we),
    .addr_in(request_addr),
    .wd_in  (request_wdata),
    .rd_out (macro_rdata)
  );

  // PAUSE HOLD
  // These run on the free clock. A read that completes on a freeze edge is parked here
  // and handed to the capture register on the first edge after the pause.
  reg [127:0]     hold_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      hold_valid   <= 1'b0;
    end else begin
      read_pending <= macro_ce & ~request_we;
      if (read_pending & ~run)
        hold_valid <= 1'b1;
      else if (run)
        hold_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_pending & ~run)
      hold_word <= macro_rdata;
  end

  // READ CAPTURE
  reg [127:0]     capture_word;

  always @(posedge capture_clk) begin
    if (read_pending)
      capture_word <= macro_rdata;
    else
      capture_word <= hold_word;
  end

  assign rdata = capture_word;

endmodule
