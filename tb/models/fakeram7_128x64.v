// Simulation model of fakeram7_128x64: single port, a write replaces the word.
module fakeram7_128x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [6:0]   addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:127];

  // A read returns the old word, also in a write cycle, and a cycle without chip
  // enable leaves X on the outputs, as the kit's view does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

`ifdef SRAM_ACCESS_CHECKS
  // ACCESS CHECKS
  int slot;

  initial slot = sram_access::slot_of($sformatf("%m"));

  always @(posedge clk)
    if (ce_in)
      sram_access::access(slot, we_in, int'(addr_in));
`endif

endmodule
