module reset_handshake_tb;

  // CLOCKS
  // Every edge is placed at its own absolute time, so that rounding to the time precision
  // never accumulates and the bench can name future edges by their index.
  localparam real HCLK_OFFSET_PS = 370.0;   // keeps the first hclk edges off the clk grid
  localparam real DRIVE_PS       = 100.0;   // inputs change this long after their clock edge

  real    clk_ps;
  real    hclk_ps;
  logic   clk;
  logic   hclk;
  longint clk_index;    // last rising clk edge
  longint hclk_index;   // last rising hclk edge
  int     cycle;

  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  task automatic wait_until(input real time_ps);
    real delay_ps;
    delay_ps = time_ps - now_ps();
    if (delay_ps > 0.0)
      #(delay_ps * 1ps);
  endtask

  function automatic real clk_rise(input longint index);
    return clk_ps * (real'(index) + 0.5);
  endfunction

  function automatic real hclk_rise(input longint index);
    return hclk_ps * real'(index) + HCLK_OFFSET_PS;
  endfunction

  // First rising edge after the given time
  function automatic longint clk_after(input real time_ps);
    longint index;
    index = longint'($floor(time_ps / clk_ps));
    if (index < 0)
      index = 0;
    while (index > 0 && clk_rise(index - 1) > time_ps)
      index--;
    while (clk_rise(index) <= time_ps)
      index++;
    return index;
  endfunction

  function automatic longint hclk_after(input real time_ps);
    longint index;
    index = longint'($floor((time_ps - HCLK_OFFSET_PS) / hclk_ps));
    if (index < 0)
      index = 0;
    while (index > 0 && hclk_rise(index - 1) > time_ps)
      index--;
    while (hclk_rise(index) <= time_ps)
      index++;
    return index;
  endfunction

  // Where an hclk edge falls in the clk period, 0 on a clk edge
  function automatic real hclk_phase(input longint index);
    real position;
    position = (hclk_rise(index) - clk_rise(0)) / clk_ps;
    return position - $floor(position);
  endfunction

  task automatic run_clocks();
    fork
      begin
        clk       = 1'b0;
        clk_index = -1;
        forever begin
          wait_until(clk_rise(clk_index + 1));
          clk_index++;
          clk = 1'b1;
          wait_until(clk_rise(clk_index) + clk_ps / 2.0);
          clk = 1'b0;
        end
      end
      begin
        hclk       = 1'b0;
        hclk_index = -1;
        forever begin
          wait_until(hclk_rise(hclk_index + 1));
          hclk_index++;
          hclk = 1'b1;
          wait_until(hclk_rise(hclk_index) + hclk_ps / 2.0);
          hclk = 1'b0;
        end
      end
    join_none
  endtask

  initial begin
    clk   = 1'b0;
    hclk  = 1'b0;
    cycle = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         rst_n;
  logic         hresetn;
  logic         est_valid;
  logic [1:0]   est_station;
  logic         est_first;
  logic [127:0] est_data;
  logic         res_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [7:0]   scan_out;

  logic         dut_est_ready;
  logic         dut_res_valid;
  logic [63:0]  dut_res_data;
  logic         dut_hreadyout;
  logic         dut_hresp;
  logic [31:0]  dut_hrdata;

  logic         est_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         hready;      // the slave's hreadyout, as the bus returns it
  logic         hresp;
  logic [31:0]  hrdata;

  ranging_estimator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .est_valid  (est_valid),
    .est_ready  (dut_est_ready),
    .est_station(est_station),
    .est_first  (est_first),
    .est_data   (est_data),
    .pause      (1'b0),
    .res_valid  (dut_res_valid),
    .res_ready  (res_ready),
    .res_data   (dut_res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (dut_hreadyout),
    .hresp      (dut_hresp),
    .hrdata     (dut_hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // OUTPUT SAMPLING
  // Outputs are read as they stood half a cycle before the next edge, as the sign-off
  // bench does, so that no check races with the design's flops.
  initial begin
    est_ready = 1'b0;
    res_valid = 1'b0;
    res_data  = 64'h0;
    hready    = 1'b1;
    hresp     = 1'b0;
    hrdata    = 32'h0;
  end

  always @(negedge clk) begin
    est_ready <= dut_est_ready;
    res_valid <= dut_res_valid;
    res_data  <= dut_res_data;
  end

  always @(negedge hclk) begin
    hready <= dut_hreadyout;
    hresp  <= dut_hresp;
    hrdata <= dut_hrdata;
  end

  // CHECKERS
  int   errors;
  int   point_errors;     // errors of the point in progress
  logic outputs_checked;
  logic core_in_reset;
  int   reset_low_edges;
  int   reset_high_edges;
  string step;

  initial begin
    errors           = 0;
    point_errors     = 0;
    outputs_checked  = 1'b0;
    core_in_reset    = 1'b0;
    reset_low_edges  = 0;
    reset_high_edges = 0;
    step             = "start";
  end

  task automatic complain(input string message);
    errors++;
    point_errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns [%s]: %s", now_ps() / 1000.0, step, message);
  endtask

  // The core reset takes the ports from the second clk edge after rst_n falls until the
  // second edge after it rises.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_high_edges = 0;
      if (reset_low_edges < 2)
        reset_low_edges++;
      if (reset_low_edges == 2)
        core_in_reset <= 1'b1;
    end else begin
      reset_low_edges = 0;
      if (core_in_reset) begin
        reset_high_edges++;
        if (reset_high_edges == 2)
          core_in_reset <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (core_in_reset && (dut_est_ready !== 1'b0 || dut_res_valid !== 1'b0))
      complain($sformatf("est_ready %b res_valid %b during the core reset", dut_est_ready,
                         dut_res_valid));
    if (outputs_checked && $isunknown({dut_est_ready, dut_res_valid}))
      complain($sformatf("est_ready %b res_valid %b unknown", dut_est_ready, dut_res_valid));
`ifdef SRAM_ACCESS_CHECKS
    sram_access::in_reset = core_in_reset;
`endif
  end

  // est_ready rises, each with the clk edge after which it was first high
  int     ready_rises;
  longint ready_rise_edge;

  initial begin
    ready_rises     = 0;
    ready_rise_edge = -1;
  end

  always @(negedge clk) begin
    if (dut_est_ready === 1'b1 && est_ready !== 1'b1) begin
      ready_rises++;
      ready_rise_edge = clk_index;
    end
  end

  // STREAMS
  beat_source u_source (
    .clk        (clk),
    .cycle      (cycle),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_station(est_station),
    .est_first  (est_first),
    .est_data   (est_data)
  );

  result_sink u_sink (
    .clk         (clk),
    .cycle       (cycle),
    .checking    (outputs_checked),
    .reset_exempt(!rst_n || core_in_reset),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  function automatic int total_errors();
    int total;
    total = errors + u_source.errors + u_sink.errors;
`ifdef SRAM_ACCESS_CHECKS
    total += sram_access::errors;
`endif
    return total;
  endfunction

  task automatic finish_run();
    $display("reset handshake clk %0.3f ps hclk %0.3f ps: %0d clk cycles, %0d errors", clk_ps,
             hclk_ps, cycle, total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    // The caller must not run on to print after the verdict
    wait (1'b0);
  endtask

  // AHB-LITE MASTER
  // Single transfers only, so hready is the slave's own hreadyout. A transfer is placed by
  // the index of the hclk edge that samples its address phase.
  localparam logic [1:0]  IDLE   = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;

  localparam logic [11:0] CONTROL   = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] MASK      = 12'h008;
  localparam logic [11:0] THRESHOLD = 12'h00C;
  localparam logic [11:0] PATHS     = 12'h020;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;

  initial begin
    hsel   = 1'b0;
    haddr  = 12'h000;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'h0;
  end

  function automatic string response_name(input int response);
    return response == ERROR ? "ERROR" : "OKAY";
  endfunction

  function automatic logic [11:0] window_address(input int station);
    return 12'h010 + 12'(4 * station);
  endfunction

  task automatic transfer_at(input longint address_edge, input logic write,
                             input logic [11:0] address, input logic [31:0] data,
                             output int response, output logic [31:0] read_data);
    longint data_edge;
    wait_until(hclk_rise(address_edge - 1) + DRIVE_PS);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = 3'd2;
    wait_until(hclk_rise(address_edge) + DRIVE_PS);
    if (hready !== 1'b1)
      complain($sformatf("hready %b when the address phase of 0x%03h was sampled", hready, address));
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write)
      hwdata = data;

    response  = OKAY;
    data_edge = address_edge + 1;
    forever begin
      wait_until(hclk_rise(data_edge) + DRIVE_PS);
      if (hready !== 1'b1) begin
        if (hresp !== 1'b1)
          complain($sformatf("0x%03h: wait state with hresp %b", address, hresp));
        if (response == ERROR || data_edge > address_edge + 2) begin
          complain($sformatf("0x%03h: data phase longer than an ERROR response", address));
          break;
        end
        response = ERROR;
        data_edge++;
      end else begin
        if (hresp !== (response == ERROR))
          complain($sformatf("0x%03h: hresp %b at the end of the data phase, %s response", address,
                             hresp, response_name(response)));
        break;
      end
    end
    read_data = hrdata;
  endtask

  // Address phase on the second edge from now, right behind a transfer that just ended
  function automatic longint next_address_edge();
    return hclk_after(now_ps() - DRIVE_PS - 1.0) + 1;
  endfunction

  task automatic write_word(input logic [11:0] address, input logic [31:0] data,
                            input int expected = OKAY);
    int          response;
    logic [31:0] unused;
    transfer_at(next_address_edge(), 1'b1, address, data, response, unused);
    if (response != expected)
      complain($sformatf("write 0x%08h to 0x%03h: %s response, %s expected", data, address,
                         response_name(response), response_name(expected)));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    int response;
    transfer_at(next_address_edge(), 1'b0, address, 32'h0, response, data);
    if (response != OKAY)
      complain($sformatf("read of 0x%03h: ERROR response", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_word(address, data);
    if (((data ^ expected) & mask) != 32'h0)
      complain($sformatf("read 0x%08h from 0x%03h, expected 0x%08h", data, address, expected));
  endtask

  // STATUS
  int rounds_accepted;   // ROUNDS expected

  initial rounds_accepted = 0;

  // A field given as -1 is not compared
  task automatic check_status(input int busy, input int core_reset, input int seen,
                              output logic [31:0] status);
    read_word(STATUS, status);
    if (busy >= 0 && status[0] != busy[0])
      complain($sformatf("STATUS 0x%08h: BUSY %b, expected %0d", status, status[0], busy));
    if (core_reset >= 0 && status[1] != core_reset[0])
      complain($sformatf("STATUS 0x%08h: CORE_RESET %b, expected %0d", status, status[1],
                         core_reset));
    if (seen >= 0 && status[2] != seen[0])
      complain($sformatf("STATUS 0x%08h: CORE_RESET_SEEN %b, expected %0d", status, status[2],
                         seen));
    if (status[15:8] != 8'(rounds_accepted))
      complain($sformatf("STATUS 0x%08h: ROUNDS %0d, expected %0d", status, status[15:8],
                         rounds_accepted % 256));
  endtask

  task automatic wait_status_low(input logic [31:0] bits, input int tries = 200);
    logic [31:0] status;
    for (int attempt = 0; attempt < tries; attempt++) begin
      read_word(STATUS, status);
      if ((status & bits) == 32'h0)
        return;
      repeat (4) @(posedge hclk);
    end
    complain($sformatf("STATUS bits 0x%08h still set: 0x%08h", bits, status));
  endtask

  // RESETS
  task automatic core_reset_at(input real fall_ps, input int length = 16);
    wait_until(fall_ps);
    rst_n = 1'b0;
    wait_until(fall_ps + real'(length) * clk_ps);
    rst_n = 1'b1;
  endtask

  // Long enough for a take and the est_ready that follows it, or for the acknowledge to
  // return and BUSY to fall, from the release of a core reset
  function automatic real settle_ps();
    return clk_ps * 40.0 > hclk_ps * 10.0 ? clk_ps * 40.0 : hclk_ps * 10.0;
  endfunction

  function automatic real quiet_ps();
    return clk_ps * 32.0 > hclk_ps * 8.0 ? clk_ps * 32.0 : hclk_ps * 8.0;
  endfunction

  // CASE FILES
  logic [31:0] case_address [$];
  logic [31:0] case_data [$];
  logic [3:0]  case_mask;
  logic [31:0] written [0:31];   // configuration words as last written

  function automatic int word_of(input logic [11:0] address);
    return int'(address[6:2]);
  endfunction

  task automatic require_file(input string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      complain($sformatf("cannot read %s", file));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    logic [63:0] words [0:127];
    string       base;
    base = {"tests/cases/", name};
    require_file({base, ".regs.hex"});
    require_file({base, ".beats.hex"});
    require_file({base, ".results.hex"});
    foreach (words[index])
      words[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({base, ".regs.hex"}, words);
    case_address.delete();
    case_data.delete();
    case_mask = 4'h0;
    for (int index = 0; index < 128 && words[index] != 64'hFFFF_FFFF_FFFF_FFFF; index++) begin
      case_address.push_back(words[index][63:32]);
      case_data.push_back(words[index][31:0]);
      if (words[index][63:32] == 32'(MASK))
        case_mask = words[index][3:0];
    end
    if (case_address.size() == 0 || case_mask == 4'h0) begin
      complain($sformatf("%s.regs.hex holds no round", base));
      finish_run();
    end
    u_source.load({base, ".beats.hex"});
  endtask

  task automatic configure();
    foreach (case_address[index]) begin
      write_word(case_address[index][11:0], case_data[index]);
      written[word_of(case_address[index][11:0])] = case_data[index];
    end
  endtask

  // PHASES OF HCLK
  // Each group of points starts its START transfer on hclk edges that share one phase to
  // the clk grid. The phases are picked evenly from those that the clock pair offers,
  // keeping clear of the clk edges so that the edge of the take is never a tie.
  localparam int  GROUPS_MOST  = 6;
  localparam real PHASE_MARGIN = 0.05;
  localparam real PHASE_MATCH  = 0.021;   // half the spacing of 25 phases, with room for drift

  real group_phase [$];

  task automatic pick_phases();
    real found [$];
    real phase;
    logic known;
    for (longint index = 0; index < 256; index++) begin
      phase = hclk_phase(index);
      if (phase < PHASE_MARGIN || phase > 1.0 - PHASE_MARGIN)
        continue;
      known = 1'b0;
      foreach (found[slot])
        if (found[slot] - phase < 0.01 && phase - found[slot] < 0.01)
          known = 1'b1;
      if (!known)
        found.push_back(phase);
    end
    found.sort();
    group_phase.delete();
    if (found.size() <= GROUPS_MOST) begin
      group_phase = found;
    end else begin
      for (int group = 0; group < GROUPS_MOST; group++)
        group_phase.push_back(found[(2 * group + 1) * found.size() / (2 * GROUPS_MOST)]);
    end
    if (group_phase.size() < 2)
      complain($sformatf("only %0d hclk phases away from the clk edges", group_phase.size()));
  endtask

  // First hclk edge at or after the time with the group's phase
  function automatic longint phase_edge(input int group, input real earliest_ps);
    longint index;
    real    phase;
    index = hclk_after(earliest_ps);
    for (int tries = 0; tries < 256; tries++) begin
      phase = hclk_phase(index);
      if (phase - group_phase[group] < PHASE_MATCH && group_phase[group] - phase < PHASE_MATCH)
        return index;
      index++;
    end
    return -1;
  endfunction

  // START AGAINST THE CORE RESET
  // The request enters the two-flop synchronizer on the first clk edge after the hclk edge
  // that ends the START's data phase, and the core takes it two clk edges later.
  localparam int TAKEN   = 0;   // the request did not stand and is taken after the reset
  localparam int ABORTED = 1;   // the take stood and the round was aborted
  localparam int NEITHER = 2;

  // The sweep's offset is c1, the first clk edge after the fall, less the take edge. The
  // started rounds' offset counts clk edges from the rise of est_ready to the fall.
  localparam int SWEEP_FIRST  = -5;
  localparam int SWEEP_LAST   = 5;
  localparam int STARTED_LAST = 8;

  localparam int  SUBS = 3;
  localparam real SUB_PHASE [SUBS] = '{0.15, 0.5, 0.85};   // of a clk period after the edge

  int ready_latency;      // clk edges from the take to est_ready, -1 before it is known
  int lost_requests;      // the take did not stand, yet no round ran after the reset
  int rounds_run_again;   // the take stood, yet the round ran after the reset
  int complete_rounds;

  initial begin
    ready_latency    = -1;
    lost_requests    = 0;
    rounds_run_again = 0;
    complete_rounds  = 0;
  end

  // The take edge named after the clk edges that follow the fall of rst_n
  function automatic string take_name(input longint take_edge, input longint first_edge);
    if (take_edge >= first_edge)
      return $sformatf("take on c%0d", take_edge - first_edge + 1);
    return $sformatf("take %0d clk edges before c1", first_edge - take_edge);
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      TAKEN:   return "taken after the reset";
      ABORTED: return "aborted";
      default: return "neither outcome";
    endcase
  endfunction

  // Brings the block back to idle after a point that went wrong, so that the next point
  // starts clean
  task automatic recover();
    logic [31:0] status;
    core_reset_at(clk_rise(clk_index + 1) + 0.4 * clk_ps);
    for (int attempt = 0; attempt < 50; attempt++) begin
      repeat (8) @(posedge hclk);
      read_word(STATUS, status);
      if (status[1:0] == 2'b00 && est_ready !== 1'b1)
        break;
    end
    if (status[1:0] != 2'b00) begin
      complain($sformatf("block stays busy after a recovery reset, STATUS 0x%08h", status));
      finish_run();
    end
    rounds_accepted = status[15:8];
    write_word(STATUS, 32'h4);
  endtask

  // After the release of a core reset that aborted a round: BUSY low, CORE_RESET_SEEN set,
  // and est_ready never rising again
  task automatic expect_quiet(input real release_ps, input int rises_at_release);
    logic [31:0] status;
    wait_until(release_ps + settle_ps());
    check_status(0, 0, 1, status);
    write_word(STATUS, 32'h4);
    wait_until(now_ps() + quiet_ps());
    check_status(0, 0, 0, status);
    if (ready_rises != rises_at_release)
      complain($sformatf("est_ready rose %0d times after the aborting reset",
                         ready_rises - rises_at_release));
  endtask

  // Ends a round that is waiting for beats with a core reset
  task automatic abort_round();
    real fall_ps;
    int  rises;
    fall_ps = clk_rise(clk_index + 1) + 0.4 * clk_ps;
    core_reset_at(fall_ps);
    rises = ready_rises;
    expect_quiet(fall_ps + 16.0 * clk_ps, rises);
  endtask

  // Feeds the case's beats to the round that is waiting for them and checks its results
  task automatic complete_round(input string name);
    logic [31:0] status;
    int          rises;
    u_sink.expect_file({"tests/cases/", name, ".results.hex"});
    u_source.plan_clear();
    for (int station = 0; station < 4; station++)
      if (case_mask[station])
        u_source.plan_stream(station);
    u_source.arm(case_mask);
    for (int waited = 0; u_sink.outstanding() > 0; waited++) begin
      if (waited > 100000) begin
        complain($sformatf("%0d results still missing", u_sink.outstanding()));
        u_sink.drop_waiting();
        break;
      end
      @(posedge clk);
    end
    complete_rounds++;
    u_source.stop();
    wait_status_low(32'h1, 100);
    rises = ready_rises;
    wait_until(now_ps() + quiet_ps());
    check_status(0, 0, -1, status);
    if (ready_rises != rises)
      complain("est_ready rose again after the round ended");
  endtask

  // One START, with rst_n falling at a time set by the mode. mode_started places the fall
  // after the rise of est_ready, else after the take.
  task automatic start_point(input int group, input logic mode_started, input int offset,
                             input real sub, input logic full_round, output int outcome,
                             output int expected, output logic started);
    longint      start_edge;
    longint      take_edge;
    longint      first_edge;
    real         fall_ps;
    real         release_ps;
    int          rises_before;
    int          rises_at_release;
    int          response;
    logic [31:0] unused;
    logic [31:0] status;

    start_edge = phase_edge(group, now_ps() + 3.0 * hclk_ps + 10.0 * clk_ps);
    if (start_edge < 0) begin
      complain($sformatf("no hclk edge found at phase %0.3f", group_phase[group]));
      finish_run();
    end
    take_edge    = clk_after(hclk_rise(start_edge)) + 2;
    rises_before = ready_rises;
    fall_ps      = 0.0;

    fork
      begin
        transfer_at(start_edge - 1, 1'b1, CONTROL, 32'h1, response, unused);
        if (response != OKAY)
          complain("START refused");
      end
      begin
        if (!mode_started) begin
          fall_ps = clk_rise(take_edge + offset - 1) + sub * clk_ps;
        end else begin
          for (int waited = 0; ready_rises == rises_before && waited < 200; waited++)
            @(negedge clk);
          if (ready_rises == rises_before) begin
            complain("est_ready did not rise after an undisturbed START");
            fall_ps = now_ps() + 0.3 * clk_ps;
          end else begin
            if (ready_rise_edge - take_edge != ready_latency)
              complain($sformatf("est_ready rose %0d clk edges after the take, not %0d",
                                 ready_rise_edge - take_edge, ready_latency));
            fall_ps = clk_rise(ready_rise_edge + offset) + sub * clk_ps;
          end
        end
        core_reset_at(fall_ps);
      end
    join
    rounds_accepted++;
    release_ps       = fall_ps + 16.0 * clk_ps;
    rises_at_release = ready_rises;
    started          = ready_rises != rises_before;

    // A take on the closing edge (the second after the fall) or later does not stand
    first_edge = clk_after(fall_ps);
    expected   = take_edge >= first_edge + 1 ? TAKEN : ABORTED;

    wait_until(release_ps + settle_ps());
    check_status(-1, 0, 1, status);
    if (ready_rises == rises_at_release + 1 && status[0] && est_ready === 1'b1)
      outcome = TAKEN;
    else if (ready_rises == rises_at_release && !status[0])
      outcome = ABORTED;
    else
      outcome = NEITHER;
    write_word(STATUS, 32'h4);

    if (outcome != expected)
      complain($sformatf("%s: %s, expected %s (est_ready rose %0d times after the reset, STATUS 0x%08h)",
                         take_name(take_edge, first_edge), outcome_name(outcome),
                         outcome_name(expected), ready_rises - rises_at_release, status));
    if (expected == TAKEN && outcome == ABORTED)
      lost_requests++;
    if (expected == ABORTED && outcome == TAKEN)
      rounds_run_again++;

    case (outcome)
      ABORTED: begin
        wait_until(now_ps() + quiet_ps());
        check_status(0, 0, 0, status);
        if (ready_rises != rises_at_release)
          complain("est_ready rose after the round was aborted");
      end
      TAKEN: begin
        // BUSY holds the next START off while the round waits for its beats
        write_word(CONTROL, 32'h1, ERROR);
        check_status(1, 0, 0, status);
        if (est_ready !== 1'b1)
          complain("est_ready fell while the round waits for beats");
        if (full_round)
          complete_round("single1");
        else
          abort_round();
      end
      default: begin
        recover();
      end
    endcase
  endtask

  // A round without a core reset, which gives the latency from the take to est_ready
  task automatic undisturbed_round();
    longint      start_edge;
    longint      take_edge;
    int          rises;
    int          response;
    logic [31:0] unused;
    logic [31:0] status;
    step       = "undisturbed round";
    start_edge = phase_edge(0, now_ps() + 3.0 * hclk_ps);
    take_edge  = clk_after(hclk_rise(start_edge)) + 2;
    rises      = ready_rises;
    transfer_at(start_edge - 1, 1'b1, CONTROL, 32'h1, response, unused);
    if (response != OKAY)
      complain("START refused");
    rounds_accepted++;
    for (int waited = 0; ready_rises == rises && waited < 200; waited++)
      @(negedge clk);
    if (ready_rises == rises) begin
      complain("est_ready did not rise after START");
      finish_run();
    end
    ready_latency = int'(ready_rise_edge - take_edge);
    check_status(1, 0, 0, status);
    complete_round("single1");
  endtask

  // SWEEP
  int    sweep_points;
  int    sweep_taken;
  int    sweep_aborted;
  int    sweep_wrong;
  int    sweep_switches_right;
  int    started_points;   // aborted after est_ready rose, in the sweep or aimed
  int    started_aimed;
  int    started_wrong;
  int    started_again;

  initial begin
    sweep_points         = 0;
    sweep_taken          = 0;
    sweep_aborted        = 0;
    sweep_wrong          = 0;
    sweep_switches_right = 0;
    started_points       = 0;
    started_aimed        = 0;
    started_wrong        = 0;
    started_again        = 0;
  end

  task automatic sweep();
    int    outcome;
    int    expected;
    logic  started;
    int    switches;
    int    switch_offset;
    int    last_outcome;
    int    errors_before;
    string pattern;

    for (int group = 0; group < group_phase.size(); group++) begin
      pattern       = "";
      switches      = 0;
      switch_offset = 0;
      last_outcome  = TAKEN;
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        for (int sub = 0; sub < SUBS; sub++) begin
          step   = $sformatf("sweep phase %0.3f offset %0d sub-phase %0.2f", group_phase[group],
                             offset, SUB_PHASE[sub]);
          errors_before = point_errors;
          start_point(group, 1'b0, offset, SUB_PHASE[sub],
                      group == 0 && offset == -1 && sub == 0, outcome, expected, started);
          sweep_points++;
          if (outcome == TAKEN)
            sweep_taken++;
          if (outcome == ABORTED)
            sweep_aborted++;
          if (started) begin
            started_points++;
            if (outcome != ABORTED)
              started_wrong++;
            if (outcome == TAKEN)
              started_again++;
          end
          if (point_errors != errors_before)
            sweep_wrong++;
          pattern = {pattern, outcome == TAKEN ? "t" : outcome == ABORTED ? "a" : "?"};
          if (outcome != last_outcome) begin
            switches++;
            switch_offset = offset;
          end
          last_outcome = outcome;
        end
        pattern = {pattern, " "};
      end
      $display("sweep phase %0.3f, offsets %0d to %0d: %s", group_phase[group], SWEEP_FIRST,
               SWEEP_LAST, pattern);
      // Falls before the clk edge ahead of the take leave the take on the closing edge or
      // later, so the switch comes between offsets -1 and 0.
      if (switches == 1 && switch_offset == 0 && last_outcome == ABORTED)
        sweep_switches_right++;
      else
        complain($sformatf("phase %0.3f: %0d switches, the last at offset %0d, not one at offset 0",
                           group_phase[group], switches, switch_offset));
    end
  endtask

  // Rounds that have raised est_ready, aborted at each clk edge after the rise
  task automatic started_rounds();
    int   outcome;
    int   expected;
    logic started;
    int   errors_before;
    for (int group = 0; group < group_phase.size(); group++) begin
      for (int offset = 0; offset <= STARTED_LAST; offset++) begin
        step   = $sformatf("started round phase %0.3f, rst_n %0d edges after est_ready", group_phase[group],
                           offset);
        errors_before = point_errors;
        start_point(group, 1'b1, offset, 0.75, 1'b0, outcome, expected, started);
        started_points++;
        started_aimed++;
        if (expected != ABORTED)
          complain("the reset fell before the take");
        if (outcome != ABORTED || point_errors != errors_before)
          started_wrong++;
        if (outcome == TAKEN)
          started_again++;
      end
    end
  endtask

  // FABRIC RESET AGAINST BUS WRITES
  // e1 is the first hclk edge that samples hresetn low. The transfer's data phase ends on
  // e1 to e4, and the first transfer after the release has its address phase on the first
  // edge that samples hresetn high.
  localparam int HRESETN_CYCLES = 8;   // the documented minimum

  int    fabric_cases;
  int    fabric_wrong;
  int    fabric_rounds;
  string fabric_pattern;
  string late_write;      // what a THRESHOLD write ending on e3 did

  initial begin
    fabric_cases   = 0;
    fabric_wrong   = 0;
    fabric_rounds  = 0;
    fabric_pattern = "";
    late_write     = "";
  end

  task automatic fabric_case(input logic start, input int ending, input logic before_edge);
    longint      first_low;
    longint      last_low;
    real         fall_ps;
    int          response;
    int          after_response;
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] window_value;
    logic [31:0] threshold;
    int          rises;
    int          errors_before;
    string       kind;
    string       assertion;

    kind      = "THRESHOLD";
    assertion = "after an edge";
    if (start)
      kind = "START";
    if (before_edge)
      assertion = "just before an edge";
    step = $sformatf("fabric reset, %s ending on e%0d, hresetn %s", kind, ending, assertion);
    errors_before = point_errors;
    window_value  = 32'h0000_0100 | 32'(fabric_cases * 8 + ending);

    if (!start) begin
      write_word(THRESHOLD, 32'h0);
      read_check(THRESHOLD, 32'h0);
    end

    // Asserted 10 ps ahead of an edge, hresetn is held one edge more, so that it stays low
    // for the documented minimum in time as well as in edges.
    first_low = hclk_after(now_ps() + 4.0 * hclk_ps);
    fall_ps   = before_edge ? hclk_rise(first_low) - 10.0 : hclk_rise(first_low - 1) + DRIVE_PS;
    last_low  = first_low + HRESETN_CYCLES - 1 + int'(before_edge);
    rises     = ready_rises;

    fork
      begin
        wait_until(fall_ps);
        hresetn = 1'b0;
        wait_until(hclk_rise(last_low) + DRIVE_PS);
        hresetn = 1'b1;
      end
      begin
        if (start)
          transfer_at(first_low + ending - 2, 1'b1, CONTROL, 32'h1, response, unused);
        else
          transfer_at(first_low + ending - 2, 1'b1, THRESHOLD, 32'h1234_5678, response, unused);
        if (response != OKAY)
          complain("ERROR response during the fabric reset");
        if (start)
          transfer_at(last_low + 1, 1'b1, CONTROL, 32'h1, after_response, unused);
        else
          transfer_at(last_low + 1, 1'b1, window_address(2), window_value, after_response, unused);
      end
    join
    rounds_accepted = 0;

    if (!start) begin
      // A write taken before the bus state is cleared on e3 is applied whole, the one
      // ending on e3 too, since the configuration registers see no bus clear.
      if (after_response != OKAY)
        complain("first write after the release refused");
      written[word_of(window_address(2))] = window_value;
      read_word(THRESHOLD, threshold);
      if (threshold != (ending <= 3 ? 32'h1234_5678 : 32'h0))
        complain($sformatf("THRESHOLD 0x%08h after a write of 0x12345678 ending on e%0d", threshold,
                           ending));
      if (ending == 3)
        late_write = threshold == 32'h1234_5678 ? "applied" : "not applied";
      written[word_of(THRESHOLD)] = threshold;
      check_configuration();
      check_status(0, 0, 0, status);
    end else begin
      // A START applied on e1 or e2 sets the request until e3 clears it. That is at least
      // one hclk period, longer than any clk period in the range, so the core always takes
      // it and the round holds BUSY through the release.
      if (ending <= 2 && after_response != ERROR)
        complain("START after the release accepted while the round of the START before runs");
      if (ending > 2 && after_response != OKAY)
        complain("START after the release refused");
      if (after_response == OKAY)
        rounds_accepted = 1;
      for (int waited = 0; ready_rises == rises && waited < 200; waited++)
        @(negedge clk);
      if (ready_rises != rises + 1)
        complain($sformatf("est_ready rose %0d times, one round expected", ready_rises - rises));
      else
        fabric_rounds++;
      check_status(1, 0, 0, status);
      abort_round();
    end
    fabric_cases++;
    if (point_errors != errors_before)
      fabric_wrong++;
    fabric_pattern = {fabric_pattern, point_errors == errors_before ? "." : "x"};
  endtask

  task automatic check_configuration();
    read_check(MASK, written[word_of(MASK)], 32'hF);
    read_check(THRESHOLD, written[word_of(THRESHOLD)]);
    for (int station = 0; station < 4; station++)
      read_check(window_address(station), written[word_of(window_address(station))], 32'h3FF);
    read_check(PATHS, written[word_of(PATHS)], 32'h3);
  endtask

  task automatic fabric_resets();
    for (int kind = 0; kind < 2; kind++)
      for (int before_edge = 0; before_edge < 2; before_edge++)
        for (int ending = 1; ending <= 4; ending++)
          fabric_case(kind == 1, ending, before_edge == 1);
  endtask

  // POWER-ON
  task automatic power_on();
    logic [31:0] status;
    step    = "power-on reset";
    rst_n   = 1'b0;
    hresetn = 1'b0;
    wait_until(hclk_rise(8) + DRIVE_PS);
    hresetn = 1'b1;
    wait_until(clk_rise(40) + 0.3 * clk_ps);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    outputs_checked = 1'b1;
    wait_status_low(32'h2);
    check_status(0, 0, 1, status);
    write_word(STATUS, 32'h4);
    check_status(0, 0, 0, status);
    foreach (written[word])
      written[word] = 32'h0;
    written[word_of(PATHS)] = 32'h3;
    check_configuration();
  endtask

  // WATCHDOG
  real watchdog_ps;

  initial begin
    watchdog_ps = 0.0;
    wait (watchdog_ps > 0.0);
    wait_until(watchdog_ps);
    complain($sformatf("watchdog expired at %0.1f ns", now_ps() / 1000.0));
    finish_run();
  end

  // RUN
  initial begin
    real         period_ns;
    logic [31:0] status;

    rst_n   = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("clk_ps=%f", clk_ps)) begin
      if ($value$plusargs("period_ns=%f", period_ns))
        clk_ps = period_ns * 1000.0;
      else
        clk_ps = 892.857;
    end
    if (!$value$plusargs("hclk_ps=%f", hclk_ps))
      hclk_ps = 2500.0;
    if (clk_ps < 100.0 || hclk_ps < 100.0) begin
      $display("ERROR clock periods %0.3f ps and %0.3f ps", clk_ps, hclk_ps);
      $display("BENCH FAIL");
      $finish;
    end
    $display("reset handshake, clk %0.3f ps, hclk %0.3f ps", clk_ps, hclk_ps);
    // Each point lasts a few hundred clk cycles, or a few dozen hclk cycles when hclk is slow
    watchdog_ps = 200000.0 * clk_ps + 30000.0 * hclk_ps;
    run_clocks();

    power_on();
    pick_phases();

    step = "configuration";
    load_case("single1");
    configure();
    check_configuration();

    undisturbed_round();
    $display("est_ready rises %0d clk edges after the take", ready_latency);

    sweep();
    $display("sweep clk %0.3f hclk %0.3f: %0d points in %0d hclk phases, %0d taken after the reset, %0d aborted, %0d wrong (%0d lost, %0d run again), switch at the clk edge before the take in %0d of %0d phases",
             clk_ps, hclk_ps, sweep_points, group_phase.size(), sweep_taken, sweep_aborted,
             sweep_wrong, lost_requests, rounds_run_again, sweep_switches_right,
             group_phase.size());

    started_rounds();
    $display("started rounds clk %0.3f hclk %0.3f: %0d aborted after est_ready rose (%0d in the sweep, %0d at 0 to %0d clk edges after the rise), %0d wrong, %0d run again",
             clk_ps, hclk_ps, started_points, started_points - started_aimed, started_aimed,
             STARTED_LAST, started_wrong, started_again);

    step = "configuration after the sweep";
    check_configuration();

    fabric_resets();
    $display("fabric reset clk %0.3f hclk %0.3f: %0d cases %s, %0d wrong, %0d rounds run, THRESHOLD write ending on e3 %s",
             clk_ps, hclk_ps, fabric_cases, fabric_pattern, fabric_wrong, fabric_rounds, late_write);

    step = "end";
    check_configuration();
    check_status(0, 0, 0, status);
    if (complete_rounds != 2)
      complain($sformatf("%0d rounds ran to their results, 2 expected", complete_rounds));
    $display("rounds run to their results: %0d (undisturbed, and taken after a reset that fell one clk edge ahead of the take)",
             complete_rounds);
    finish_run();
  end

endmodule
