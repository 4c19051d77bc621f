// Channel estimate ingest: port register, skid buffer and station bank writes.
module ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         run,
  input  wire         scan_en,

  // CONTROL
  input  wire [459:0] shadow,
  input  wire         ingest_start,
  output wire         ingest_done,

  // CHANNEL ESTIMATES
  input  wire         est_valid,
  output wire         est_ready,
  input  wire [1:0]   est_station,
  input  wire         est_first,
  input  wire [127:0] est_data,

  // STATION BANK WRITES
  output wire [3:0]   station_ce,
  output wire         station_we,
  output wire [7:0]   station_addr,
  output wire [127:0] station_wdata
);

  localparam [7:0] BEATS = 8'd249;

  // WRITE SIDE STATE
  reg         phase;
  reg [31:0]  counts;        // beats written, station s in bits 8s+7..8s
  reg         done;
  reg [3:0]   write_ce;
  reg         write_we;
  reg [7:0]   write_addr;
  reg [127:0] write_data;

  // INPUT SIDE STATE
  reg         ready;
  reg         port_valid;
  reg [1:0]   port_station;
  reg         port_first;
  reg [127:0] port_data;

  reg  [2:0]   fill;           // skid buffer entries in use
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  wire [7:0]   entry_station;  // entry e in bits 2e+1..2e
  wire [3:0]   entry_first;
  wire [511:0] entry_data;     // entry e in bits 128e+127..128e

  wire [3:0] mask = shadow[3:0];

  // COMPLETION
  reg all_complete;
  integer index;
  integer station_index;

  always @(*) begin
    all_complete = 1'b1;
    for (index = 0; index < 4; index = index + 1) begin
      if (mask[index] && (counts[8 * index +: 8] != BEATS))
        all_complete = 1'b0;
    end
  end

  // Phase seen by the next edge, also when the write side is frozen
  reg phase_next;
  reg done_next;

  always @(*) begin
    phase_next = phase;
    done_next  = 1'b0;
    if (run) begin
      if (ingest_start) begin
        phase_next = (mask != 4'd0);
        done_next  = (mask == 4'd0);
      end else if (phase && all_complete) begin
        phase_next = 1'b0;
        done_next  = 1'b1;
      end
    end
  end

  // SKID BUFFER CONTROL
  // The buffer and est_ready run on the free clock, so beats keep coming in during a
  // pause while the frozen write side stops popping.
  wire push = port_valid & phase;
  wire pop  = run & phase & (fill != 3'd0);

  wire [2:0] fill_next = fill + {2'd0, push} - {2'd0, pop};

  // est_ready is a plain register. A beat taken on this edge lands in the port register
  // and reaches the buffer one edge later, so room is counted with it. est_valid only
  // selects between two precomputed answers, to keep the path from the pin short.
  wire transfer     = est_valid & ready;
  wire room_if_beat = (fill_next <= 3'd2);
  wire room_if_none = (fill_next <= 3'd3);
  wire ready_next   = phase_next & (transfer ? room_if_beat : room_if_none);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      port_valid    <= 1'b0;
      fill          <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      ready      <= ready_next;
      port_valid <= transfer;
      if (!phase) begin
        fill          <= 3'd0;
        write_pointer <= 2'd0;
        read_pointer  <= 2'd0;
      end else begin
        fill <= fill_next;
        if (push)
          write_pointer <= write_pointer + 2'd1;
        if (pop)
          read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  assign est_ready = ready;

  // PORT REGISTER
  wire port_clk;

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (ready),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always @(posedge port_clk) begin
    port_station <= est_station;
    port_first   <= est_first;
    port_data    <= est_data;
  end

  // SKID BUFFER ENTRIES
  // Gated by their own write only, never by run.
  genvar entry;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      wire        entry_clk;
      reg [1:0]   station;
      reg         first;
      reg [127:0] data;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (push & (write_pointer == entry)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        station <= port_station;
        first   <= port_first;
        data    <= port_data;
      end

      assign entry_station[2 * entry +: 2] = station;
      assign entry_first[entry]            = first;
      assign entry_data[128 * entry +: 128] = data;
    end
  endgenerate

  // INGEST RULES
  wire [1:0]   head_station = entry_station[2 * read_pointer +: 2];
  wire         head_first   = entry_first[read_pointer];
  wire [127:0] head_data    = entry_data[128 * read_pointer +: 128];
  wire [7:0]   head_count   = counts[8 * head_station +: 8];
  wire         head_masked  = mask[head_station];

  wire restart   = head_first & (head_count != BEATS);
  wire continues = ~head_first & (head_count != 8'd0) & (head_count != BEATS);
  wire accepted  = pop & head_masked & (restart | continues);

  // WRITE SIDE
  wire control_clk;
  wire data_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (run & accepted),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always @(posedge control_clk) begin
    if (!rst_n) begin
      phase    <= 1'b0;
      done     <= 1'b0;
      write_ce <= 4'd0;
      write_we <= 1'b0;
      counts   <= 32'd0;
    end else begin
      phase <= phase_next;
      done  <= done_next;

      if (ingest_start) begin
        counts <= 32'd0;
      end else if (accepted) begin
        for (station_index = 0; station_index < 4; station_index = station_index + 1) begin
          if (head_station == station_index)
            counts[8 * station_index +: 8] <= restart ? 8'd1 : head_count + 8'd1;
        end
      end

      write_we <= accepted;
      if (accepted)
        write_ce <= 4'd1 << head_station;
      else
        write_ce <= 4'd0;
    end
  end

  always @(posedge data_clk) begin
    write_addr <= restart ? 8'd0 : head_count;
    write_data <= head_data;
  end

  assign ingest_done   = done;
  assign station_ce    = write_ce;
  assign station_we    = write_we;
  assign station_addr  = write_addr;
  assign station_wdata = write_data;

endmodule
