module pause_freeze_dump;

  ranging_estimator_tb u_bench ();

  // PORTS SEEN BY THE CHECK
  wire clk   = u_bench.clk;
  wire pause = u_bench.pause;
  wire rst_n = u_bench.rst_n;

  // DUMP WINDOW
  // The probes follow the flops only from the rise of pause to the sixth edge after the
  // last one that samples it high, and hold their value otherwise, so the dump stays
  // small. pause changes after the clock edge, so it is seen here as the DUT samples it.
  reg [2:0] tail;

  initial tail = 3'd0;

  always @(posedge clk) begin
    if (pause)
      tail <= 3'd6;
    else if (tail != 3'd0)
      tail <= tail - 3'd1;
  end

  wire window = pause | (tail != 3'd0);

  // FLOP PROBES
  `include "flop_probes.vh"

  reg [8*512-1:0] dump_file;

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "pause_freeze.vcd";
    $dumpfile(dump_file);
    $dumpvars(1, pause_freeze_dump);
  end

endmodule
