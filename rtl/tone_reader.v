// Tone reader that streams a pass's tones from a bank and drives the tone register.
module tone_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         run,
  input  wire         scan_en,

  // PASS COMMAND
  input  wire         pass_start,
  input  wire [2:0]   pass_source,
  input  wire         pass_update,
  input  wire         pass_dest,
  output reg          pass_ready,

  // BANK READS
  output reg  [5:0]   bank_ce,
  output reg  [7:0]   bank_addr,
  input  wire [127:0] bank_rdata0,
  input  wire [127:0] bank_rdata1,
  input  wire [127:0] bank_rdata2,
  input  wire [127:0] bank_rdata3,
  input  wire [127:0] bank_rdata4,
  input  wire [127:0] bank_rdata5,

  // RAW STREAM
  output reg          raw_valid,
  output reg          raw_first,
  output reg          raw_gap,
  output reg          raw_last,
  output reg  [15:0]  raw_i,
  output reg  [15:0]  raw_q,
  output reg          raw_update,
  output reg          raw_dest,

  // UPDATED STREAM
  input  wire         upd_valid,
  input  wire         upd_first,
  input  wire         upd_gap,
  input  wire         upd_last,
  input  wire [15:0]  upd_i,
  input  wire [15:0]  upd_q,

  // TONE REGISTER
  output reg          tone_valid,
  output reg          tone_first,
  output reg          tone_gap,
  output reg          tone_last,
  output reg  [15:0]  tone_i,
  output reg  [15:0]  tone_q
);

  localparam [7:0] LAST_WORD  = 8'd248;
  localparam [7:0] GAP_WORD   = 8'd124;   // tone 498 is tone 2 of word 124
  localparam [7:0] READY_WORD = 8'd247;

  // READ SCHEDULE STATE
  reg        slot_valid;
  reg        reading;
  reg  [1:0] read_phase;
  reg  [7:0] read_addr;
  reg  [3:0] issue_delay;
  reg  [3:0] tone_slot;

  wire accept     = pass_start & pass_ready;
  wire issue      = reading & (read_phase == 2'd0);
  wire final_read = issue & (read_addr == LAST_WORD);
  wire capture    = issue_delay[3];

  // The read cadence runs out after the last read of a pass, and a pass taken meanwhile
  // issues its first read when the cadence comes round. Reads are therefore never closer
  // than four cycles, which the word tags rely on, and a command accepted up to two
  // cycles after the last read still follows with no gap.
  wire take = slot_valid & (final_read | ~reading);

  wire       slot_valid_next = accept | (slot_valid & ~take);
  wire       reading_next    = take | (reading & ~final_read);
  wire [7:0] read_addr_next  = take ? 8'd0 : (issue ? read_addr + 8'd1 : read_addr);

  // CLOCK GATES
  wire control_clk;
  wire command_clk;
  wire issue_clk;
  wire word_clk;
  wire raw_clk;
  wire tone_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (run & (accept | take)),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (run & issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (run & capture),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  clock_gate u_raw_gate (
    .clk        (clk),
    .enable     (run & (|tone_slot)),
    .test_enable(scan_en),
    .gated_clk  (raw_clk)
  );

  clock_gate u_tone_gate (
    .clk        (clk),
    .enable     (run & upd_valid),
    .test_enable(scan_en),
    .gated_clk  (tone_clk)
  );

  // PASS COMMAND
  reg [2:0] slot_source;
  reg       slot_update;
  reg       slot_dest;
  reg [2:0] read_source;
  reg       read_update;
  reg       read_dest;

  always @(posedge command_clk) begin
    if (accept) begin
      slot_source <= pass_source;
      slot_update <= pass_update;
      slot_dest   <= pass_dest;
    end
    if (take) begin
      read_source <= slot_source;
      read_update <= slot_update;
      read_dest   <= slot_dest;
    end
  end

  // READ SCHEDULE
  // pass_ready rises seven cycles before the last read of a pass.
  reg [5:0] read_select;

  always @(*) begin
    case (read_source)
      3'd0:    read_select = 6'b000001;
      3'd1:    read_select = 6'b000010;
      3'd2:    read_select = 6'b000100;
      3'd3:    read_select = 6'b001000;
      3'd4:    read_select = 6'b010000;
      3'd5:    read_select = 6'b100000;
      default: read_select = 6'b000000;
    endcase
  end

  always @(posedge control_clk) begin
    if (!rst_n) begin
      slot_valid  <= 1'b0;
      reading     <= 1'b0;
      read_phase  <= 2'd0;
      read_addr   <= 8'd0;
      pass_ready  <= 1'b0;
      bank_ce     <= 6'd0;
      issue_delay <= 4'd0;
    end else begin
      slot_valid  <= slot_valid_next;
      reading     <= reading_next;
      read_addr   <= read_addr_next;
      pass_ready  <= ~slot_valid_next & (~reading_next | (read_addr_next >= READY_WORD));
      bank_ce     <= issue ? read_select : 6'd0;
      issue_delay <= {issue_delay[2:0], issue};
      if (reading | (read_phase != 2'd0))
        read_phase <= read_phase + 2'd1;
    end
  end

  // WORD TAGS
  // These hold from a read until the next one, which is at least four cycles later, so
  // they are still valid when the read's word is captured.
  reg [5:0] word_select;
  reg       tag_first;
  reg       tag_gap;
  reg       tag_last;
  reg       tag_update;
  reg       tag_dest;

  always @(posedge issue_clk) begin
    bank_addr   <= read_addr;
    word_select <= read_select;
    tag_first   <= (read_addr == 8'd0);
    tag_gap     <= (read_addr == GAP_WORD);
    tag_last    <= (read_addr == LAST_WORD);
    tag_update  <= read_update;
    tag_dest    <= read_dest;
  end

  // WORD MULTIPLEXER
  // Each bank pair is narrowed to one word in its own channel before the three words
  // meet at the band.
  wire [127:0] pair_word0 = (bank_rdata0 & {128{word_select[0]}}) | (bank_rdata1 & {128{word_select[1]}});
  wire [127:0] pair_word1 = (bank_rdata2 & {128{word_select[2]}}) | (bank_rdata3 & {128{word_select[3]}});
  wire [127:0] pair_word2 = (bank_rdata4 & {128{word_select[4]}}) | (bank_rdata5 & {128{word_select[5]}});

  reg [127:0] word;
  reg         word_first;
  reg         word_gap;
  reg         word_last;
  reg         word_update;
  reg         word_dest;

  always @(posedge word_clk) begin
    word        <= pair_word0 | pair_word1 | pair_word2;
    word_first  <= tag_first;
    word_gap    <= tag_gap;
    word_last   <= tag_last;
    word_update <= tag_update;
    word_dest   <= tag_dest;
  end

  // SERIALIZER
  wire [31:0] tone_pick = ({32{tone_slot[0]}} & word[31:0])
                        | ({32{tone_slot[1]}} & word[63:32])
                        | ({32{tone_slot[2]}} & word[95:64])
                        | ({32{tone_slot[3]}} & word[127:96]);

  always @(posedge control_clk) begin
    if (!rst_n) begin
      tone_slot  <= 4'd0;
      raw_valid  <= 1'b0;
      raw_first  <= 1'b0;
      raw_gap    <= 1'b0;
      raw_last   <= 1'b0;
      raw_update <= 1'b0;
      raw_dest   <= 1'b0;
    end else begin
      tone_slot  <= capture ? 4'b0001 : {tone_slot[2:0], 1'b0};
      raw_valid  <= |tone_slot;
      raw_first  <= tone_slot[0] & word_first;
      raw_gap    <= tone_slot[2] & word_gap;
      raw_last   <= tone_slot[3] & word_last;
      raw_update <= (|tone_slot) & word_update;
      raw_dest   <= (|tone_slot) & word_dest;
    end
  end

  always @(posedge raw_clk) begin
    raw_i <= tone_pick[15:0];
    raw_q <= tone_pick[31:16];
  end

  // TONE REGISTER
  always @(posedge control_clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_first <= 1'b0;
      tone_gap   <= 1'b0;
      tone_last  <= 1'b0;
    end else begin
      tone_valid <= upd_valid;
      tone_first <= upd_first;
      tone_gap   <= upd_gap;
      tone_last  <= upd_last;
    end
  end

  always @(posedge tone_clk) begin
    tone_i <= upd_i;
    tone_q <= upd_q;
  end

endmodule
