// Simulation model of the NOR2xp33 gate, for RTL simulations that instantiate it.
module NOR2xp33_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A | B);

endmodule
