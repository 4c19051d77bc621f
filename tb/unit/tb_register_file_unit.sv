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

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 20)
      $display("FAIL %0t: %s", $time, message);
  endtask

  // AHB-LITE MASTER
  // A pipelined master written like RTL: it drives on the clock edge from what it saw
  // before the edge. Another slave's data phase drives hready low for its wait cycles.
  integer next_index = 0;
  bit     running = 1'b0;
  bit     address_valid = 1'b0;
  bit     data_valid = 1'b0;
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
    if (data_ours) begin
      checks = checks + 1;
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
    if (hresetn && !data_ours && (!hreadyout || hresp))
      fail("response outside a data phase of this slave");
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
      hsel          <= 1'b0;
      htrans        <= 2'b00;
    end else if (hready) begin
      finish_data();
      data_valid  <= address_valid;
      data_entry  <= address_entry;
      data_cycles <= 0;
      error_seen  <= 1'b0;
      other_wait  <= address_entry[3:0];
      hwdata      <= address_entry[103:72];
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
    checks = checks + 1;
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

  // TEST SEQUENCE
  // Both resets clear every configuration register to 0 except PATHS, which clears to 3.
  localparam [461:0] CLEARED_CFG = {2'd3, 460'd0};

  reg [127:0] vectors [0:MAX_TRANSFERS-1];
  reg [31:0]  vector_count [0:0];
  reg [461:0] expected_cfg [0:0];
  reg [461:0] saved_cfg;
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
    checks = checks + 1;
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
    checks = checks + 1;
    if (!start_req)
      fail("start_req not raised");

    // Four-phase handshake: the request falls on the acknowledge, BUSY on its release
    hold_ack_ns = 200;
    auto_core = 1'b1;
    wait (start_ack);
    hclk_cycles(4);
    checks = checks + 1;
    if (start_req)
      fail("start_req still high after the acknowledge");
    read_status(status);
    checks = checks + 1;
    if (status[0] !== 1'b1)
      fail("BUSY low while the acknowledge is high");
    wait (!start_ack);
    hclk_cycles(3);
    read_status(status);
    checks = checks + 1;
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
    checks = checks + 1;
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
    checks = checks + 1;
    if (status !== 32'h0000_0000)
      fail($sformatf("STATUS after the acknowledge fell %08x", status));
    clear_list();
    add_write(12'h000, 32'h1, 1'b0);
    add_read(12'h004, 1'b1, 32'h0000_0101);
    run_list();
    checks = checks + 1;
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
    checks = checks + 1;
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

    $display("register_file: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("register_file: timeout");
    $finish;
  end

endmodule
