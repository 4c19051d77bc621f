// Simulation model of fakeram_256x128: single port, a write replaces the word.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // A read returns the old word, also in a write cycle, and a cycle without chip
  // enable leaves X on the outputs, as the kit's view does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
