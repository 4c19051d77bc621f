// Residual updater that subtracts a found path from the tone stream and stores the result.
module residual_updater (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         run,
  input  wire         scan_en,

  // RAW STREAM
  input  wire         raw_valid,
  input  wire         raw_first,
  input  wire         raw_gap,
  input  wire         raw_last,
  input  wire [15:0]  raw_i,
  input  wire [15:0]  raw_q,
  input  wire         raw_update,
  input  wire         raw_dest,

  // PATH
  input  wire [15:0]  path_delay,
  input  wire [31:0]  path_scaled,

  // UPDATED STREAM
  output reg          upd_valid,
  output reg          upd_first,
  output reg          upd_gap,
  output reg          upd_last,
  output reg  [15:0]  upd_i,
  output reg  [15:0]  upd_q,

  // RESIDUAL BANK WRITES
  output reg  [1:0]   res_ce,
  output reg          res_we,
  output reg  [7:0]   res_addr,
  output reg  [127:0] res_wdata
);

  localparam WIDTH = 26;

  // -2^16 for each of the ten partial product rows, at their weights 4^j
  localparam [WIDTH-1:0] SIGN_OFFSET = 26'd0 - 26'h2aa0000;

  // ARITHMETIC HELPERS
  // The same carry-save complex multiplier as in the correlator lane.

  // Radix-4 Booth digits of a table magnitude with the sign folded in, {neg, two, one}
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

  function [15:0] saturate16;
    input [17:0] value;
    begin
      if (value[17] & ~(&value[16:15]))
        saturate16 = 16'h8000;
      else if (~value[17] & (|value[16:15]))
        saturate16 = 16'h7fff;
      else
        saturate16 = value[15:0];
    end
  endfunction

  // CLOCK GATES
  reg        in_valid;
  reg        in_update;
  reg        stage1_valid;
  reg        stage2_valid;
  reg        stage3_valid;
  reg        stage4_valid;
  reg        stage1_update;
  reg        stage2_update;
  reg        stage3_update;
  reg        stage4_update;
  reg        stage1_first;
  reg  [1:0] delay_moved;
  reg [15:0] delay_copy;

  wire       delay_changed = (path_delay != delay_copy);

  wire control_clk;
  wire input_clk;
  wire prepare_clk;
  wire phase_clk;
  wire scaled_clk;
  wire tone1_clk;
  wire tone2_clk;
  wire tone3_clk;
  wire tone4_clk;
  wire table_clk;
  wire product_clk;
  wire error_clk;
  wire output_clk;
  wire write_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (run & raw_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  clock_gate u_prepare_gate (
    .clk        (clk),
    .enable     (run & (delay_changed | (|delay_moved))),
    .test_enable(scan_en),
    .gated_clk  (prepare_clk)
  );

  clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (run & in_valid & in_update),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  clock_gate u_scaled_gate (
    .clk        (clk),
    .enable     (run & stage1_valid & stage1_update & stage1_first),
    .test_enable(scan_en),
    .gated_clk  (scaled_clk)
  );

  clock_gate u_tone1_gate (
    .clk        (clk),
    .enable     (run & in_valid),
    .test_enable(scan_en),
    .gated_clk  (tone1_clk)
  );

  clock_gate u_tone2_gate (
    .clk        (clk),
    .enable     (run & stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (tone2_clk)
  );

  clock_gate u_tone3_gate (
    .clk        (clk),
    .enable     (run & stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (tone3_clk)
  );

  clock_gate u_tone4_gate (
    .clk        (clk),
    .enable     (run & stage3_valid),
    .test_enable(scan_en),
    .gated_clk  (tone4_clk)
  );

  clock_gate u_table_gate (
    .clk        (clk),
    .enable     (run & stage1_valid & stage1_update),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (run & stage2_valid & stage2_update),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  clock_gate u_error_gate (
    .clk        (clk),
    .enable     (run & stage3_valid & stage3_update),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (run & stage4_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (run & stage4_valid & stage4_update),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // PIPELINE CONTROL
  // The update flag and destination of a pass come with its first tone and then travel
  // with every tone, so back-to-back passes can differ.
  reg in_first;
  reg in_gap;
  reg in_last;
  reg in_dest;
  reg pass_update;
  reg pass_dest;
  reg stage2_first;
  reg stage3_first;
  reg stage4_first;
  reg stage1_gap;
  reg stage2_gap;
  reg stage3_gap;
  reg stage4_gap;
  reg stage1_last;
  reg stage2_last;
  reg stage3_last;
  reg stage4_last;
  reg stage1_dest;
  reg stage2_dest;
  reg stage3_dest;
  reg stage4_dest;

  wire tone_update = raw_first ? raw_update : pass_update;
  wire tone_dest   = raw_first ? raw_dest : pass_dest;

  always @(posedge control_clk) begin
    if (!rst_n) begin
      pass_update   <= 1'b0;
      pass_dest     <= 1'b0;
      in_valid      <= 1'b0;
      in_first      <= 1'b0;
      in_gap        <= 1'b0;
      in_last       <= 1'b0;
      in_update     <= 1'b0;
      in_dest       <= 1'b0;
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      stage3_valid  <= 1'b0;
      stage4_valid  <= 1'b0;
      stage1_first  <= 1'b0;
      stage2_first  <= 1'b0;
      stage3_first  <= 1'b0;
      stage4_first  <= 1'b0;
      stage1_gap    <= 1'b0;
      stage2_gap    <= 1'b0;
      stage3_gap    <= 1'b0;
      stage4_gap    <= 1'b0;
      stage1_last   <= 1'b0;
      stage2_last   <= 1'b0;
      stage3_last   <= 1'b0;
      stage4_last   <= 1'b0;
      stage1_update <= 1'b0;
      stage2_update <= 1'b0;
      stage3_update <= 1'b0;
      stage4_update <= 1'b0;
      stage1_dest   <= 1'b0;
      stage2_dest   <= 1'b0;
      stage3_dest   <= 1'b0;
      stage4_dest   <= 1'b0;
      delay_moved   <= 2'b11;
    end else begin
      if (raw_valid & raw_first) begin
        pass_update <= raw_update;
        pass_dest   <= raw_dest;
      end
      in_valid      <= raw_valid;
      in_first      <= raw_valid & raw_first;
      in_gap        <= raw_valid & raw_gap;
      in_last       <= raw_valid & raw_last;
      in_update     <= raw_valid & tone_update;
      in_dest       <= tone_dest;
      stage1_valid  <= in_valid;
      stage2_valid  <= stage1_valid;
      stage3_valid  <= stage2_valid;
      stage4_valid  <= stage3_valid;
      stage1_first  <= in_first;
      stage2_first  <= stage1_first;
      stage3_first  <= stage2_first;
      stage4_first  <= stage3_first;
      stage1_gap    <= in_gap;
      stage2_gap    <= stage1_gap;
      stage3_gap    <= stage2_gap;
      stage4_gap    <= stage3_gap;
      stage1_last   <= in_last;
      stage2_last   <= stage1_last;
      stage3_last   <= stage2_last;
      stage4_last   <= stage3_last;
      stage1_update <= in_update;
      stage2_update <= stage1_update;
      stage3_update <= stage2_update;
      stage4_update <= stage3_update;
      stage1_dest   <= in_dest;
      stage2_dest   <= stage1_dest;
      stage3_dest   <= stage2_dest;
      stage4_dest   <= stage3_dest;
      delay_moved   <= {delay_moved[0], delay_changed};
    end
  end

  // INPUT REGISTER
  reg [15:0] in_i;
  reg [15:0] in_q;

  always @(posedge input_clk) begin
    in_i <= raw_i;
    in_q <= raw_q;
  end

  // PHASE PREPARATION
  // The path delay is copied whenever it changes, and -500 * d and 6 * d follow over two
  // edges. The path search sets the delay long before the update pass begins. After a
  // reset these registers are clocked twice, so they agree with the delay input.
  reg [15:0] twelve_delay;
  reg [15:0] six_delay;
  reg [15:0] start_phase;

  always @(posedge prepare_clk) begin
    delay_copy   <= path_delay;
    twelve_delay <= (path_delay << 3) + (path_delay << 2);
    six_delay    <= (path_delay << 2) + (path_delay << 1);
    start_phase  <= twelve_delay - (delay_copy << 9);
  end

  // PHASE GENERATOR
  reg [15:0] pass_step;
  reg [15:0] pass_gap_step;
  reg [15:0] phase;

  always @(posedge phase_clk) begin
    if (in_first) begin
      pass_step     <= delay_copy;
      pass_gap_step <= six_delay;
      phase         <= start_phase;
    end else if (in_gap) begin
      phase         <= phase + pass_gap_step;
    end else begin
      phase         <= phase + pass_step;
    end
  end

  // TONE DELAY LINE
  reg [15:0] stage1_i;
  reg [15:0] stage1_q;
  reg [15:0] stage2_i;
  reg [15:0] stage2_q;
  reg [15:0] stage3_i;
  reg [15:0] stage3_q;
  reg [15:0] stage4_i;
  reg [15:0] stage4_q;

  always @(posedge tone1_clk) begin
    stage1_i <= in_i;
    stage1_q <= in_q;
  end

  always @(posedge tone2_clk) begin
    stage2_i <= stage1_i;
    stage2_q <= stage1_q;
  end

  always @(posedge tone3_clk) begin
    stage3_i <= stage2_i;
    stage3_q <= stage2_q;
  end

  always @(posedge tone4_clk) begin
    stage4_i <= stage3_i;
    stage4_q <= stage3_q;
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

  always @(posedge table_clk) begin
    cosine_digits <= booth_digits(cosine_magnitude, cosine_negative);
    sine_digits   <= booth_digits(sine_magnitude, sine_negative);
  end

  // SCALED AMPLITUDE
  // Taken when the pass's first tone enters the multiplier, so the last tones of a
  // previous pass still meet their own amplitude.
  reg [15:0] scaled_re;
  reg [15:0] scaled_im;

  always @(posedge scaled_clk) begin
    scaled_re <= path_scaled[15:0];
    scaled_im <= path_scaled[31:16];
  end

  // PATH ERROR, CARRY-SAVE HALF
  // e_re = As.re * c + As.im * s and e_im = As.im * c - As.re * s
  wire [14:0] minus_sine_digits = {~sine_digits[14:10], sine_digits[9:0]};
  wire [2*WIDTH-1:0] real_rows = dot_carry_save(scaled_re, cosine_digits, scaled_im, sine_digits);
  wire [2*WIDTH-1:0] imag_rows = dot_carry_save(scaled_im, cosine_digits, scaled_re, minus_sine_digits);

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

  // PATH ERROR, FINAL ADD
  wire [WIDTH-1:0] real_error = real_sum + {real_carry, 1'b0};
  wire [WIDTH-1:0] imag_error = imag_sum + {imag_carry, 1'b0};

  reg [16:0] error_re;
  reg [16:0] error_im;

  always @(posedge error_clk) begin
    error_re <= real_error[WIDTH-1:9];
    error_im <= imag_error[WIDTH-1:9];
  end

  // RESIDUAL
  wire [17:0] residual_re = {{2{stage4_i[15]}}, stage4_i} - {error_re[16], error_re};
  wire [17:0] residual_im = {{2{stage4_q[15]}}, stage4_q} - {error_im[16], error_im};
  wire [15:0] next_i      = stage4_update ? saturate16(residual_re) : stage4_i;
  wire [15:0] next_q      = stage4_update ? saturate16(residual_im) : stage4_q;

  always @(posedge control_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_first <= 1'b0;
      upd_gap   <= 1'b0;
      upd_last  <= 1'b0;
    end else begin
      upd_valid <= stage4_valid;
      upd_first <= stage4_first;
      upd_gap   <= stage4_gap;
      upd_last  <= stage4_last;
    end
  end

  always @(posedge output_clk) begin
    upd_i <= next_i;
    upd_q <= next_q;
  end

  // RESIDUAL BANK WRITES
  // Updated tones shift into the write word from the top, so after the fourth one tone 0
  // sits in bits 31..0. The request is presented while the word is complete and the next
  // tone shifts in on the same edge that the bank wrapper takes it.
  reg [1:0] word_tone;
  reg [7:0] write_count;

  wire [1:0] tone_number = stage4_first ? 2'd0 : word_tone;
  wire       word_full   = stage4_valid & stage4_update & (tone_number == 2'd3);

  always @(posedge control_clk) begin
    if (!rst_n) begin
      res_ce <= 2'b00;
      res_we <= 1'b0;
    end else begin
      res_ce <= {word_full & stage4_dest, word_full & ~stage4_dest};
      res_we <= word_full;
    end
  end

  always @(posedge write_clk) begin
    word_tone   <= tone_number + 2'd1;
    write_count <= stage4_first ? 8'd0 : (tone_number == 2'd3 ? write_count + 8'd1 : write_count);
    res_wdata   <= {next_q, next_i, res_wdata[127:32]};
    if (tone_number == 2'd3)
      res_addr <= write_count;
  end

endmodule
