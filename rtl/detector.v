// Detector that reports the earliest qualifying path of a station through the result FIFO and port.
module detector (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         run,
  input  wire         scan_en,
  input  wire [461:0] shadow,

  // PATHS
  input  wire         path_done,
  input  wire [15:0]  path_delay,
  input  wire [47:0]  path_amplitude,
  input  wire [1:0]   path_station,
  input  wire [1:0]   path_number,
  input  wire         round_abort,
  output wire         detector_busy,

  // RESULT PORT
  output wire         res_valid,
  input  wire         res_ready,
  output wire [63:0]  res_data
);

  function [23:0] absolute;
    input [23:0] value;
    begin
      absolute = value[23] ? (~value + 24'd1) : value;
    end
  endfunction

  // WRITE SIDE STATE
  reg         magnitude_pending;
  reg  [1:0]  magnitude_number;
  reg         evaluate;
  reg  [3:0]  evaluate_step;
  reg         result_pending;
  reg         busy;
  reg  [2:0]  write_pointer;
  reg  [1:0]  station;
  reg  [7:0]  threshold;
  wire [63:0] delays;               // path j in bits 16j+15..16j
  wire [95:0] magnitudes;           // path j in bits 24j+23..24j
  reg  [23:0] strongest;
  reg  [31:0] threshold_level;      // f * M
  reg         found;
  reg  [2:0]  qualifying;
  reg  [1:0]  reported_number;
  reg  [15:0] reported_delay;
  reg  [23:0] reported_magnitude;

  // READ SIDE STATE
  reg  [2:0]  read_pointer;
  reg         out_valid;
  reg  [63:0] out_data;

  // FIFO FLAGS
  // The read pointer runs on the free clock and the write pointer is frozen in a pause.
  // Both pointers change only on edges of clk, and the write side acts only on edges
  // where it runs, so the full flag it sees then is formed from the current read pointer.
  wire fifo_full  = (write_pointer ^ read_pointer) == 3'b100;
  wire fifo_empty = (write_pointer == read_pointer);
  wire push       = result_pending & ~fifo_full & ~round_abort;

  // MAGNITUDE
  reg  [23:0] abs_i;
  reg  [23:0] abs_q;
  reg  [24:3] three_i;              // 3 * |I|, less the bits that the magnitude drops
  reg  [24:3] three_q;

  wire [23:0] abs_i_next     = absolute(path_amplitude[23:0]);
  wire [23:0] abs_q_next     = absolute(path_amplitude[47:24]);
  wire [24:0] three_i_next   = {1'b0, abs_i_next} + {abs_i_next, 1'b0};
  wire [24:0] three_q_next   = {1'b0, abs_q_next} + {abs_q_next, 1'b0};
  wire [23:0] magnitude_next = (abs_i >= abs_q) ? abs_i + {2'd0, three_q} : abs_q + {2'd0, three_i};

  // EVALUATION
  // Steps 0 to 7 form f * M bit-serially, MSB first. Steps 8 to 11 test paths 0 to 3 in
  // order, so that a later path needs a strictly smaller delay to be reported. Paths
  // after the last one searched do not qualify.
  wire [1:0]  last_path       = shadow[461:460];
  wire        multiply_step   = evaluate & ~evaluate_step[3];
  wire [1:0]  test_number     = evaluate_step[1:0];
  wire [23:0] test_magnitude  = magnitudes[24 * test_number +: 24];
  wire [15:0] test_delay      = delays[16 * test_number +: 16];
  wire        test_qualifies  = ({test_magnitude, 8'd0} >= threshold_level) & (test_number <= last_path);
  wire        test_earlier    = {~test_delay[15], test_delay[14:0]} < {~reported_delay[15], reported_delay[14:0]};
  wire        test_reported   = evaluate & evaluate_step[3] & test_qualifies & (~found | test_earlier);
  wire [7:0]  station_threshold = shadow[4 + 8 * path_station +: 8];

  // CLOCK GATES
  wire control_clk;
  wire path_clk;
  wire magnitude_clk;
  wire evaluate_clk;
  wire report_clk;
  wire [3:0] entry_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_path_gate (
    .clk        (clk),
    .enable     (run & path_done),
    .test_enable(scan_en),
    .gated_clk  (path_clk)
  );

  clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (run & magnitude_pending),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clk)
  );

  clock_gate u_evaluate_gate (
    .clk        (clk),
    .enable     (run & multiply_step),
    .test_enable(scan_en),
    .gated_clk  (evaluate_clk)
  );

  clock_gate u_report_gate (
    .clk        (clk),
    .enable     (run & test_reported),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry_gate
      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (run & push & (write_pointer[1:0] == entry)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[entry])
      );
    end
  endgenerate

  // PATH CAPTURE
  // path_amplitude holds until the next path_done, so the magnitude is formed from it
  // over the two following cycles.
  always @(posedge path_clk) begin
    magnitude_number <= path_number;
    abs_i            <= abs_i_next;
    abs_q            <= abs_q_next;
    three_i          <= three_i_next[24:3];
    three_q          <= three_q_next[24:3];
    if (path_number == last_path) begin
      station   <= path_station;
      threshold <= station_threshold;
    end
  end

  always @(posedge magnitude_clk) begin
    if (magnitude_number == 2'd0 || magnitude_next > strongest)
      strongest <= magnitude_next;
  end

  // One register group per path number
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_path
      wire       delay_clk;
      wire       stored_clk;
      reg [15:0] stored_delay;
      reg [23:0] stored_magnitude;

      clock_gate u_delay_gate (
        .clk        (clk),
        .enable     (run & path_done & (path_number == entry)),
        .test_enable(scan_en),
        .gated_clk  (delay_clk)
      );

      clock_gate u_magnitude_gate (
        .clk        (clk),
        .enable     (run & magnitude_pending & (magnitude_number == entry)),
        .test_enable(scan_en),
        .gated_clk  (stored_clk)
      );

      always @(posedge delay_clk) begin
        stored_delay <= path_delay;
      end

      always @(posedge stored_clk) begin
        stored_magnitude <= magnitude_next;
      end

      assign delays[16 * entry +: 16]     = stored_delay;
      assign magnitudes[24 * entry +: 24] = stored_magnitude;
    end
  endgenerate

  always @(posedge evaluate_clk) begin
    threshold_level <= (evaluate_step == 4'd0 ? 32'd0 : {threshold_level[30:0], 1'b0}) + ({32{threshold[3'd7 - evaluate_step[2:0]]}} & {8'd0, strongest});
  end

  always @(posedge report_clk) begin
    reported_number    <= test_number;
    reported_delay     <= test_delay;
    reported_magnitude <= test_magnitude;
  end

  // WRITE SIDE CONTROL
  // round_abort drops the station in progress, also a result still waiting for room.
  // Results already in the FIFO are kept and sent.
  always @(posedge control_clk) begin
    if (!rst_n) begin
      magnitude_pending <= 1'b0;
      evaluate          <= 1'b0;
      evaluate_step     <= 4'd0;
      result_pending    <= 1'b0;
      busy              <= 1'b0;
      write_pointer     <= 3'd0;
      found             <= 1'b0;
      qualifying        <= 3'd0;
    end else if (round_abort) begin
      magnitude_pending <= 1'b0;
      evaluate          <= 1'b0;
      evaluate_step     <= 4'd0;
      result_pending    <= 1'b0;
      busy              <= 1'b0;
    end else begin
      magnitude_pending <= path_done;
      if (path_done & (path_number == last_path))
        busy <= 1'b1;

      if (magnitude_pending & (magnitude_number == last_path)) begin
        evaluate      <= 1'b1;
        evaluate_step <= 4'd0;
        found         <= 1'b0;
        qualifying    <= 3'd0;
      end else if (evaluate) begin
        evaluate_step <= evaluate_step + 4'd1;
        if (evaluate_step == 4'd11) begin
          evaluate       <= 1'b0;
          result_pending <= 1'b1;
        end
      end

      if (evaluate & evaluate_step[3] & test_qualifies)
        qualifying <= qualifying + 3'd1;
      if (test_reported)
        found <= 1'b1;

      if (push) begin
        result_pending <= 1'b0;
        busy           <= 1'b0;
        write_pointer  <= write_pointer + 3'd1;
      end
    end
  end

  // RESULT FIFO
  wire [63:0] result_word = {strongest[23:6], qualifying[1:0] - 2'd1, reported_number, station, reported_magnitude, reported_delay};
  wire [255:0] entries;             // entry k in bits 64k+63..64k

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      reg [63:0] word;

      always @(posedge entry_clk[entry]) begin
        word <= result_word;
      end

      assign entries[64 * entry +: 64] = word;
    end
  endgenerate

  // READ SIDE AND PORT REGISTER
  // These run on clk during a pause, so a waiting result can still be taken.
  wire load = (~out_valid | res_ready) & ~fifo_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      out_valid    <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer + 3'd1;
      out_valid    <= 1'b1;
    end else if (res_ready) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load)
      out_data <= entries[64 * read_pointer[1:0] +: 64];
  end

  // The registered core reset gates the port at once, one edge before it clears out_valid
  assign detector_busy = busy;
  assign res_valid     = out_valid & rst_n;
  assign res_data      = out_data;

endmodule
