// Unit testbench of the register file: AHB-Lite transfers, errors, handshake and resets.
`timescale 1ps/1ps

module tb_register_file_unit;

  // CLOCK
  reg hclk = 1'b0;

  always #1250 hclk = ~hclk;

  // DEVICE
  reg          hresetn = 1'b0;
  reg          hsel = 1'b0;
  reg  [11:0]  haddr = 12'd0;
  reg  [1:0]   htrans = 2'd0;
  reg          hwrite = 1'b0;
  reg  [2:0]   hsize = 3'd2;
  reg  [31:0]  hwdata = 32'd0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire [461:0] cfg;
  wire         start_req;
  reg          start_ack = 1'b0;
  reg          core_reset = 1'b1;

  register_file dut (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .cfg       (cfg),
    .start_req (start_req),
    .start_ack (start_ack),
    .core_reset(core_reset)
  );

  // TRANSFER LIST
  localparam integer KIND_OURS  = 0;
  localparam integer KIND_OTHER = 1;
  localparam integer KIND_IDLE  = 2;
  localparam integer MAX_TRANSFERS = 4096;

  reg [127:0] list [0:MAX_TRANSFERS-1];
  integer     list_length = 0;
  integer     errors = 0;
  integer     checks = 0;

  function automatic [127:0] transfer(input integer kind, input bit write, input [2:0] size,
                                      input [11:0] addr, input [31:0] wdata, input bit error,
                                      input bit check, input [31:0] rdata);
    transfer = {kind[3:0], 3'd0, write, 1'b0, size, addr, wdata, 3'd0, error, 3'd0, check,
                rdata, 32'd0};
  endfunction

  task automatic add(input [127:0] entry);
    list[list_length] = entry;
    list_length = list_length + 1;
  endtask

  task automatic add_write(input [11:0] addr, input [31:0] wdata, input bit error);
    add(transfer(KIND_OURS, 1'b1, 3'd2, addr, wdata, error, 1'b0, 32'd0));
  endtask

  task automatic add_read(input [11:0] addr, input bit check, input [31:0] rdata);
    add(transfer(KIND_OURS, 1'b0, 3'd2, addr, 32'd0, 1'b0, check, rdata));
  endtask

  // Failures are counted for each named check, and "base" holds the general ones
  string  check_name = "base";
  integer check_runs [string];
  integer check_failures [string];

  task automatic count_check;
    checks = checks + 1;
    if (check_runs.exists(check_name))
      check_runs[check_name] = check_runs[check_name] + 1;
    else
      check_runs[check_name] = 1;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    if (check_failures.exists(check_name))
      check_failures[check_name] = check_failures[check_name] + 1;
    else
      check_failures[check_name] = 1;
    if (check_failures[check_name] <= 12)
      $display("FAIL %0t: %s: %s", $time, check_name, message);
  endtask

  task automatic expect_true(input bit condition, input string message);
    count_check();
    if (!condition)
      fail(message);
  endtask

  // FABRIC RESET SEEN FROM THE BUS
  // The slave completes data phases that end on the first two hclk edges that sample
  // hresetn low, and is cleared from the third such edge until an edge samples it high.
  reg [1:0] hresetn_before = 2'b00;   // hresetn at the two edges before
  bit       powered = 1'b0;

  wire bus_cleared = !hresetn && (hresetn_before == 2'b00);

  always @(posedge hclk) begin
    hresetn_before <= {hresetn_before[0], hresetn};
    if (hresetn)
      powered <= 1'b1;
  end

  // AHB-LITE MASTER
  // A pipelined master written like RTL: it drives on the clock edge from what it saw
  // before the edge. Another slave's data phase drives hready low for its wait cycles.
  // The master keeps presenting through a fabric reset, so that transfers meet every edge
  // of it. An address phase on an edge that clears the slave is not taken, and a data
  // phase that ends on such an edge must get OKAY and have no effect.
  integer next_index = 0;
  bit     running = 1'b0;
  bit     address_valid = 1'b0;
  bit     data_valid = 1'b0;
  bit     data_ignored = 1'b0;
  reg [127:0] address_entry;
  reg [127:0] data_entry;
  integer data_cycles = 0;
  bit     error_seen = 1'b0;
  integer other_wait = 0;

  wire data_ours  = data_valid && (data_entry[127:124] == KIND_OURS);
  wire data_other = data_valid && (data_entry[127:124] == KIND_OTHER);
  assign hready = data_other ? (other_wait == 0) : hreadyout;

  task automatic present(input bit valid, input [127:0] entry);
    address_valid <= valid;
    address_entry <= entry;
    if (valid && entry[127:124] != KIND_OTHER) begin
      hsel   <= 1'b1;
      htrans <= (entry[127:124] == KIND_OURS) ? 2'b10 : 2'b00;
    end else if (valid) begin
      hsel   <= 1'b0;
      htrans <= 2'b10;
    end else begin
      hsel   <= 1'b0;
      htrans <= 2'b00;
    end
    hwrite <= entry[120];
    hsize  <= entry[118:116];
    haddr  <= entry[115:104];
  endtask

  task automatic finish_data;
    if (data_ours && (data_ignored || bus_cleared)) begin
      count_check();
      if (hresp)
        fail($sformatf("ERROR at %03x during the fabric reset", data_entry[115:104]));
    end else if (data_ours) begin
      count_check();
      if (data_entry[68]) begin
        if (!error_seen || !hresp || data_cycles != 1)
          fail($sformatf("expected ERROR at %03x", data_entry[115:104]));
      end else begin
        if (hresp || data_cycles != 0)
          fail($sformatf("expected OKAY without wait at %03x", data_entry[115:104]));
        if (data_entry[64] && hrdata !== data_entry[63:32])
          fail($sformatf("read %03x got %08x expected %08x", data_entry[115:104], hrdata,
                         data_entry[63:32]));
      end
    end else if (data_valid && hresp) begin
      fail("ERROR outside a transfer of this slave");
    end
  endtask

  // Outside its own data phase the slave must answer OKAY with no wait
  always @(posedge hclk) begin
    if (powered && !data_ours && (!hreadyout || hresp))
      fail("response outside a data phase of this slave");
  end

  always @(posedge hclk) begin
    if (hready) begin
      finish_data();
      data_valid   <= address_valid;
      data_ignored <= bus_cleared;
      data_entry   <= address_entry;
      data_cycles  <= 0;
      error_seen   <= 1'b0;
      other_wait   <= address_entry[3:0];
      hwdata       <= address_entry[103:72];
      if (running && next_index < list_length) begin
        present(1'b1, list[next_index]);
        next_index = next_index + 1;
      end else begin
        present(1'b0, 128'd0);
      end
    end else begin
      data_cycles <= data_cycles + 1;
      if (data_ours) begin
        if (!hresp)
          fail("wait state without ERROR");
        else
          error_seen <= 1'b1;
      end
      if (data_other && other_wait != 0)
        other_wait <= other_wait - 1;
    end
  end

  task automatic run_list;
    running = 1'b1;
    while (next_index < list_length || address_valid || data_valid) begin
      @(posedge hclk);
      #1;
    end
    running = 1'b0;
  endtask

  task automatic clear_list;
    list_length = 0;
    next_index  = 0;
  endtask

  // TASKS
  task automatic hclk_cycles(input integer count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic read_status(output reg [31:0] value);
    bit taken;
    clear_list();
    add_read(12'h004, 1'b0, 32'd0);
    running = 1'b1;
    taken = 1'b0;
    value = 32'd0;
    while (!taken) begin
      @(posedge hclk);
      #1;
      if (data_valid && hready) begin
        value = hrdata;
        taken = 1'b1;
      end
    end
    running = 1'b0;
    while (address_valid || data_valid) begin
      @(posedge hclk);
      #1;
    end
  endtask

  task automatic expect_cfg(input [461:0] value, input string where);
    count_check();
    if (cfg !== value)
      fail($sformatf("cfg differs %s", where));
  endtask

  // Core stand-in: acknowledges a request after a few clk-like delays and holds the
  // acknowledge for hold_ack_ns.
  bit     auto_core = 1'b0;
  integer hold_ack_ns = 100;

  always begin
    @(posedge hclk);
    if (auto_core && start_req && !start_ack) begin
      #3100;
      start_ack = 1'b1;
      repeat (hold_ack_ns) #1000;
      wait (!start_req);
      #2300;
      start_ack = 1'b0;
    end
  end

  // TIMED RUNS
  // Pin levels for each hclk edge of a timed run, applied on the falling edge before it.
  // Edge 0 presents the first transfer of the list, so that with no wait states transfer
  // i has its address phase on edge i + 1 and ends its data phase on edge i + 2.
  localparam integer PLAN_EDGES = 40;
  localparam integer PIN_HRESETN = 0;
  localparam integer PIN_CORE_RESET = 1;
  localparam integer PIN_START_ACK = 2;

  reg plan_hresetn    [0:PLAN_EDGES-1];
  reg plan_core_reset [0:PLAN_EDGES-1];
  reg plan_start_ack  [0:PLAN_EDGES-1];
  reg request_after   [0:PLAN_EDGES-1];   // start_req just after each edge

  task automatic plan_levels;
    integer edge_number;
    for (edge_number = 0; edge_number < PLAN_EDGES; edge_number = edge_number + 1) begin
      plan_hresetn[edge_number]    = hresetn;
      plan_core_reset[edge_number] = core_reset;
      plan_start_ack[edge_number]  = start_ack;
    end
  endtask

  task automatic plan_pin(input integer pin, input integer first, input integer last,
                          input bit level);
    integer edge_number;
    for (edge_number = first; edge_number <= last; edge_number = edge_number + 1) begin
      if (pin == PIN_HRESETN)
        plan_hresetn[edge_number] = level;
      else if (pin == PIN_CORE_RESET)
        plan_core_reset[edge_number] = level;
      else
        plan_start_ack[edge_number] = level;
    end
  endtask

  task automatic apply_plan(input integer edge_number);
    hresetn    = plan_hresetn[edge_number];
    core_reset = plan_core_reset[edge_number];
    start_ack  = plan_start_ack[edge_number];
  endtask

  task automatic run_list_timed;
    integer edge_number;
    @(negedge hclk);
    apply_plan(0);
    running = 1'b1;
    for (edge_number = 0; edge_number < PLAN_EDGES; edge_number = edge_number + 1) begin
      @(posedge hclk);
      #1;
      request_after[edge_number] = start_req;
      @(negedge hclk);
      if (edge_number + 1 < PLAN_EDGES)
        apply_plan(edge_number + 1);
    end
    running = 1'b0;
    count_check();
    if (next_index < list_length || address_valid || data_valid)
      fail("timed run ended with transfers left");
    while (address_valid || data_valid) begin
      @(posedge hclk);
      #1;
    end
  endtask

  task automatic add_idle;
    add(transfer(KIND_IDLE, 1'b0, 3'd2, 12'd0, 32'd0, 1'b0, 1'b0, 32'd0));
  endtask

  task automatic expect_request(input integer edge_number, input bit level,
                                input string edge_label);
    expect_true(request_after[edge_number] === level,
                $sformatf("start_req %b after %s, expected %b", request_after[edge_number],
                          edge_label, level));
  endtask

  // REGISTER MAP
  function automatic [461:0] with_write(input [461:0] value, input [11:0] addr,
                                        input [31:0] data);
    integer station;
    integer other;
    with_write = value;
    if (addr == 12'h008)
      with_write[3:0] = data[3:0];
    if (addr == 12'h00C)
      with_write[35:4] = data;
    if (addr >= 12'h010 && addr < 12'h020)
      with_write[36 + 10 * addr[3:2] +: 10] = data[9:0];
    if (addr == 12'h020)
      with_write[461:460] = data[1:0];
    if (addr >= 12'h040 && addr < 12'h080 && addr[5:4] != addr[3:2]) begin
      station = addr[5:4];
      other   = addr[3:2];
      with_write[76 + 32 * (3 * station + (other < station ? other : other - 1)) +: 32] = data;
    end
  endfunction

  function automatic [461:0] field_of(input [11:0] addr);
    field_of = with_write(462'd0, addr, 32'hFFFF_FFFF);
  endfunction

  task automatic expect_field(input [11:0] addr, input [461:0] value, input string what);
    reg [461:0] field;
    field = field_of(addr);
    expect_true((cfg & field) === (value & field), $sformatf("%03x %s", addr, what));
  endtask

  task automatic answer_request;
    integer cycles;
    start_ack = 1'b1;
    cycles = 0;
    while (start_req && cycles < 20) begin
      @(posedge hclk);
      cycles = cycles + 1;
    end
    #3000;
    start_ack = 1'b0;
    hclk_cycles(4);
  endtask

  // TEST SEQUENCE
  // Both resets clear every configuration register to 0 except PATHS, which clears to 3.
  localparam [461:0] CLEARED_CFG = {2'd3, 460'd0};

  reg [127:0] vectors [0:MAX_TRANSFERS-1];
  reg [31:0]  vector_count [0:0];
  reg [461:0] expected_cfg [0:0];
  reg [461:0] saved_cfg;
  reg [461:0] written_fields;
  reg [461:0] predicted_cfg;
  reg [31:0]  status;
  string      vector_dir;
  integer     index;
  integer     poll;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit_control/register_file";
    $readmemh({vector_dir, "/transfers.hex"}, vectors);
    $readmemh({vector_dir, "/transfer_count.hex"}, vector_count);
    $readmemh({vector_dir, "/expected_cfg.hex"}, expected_cfg);

    // Both resets, and a transfer in the first cycle after hresetn is released
    hclk_cycles(6);
    expect_cfg(CLEARED_CFG, "after both resets");
    core_reset = 1'b0;
    hclk_cycles(4);
    @(negedge hclk);
    hresetn = 1'b1;
    clear_list();
    for (index = 0; index < vector_count[0]; index = index + 1)
      add(vectors[index]);
    run_list();
    expect_cfg(expected_cfg[0], "after the random transfers");
    $display("random transfers: %0d", vector_count[0]);

    // STATUS after power-up: the core reset ended first, so hresetn cleared the flag
    read_status(status);
    count_check();
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS after power-up %08x", status));
    clear_list();
    add_write(12'h004, 32'h4, 1'b0);
    add_read(12'h004, 1'b1, 32'h0);
    run_list();

    // START, then a back-to-back configuration write that must see BUSY
    saved_cfg = cfg;
    clear_list();
    add_write(12'h000, 32'h1, 1'b0);
    add_write(12'h008, 32'h5, 1'b1);
    add_read(12'h004, 1'b1, 32'h0000_0101);
    add_write(12'h000, 32'h1, 1'b1);
    add_write(12'h000, 32'h0, 1'b1);
    add_write(12'h044, 32'h1234_5678, 1'b1);
    add_write(12'h020, ~{30'd0, saved_cfg[461:460]}, 1'b1);
    add_write(12'h040, 32'h1234_5678, 1'b0);
    add_write(12'h024, 32'h1234_5678, 1'b0);
    add_write(12'h200, 32'h1234_5678, 1'b0);
    add_write(12'h004, 32'h0, 1'b0);
    add_read(12'h008, 1'b1, {28'd0, saved_cfg[3:0]});
    add_read(12'h020, 1'b1, {30'd0, saved_cfg[461:460]});
    run_list();
    expect_cfg(saved_cfg, "after refused writes");
    count_check();
    if (!start_req)
      fail("start_req not raised");

    // Four-phase handshake: the request falls on the acknowledge, BUSY on its release
    hold_ack_ns = 200;
    auto_core = 1'b1;
    wait (start_ack);
    hclk_cycles(4);
    count_check();
    if (start_req)
      fail("start_req still high after the acknowledge");
    read_status(status);
    count_check();
    if (status[0] !== 1'b1)
      fail("BUSY low while the acknowledge is high");
    wait (!start_ack);
    hclk_cycles(3);
    read_status(status);
    count_check();
    if (status !== 32'h0000_0100)
      fail($sformatf("STATUS after the round %08x", status));
    auto_core = 1'b0;

    // Fabric reset alone while the core holds its acknowledge, as during a pause
    clear_list();
    add_write(12'h000, 32'h1, 1'b0);
    run_list();
    wait (start_req);
    hclk_cycles(3);
    start_ack = 1'b1;
    hclk_cycles(4);
    saved_cfg = cfg;
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(5);
    @(negedge hclk);
    hresetn = 1'b1;
    clear_list();
    add_read(12'h004, 1'b1, 32'h0000_0001);
    add_write(12'h000, 32'h1, 1'b1);
    add_write(12'h00C, 32'hFFFF_FFFF, 1'b1);
    add_write(12'h020, ~{30'd0, saved_cfg[461:460]}, 1'b1);
    run_list();
    expect_cfg(saved_cfg, "after a fabric reset alone");
    count_check();
    if (start_req)
      fail("a START was taken while the acknowledge was held");
    #5000;
    start_ack = 1'b0;
    poll = 0;
    status = 32'h1;
    while (status[0] && poll < 20) begin
      read_status(status);
      poll = poll + 1;
    end
    count_check();
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS after the acknowledge fell %08x", status));
    clear_list();
    add_write(12'h000, 32'h1, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0101);
    run_list();
    count_check();
    if (!start_req)
      fail("START lost after a fabric reset");
    start_ack = 1'b1;
    wait (!start_req);
    #3000;
    start_ack = 1'b0;
    hclk_cycles(4);

    // Core reset alone keeps the configuration, and a write-one-to-clear in the same
    // cycle leaves CORE_RESET_SEEN set
    saved_cfg = cfg;
    core_reset = 1'b1;
    hclk_cycles(3);
    read_status(status);
    count_check();
    if (status[2:1] !== 2'b11)
      fail($sformatf("CORE_RESET not seen %08x", status));
    clear_list();
    add_write(12'h004, 32'h4, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0106);
    run_list();
    core_reset = 1'b0;
    hclk_cycles(3);
    clear_list();
    add_read(12'h004, 1'b1, 32'h0000_0104);
    add_write(12'h004, 32'h4, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0100);
    run_list();
    expect_cfg(saved_cfg, "after a core reset alone");

    // Both resets clear the configuration. hresetn ends first here, so the flag stays.
    core_reset = 1'b1;
    hclk_cycles(2);
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(5);
    expect_cfg(CLEARED_CFG, "after both resets");
    @(negedge hclk);
    hresetn = 1'b1;
    clear_list();
    add_read(12'h020, 1'b1, 32'h0000_0003);
    add_write(12'h010, 32'h0000_03FF, 1'b0);
    add_read(12'h010, 1'b1, 32'h0000_03FF);
    add_read(12'h004, 1'b1, 32'h0000_0006);
    run_list();
    core_reset = 1'b0;
    hclk_cycles(3);
    clear_list();
    add_read(12'h004, 1'b1, 32'h0000_0004);
    run_list();

    // PATHS keeps bits 1..0 alone
    saved_cfg = cfg;
    for (index = 0; index < 4; index = index + 1) begin
      clear_list();
      add_write(12'h020, ($urandom & 32'hFFFF_FFFC) | index, 1'b0);
      add_read(12'h020, 1'b1, index);
      run_list();
      expect_cfg({index[1:0], saved_cfg[459:0]}, "after a PATHS write");
    end

    // FABRIC RESET, WRITES
    // hresetn is low for edges 2 to 6 (e1 to e5). Writes end on e1, e2 and e3, the next
    // three have their address phase on e3, e4 and e5, and the seventh is in the first
    // cycle after the reset.
    check_name = "fabric_timing";
    saved_cfg = cfg;
    clear_list();
    add_write(12'h00C, ~saved_cfg[35:4], 1'b0);
    add_write(12'h010, {22'd0, ~saved_cfg[45:36]}, 1'b0);
    add_write(12'h044, ~saved_cfg[107:76], 1'b0);
    add_write(12'h008, {28'd0, ~saved_cfg[3:0]}, 1'b0);
    add_write(12'h014, {22'd0, ~saved_cfg[55:46]}, 1'b0);
    add_write(12'h018, {22'd0, ~saved_cfg[65:56]}, 1'b0);
    add_write(12'h01C, {22'd0, ~saved_cfg[75:66]}, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0000);
    add_read(12'h01C, 1'b1, {22'd0, ~saved_cfg[75:66]});
    plan_levels();
    plan_pin(PIN_HRESETN, 2, 6, 1'b0);
    run_list_timed();
    predicted_cfg = with_write(saved_cfg, 12'h00C, ~saved_cfg[35:4]);
    predicted_cfg = with_write(predicted_cfg, 12'h010, {22'd0, ~saved_cfg[45:36]});
    predicted_cfg = with_write(predicted_cfg, 12'h01C, {22'd0, ~saved_cfg[75:66]});
    expect_field(12'h00C, predicted_cfg, "write ending on e1 not applied whole");
    expect_field(12'h010, predicted_cfg, "write ending on e2 not applied whole");
    expect_field(12'h008, predicted_cfg, "write with its address phase on e3 applied");
    expect_field(12'h014, predicted_cfg, "write with its address phase on e4 applied");
    expect_field(12'h018, predicted_cfg, "write with its address phase on e5 applied");
    expect_field(12'h01C, predicted_cfg, "write in the first cycle after the reset lost");

    // Its address phase was taken on e2, before the bus state is cleared
    check_name = "fabric_e3_write";
    predicted_cfg = with_write(predicted_cfg, 12'h044, ~saved_cfg[107:76]);
    expect_field(12'h044, predicted_cfg, "write taken on e2 and ending on e3 not applied whole");

    check_name = "fabric_keeps_config";
    written_fields = field_of(12'h00C) | field_of(12'h010) | field_of(12'h044) | field_of(12'h008) |
               field_of(12'h014) | field_of(12'h018) | field_of(12'h01C);
    expect_true((cfg & ~written_fields) === (saved_cfg & ~written_fields),
                "registers without a write changed in a fabric reset alone");

    // FABRIC RESET, START ENDING ON E1
    // The request stands through e2 and is cleared with the round count on e3. A START in
    // the first cycle after the reset is taken and counted from zero.
    check_name = "fabric_timing";
    clear_list();
    add_write(12'h000, 32'h1, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0101);
    add_read(12'h004, 1'b0, 32'h0);
    repeat (3) add_idle();
    add_write(12'h000, 32'h1, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0101);
    plan_levels();
    plan_pin(PIN_HRESETN, 2, 6, 1'b0);
    run_list_timed();
    expect_request(2, 1'b1, "a START ending on e1");
    expect_request(3, 1'b1, "e2");
    for (index = 4; index <= 7; index = index + 1)
      expect_request(index, 1'b0, $sformatf("edge %0d", index));
    expect_request(8, 1'b1, "a START in the first cycle after the reset");
    answer_request();

    // FABRIC RESET, START ENDING ON E2
    clear_list();
    add_idle();
    add_write(12'h000, 32'h1, 1'b0);
    add_read(12'h004, 1'b0, 32'h0);
    repeat (3) add_idle();
    add_read(12'h004, 1'b1, 32'h0000_0000);
    plan_levels();
    plan_pin(PIN_HRESETN, 2, 6, 1'b0);
    run_list_timed();
    expect_request(2, 1'b0, "e1");
    expect_request(3, 1'b1, "a START ending on e2");
    for (index = 4; index <= 9; index = index + 1)
      expect_request(index, 1'b0, $sformatf("edge %0d", index));

    // FABRIC RESET ONE CYCLE AFTER A CORE RESET
    // core_reset falls before edge 1 and hresetn before edge 2, so the two synchronized
    // resets never overlap and the configuration is kept.
    check_name = "fabric_keeps_config";
    saved_cfg = cfg;
    core_reset = 1'b1;
    hclk_cycles(6);
    expect_cfg(saved_cfg, "after a core reset alone");
    clear_list();
    plan_levels();
    plan_pin(PIN_CORE_RESET, 1, PLAN_EDGES - 1, 1'b0);
    plan_pin(PIN_HRESETN, 2, 6, 1'b0);
    run_list_timed();
    expect_cfg(saved_cfg, "after a fabric reset that began one cycle after a core reset");

    // BOTH RESETS SEEN FOR TWO EDGES
    // hresetn is low for edges 2 to 6 and core_reset rises before edge 5. The synchronized
    // core reset is high before edge 7 while the hresetn synchronizer is still low before
    // edges 7 and 8, so the configuration is cleared there. The write in the first cycle
    // after the reset ends on edge 8 and stands.
    check_name = "both_resets_clear";
    clear_list();
    add_write(12'h008, 32'h0000_0009, 1'b0);
    add_write(12'h00C, 32'h0246_8ACE, 1'b0);
    add_write(12'h020, 32'h0000_0001, 1'b0);
    add_write(12'h074, 32'h7654_3210, 1'b0);
    run_list();
    clear_list();
    repeat (6) add_idle();
    add_write(12'h014, 32'h0000_0155, 1'b0);
    add_read(12'h014, 1'b1, 32'h0000_0155);
    plan_levels();
    plan_pin(PIN_HRESETN, 2, 6, 1'b0);
    plan_pin(PIN_CORE_RESET, 5, PLAN_EDGES - 1, 1'b1);
    run_list_timed();
    expect_cfg(with_write(CLEARED_CFG, 12'h014, 32'h0000_0155),
               "after both resets overlapped at the end of the fabric reset");
    core_reset = 1'b0;
    hclk_cycles(4);

    // FIRST WRITE AFTER THE FABRIC RESET, CORE RESET STILL HIGH
    // The clear acts on edges 4 to 8. THRESHOLD is written in the first cycle after the
    // reset and ends on edge 8, WINDOW_2 ends on edge 9.
    check_name = "first_write_after_release";
    clear_list();
    add_write(12'h008, 32'h0000_000F, 1'b0);
    add_write(12'h04C, 32'h89AB_CDEF, 1'b0);
    run_list();
    core_reset = 1'b1;
    hclk_cycles(4);
    clear_list();
    repeat (6) add_idle();
    add_write(12'h00C, 32'h1357_9BDF, 1'b0);
    add_write(12'h018, 32'h0000_02AA, 1'b0);
    add_read(12'h00C, 1'b1, 32'h1357_9BDF);
    plan_levels();
    plan_pin(PIN_HRESETN, 2, 6, 1'b0);
    run_list_timed();
    hclk_cycles(10);
    predicted_cfg = with_write(CLEARED_CFG, 12'h00C, 32'h1357_9BDF);
    predicted_cfg = with_write(predicted_cfg, 12'h018, 32'h0000_02AA);
    expect_cfg(predicted_cfg, "with the first write after the fabric reset, core reset high");
    core_reset = 1'b0;
    hclk_cycles(4);

    // REQUEST AND BUSY
    // BUSY is the request or the acknowledge seen through two hclk edges, and only a seen
    // acknowledge ends the request.
    check_name = "request_handshake";
    clear_list();
    add_write(12'h004, 32'h4, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0000);
    add_write(12'h000, 32'h1, 1'b0);
    run_list();
    hclk_cycles(20);
    expect_true(start_req === 1'b1, "request fell with no acknowledge");
    @(negedge hclk);
    #200;
    start_ack = 1'b1;
    #600;
    start_ack = 1'b0;
    hclk_cycles(6);
    expect_true(start_req === 1'b1, "an acknowledge that no edge sampled ended the request");

    // start_ack is high for edges 2 to 12: the request ends on edge 4 and BUSY after
    // edge 14. Transfer i reads STATUS on edge i + 2.
    clear_list();
    for (index = 0; index < 16; index = index + 1)
      add_read(12'h004, 1'b1, (index + 2 <= 14) ? 32'h0000_0101 : 32'h0000_0100);
    plan_levels();
    plan_pin(PIN_START_ACK, 2, 12, 1'b1);
    run_list_timed();
    expect_request(2, 1'b1, "the first edge sampling start_ack");
    expect_request(3, 1'b1, "the second edge sampling start_ack");
    expect_request(4, 1'b0, "the third edge sampling start_ack");

    // A start_ack sampled by one edge alone still ends the request on the third edge, and
    // BUSY falls with it, so the START is lost to the bus. The core must never return an
    // acknowledge that short.
    clear_list();
    add_write(12'h000, 32'h1, 1'b0);
    run_list();
    clear_list();
    for (index = 0; index < 6; index = index + 1)
      add_read(12'h004, 1'b1, (index + 2 <= 4) ? 32'h0000_0201 : 32'h0000_0200);
    plan_levels();
    plan_pin(PIN_START_ACK, 2, 2, 1'b1);
    run_list_timed();
    expect_request(3, 1'b1, "a one-edge acknowledge, second edge");
    expect_request(4, 1'b0, "a one-edge acknowledge, third edge");
    check_name = "base";

    foreach (check_runs[name])
      $display("check %s: %0d run, %0d failed", name, check_runs[name],
               check_failures.exists(name) ? check_failures[name] : 0);

    $display("register_file: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("register_file: timeout");
    $finish;
  end

endmodule
