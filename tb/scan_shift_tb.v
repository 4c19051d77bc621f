`timescale 1ns / 1ps
module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam real    HALF   = 5.0;     // both clocks at 10 ns in shift
  localparam real    DRIVE  = 1.0;     // scan_in changes this long after the edge
  localparam integer MARGIN = 8;
  localparam integer PATTERN_BITS = 64;

  // CHAIN LIST
  // +length<i>=N and +hclk<i>=1 for a chain on hclk, both from the placement's chain report
  integer length [0:CHAINS-1];
  integer on_hclk [0:CHAINS-1];
  integer longest;
  integer chain;
  integer argument;
  reg [8*16-1:0] name;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, argument))
        argument = -1;
      length[chain] = argument;
      $sformat(name, "hclk%0d=%%d", chain);
      if (!$value$plusargs(name, argument))
        argument = 0;
      on_hclk[chain] = argument;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // CLOCKS
  reg clk;
  reg hclk;

  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    forever begin
      #(HALF);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // DEVICE UNDER TEST
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  wire         est_ready;
  wire         res_valid;
  wire [63:0]  res_data;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;

  ranging_estimator dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .est_valid  (1'b0),
    .est_ready  (est_ready),
    .est_station(2'd0),
    .est_first  (1'b0),
    .est_data   (128'd0),
    .pause      (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // STIMULUS
  // Edges are counted from 1. Zeros fill every chain up to edge flush_end, one walking
  // one goes in on the edge after it, seven zeros follow, and 0011 repeats from
  // pattern_start on. The walking one leaves the chain ahead of the pattern.
  integer flush_end;
  integer pattern_start;
  integer last_edge;

  function stimulus(input integer edge_number);
    begin
      if (edge_number == flush_end + 1)
        stimulus = 1'b1;
      else if (edge_number > pattern_start)
        stimulus = ((edge_number - pattern_start - 1) % 4) >= 2;
      else
        stimulus = 1'b0;
    end
  endfunction

  // CHECKING
  // Each stage inverts, so after edge t the chain output holds the bit taken on edge
  // t - length + 1, inverted when the length is odd.
  integer measured [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer clk_edges;
  integer hclk_edges;
  integer hclk_chain;

  reg     background [0:CHAINS-1];

  task observe(input integer index, input integer edge_number, input observed);
    reg expected;
    integer source;
    begin
      if (edge_number == flush_end)
        background[index] = observed;
      if (measured[index] < 0 && edge_number > flush_end && observed !== background[index])
        measured[index] = edge_number - flush_end;
      source = edge_number - length[index] + 1;
      if (source >= 1 && length[index] > 0) begin
        expected = stimulus(source) ^ (length[index] % 2 == 1);
        compared[index] = compared[index] + 1;
        if (observed !== expected) begin
          mismatches[index] = mismatches[index] + 1;
          if (first_mismatch[index] < 0)
            first_mismatch[index] = edge_number;
        end
      end
    end
  endtask

  // The output seen on an edge is the one left by the edge before
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (!on_hclk[chain])
        observe(chain, clk_edges - 1, scan_out[chain]);
    #(DRIVE);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (!on_hclk[chain])
        scan_in[chain] = stimulus(clk_edges + 1);
  end

  always @(posedge hclk) begin
    hclk_edges = hclk_edges + 1;
    for (hclk_chain = 0; hclk_chain < CHAINS; hclk_chain = hclk_chain + 1)
      if (on_hclk[hclk_chain])
        observe(hclk_chain, hclk_edges - 1, scan_out[hclk_chain]);
    #(DRIVE);
    for (hclk_chain = 0; hclk_chain < CHAINS; hclk_chain = hclk_chain + 1)
      if (on_hclk[hclk_chain])
        scan_in[hclk_chain] = stimulus(hclk_edges + 1);
  end

  // RESULTS
  integer failures;
  integer report;
  reg [8*16-1:0] walking;

  initial begin
    failures   = 0;
    clk_edges  = 0;
    hclk_edges = 0;
    scan_in    = 8'd0;
    for (report = 0; report < CHAINS; report = report + 1) begin
      measured[report]       = -1;
      mismatches[report]     = 0;
      first_mismatch[report] = -1;
      compared[report]       = 0;
    end
    #(0.1);
    flush_end     = longest + MARGIN;
    pattern_start = flush_end + 8;
    last_edge     = pattern_start + longest + PATTERN_BITS;
    scan_in       = {CHAINS{stimulus(1)}};

    wait (clk_edges == last_edge + 2);
    #(1.0);
    for (report = 0; report < CHAINS; report = report + 1) begin
      if (length[report] <= 0) begin
        $display("FAIL chain%0d no length given", report);
        failures = failures + 1;
      end else if (measured[report] == length[report] && mismatches[report] == 0 &&
                   compared[report] >= last_edge - length[report]) begin
        $display("PASS chain%0d %0s, %0d flops measured as listed, %0s output, %0d bits compared",
                 report, on_hclk[report] ? "hclk" : "clk", measured[report],
                 length[report] % 2 ? "inverted" : "true", compared[report]);
      end else begin
        if (measured[report] < 0)
          $sformat(walking, "not seen");
        else
          $sformat(walking, "after %0d", measured[report]);
        $display("FAIL chain%0d %0s, %0d flops listed, walking one %0s, %0d of %0d bits wrong from edge %0d",
                 report, on_hclk[report] ? "hclk" : "clk", length[report], walking,
                 mismatches[report], compared[report], first_mismatch[report]);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("scan shift: all passed");
    else
      $display("scan shift: %0d failed", failures);
    $finish;
  end

endmodule
