// Core reset synchronizer, both edges taken on clk.
module reset_synchronizer (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  // Assertion is synchronous too, so that est_ready and res_valid only change on clock edges.
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Scan capture drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
