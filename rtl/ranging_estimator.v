// Uplink ranging timing estimator, top level.
module ranging_estimator #(
  parameter LANES = 8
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

  // Placeholder outputs until the units are connected
  assign est_ready = 1'b0;
  assign res_valid = 1'b0;
  assign res_data  = 64'd0;
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;
  assign hrdata    = 32'd0;
  assign scan_out  = 8'd0;

endmodule
