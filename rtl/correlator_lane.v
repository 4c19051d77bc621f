// Correlator lane that correlates the broadcast tones against its own candidate delay.
module correlator_lane #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run,
  input  wire        scan_en,

  // TONE REGISTER
  input  wire        tone_valid,
  input  wire        tone_first,
  input  wire        tone_gap,
  input  wire        tone_last,
  input  wire [15:0] tone_i,
  input  wire [15:0] tone_q,

  // DELAY CHAIN
  input  wire        dly_shift,
  input  wire [15:0] dly_in,
  output wire [15:0] dly_out,

  // RESULT CHAIN
  input  wire        chain_shift,
  input  wire [47:0] chain_in,
  output wire [47:0] chain_out,
  output wire        result_ready
);

  localparam WIDTH = 26;

  // -2^16 for each of the ten partial product rows, at their weights 4^j
  localparam [WIDTH-1:0] SIGN_OFFSET = 26'd0 - 26'h2aa0000;

  // ARITHMETIC HELPERS

  // Radix-4 Booth digits of a table magnitude, {neg[4:0], two[4:0], one[4:0]}. The sign
  // of the phasor component is folded into every neg bit, so no negation adder is needed.
  function [14:0] booth_digits;
    input [8:0] magnitude;
    input       negative;
    reg   [10:0] bits;
    integer      j;
    begin
      bits = {1'b0, magnitude, 1'b0};
      for (j = 0; j < 5; j = j + 1) begin
        booth_digits[j]      = bits[2*j+1] ^ bits[2*j];
        booth_digits[5 + j]  = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
        booth_digits[10 + j] = bits[2*j+2] ^ negative;
      end
    end
  endfunction

  // One partial product row without its +1 for a negative digit. The sign bit is
  // inverted in place of a sign extension, and SIGN_OFFSET below makes up for it.
  function [WIDTH-1:0] booth_row;
    input [15:0] x;
    input        one;
    input        two;
    input        neg;
    reg   [16:0] pick;
    begin
      pick      = ({17{one}} & {x[15], x}) | ({17{two}} & {x, 1'b0});
      pick      = pick ^ {17{neg}};
      booth_row = {{(WIDTH-17){1'b0}}, ~pick[16], pick[15:0]};
    end
  endfunction

  // Full adder row, {carry, sum}
  function [2*WIDTH-1:0] add3;
    input [WIDTH-1:0] x;
    input [WIDTH-1:0] y;
    input [WIDTH-1:0] z;
    begin
      add3[WIDTH-1:0]       = x ^ y ^ z;
      add3[2*WIDTH-1:WIDTH] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end
  endfunction

  // a * da + b * db in carry-save form {carry, sum}, twelve rows in five adder levels
  function [2*WIDTH-1:0] dot_carry_save;
    input [15:0] a;
    input [14:0] da;
    input [15:0] b;
    input [14:0] db;
    reg   [WIDTH-1:0] r0, r1, r2, r3, r4, r5, r6, r7, r8, r9, r10, r11;
    reg   [WIDTH-1:0] s1a, c1a, s1b, c1b, s1c, c1c, s1d, c1d;
    reg   [WIDTH-1:0] s2a, c2a, s2b, c2b, s3a, c3a, s3b, c3b;
    reg   [WIDTH-1:0] s4, c4, s5, c5;
    begin
      r0  = booth_row(a, da[0], da[5], da[10]);
      r1  = booth_row(a, da[1], da[6], da[11]) << 2;
      r2  = booth_row(a, da[2], da[7], da[12]) << 4;
      r3  = booth_row(a, da[3], da[8], da[13]) << 6;
      r4  = booth_row(a, da[4], da[9], da[14]) << 8;
      r5  = booth_row(b, db[0], db[5], db[10]);
      r6  = booth_row(b, db[1], db[6], db[11]) << 2;
      r7  = booth_row(b, db[2], db[7], db[12]) << 4;
      r8  = booth_row(b, db[3], db[8], db[13]) << 6;
      r9  = booth_row(b, db[4], db[9], db[14]) << 8;
      r10 = SIGN_OFFSET | {{(WIDTH-9){1'b0}}, da[14], 1'b0, da[13], 1'b0, da[12], 1'b0, da[11], 1'b0, da[10]};
      r11 = {{(WIDTH-9){1'b0}}, db[14], 1'b0, db[13], 1'b0, db[12], 1'b0, db[11], 1'b0, db[10]};

      {c1a, s1a} = add3(r0, r1, r2);
      {c1b, s1b} = add3(r3, r4, r5);
      {c1c, s1c} = add3(r6, r7, r8);
      {c1d, s1d} = add3(r9, r10, r11);

      {c2a, s2a} = add3(s1a, c1a, s1b);
      {c2b, s2b} = add3(c1b, s1c, c1c);

      {c3a, s3a} = add3(s2a, c2a, s2b);
      {c3b, s3b} = add3(c2b, s1d, c1d);

      {c4, s4} = add3(s3a, c3a, s3b);

      {c5, s5} = add3(s4, c4, c3b);

      dot_carry_save = {c5, s5};
    end
  endfunction

  // CLOCK GATES
  reg        in_valid;
  reg        stage1_valid;
  reg        stage2_valid;
  reg        stage3_valid;
  reg        stage4_valid;
  reg        sum_done;
  reg  [1:0] shift_seen;

  wire control_clk;
  wire input_clk;
  wire delay_clk;
  wire prepare_clk;
  wire phase_clk;
  wire table_clk;
  wire product_clk;
  wire sum_clk;
  wire accumulate_clk;
  wire chain_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (run & tone_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (run & dly_shift),
    .test_enable(scan_en),
    .gated_clk  (delay_clk)
  );

  clock_gate u_prepare_gate (
    .clk        (clk),
    .enable     (run & (|shift_seen)),
    .test_enable(scan_en),
    .gated_clk  (prepare_clk)
  );

  clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (run & in_valid),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  clock_gate u_table_gate (
    .clk        (clk),
    .enable     (run & stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (run & stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (run & stage3_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (run & stage4_valid),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (run & (sum_done | chain_shift)),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  // PIPELINE CONTROL
  reg in_first;
  reg in_gap;
  reg in_last;
  reg stage1_last;
  reg stage2_last;
  reg stage3_last;
  reg stage4_last;
  reg stage1_first;
  reg stage2_first;
  reg stage3_first;
  reg stage4_first;

  always @(posedge control_clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_first     <= 1'b0;
      in_gap       <= 1'b0;
      in_last      <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage2_first <= 1'b0;
      stage3_first <= 1'b0;
      stage4_first <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_last  <= 1'b0;
      stage3_last  <= 1'b0;
      stage4_last  <= 1'b0;
      sum_done     <= 1'b0;
      shift_seen   <= 2'b00;
    end else begin
      in_valid     <= tone_valid;
      in_first     <= tone_first;
      in_gap       <= tone_gap;
      in_last      <= tone_last;
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage1_first <= in_first;
      stage2_first <= stage1_first;
      stage3_first <= stage2_first;
      stage4_first <= stage3_first;
      stage1_last  <= in_last;
      stage2_last  <= stage1_last;
      stage3_last  <= stage2_last;
      stage4_last  <= stage3_last;
      sum_done     <= stage4_valid & stage4_last;
      shift_seen   <= {shift_seen[0], dly_shift};
    end
  end

  // LANE INPUT REGISTER
  reg signed [15:0] in_i;
  reg signed [15:0] in_q;

  always @(posedge input_clk) begin
    in_i <= tone_i;
    in_q <= tone_q;
  end

  // DELAY CHAIN
  reg [15:0] pending_delay;

  always @(posedge delay_clk) begin
    pending_delay <= dly_in;
  end

  assign dly_out = pending_delay;

  // PHASE PREPARATION
  // -500 * d is formed as 12 * d - 512 * d over two edges. The register is only correct
  // from the second edge after the last shift, which the chain protocol leaves room for.
  reg [15:0] twelve_delay;
  reg [15:0] six_delay;
  reg [15:0] start_phase;

  always @(posedge prepare_clk) begin
    twelve_delay <= (pending_delay << 3) + (pending_delay << 2);
    six_delay    <= (pending_delay << 2) + (pending_delay << 1);
    start_phase  <= twelve_delay - (pending_delay << 9);
  end

  // PHASE GENERATOR
  reg        [15:0] pass_step;
  reg        [15:0] pass_gap_step;
  reg        [15:0] phase;
  reg signed [15:0] stage1_i;
  reg signed [15:0] stage1_q;

  always @(posedge phase_clk) begin
    if (in_first) begin
      pass_step     <= pending_delay;
      pass_gap_step <= six_delay;
      phase         <= start_phase;
    end else if (in_gap) begin
      phase         <= phase + pass_gap_step;
    end else begin
      phase         <= phase + pass_step;
    end
    stage1_i <= in_i;
    stage1_q <= in_q;
  end

  // QUARTER-WAVE TABLE
  wire [1:0] quadrant = phase[15:14];
  wire [7:0] index    = phase[13:6];
  wire [8:0] rising;
  wire [8:0] falling;

  quarter_wave_table u_rising_table (
    .index(index),
    .value(rising)
  );

  quarter_wave_table u_falling_table (
    .index(~index),
    .value(falling)
  );

  wire [8:0] cosine_magnitude = quadrant[0] ? rising : falling;
  wire [8:0] sine_magnitude   = quadrant[0] ? falling : rising;
  wire       cosine_negative  = quadrant[1] ^ quadrant[0];
  wire       sine_negative    = quadrant[1];

  reg [14:0] cosine_digits;
  reg [14:0] sine_digits;
  reg [15:0] stage2_i;
  reg [15:0] stage2_q;

  always @(posedge table_clk) begin
    cosine_digits <= booth_digits(cosine_magnitude, cosine_negative);
    sine_digits   <= booth_digits(sine_magnitude, sine_negative);
    stage2_i      <= stage1_i;
    stage2_q      <= stage1_q;
  end

  // COMPLEX MULTIPLY, CARRY-SAVE HALF
  // re = xi * c - xq * s, with -s taken as the digits of s with every neg bit flipped
  wire [14:0] minus_sine_digits = {~sine_digits[14:10], sine_digits[9:0]};
  wire [2*WIDTH-1:0] real_rows = dot_carry_save(stage2_i, cosine_digits, stage2_q, minus_sine_digits);
  wire [2*WIDTH-1:0] imag_rows = dot_carry_save(stage2_i, sine_digits, stage2_q, cosine_digits);

  reg [WIDTH-1:0] real_sum;
  reg [WIDTH-1:1] real_carry;
  reg [WIDTH-1:0] imag_sum;
  reg [WIDTH-1:1] imag_carry;

  always @(posedge product_clk) begin
    real_sum   <= real_rows[WIDTH-1:0];
    real_carry <= real_rows[2*WIDTH-1:WIDTH+1];
    imag_sum   <= imag_rows[WIDTH-1:0];
    imag_carry <= imag_rows[2*WIDTH-1:WIDTH+1];
  end

  // COMPLEX MULTIPLY, FINAL ADD
  wire [WIDTH-1:0] real_product = real_sum + {real_carry, 1'b0};
  wire [WIDTH-1:0] imag_product = imag_sum + {imag_carry, 1'b0};

  reg signed [16:0] stage4_re;
  reg signed [16:0] stage4_im;

  always @(posedge sum_clk) begin
    stage4_re <= real_product[WIDTH-1:9];
    stage4_im <= imag_product[WIDTH-1:9];
  end

  // ACCUMULATORS
  // The first tone of a pass overwrites the sum, so a pass can follow the previous one
  // directly. The finished sum is read by the chain load in that same cycle.
  reg signed [39:0] sum_i;
  reg signed [39:0] sum_q;

  always @(posedge accumulate_clk) begin
    sum_i <= (stage4_first ? 40'sd0 : sum_i) + {{23{stage4_re[16]}}, stage4_re};
    sum_q <= (stage4_first ? 40'sd0 : sum_q) + {{23{stage4_im[16]}}, stage4_im};
  end

  // ROUNDING AND RESULT CHAIN
  // R = (sum + 4) >>> 3 is known to fit 24 bits, so only bits 26..2 of the sum take part.
  wire [23:0] round_i = sum_i[26:3] + {23'd0, sum_i[2]};
  wire [23:0] round_q = sum_q[26:3] + {23'd0, sum_q[2]};

  reg [47:0] chain;

  always @(posedge chain_clk) begin
    if (sum_done)
      chain <= {round_q, round_i};
    else
      chain <= chain_in;
  end

  assign chain_out = chain;

  // RESULT READY
  generate
    if (LANE == 0) begin : g_ready
      reg ready;

      always @(posedge control_clk) begin
        if (!rst_n)
          ready <= 1'b0;
        else
          ready <= sum_done;
      end

      assign result_ready = ready;
    end else begin : g_no_ready
      assign result_ready = 1'b0;
    end
  endgenerate

endmodule
