// Simulation model of the ICGx1 clock gate, a latch open while CLK is low and an AND.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Yosys can't read the statetable of this cell, so the model is written here. An
  // unknown CLK makes the latch unknown unless it already holds the enable.
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched = 1'bx;
  end

  assign GCLK = CLK & enable_latched;

endmodule
