`timescale 1ns / 1ps
module cell_models_tb;

  reg clk;
  reg d;
  reg scan_enable;
  reg scan_in;
  reg enable;
  reg a;
  reg b;
  reg c;
  integer failures;

  wire flop_qn;
  wire scan_qn;
  wire gated_clk;
  wire gated_clk_slvt_buffered;
  wire majority;
  wire and_or;
  wire xnor_out;

  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(flop_qn));
  SDFHx1_ASAP7_75t_L u_scan_flop (.CLK(clk), .D(d), .SE(scan_enable), .SI(scan_in), .QN(scan_qn));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated_clk));
  MAJx2_ASAP7_75t_SL u_majority (.A(a), .B(b), .C(c), .Y(majority));
  AO21x1_ASAP7_75t_L u_and_or (.A1(a), .A2(b), .B(c), .Y(and_or));
  XNOR2x2_ASAP7_75t_L u_xnor (.A(a), .B(b), .Y(xnor_out));

  task verdict(input passed, input [8*40-1:0] name, input [8*60-1:0] detail);
    begin
      if (passed) begin
        $display("PASS %0s %0s", name, detail);
      end else begin
        $display("FAIL %0s %0s", name, detail);
        failures = failures + 1;
      end
    end
  endtask

  // FLOPS
  reg flop_ok;
  reg scan_ok;

  task check_flops;
    begin
      flop_ok = (flop_qn === 1'bx);
      scan_ok = (scan_qn === 1'bx);
      d = 1'b1;
      scan_enable = 1'b0;
      scan_in = 1'b0;
      #1 clk = 1'b1;
      #1 flop_ok = flop_ok & (flop_qn === 1'b0);
      scan_ok = scan_ok & (scan_qn === 1'b0);
      d = 1'b0;
      #1 flop_ok = flop_ok & (flop_qn === 1'b0);
      clk = 1'b0;
      #1 clk = 1'b1;
      #1 flop_ok = flop_ok & (flop_qn === 1'b1);
      scan_ok = scan_ok & (scan_qn === 1'b1);
      clk = 1'b0;
      scan_enable = 1'b1;
      scan_in = 1'b1;
      #1 clk = 1'b1;
      #1 scan_ok = scan_ok & (scan_qn === 1'b0);
      clk = 1'b0;
      scan_in = 1'b0;
      d = 1'b1;
      #1 clk = 1'b1;
      #1 scan_ok = scan_ok & (scan_qn === 1'b1);
      clk = 1'b0;
      scan_enable = 1'b0;
      #1;
      verdict(flop_ok, "cell_dffhqn", "starts X, QN = !D on the rising edge, holds otherwise");
      verdict(scan_ok, "cell_sdfh", "QN = !D with SE low and !SI with SE high");
    end
  endtask

  // CLOCK GATE
  reg gate_ok;
  integer pulses;

  always @(posedge gated_clk)
    pulses = pulses + 1;

  task check_clock_gate;
    begin
      gate_ok = 1'b1;
      pulses = 0;
      enable = 1'b0;
      scan_enable = 1'b0;
      clk = 1'b0;
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      #1 gate_ok = gate_ok & (pulses == 0) & (gated_clk === 1'b0);
      enable = 1'b1;
      #1 clk = 1'b1;
      #1 gate_ok = gate_ok & (pulses == 1) & (gated_clk === 1'b1);
      // An enable that falls while CLK is high must not cut the pulse short
      enable = 1'b0;
      #1 gate_ok = gate_ok & (gated_clk === 1'b1);
      clk = 1'b0;
      #1 clk = 1'b1;
      #1 gate_ok = gate_ok & (pulses == 1) & (gated_clk === 1'b0);
      // Nor may an enable that rises while CLK is high start one
      enable = 1'b1;
      #1 gate_ok = gate_ok & (gated_clk === 1'b0);
      clk = 1'b0;
      enable = 1'b0;
      scan_enable = 1'b1;
      #1 clk = 1'b1;
      #1 gate_ok = gate_ok & (pulses == 2);
      clk = 1'b0;
      scan_enable = 1'b0;
      #1;
      verdict(gate_ok, "cell_icg", "latch open while CLK is low, ENA or SE, no glitch");
    end
  endtask

  // COMBINATIONAL CELLS
  reg logic_ok;
  integer pattern;

  task check_logic;
    begin
      logic_ok = 1'b1;
      for (pattern = 0; pattern < 8; pattern = pattern + 1) begin
        {a, b, c} = pattern;
        #1;
        logic_ok = logic_ok & (majority === ((a & b) | (a & c) | (b & c)));
        logic_ok = logic_ok & (and_or === ((a & b) | c));
        logic_ok = logic_ok & (xnor_out === ~(a ^ b));
      end
      {a, b, c} = 3'b0x0;
      #1 logic_ok = logic_ok & (and_or === 1'b0) & (xnor_out === 1'bx);
      verdict(logic_ok, "cell_logic", "MAJx2, AO21x1 and XNOR2x2 truth tables, X propagation");
    end
  endtask

  initial begin
    failures = 0;
    clk = 1'b0;
    enable = 1'b0;
    {a, b, c} = 3'b000;
    check_flops;
    check_clock_gate;
    check_logic;
    if (failures == 0)
      $display("cell models: all passed");
    else
      $display("cell models: %0d failed", failures);
    $finish;
  end

endmodule
