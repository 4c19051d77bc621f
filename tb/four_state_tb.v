`timescale 1ns / 1ps
module four_state_tb;

  // CLOCKS
  localparam real CLK_HALF  = 0.4464285;
  localparam real HCLK_HALF = 1.25;
  localparam real DRIVE     = 0.1;     // inputs change this long after their clock edge

  reg clk;
  reg hclk;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.37);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  reg          rst_n;
  reg          hresetn;
  reg          hsel;
  reg  [11:0]  haddr;
  reg  [1:0]   htrans;
  reg          hwrite;
  reg  [2:0]   hsize;
  reg  [31:0]  hwdata;
  reg          hready;
  wire         est_ready;
  wire         res_valid;
  wire [63:0]  res_data;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire [7:0]   scan_out;

  ranging_estimator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .est_valid  (1'b0),
    .est_ready  (est_ready),
    .est_station(2'd0),
    .est_first  (1'b0),
    .est_data   (128'd0),
    .pause      (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // OUTPUT SAMPLING
  // The core outputs are judged from the third clk edge after rst_n falls and the bus
  // outputs from the second hclk edge after hresetn falls, both at time 0.
  integer clk_edges;
  integer hclk_edges;
  integer core_unknown;
  integer core_active;
  integer bus_unknown;
  integer first_core_unknown;
  integer first_bus_unknown;

  initial begin
    clk_edges          = 0;
    hclk_edges         = 0;
    core_unknown       = 0;
    core_active        = 0;
    bus_unknown        = 0;
    first_core_unknown = -1;
    first_bus_unknown  = -1;
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges >= 3) begin
      if ((^{est_ready, res_valid}) === 1'bx) begin
        core_unknown = core_unknown + 1;
        if (first_core_unknown < 0)
          first_core_unknown = clk_edges;
      end else if (!rst_n && (est_ready || res_valid)) begin
        core_active = core_active + 1;
      end
    end
  end

  always @(posedge hclk) begin
    hclk_edges = hclk_edges + 1;
    if (hclk_edges >= 2 && (^{hreadyout, hresp}) === 1'bx) begin
      bus_unknown = bus_unknown + 1;
      if (first_bus_unknown < 0)
        first_bus_unknown = hclk_edges;
    end
  end

  // BUS READ
  reg [31:0] read_data;
  reg        read_okay;
  integer    wait_states;

  task read_word(input [11:0] address);
    begin
      @(posedge hclk);
      #(DRIVE);
      hsel   = 1'b1;
      haddr  = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize  = 3'b010;
      @(posedge hclk);
      #(DRIVE);
      hsel   = 1'b0;
      htrans = 2'b00;
      @(posedge hclk);
      wait_states = 0;
      while (hreadyout === 1'b0 && wait_states < 16) begin
        wait_states = wait_states + 1;
        @(posedge hclk);
      end
      read_data = hrdata;
      read_okay = (hreadyout === 1'b1) && (hresp === 1'b0);
    end
  endtask

  // RESULTS
  integer failures;

  task verdict(input passed, input [8*24-1:0] name, input [8*100-1:0] detail);
    begin
      if (passed) begin
        $display("PASS %0s %0s", name, detail);
      end else begin
        $display("FAIL %0s %0s", name, detail);
        failures = failures + 1;
      end
    end
  endtask

  // SEQUENCE
  // Both resets are applied together from time 0 for their minimum lengths, 16 clk
  // cycles and 5 hclk cycles, while every flop still holds X.
  reg [31:0] first_status;
  reg        first_okay;
`ifdef PATHS_REGISTER
  reg [31:0] paths_data;
  reg        paths_okay;
`endif

  initial begin
    failures = 0;
    rst_n    = 1'b0;
    hresetn  = 1'b0;
    hsel     = 1'b0;
    haddr    = 12'd0;
    htrans   = 2'b00;
    hwrite   = 1'b0;
    hsize    = 3'b010;
    hwdata   = 32'd0;
    hready   = 1'b1;

    fork
      begin
        repeat (5) @(posedge hclk);
        #(DRIVE);
        hresetn = 1'b1;
      end
      begin
        #(16.0 * 2.0 * CLK_HALF);
        rst_n = 1'b1;
      end
    join

    repeat (4) @(posedge hclk);
    read_word(12'h004);
    first_status = read_data;
    first_okay   = read_okay;
`ifdef PATHS_REGISTER
    // Release 1.2: PATHS (0x020) resets to 3 in the bus reset, from X in every flop.
    read_word(12'h020);
    paths_data = read_data;
    paths_okay = read_okay;
`endif
    repeat (300) @(posedge clk);
    read_word(12'h004);

    verdict(core_unknown == 0, "core_outputs_known",
            core_unknown == 0 ? "est_ready and res_valid known from clk edge 3"
                              : "est_ready or res_valid X or Z");
    if (core_unknown != 0)
      $display("     first unknown at clk edge %0d, %0d edges in all", first_core_unknown,
               core_unknown);
    verdict(core_active == 0, "core_outputs_in_reset", "est_ready and res_valid low in the core reset");
    verdict(bus_unknown == 0, "bus_outputs_known",
            bus_unknown == 0 ? "hreadyout and hresp known from hclk edge 2"
                             : "hreadyout or hresp X or Z");
    if (bus_unknown != 0)
      $display("     first unknown at hclk edge %0d, %0d edges in all", first_bus_unknown,
               bus_unknown);
    verdict(first_okay && (^first_status) !== 1'bx && first_status[0] === 1'b0, "status_after_reset",
            "STATUS read OKAY, every bit known, BUSY low");
    $display("     STATUS %h after the resets, %h %0d clk cycles later", first_status, read_data,
             300);
    verdict(read_okay && (^read_data) !== 1'bx && read_data[1:0] === 2'b00, "status_later",
            "STATUS read OKAY, every bit known, BUSY and CORE_RESET low");
`ifdef PATHS_REGISTER
    verdict(paths_okay && paths_data === 32'h0000_0003, "paths_after_reset",
            "PATHS read OKAY as 3 after the resets, every bit known");
    $display("     PATHS %h after the resets", paths_data);
`endif
    $display("     %0d clk and %0d hclk edges, res_data %0s, hrdata %0s, scan_out %0s",
             clk_edges, hclk_edges, (^res_data) === 1'bx ? "has X" : "known",
             (^hrdata) === 1'bx ? "has X" : "known", (^scan_out) === 1'bx ? "has X" : "known");
    if (failures == 0)
      $display("four-state check: all passed");
    else
      $display("four-state check: %0d failed", failures);
    $finish;
  end

endmodule
