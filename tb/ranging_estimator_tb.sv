// verilator lint_off ZERODLY
module ranging_estimator_tb;

  // CLOCKS
  real  clk_period_ns;
  logic clk;
  logic hclk;
  int   cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.892857;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // The 0.37 ns offset keeps hclk edges off the clk grid at the start
  initial begin
    hclk = 1'b0;
    #(0.37ns);
    forever #(1.25ns) hclk = ~hclk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         rst_n;
  logic         hresetn;
  logic         est_valid;
  logic         est_ready;
  logic [1:0]   est_station;
  logic         est_first;
  logic [127:0] est_data;
  logic         pause;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;
  logic         test_mode;

  // OUTPUT SAMPLING
  // The checkers read each output as it stood half a cycle before the edge. Reading the
  // design's own nets at the edge races with its flops in a flattened netlist.
  logic         dut_est_ready;
  logic         dut_res_valid;
  logic [63:0]  dut_res_data;
  logic         dut_hreadyout;
  logic         dut_hresp;
  logic [31:0]  dut_hrdata;

  initial begin
    est_ready = 1'b0;
    res_valid = 1'b0;
    res_data  = 64'd0;
    hreadyout = 1'b1;
    hresp     = 1'b0;
    hrdata    = 32'd0;
  end

  always @(negedge clk) begin
    est_ready <= dut_est_ready;
    res_valid <= dut_res_valid;
    res_data  <= dut_res_data;
  end

  always @(negedge hclk) begin
    hreadyout <= dut_hreadyout;
    hresp     <= dut_hresp;
    hrdata    <= dut_hrdata;
  end

  ranging_estimator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .est_valid  (est_valid),
    .est_ready  (dut_est_ready),
    .est_station(est_station),
    .est_first  (est_first),
    .est_data   (est_data),
    .pause      (pause),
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
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // BENCH UNITS
  logic core_in_reset;

  ahb_master u_bus (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata)
  );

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

  // RUN CONTROL
  localparam int OKAY   = 0;
  localparam int ERROR  = 1;
  localparam int EITHER = 2;

  localparam logic [11:0] CONTROL   = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] MASK      = 12'h008;
  localparam logic [11:0] THRESHOLD = 12'h00C;
  localparam logic [11:0] PATHS     = 12'h020;

  localparam int  ROUND_LIMIT = 64000;   // round_cycles allowed at eight lanes
  localparam real DRIVE_NS    = 0.1;     // inputs change this long after their clock edge

  string       test_name;
  string       case_directory;
  string       paths_directory;     // cases of the path_count run
  int          lanes;               // lane count the case files were made for
  int          recorded_cycles;     // round_cycles expected from the workload, 0 for any
  int          recorded_single;     // single_path_round_cycles expected, 0 for none given
  int unsigned seed_value;
  string       step;
  int          errors;
  int          watchdog_cycles;
  logic        outputs_checked;
  int unsigned random_state;
  int          rounds_accepted;     // ROUNDS expected in STATUS
  logic [31:0] shadow [0:31];       // configuration words up to 0x07C
  logic        ingest_open;
  int          round_paths;         // PATHS of the round whose results are checked, -1 for none

  initial begin
    errors          = 0;
    watchdog_cycles = 0;
    outputs_checked = 1'b0;
    rounds_accepted = 0;
    ingest_open     = 1'b0;
    round_paths     = -1;
    step            = "start";
    clear_shadow();
  end

  task automatic complain(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime / 1ns, cycle, step, message);
  endtask

  function automatic int total_errors();
    return errors + u_bus.errors + u_source.errors + u_sink.errors + sram_access::errors;
  endfunction

  task automatic finish_run();
    $display("SRAM accesses of %0d rounds counted", rounds_counted);
    $display("test %s: %0d clk cycles, %0d errors", test_name, cycle, total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
      complain($sformatf("watchdog expired after %0d clk cycles", cycle));
      finish_run();
    end
    if (total_errors() > 40)
      finish_run();
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_phase();
    return 0.05 + 0.9 * real'(next_random() % 1000) / 1000.0;
  endfunction

  // PORT RULES
  // The core reset takes the ports from the second clk edge after rst_n falls until the
  // second edge after it rises, so values sampled from the third edge on must be idle.
  int reset_low_edges;
  int reset_high_edges;

  initial begin
    core_in_reset    = 1'b0;
    reset_low_edges  = 0;
    reset_high_edges = 0;
  end

  always @(posedge clk) begin
    if (core_in_reset && est_ready !== 1'b0)
      complain("est_ready high during core reset");
    if (core_in_reset && res_valid !== 1'b0)
      complain("res_valid high during core reset");
    if (outputs_checked && $isunknown({est_ready, res_valid}))
      complain($sformatf("est_ready %b res_valid %b unknown", est_ready, res_valid));
    if (est_valid && est_ready && !ingest_open)
      complain($sformatf("beat taken outside the ingest phase (station %0d first %b)", est_station,
                         est_first));

    if (ingest_open && u_source.done)
      ingest_open <= 1'b0;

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

  // PAUSE GENERATOR
  localparam int PAUSE_OFF    = 0;
  localparam int PAUSE_MANUAL = 1;
  localparam int PAUSE_RANDOM = 2;
  localparam int PAUSE_AIMED  = 3;

  int   pause_mode;
  logic manual_pause;
  int   pause_left;
  int   pause_gap;
  int   pause_count;
  int   paused_cycles;
  int   aim_offset [$];   // round time after the first beat, pauses not counted
  int   aim_length [$];

  initial begin
    pause         = 1'b0;
    pause_mode    = PAUSE_OFF;
    manual_pause  = 1'b0;
    pause_left    = 0;
    pause_gap     = 0;
    pause_count   = 0;
    paused_cycles = 0;
  end

  function automatic int random_pause_length();
    int pick;
    pick = random_range(0, 9);
    if (pick < 4)
      return random_range(1, 3);
    if (pick < 7)
      return random_range(4, 40);
    return random_range(41, 300);
  endfunction

  // AIMED PAUSES
  // Random pauses rarely land in the short phases, so each round of the run also gets
  // pauses aimed at them: one as the round is started, one during ingest, and one in the
  // result phase, while the testbench holds res_ready low. The others are aimed at counts
  // of edges on which the core ran after the end of ingest, which is the last fall of
  // est_ready in the round (Verification, Pause phases). A pause sampled on edge s lands
  // on the count reached at edge s + 1, the last edge before the freeze.
  localparam int PHASE_START        = 0;
  localparam int PHASE_INGEST       = 1;
  localparam int PHASE_COARSE       = 2;
  localparam int PHASE_CANCELLATION = 3;
  localparam int PHASE_FINE         = 4;
  localparam int PHASE_UPDATE       = 5;
  localparam int PHASE_DETECTION    = 6;
  localparam int PHASE_RESULT       = 7;
  localparam int PHASE_AFTER        = 8;
  localparam int PHASES             = 9;

  // Run edges after ingest at six lanes, inside the cancellation, the three profile
  // updates and the detection of a single-station round
  localparam int AIMS = 12;
  localparam int AIM_RUNS [AIMS] = '{6030, 6080, 9275, 9295, 12480, 12500, 15685, 15705,
                                     18876, 18881, 18886, 18891};
  localparam int AIM_PHASE [AIMS] = '{PHASE_CANCELLATION, PHASE_CANCELLATION,
                                      PHASE_UPDATE, PHASE_UPDATE, PHASE_UPDATE, PHASE_UPDATE,
                                      PHASE_UPDATE, PHASE_UPDATE, PHASE_DETECTION,
                                      PHASE_DETECTION, PHASE_DETECTION, PHASE_DETECTION};

  int          phase_runs;          // clk edges on which the core ran
  int          runs_before;         // phase_runs after the previous edge
  int          phase_edge;          // clk edges from time 0
  logic [1:0]  pause_history;       // pause as sampled one and two edges ago
  logic        ready_before;
  logic        phase_tracking;
  logic        phases_reported;
  int          ingest_last_runs;    // phase_runs at the last fall of est_ready, -1 before
  logic [63:0] transfer_word;       // last result transferred
  int          aimed_count;
  logic        aim_start;
  logic        aim_result;
  int          aim_beat;            // beats accepted before the ingest pause, -1 for none
  int          aim_next;            // next entry of AIM_RUNS
  int          aimed_edge [$];      // edge that samples each aimed pause high
  int          aimed_phase [$];

  initial begin
    phase_runs       = 0;
    runs_before      = 0;
    phase_edge       = 0;
    pause_history    = 2'b00;
    ready_before     = 1'b0;
    phase_tracking   = 1'b0;
    phases_reported  = 1'b0;
    ingest_last_runs = -1;
    transfer_word    = 64'h0;
    aimed_count      = 0;
    aim_start        = 1'b0;
    aim_result       = 1'b0;
    aim_beat         = -1;
    aim_next         = AIMS;
  end

  // Called on every clk edge, ahead of the pause decision
  task automatic track_run();
    phase_edge++;
    if (!pause_history[1])
      phase_runs++;
    if (phase_tracking && !est_ready && ready_before)
      ingest_last_runs = runs_before;
    if (res_valid && res_ready)
      transfer_word = res_data;
    pause_history = {pause_history[0], pause};
    ready_before  = est_ready;
    runs_before   = phase_runs;
  endtask

  // Decides whether the pause set after this edge is an aimed one
  function automatic logic aim_due();
    int landing;
    int phase;
    if (!phase_tracking || pause)
      return 1'b0;
    phase = -1;
    landing = phase_runs + int'(!pause_history[1]) + 1 - ingest_last_runs;
    if (aim_start) begin
      aim_start = 1'b0;
      phase     = PHASE_START;
    end else if (aim_beat >= 0 && !u_source.done && u_source.accepted >= aim_beat) begin
      aim_beat = -1;
      phase    = PHASE_INGEST;
    end else if (aim_result && res_valid) begin
      aim_result = 1'b0;
      phase      = PHASE_RESULT;
    end else if (aim_next < AIMS && u_source.done && !est_ready && ingest_last_runs >= 0 &&
                 landing >= AIM_RUNS[aim_next]) begin
      phase = AIM_PHASE[aim_next];
      aim_next++;
    end
    if (phase < 0)
      return 1'b0;
    aimed_edge.push_back(phase_edge + 1);
    aimed_phase.push_back(phase);
    return 1'b1;
  endfunction

  task automatic aim_round(input int round);
    ingest_last_runs = -1;
    aim_start        = 1'b1;
    aim_beat         = 40 + 50 * round;
    aim_result       = 1'b1;
    aim_next         = lanes == 6 ? 0 : AIMS;
    phase_tracking   = 1'b1;
  endtask

  always @(posedge clk) begin
    logic next_pause;

    track_run();
    if (pause)
      paused_cycles++;
    case (pause_mode)
      PAUSE_MANUAL: next_pause = manual_pause;
      PAUSE_RANDOM: begin
        if (pause_left > 0) begin
          next_pause = 1'b1;
          pause_left--;
        end else if (aim_due()) begin
          next_pause = 1'b1;
          pause_left = random_pause_length() - 1;
          pause_count++;
          aimed_count++;
        end else if (pause_gap > 0) begin
          next_pause = 1'b0;
          pause_gap--;
        end else begin
          next_pause = 1'b1;
          pause_left = random_pause_length() - 1;
          pause_gap  = random_range(40, 700);
          pause_count++;
        end
      end
      PAUSE_AIMED: begin
        if (pause_left > 0) begin
          next_pause = 1'b1;
          pause_left--;
        end else if (aim_offset.size() > 0 && u_source.accepted > 0 &&
                     cycle - u_source.first_cycle - paused_cycles >= aim_offset[0]) begin
          next_pause = 1'b1;
          pause_left = aim_length[0] - 1;
          pause_count++;
          void'(aim_offset.pop_front());
          void'(aim_length.pop_front());
        end else begin
          next_pause = 1'b0;
        end
      end
      default: next_pause = 1'b0;
    endcase
    #(DRIVE_NS * 1ns);
    pause = next_pause;
  end

  task automatic pause_off();
    pause_mode   = PAUSE_OFF;
    manual_pause = 1'b0;
    pause_left   = 0;
  endtask

  task automatic pause_random();
    pause_mode = PAUSE_RANDOM;
    pause_left = 0;
    pause_gap  = random_range(0, 60);
  endtask

  // SRAM ACCESSES
  // The models count every access and judge each edge by the state given here. pause is
  // registered at its pin and again in the region registers, so the macros must stay
  // disabled from the third edge that samples it high until the second edge that samples
  // it low.
  localparam int WORDS_PER_PASS = 249;

  logic [1:0]  pause_sampled;   // pause at the last two edges, the latest in bit 0
  int unsigned reads_at_start [sram_access::MACROS];
  int unsigned writes_at_start [sram_access::MACROS];
  logic [3:0]  access_mask;
  int          access_paths;    // paths searched for each station
  logic        access_round;    // started, and not cut short by a core reset
  int          rounds_counted;

  initial begin
    pause_sampled  = 2'b00;
    access_mask    = 4'h0;
    access_round   = 1'b0;
    rounds_counted = 0;
  end

  always @(posedge clk)
    pause_sampled <= {pause_sampled[0], pause};

  // Set between edges, so that the models read a settled value on the next one
  always @(negedge clk) begin
    sram_access::frozen   = pause_sampled[1];
    sram_access::in_reset = core_in_reset;
  end

  always @(negedge rst_n)
    access_round = 1'b0;

  task automatic check_models();
    foreach (sram_access::instances[slot])
      if (sram_access::instances[slot] != 1)
        complain($sformatf("%0d counting models of %s, expected 1", sram_access::instances[slot],
                           sram_access::NAMES[slot]));
  endtask

  task automatic open_access_round();
    reads_at_start  = sram_access::reads;
    writes_at_start = sram_access::writes;
    access_mask     = shadow_mask();
    access_paths    = shadow_paths();
    access_round    = 1'b1;
  endtask

  // A station bank takes a write for every beat that the ingest rules keep, so its writes
  // have no upper bound (most_writes -1).
  task automatic expect_accesses(input int slot, input int passes, input int least_writes,
                                 input int most_writes);
    int unsigned reads;
    int unsigned writes;
    reads  = sram_access::reads[slot] - reads_at_start[slot];
    writes = sram_access::writes[slot] - writes_at_start[slot];
    if (reads != passes * WORDS_PER_PASS)
      complain($sformatf("%s: %0d reads in the round, expected %0d (%0d passes)",
                         sram_access::NAMES[slot], reads, passes * WORDS_PER_PASS, passes));
    if (most_writes < 0 && writes < least_writes)
      complain($sformatf("%s: %0d writes in the round, expected at least %0d",
                         sram_access::NAMES[slot], writes, least_writes));
    if (most_writes >= 0 && (writes < least_writes || writes > most_writes))
      complain($sformatf("%s: %0d writes in the round, expected %0d to %0d",
                         sram_access::NAMES[slot], writes, least_writes, most_writes));
  endtask

  // Path 1 reads the station bank in every fine round and path 2 in its first. Paths 2 to 4
  // write one residual bank in their first round and read it in the later ones: path 2
  // writes bank 0, path 3 bank 1 and path 4 bank 0 again.
  task automatic check_access_round();
    int stations;
    int rounds;
    int second;
    int third;
    int fourth;
    if (!access_round)
      return;
    access_round = 1'b0;
    stations     = $countones(access_mask);
    rounds       = fine_rounds();
    second       = int'(access_paths >= 2);
    third        = int'(access_paths >= 3);
    fourth       = int'(access_paths >= 4);
    for (int station = 0; station < 4; station++) begin
      if (access_mask[station])
        expect_accesses(station, coarse_passes() / 4 + rounds + second, WORDS_PER_PASS, -1);
      else
        expect_accesses(station, 0, 0, 0);
    end
    expect_accesses(4, stations * ((second + fourth) * (rounds - 1) + third),
                    stations * (second + fourth) * WORDS_PER_PASS,
                    stations * (second + fourth) * WORDS_PER_PASS);
    expect_accesses(5, stations * (third * (rounds - 1) + fourth),
                    stations * third * WORDS_PER_PASS, stations * third * WORDS_PER_PASS);
    rounds_counted++;
  endtask

  // REGISTER MAP
  function automatic logic [11:0] window_address(input int station);
    return 12'h010 + 12'(4 * station);
  endfunction

  function automatic logic [11:0] coupling_address(input int station, input int other);
    return 12'h040 + 12'(16 * station + 4 * other);
  endfunction

  // Bits that hold configuration, 0 for a word that holds none
  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 32'h0;
    if (address == MASK)
      return 32'h0000_000F;
    if (address == THRESHOLD)
      return 32'hFFFF_FFFF;
`ifdef PATHS_REGISTER
    if (address == PATHS)
      return 32'h0000_0003;
`endif
    if (address >= 12'h010 && address <= 12'h01C)
      return 32'h0000_03FF;
    if (address >= 12'h040 && address <= 12'h07C && address[5:4] != address[3:2])
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    if (field_mask(address) != 32'h0)
      shadow[address[6:2]] = data & field_mask(address);
  endtask

  task automatic clear_shadow();
    foreach (shadow[word])
      shadow[word] = 32'h0;
`ifdef PATHS_REGISTER
    shadow[PATHS[6:2]] = 32'h3;     // PATHS clears to 3
`endif
  endtask

  function automatic logic [3:0] shadow_mask();
    return shadow[MASK[6:2]][3:0];
  endfunction

  // Paths searched for each station, four without the PATHS register
  function automatic int shadow_paths();
`ifdef PATHS_REGISTER
    return int'(shadow[PATHS[6:2]][1:0]) + 1;
`else
    return 4;
`endif
  endfunction

  // Reads back every word up to 0x07C and a few beyond
  task automatic check_configuration();
    logic [11:0] address;
    u_bus.clear();
    for (int word = 0; word < 32; word++) begin
      address = 12'(4 * word);
      if (address == STATUS)
        continue;
      if (address == CONTROL)
        u_bus.add(1'b0, address, 32'h0, OKAY, 3'd2, 32'h1);
      else if (field_mask(address) != 32'h0)
        u_bus.add(1'b0, address, shadow[word], OKAY, 3'd2, field_mask(address));
      else
        u_bus.add(1'b0, address, 32'h0, OKAY);
    end
    u_bus.add(1'b0, 12'h080, 32'h0, OKAY);
    u_bus.add(1'b0, 12'h0FC, 32'h0, OKAY);
    u_bus.add(1'b0, 12'h400, 32'h0, OKAY);
    u_bus.add(1'b0, 12'hFFC, 32'h0, OKAY);
    u_bus.issue();
  endtask

  // STATUS
  // Fields given as -1 are not compared. ROUNDS is always compared.
  task automatic compare_status(input logic [31:0] status, input int busy, input int core_reset,
                                input int seen);
    if (busy >= 0 && status[0] != busy[0])
      complain($sformatf("STATUS 0x%08h: BUSY %b, expected %0d", status, status[0], busy));
    if (core_reset >= 0 && status[1] != core_reset[0])
      complain($sformatf("STATUS 0x%08h: CORE_RESET %b, expected %0d", status, status[1], core_reset));
    if (seen >= 0 && status[2] != seen[0])
      complain($sformatf("STATUS 0x%08h: CORE_RESET_SEEN %b, expected %0d", status, status[2], seen));
    if (status[15:8] != 8'(rounds_accepted))
      complain($sformatf("STATUS 0x%08h: ROUNDS %0d, expected %0d", status, status[15:8],
                         rounds_accepted % 256));
  endtask

  task automatic check_status(input int busy, input int core_reset = 0, input int seen = -1);
    logic [31:0] status;
    u_bus.read(STATUS, status);
    compare_status(status, busy, core_reset, seen);
  endtask

  // Polls until the given STATUS bits are all low
  task automatic wait_status_low(input logic [31:0] bits, input int interval = 24);
    logic [31:0] status;
    forever begin
      u_bus.read(STATUS, status);
      if ((status & bits) == 32'h0)
        break;
      repeat (interval) @(posedge hclk);
    end
  endtask

  task automatic wait_not_busy(input int interval = 24);
    wait_status_low(32'h1, interval);
  endtask

  // CASES
  logic [31:0] case_address [$];
  logic [31:0] case_data [$];
  logic [3:0]  case_mask;

  function automatic string case_file(input string name, input string kind);
    return {case_directory, "/", name, ".", kind, ".hex"};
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

  task automatic load_case(input string name, input logic beats = 1'b1, input logic results = 1'b1);
    logic [63:0] words [0:127];
    require_file(case_file(name, "regs"));
    require_file(case_file(name, "beats"));
    require_file(case_file(name, "results"));
    foreach (words[index])
      words[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh(case_file(name, "regs"), words);
    case_address.delete();
    case_data.delete();
    case_mask = 4'h0;
    for (int index = 0; index < 128 && words[index] != 64'hFFFF_FFFF_FFFF_FFFF; index++) begin
      case_address.push_back(words[index][63:32]);
      case_data.push_back(words[index][31:0]);
      if (words[index][63:32] == 32'(MASK))
        case_mask = words[index][3:0];
    end
    if (beats)
      u_source.load(case_file(name, "beats"));
    if (results)
      u_sink.expect_file(case_file(name, "results"));
  endtask

  // Writes the loaded case's registers back to back
  task automatic configure();
    u_bus.clear();
    foreach (case_address[index])
      u_bus.add(1'b1, case_address[index][11:0], case_data[index]);
    u_bus.issue();
    foreach (case_address[index])
      note_write(case_address[index][11:0], case_data[index]);
  endtask

  task automatic plan_streams(input logic [3:0] stations);
    u_source.plan_clear();
    for (int station = 0; station < 4; station++)
      if (stations[station])
        u_source.plan_stream(station);
  endtask

  // ROUNDS
  task automatic start_round();
    open_access_round();
    u_bus.write(CONTROL, 32'h1);
    rounds_accepted++;
    if (shadow_mask() != 4'h0)
      ingest_open = 1'b1;
  endtask

  task automatic wait_results();
    while (u_sink.outstanding() > 0)
      @(posedge clk);
  endtask

  // Every result in, BUSY low, and nothing more offered afterwards
  task automatic finish_round();
    wait_results();
    wait_not_busy();
    repeat (100) @(posedge clk);
    check_status(0, 0, -1);
    check_access_round();
  endtask

  task automatic run_case(input string name);
    step = name;
    load_case(name);
    configure();
    plan_streams(case_mask);
    u_source.arm(case_mask);
    start_round();
    finish_round();
  endtask

  // RESETS
  // rst_n falls at the given fraction of a clk period after an edge
  task automatic core_reset(input int length = 16, input real phase = 0.3);
    @(posedge clk);
    #(phase * clk_period_ns * 1ns);
    rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        #(DRIVE_NS * 1ns);
        ingest_open = 1'b0;
      end
    join_none
    #(real'(length) * clk_period_ns * 1ns);
    rst_n = 1'b1;
  endtask

  // Without release_now the last low edge is left to the caller, so that it can start a
  // transfer in the same cycle as the release.
  task automatic fabric_reset(input int length = 5, input logic release_now = 1'b1);
    @(posedge hclk);
    #(DRIVE_NS * 1ns);
    hresetn = 1'b0;
    repeat (release_now ? length : length - 1) @(posedge hclk);
    if (release_now) begin
      #(DRIVE_NS * 1ns);
      hresetn = 1'b1;
    end
    rounds_accepted = 0;
  endtask

  task automatic release_fabric_reset();
    @(posedge hclk);
    #(DRIVE_NS * 1ns);
    hresetn = 1'b1;
  endtask

  // rst_n falls 0.3 ns before an hclk edge and hresetn just after it, so that the two
  // minimum lengths overlap by five hclk cycles.
  task automatic both_resets();
    @(posedge hclk);
    #(2.2ns);
    rst_n = 1'b0;
    fork
      begin
        #(16.0 * clk_period_ns * 1ns);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #(DRIVE_NS * 1ns);
        hresetn = 1'b0;
        repeat (5) @(posedge hclk);
        #(DRIVE_NS * 1ns);
        hresetn = 1'b1;
      end
      begin
        repeat (2) @(posedge clk);
        #(DRIVE_NS * 1ns);
        ingest_open = 1'b0;
      end
    join
    rounds_accepted = 0;
    clear_shadow();
  endtask

  // To be called as rst_n rises, so that the first read falls in the first hclk cycle after
  task automatic after_core_reset(input int busy = 0);
    logic [31:0] status;
    u_bus.read(STATUS, status);
    compare_status(status, -1, -1, 1);
    wait_status_low(busy != 0 ? 32'h2 : 32'h3);
    check_status(busy, 0, 1);
    check_configuration();
    u_bus.write(STATUS, 32'h4);
    check_status(busy, 0, 0);
  endtask

  task automatic power_on();
    step = "power-on reset";
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(DRIVE_NS * 1ns);
    hresetn = 1'b1;
    repeat (30) @(posedge clk);
    #(0.3 * clk_period_ns * 1ns);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    outputs_checked = 1'b1;
    wait_status_low(32'h2, 4);
    // The core reset outlasted the fabric reset, so it was seen
    check_status(0, 0, 1);
    u_bus.write(STATUS, 32'h4);
    check_status(0, 0, 0);
    check_configuration();
    check_models();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int first_beat;
    int figure;
    string offsets;

    step = "workload4";
    load_case("workload4");
    configure();
    plan_streams(4'hF);
    u_source.arm(4'hF);
    start_round();
    while (!u_source.done)
      @(posedge clk);
    first_beat = u_source.first_cycle;
    repeat (32) @(posedge clk);

    // The stale round's first beat waits on the port for the rest of this round
    load_case("stale", 1'b1, 1'b0);
    u_source.plan_clear();
    for (int station = 3; station >= 0; station--)
      u_source.plan_stream(station);
    u_source.arm(case_mask);

    wait_results();
    figure = u_sink.last_transfer_cycle() - first_beat;
    offsets = "";
    foreach (u_sink.transfer_cycles[index])
      offsets = {offsets, $sformatf(" %0d", u_sink.transfer_cycles[index] - first_beat)};
    $display("workload4 results at cycles%s after the first beat", offsets);
    $display("FIGURE round_cycles %0d", figure);
    if (figure > ROUND_LIMIT * 8 / lanes)
      complain($sformatf("round_cycles %0d exceeds %0d", figure, ROUND_LIMIT * 8 / lanes));
    if (recorded_cycles > 0 && figure != recorded_cycles)
      complain($sformatf("round_cycles %0d differs from the recorded %0d", figure, recorded_cycles));
    wait_not_busy();
    repeat (100) @(posedge clk);
    check_status(0, 0, -1);
    check_access_round();

    step = "stale";
    u_sink.expect_file(case_file("stale", "results"));
    configure();
    start_round();
    finish_round();
    check_configuration();
  endtask

  // TEST: RANDOM PAUSES
  // Each station's round runs once without pauses and once with random and aimed ones,
  // and both results must be the model's word.
  task automatic test_pause_random();
    string       name;
    logic [63:0] plain_word;
    int          pauses_before;

    for (int station = 0; station < 4; station++) begin
      name = $sformatf("single%0d", station);
      run_case(name);
      plain_word = transfer_word;
      $display("round %s without pauses: result %h, model %h", name, plain_word,
               u_sink.expected[u_sink.received - 1]);

      step = {name, " with random pauses"};
      pauses_before = pause_count;
      load_case(name);
      configure();
      plan_streams(case_mask);
      u_source.gaps(station % 2 == 1 ? 20 : 0, 4);
      u_sink.ready_manual(1'b0);
      aim_round(station);
      pause_random();
      u_source.arm(case_mask);
      start_round();

      // The result waits at the port until its aimed pause has begun
      while (aim_result)
        @(posedge clk);
      repeat (4) @(posedge clk);
      if (station >= 2)
        u_sink.ready_random(60);
      else
        u_sink.ready_always();
      wait_results();
      wait_not_busy();
      pause_off();
      phase_tracking = 1'b0;
      u_source.gaps(0, 1);
      u_sink.ready_always();
      finish_round();
      $display("round %s with pauses: result %h, model %h, %0d pauses", name, transfer_word,
               u_sink.expected[u_sink.received - 1], pause_count - pauses_before);
      if (transfer_word != plain_word)
        complain($sformatf("%s: result %h with pauses, %h without", name, transfer_word, plain_word));
    end
    $display("%0d random pauses, %0d paused cycles, %0d of the pauses aimed", pause_count,
             paused_cycles, aimed_count);
    phases_reported = 1'b1;
    @(posedge clk);
  endtask

  // TEST: AIMED PAUSES
  // Offsets come from the cycle budget of a four-station round: 996 ingest beats, coarse
  // passes back to back at about 1,000 cycles, about 600 cycles of cancellation, then per
  // path about 110 cycles of tap scan and profile update around its fine passes of about
  // 1,025 cycles. The dense windows widen with distance from the start to cover the error
  // of the estimate.
  localparam int INGEST_CYCLES      = 996;
  localparam int COARSE_PASS_CYCLES = 1000;
  localparam int FINE_PASS_CYCLES   = 1025;
  localparam int CANCEL_CYCLES      = 600;
  localparam int SCAN_CYCLES        = 110;

  function automatic int coarse_passes();
    return 4 * ((32 + lanes - 1) / lanes);
  endfunction

  function automatic int fine_rounds();
    int spacing;
    int rounds;
    spacing = (64 + lanes - 1) / lanes;
    rounds  = 1;
    while (spacing > 1) begin
      spacing = (spacing + lanes - 1) / lanes;
      rounds++;
    end
    return rounds;
  endfunction

  function automatic int path_cycles();
    return fine_rounds() * FINE_PASS_CYCLES + SCAN_CYCLES;
  endfunction

  function automatic int cancel_start();
    return INGEST_CYCLES + coarse_passes() * COARSE_PASS_CYCLES;
  endfunction

  function automatic logic in_dense_window(input int offset);
    int scan;
    int margin;
    if (offset >= cancel_start() - 500 && offset < cancel_start() + CANCEL_CYCLES + 300)
      return 1'b1;
    for (int path = 0; path < 16; path++) begin
      scan   = cancel_start() + CANCEL_CYCLES + path * path_cycles();
      margin = 150 + 40 * path;
      if (offset >= scan - margin && offset < scan + SCAN_CYCLES + margin)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic build_aimed_schedule();
    int candidates [$];
    int strides [4] = '{7, 9, 11, 10};
    int boundary;
    int offset;
    int last;
    int turn;

    for (int beat = 37; beat < INGEST_CYCLES; beat += 131)
      candidates.push_back(beat * 4 + 1 + (beat % 3));
    for (int pass = 1; pass < coarse_passes(); pass++) begin
      boundary = INGEST_CYCLES + pass * COARSE_PASS_CYCLES;
      candidates.push_back((boundary - 12) * 4 + 1);
      candidates.push_back((boundary - 3) * 4 + 2);
      candidates.push_back((boundary + 5) * 4 + 3);
    end
    offset = cancel_start() - 500;
    turn   = 0;
    while (offset < cancel_start() + CANCEL_CYCLES + 16 * path_cycles() + 1000) begin
      if (in_dense_window(offset)) begin
        candidates.push_back(offset * 4 + 1 + (turn % 3));
        offset += strides[turn % 4];
      end else begin
        candidates.push_back(offset * 4 + 2);
        offset += 97;
      end
      turn++;
    end

    candidates.sort();
    aim_offset.delete();
    aim_length.delete();
    last = -100;
    foreach (candidates[index]) begin
      offset = candidates[index] / 4;
      if (offset - last >= 5) begin
        aim_offset.push_back(offset);
        aim_length.push_back(candidates[index] % 4);
        last = offset;
      end
    end
  endtask

  task automatic test_pause_aimed();
    int scheduled;

    step = "workload4 with aimed pauses";
    build_aimed_schedule();
    scheduled = aim_offset.size();
    load_case("workload4");
    configure();
    plan_streams(4'hF);
    paused_cycles = 0;
    pause_mode    = PAUSE_AIMED;
    u_source.arm(4'hF);
    start_round();
    wait_results();
    wait_not_busy();
    $display("%0d of %0d aimed pauses placed, %0d paused cycles", pause_count, scheduled,
             paused_cycles);
    pause_off();
    finish_round();
  endtask

  // TEST: RESULT BACK-PRESSURE
  task automatic wait_transfer(input int received_before);
    while (u_sink.received == received_before)
      @(posedge clk);
  endtask

  task automatic test_results_backpressure();
    int received_before;

    step = "workload4 with result back-pressure";
    load_case("workload4");
    configure();
    plan_streams(4'hF);
    u_sink.ready_manual(1'b0);
    pause_mode   = PAUSE_MANUAL;
    manual_pause = 1'b0;
    u_source.arm(4'hF);
    start_round();

    for (int result = 0; result < 4; result++) begin
      step = $sformatf("result %0d held back", result);
      @(posedge clk);
      while (!res_valid)
        @(posedge clk);
      received_before = u_sink.received;
      case (result)
        0: begin
          // Ready stays low through the pause and comes back at random after it
          repeat (4) @(posedge clk);
          manual_pause = 1'b1;
          repeat (30) @(posedge clk);
          manual_pause = 1'b0;
          repeat (6) @(posedge clk);
          u_sink.ready_random(30);
          wait_transfer(received_before);
        end
        1: begin
          // Ready rises inside the pause
          repeat (2) @(posedge clk);
          manual_pause = 1'b1;
          repeat (12) @(posedge clk);
          u_sink.ready_manual(1'b1);
          wait_transfer(received_before);
          if (!pause)
            complain("transfer expected inside the pause");
          u_sink.ready_manual(1'b0);
          repeat (20) @(posedge clk);
          manual_pause = 1'b0;
        end
        2: begin
          // Pause from the first waiting cycle, ready toggling inside it
          manual_pause = 1'b1;
          repeat (4) @(posedge clk);
          u_sink.ready_random(25);
          wait_transfer(received_before);
          if (!pause)
            complain("transfer expected inside the pause");
          u_sink.ready_manual(1'b0);
          repeat (10) @(posedge clk);
          manual_pause = 1'b0;
        end
        default: begin
          // The last result waits past the end of the round, across short pauses
          for (int pulse = 0; pulse < 30; pulse++) begin
            repeat (97) @(posedge clk);
            manual_pause = 1'b1;
            repeat (1 + pulse % 3) @(posedge clk);
            manual_pause = 1'b0;
          end
          check_status(0, 0, -1);
          if (!res_valid)
            complain("last result no longer offered");
          manual_pause = 1'b1;
          repeat (5) @(posedge clk);
          u_sink.ready_manual(1'b1);
          wait_transfer(received_before);
          repeat (3) @(posedge clk);
          manual_pause = 1'b0;
        end
      endcase
      u_sink.ready_manual(1'b0);
    end

    step = "workload4 end";
    u_sink.ready_always();
    pause_off();
    finish_round();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    real phases [4] = '{0.15, 0.4, 0.65, 0.9};

    load_case("single1");
    configure();

    // Beat 0, mid-stream, inside a valid gap, the last beat
    for (int attempt = 0; attempt < 4; attempt++) begin
      step = $sformatf("core reset during ingest, case %0d", attempt);
      plan_streams(case_mask);
      u_source.gaps(attempt == 2 ? 40 : 0, 6);
      u_source.arm(case_mask);
      start_round();
      case (attempt)
        0: begin
          while (u_source.accepted < 1)
            @(posedge clk);
        end
        1: begin
          while (u_source.accepted < 100)
            @(posedge clk);
        end
        2: begin
          while (u_source.accepted < 60)
            @(posedge clk);
          while (est_valid)
            @(posedge clk);
        end
        default: begin
          while (!u_source.done)
            @(posedge clk);
        end
      endcase
      core_reset(16, phases[attempt]);
      u_source.stop();
      u_source.gaps(0, 1);
      u_sink.drop_waiting();
      after_core_reset();
    end

    step = "core reset during processing";
    plan_streams(case_mask);
    u_source.arm(case_mask);
    start_round();
    while (!u_source.done)
      @(posedge clk);
    repeat (random_range(2000, 9000)) @(posedge clk);
    core_reset(16, random_phase());
    u_source.stop();
    after_core_reset();

    // The next round's START is written inside the reset and taken after it
    step = "core reset with a result waiting";
    u_sink.expect_file(case_file("single1", "results"));
    plan_streams(case_mask);
    u_source.arm(case_mask);
    u_sink.ready_manual(1'b0);
    start_round();
    @(posedge clk);
    while (!res_valid)
      @(posedge clk);
    repeat (20) @(posedge clk);
    check_status(0, 0, 0);
    u_sink.drop_waiting();
    load_case("single2");
    configure();
    plan_streams(case_mask);
    fork
      core_reset(16, random_phase());
      begin
        repeat (3) @(posedge clk);
        u_source.stop();
        u_sink.ready_always();
        repeat (2) @(posedge clk);
        u_source.arm(case_mask);
        start_round();
      end
    join
    step = "single2 after the core reset";
    after_core_reset(1);
    finish_round();

    // In test mode rst_n bypasses the synchronizer, so the ports must be idle from the
    // first edge after it falls. test_mode changes only while rst_n and the synchronizer
    // output are both high.
    step = "core reset in test mode";
    plan_streams(case_mask);
    u_source.arm(case_mask);
    start_round();
    while (u_source.accepted < 30)
      @(posedge clk);
    #(DRIVE_NS * 1ns);
    test_mode = 1'b1;
    fork
      core_reset(16, random_phase());
      begin
        @(negedge rst_n);
        if (!est_ready)
          complain("est_ready low before the test-mode reset");
        @(posedge clk);
        @(negedge clk);
        #(DRIVE_NS * 1ns);
        if (est_ready !== 1'b0 || res_valid !== 1'b0)
          complain($sformatf("est_ready %b res_valid %b one edge into a test-mode reset", est_ready,
                             res_valid));
      end
    join
    u_source.stop();
    fork
      begin
        repeat (3) @(posedge clk);
        #(DRIVE_NS * 1ns);
        test_mode = 1'b0;
      end
      after_core_reset();
    join

    run_case("single0");
  endtask

  // TEST: FABRIC RESET
  task automatic test_fabric_reset();
    logic [31:0] status;
    logic [31:0] other_address [$];
    logic [31:0] other_data [$];
    logic [3:0]  other_mask;
    int          taken;
    string       outcome;

    // Transfers in the first cycle after the release
    step = "first transfer after a fabric reset";
    u_bus.write(THRESHOLD, 32'h1234_5678);
    note_write(THRESHOLD, 32'h1234_5678);
    core_reset(16, 0.5);
    wait_status_low(32'h2, 4);
    check_status(0, 0, 1);
    fabric_reset(5, 1'b0);
    fork
      release_fabric_reset();
      u_bus.write(window_address(2), 32'h0000_02A5);
    join
    note_write(window_address(2), 32'h0000_02A5);
    check_status(0, 0, 0);
    check_configuration();

    fabric_reset(5, 1'b0);
    fork
      release_fabric_reset();
      check_status(0, 0, 0);
    join

    fabric_reset(5, 1'b0);
    fork
      release_fabric_reset();
      begin
        u_bus.clear();
        u_bus.add(1'b1, MASK, 32'h0000_000A);
        u_bus.add(1'b0, MASK, 32'h0000_000A, OKAY, 3'd2, 32'hF);
        u_bus.add(1'b0, THRESHOLD, 32'h1234_5678);
        u_bus.add(1'b0, window_address(2), 32'h0000_02A5, OKAY, 3'd2, 32'h3FF);
        u_bus.issue();
      end
    join
    note_write(MASK, 32'h0000_000A);

    // hresetn at each hclk cycle after START. The round must run with the configuration
    // it was started with, or not at all. The other case's registers are written right
    // after the release and must be refused if the round runs.
    load_case("single2", 1'b0, 1'b0);
    other_address = case_address;
    other_data    = case_data;
    other_mask    = case_mask;
    load_case("single0", 1'b1, 1'b0);
    u_source.load_station(case_file("single2", "beats"), 2);
    outcome = "";
    for (int offset = 0; offset <= 8; offset++) begin
      step = $sformatf("fabric reset %0d hclk cycles after START", offset);
      configure();
      u_source.plan_clear();
      u_source.plan_round_robin(case_mask | other_mask);
      u_source.arm(case_mask);
      start_round();
      repeat (offset) @(posedge hclk);
      #(DRIVE_NS * 1ns);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      rounds_accepted = 0;
      fork
        release_fabric_reset();
        begin
          u_bus.clear();
          foreach (other_address[index])
            u_bus.add(1'b1, other_address[index][11:0], other_data[index], EITHER);
          u_bus.issue();
        end
      join
      taken = 0;
      foreach (other_address[index])
        if (!u_bus.got_error[index] && field_mask(other_address[index][11:0]) != 32'h0) begin
          note_write(other_address[index][11:0], other_data[index]);
          taken++;
        end
      u_bus.read(STATUS, status);
      compare_status(status, -1, 0, 0);
      if (status[0]) begin
        if (taken > 0)
          complain($sformatf("%0d configuration writes taken while the round runs", taken));
        u_sink.expect_file(case_file("single0", "results"));
        wait_results();
        wait_not_busy();
        outcome = {outcome, " ran"};
      end else begin
        repeat (3000) @(posedge clk);
        if (u_source.accepted != 0)
          complain("beats taken although STATUS shows no round");
        check_status(0, 0, 0);
        outcome = {outcome, " dropped"};
      end
      u_source.stop();
      ingest_open = 1'b0;
      repeat (100) @(posedge clk);
      check_configuration();
    end
    $display("rounds after a fabric reset at offsets 0 to 8:%s", outcome);

    // A running round survives a fabric reset inside a long pause. START is refused while
    // BUSY is high, and BUSY stays high until the core has ended the round.
    step = "fabric reset during a long pause";
    load_case("single3");
    configure();
    plan_streams(case_mask);
    u_source.arm(case_mask);
    start_round();
    while (!u_source.done)
      @(posedge clk);
    repeat (2000) @(posedge clk);
    pause_mode   = PAUSE_MANUAL;
    manual_pause = 1'b1;
    repeat (300) @(posedge clk);
    fabric_reset(5);
    check_status(1, 0, 0);
    u_bus.write(CONTROL, 32'h1, ERROR);
    u_bus.write(MASK, 32'hF, ERROR);
    u_bus.write(window_address(3), 32'h5, ERROR);
    check_configuration();
    repeat (2000) @(posedge clk);
    check_status(1, 0, 0);
    pause_off();
    while (u_sink.outstanding() > 0) begin
      u_bus.read(STATUS, status);
      if (!status[0]) begin
        repeat (50) @(posedge clk);
        if (u_sink.outstanding() > 0)
          complain("BUSY fell before the round's result");
        break;
      end
      repeat (16) @(posedge hclk);
    end
    finish_round();

    step = "refused START stays refused";
    plan_streams(case_mask);
    u_source.arm(case_mask);
    repeat (3000) @(posedge clk);
    check_status(0, 0, 0);
    u_source.stop();
  endtask

  // TEST: BOTH RESETS
  task automatic test_both_resets();
    for (int attempt = 0; attempt < 2; attempt++) begin
      step = $sformatf("both resets, case %0d", attempt);
      load_case("single2");
      configure();
      plan_streams(case_mask);
      u_source.arm(case_mask);
      start_round();
      if (attempt == 0) begin
        repeat (random_range(20, 600)) @(posedge clk);
      end else begin
        while (!u_source.done)
          @(posedge clk);
        repeat (random_range(500, 9000)) @(posedge clk);
      end
      both_resets();
      u_source.stop();
      u_sink.drop_waiting();
      wait_status_low(32'h3, 4);
      check_status(0, 0, -1);
      u_bus.write(STATUS, 32'h4);
      check_status(0, 0, 0);
      check_configuration();
    end
    run_case("single2");
  endtask

  // TEST: BUS
  task automatic write_all_configuration(input logic [31:0] data, input logic use_pattern);
    logic [11:0] address;
    logic [31:0] value;
    u_bus.clear();
    for (int word = 2; word < 32; word++) begin
      address = 12'(4 * word);
      value   = use_pattern ? data ^ {4{address[9:2]}} : data;
      if (field_mask(address) != 32'h0) begin
        u_bus.add(1'b1, address, value);
        note_write(address, value);
      end
    end
    u_bus.issue();
  endtask

  task automatic collide();
    logic [11:0] address;
    check_status(1, 0, -1);
    u_bus.clear();
    for (int word = 2; word < 32; word++) begin
      address = 12'(4 * word);
      if (field_mask(address) != 32'h0)
        u_bus.add(1'b1, address, ~shadow[word], ERROR);
    end
    u_bus.add(1'b1, CONTROL, 32'h1, ERROR);
    u_bus.add(1'b1, CONTROL, 32'h0, EITHER);
    u_bus.add(1'b1, STATUS, 32'h0, OKAY);
    u_bus.add(1'b1, 12'h030, 32'hFFFF_FFFF, OKAY);
    u_bus.add(1'b1, MASK, 32'h0, ERROR, 3'd0);
    u_bus.add(1'b0, MASK, {28'h0, shadow_mask()}, OKAY, 3'd2, 32'hF);
    u_bus.add(1'b1, MASK, 32'h0, ERROR);
    u_bus.add(1'b0, STATUS, 32'h1, OKAY, 3'd2, 32'h1);
    u_bus.add(1'b1, CONTROL, 32'h1, ERROR);
    u_bus.add(1'b0, THRESHOLD, shadow[THRESHOLD[6:2]]);
    u_bus.issue();
    check_configuration();
    check_status(1, 0, -1);
  endtask

  task automatic test_ahb();
    logic [31:0] status;
    int          sizes [5] = '{0, 1, 3, 4, 5};

    step = "register map";
    write_all_configuration(32'hFFFF_FFFF, 1'b0);
    check_configuration();
    write_all_configuration(32'hA5C3_0F96, 1'b1);
    check_configuration();
    u_bus.clear();
    u_bus.add(1'b1, 12'h020, 32'hFFFF_FFFF);
    u_bus.add(1'b1, 12'h02C, 32'hFFFF_FFFF);
    u_bus.add(1'b1, 12'h03C, 32'hFFFF_FFFF);
    for (int station = 0; station < 4; station++)
      u_bus.add(1'b1, coupling_address(station, station), 32'hFFFF_FFFF);
    u_bus.add(1'b1, 12'h080, 32'hFFFF_FFFF);
    u_bus.add(1'b1, 12'h3F0, 32'hFFFF_FFFF);
    u_bus.add(1'b1, 12'hFFC, 32'hFFFF_FFFF);
    u_bus.add(1'b1, CONTROL, 32'h0);
    u_bus.add(1'b1, STATUS, 32'hFFFF_FFFB);
    u_bus.issue();
    note_write(12'h020, 32'hFFFF_FFFF);   // PATHS where the bench is built with it
    check_configuration();
    check_status(0, 0, 0);

    step = "sizes and alignment";
    foreach (sizes[index]) begin
      u_bus.write(MASK, 32'h3, ERROR, 3'(sizes[index]));
      u_bus.read(MASK, status, ERROR, 3'(sizes[index]));
      u_bus.write(CONTROL, 32'h1, ERROR, 3'(sizes[index]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      u_bus.write(MASK + 12'(offset), 32'h3, ERROR);
      u_bus.read(THRESHOLD + 12'(offset), status, ERROR);
      u_bus.write(CONTROL + 12'(offset), 32'h1, ERROR);
      u_bus.write(12'h020 + 12'(offset), 32'h1, ERROR, 3'd0);
    end
    u_bus.write(12'h00A, 32'h3, ERROR, 3'd1);
    check_configuration();
    check_status(0, 0, 0);

    step = "back-to-back transfers";
    u_bus.clear();
    u_bus.add(1'b1, MASK, 32'h5);
    u_bus.add(1'b0, MASK, 32'h5, OKAY, 3'd2, 32'hF);
    u_bus.add(1'b1, THRESHOLD, 32'h0102_0304);
    u_bus.add(1'b1, window_address(1), 32'h0000_0155);
    u_bus.add(1'b0, THRESHOLD, 32'h0102_0304);
    u_bus.add(1'b0, window_address(1), 32'h0000_0155, OKAY, 3'd2, 32'h3FF);
    u_bus.add(1'b0, STATUS, 32'h0, OKAY, 3'd2, 32'h7);
    u_bus.add(1'b1, MASK, 32'h9, ERROR, 3'd0);
    u_bus.add(1'b1, MASK, 32'h3);
    u_bus.add(1'b0, MASK, 32'h3, OKAY, 3'd2, 32'hF);
    u_bus.add_idle();
    u_bus.add(1'b0, 12'h030, 32'h0);
    u_bus.add(1'b1, coupling_address(2, 1) + 12'h2, 32'h1, ERROR);
    u_bus.add(1'b1, coupling_address(2, 1), 32'h7FFF_8001);
    u_bus.add(1'b0, coupling_address(2, 1), 32'h7FFF_8001);
    u_bus.add(1'b0, MASK, 32'h3, OKAY, 3'd2, 32'hF);
    u_bus.issue();
    note_write(MASK, 32'h3);
    note_write(THRESHOLD, 32'h0102_0304);
    note_write(window_address(1), 32'h0000_0155);
    note_write(coupling_address(2, 1), 32'h7FFF_8001);
    check_configuration();

    step = "another slave with wait states";
    u_bus.clear();
    u_bus.add_other(1'b0, 3);
    u_bus.add(1'b1, MASK, 32'hC);
    u_bus.add_other(1'b1, 2);
    u_bus.add(1'b0, MASK, 32'hC, OKAY, 3'd2, 32'hF);
    u_bus.add(1'b1, THRESHOLD, 32'hFEDC_BA98);
    u_bus.add_other(1'b0, 1);
    u_bus.add(1'b0, THRESHOLD, 32'hFEDC_BA98);
    u_bus.add(1'b1, MASK, 32'h7, ERROR, 3'd1);
    u_bus.add_other(1'b1, 4);
    u_bus.add(1'b0, MASK, 32'hC, OKAY, 3'd2, 32'hF);
    u_bus.issue();
    note_write(MASK, 32'hC);
    note_write(THRESHOLD, 32'hFEDC_BA98);
    check_configuration();

    // CORE_RESET within three hclk cycles, then the write-one-to-clear rules
    step = "STATUS write-one-to-clear";
    fork
      core_reset(16, 0.5);
      begin
        @(negedge rst_n);
        repeat (4) @(posedge hclk);
        check_status(0, 1, 1);
      end
    join
    wait_status_low(32'h2, 2);
    check_status(0, 0, 1);
    u_bus.write(STATUS, 32'h0);
    check_status(0, 0, 1);
    u_bus.write(STATUS, 32'hFFFF_FFFB);
    check_status(0, 0, 1);
    u_bus.write(STATUS, 32'h4);
    check_status(0, 0, 0);

    fork
      core_reset(300, 0.2);
      begin
        @(negedge rst_n);
        repeat (4) @(posedge hclk);
        u_bus.write(STATUS, 32'h4);
        check_status(0, 1, 1);
      end
    join
    wait_status_low(32'h2, 2);
    check_status(0, 0, 1);
    u_bus.write(STATUS, 32'h4);
    check_status(0, 0, 0);

    // A clearing write near the cycle in which CORE_RESET rises
    for (int delay = 0; delay < 6; delay++) begin
      fork
        core_reset(16, 0.1 + 0.15 * delay);
        begin
          @(negedge rst_n);
          repeat (delay) @(posedge hclk);
          u_bus.write(STATUS, 32'h4);
        end
      join
      wait_status_low(32'h2, 2);
      check_status(0, 0, 1);
      u_bus.write(STATUS, 32'h4);
    end
    check_status(0, 0, 0);
    check_configuration();

    step = "transfers while a round runs";
    load_case("single0");
    configure();
    plan_streams(case_mask);
    u_source.arm(case_mask);
    start_round();
    while (u_source.accepted < 50)
      @(posedge clk);
    collide();
    while (!u_source.done)
      @(posedge clk);
    repeat (3000) @(posedge clk);
    collide();
    repeat (6000) @(posedge clk);
    collide();
    finish_round();
    u_bus.write(MASK, 32'h0);
    note_write(MASK, 32'h0);
    check_configuration();

    // Empty-mask rounds end at once, so ROUNDS can be taken around its wrap. A beat is
    // kept on the port throughout and must never be taken.
    step = "ROUNDS counter";
    plan_streams(4'h1);
    u_source.arm(4'h1);
    for (int round = 0; round < 257; round++) begin
      start_round();
      wait_not_busy(2);
      if (round % 64 == 0 || round >= 250)
        check_status(0, 0, 0);
    end
    check_status(0, 0, 0);
    if (u_source.accepted != 0)
      complain("beat taken by an empty-mask round");
    u_source.stop();
  endtask

  // TEST: EXTREMES
  task automatic test_extremes();
    step = "emptymask";
    load_case("extremes_a", 1'b1, 1'b0);
    u_source.plan_clear();
    u_source.plan_round_robin(4'hF);
    u_source.arm(4'hF);
    load_case("emptymask", 1'b0, 1'b1);
    configure();
    start_round();
    wait_not_busy(2);
    repeat (300) @(posedge clk);
    check_status(0, 0, -1);
    if (u_source.accepted != 0)
      complain("beat taken by an empty-mask round");

    step = "extremes_a";
    load_case("extremes_a", 1'b0, 1'b1);
    configure();
    start_round();
    finish_round();

    // Beats for a complete station come between the two streams
    step = "extremes_b";
    load_case("extremes_b");
    configure();
    u_source.plan_clear();
    u_source.plan_stream(1);
    u_source.plan_stream(0);
    u_source.plan_junk(0, 1'b1, 3);
    u_source.plan_junk(0, 1'b0, 4);
    u_source.plan_stream(3);
    u_source.plan_stream(2);
    u_source.gaps(10, 3);
    u_source.arm(case_mask);
    start_round();
    finish_round();
    u_source.gaps(0, 1);
    check_configuration();

    step = "extremes_c";
    load_case("extremes_c");
    configure();
    u_source.plan_clear();
    u_source.plan_round_robin(case_mask);
    u_sink.ready_random(50);
    u_source.arm(case_mask);
    start_round();
    finish_round();
    u_sink.ready_always();
  endtask

  // TEST: PATHS
  task automatic test_paths();
    // Beats before the stream begins, a false start, another station, then the real stream
    step = "fourpath";
    load_case("fourpath");
    configure();
    u_source.plan_clear();
    u_source.plan_junk(1, 1'b0, 3);
    u_source.plan_junk(1, 1'b1, 41);
    u_source.plan_stream(0);
    u_source.plan_stream(1);
    u_source.arm(case_mask);
    start_round();
    finish_round();

    step = "sidelobe";
    load_case("sidelobe");
    configure();
    u_source.plan_clear();
    u_source.plan_round_robin(4'hF);
    u_source.gaps(30, 5);
    u_sink.ready_random(70);
    u_source.arm(case_mask);
    start_round();
    finish_round();
    u_source.gaps(0, 1);
    u_sink.ready_always();

    run_case("ties");
    run_case("rounding");

    step = "fractions with random pauses";
    load_case("fractions");
    configure();
    plan_streams(case_mask);
    pause_random();
    u_source.arm(case_mask);
    start_round();
    wait_results();
    wait_not_busy();
    pause_off();
    finish_round();
  endtask

  // TEST: CORE RESET DURING A PAUSE
  task automatic test_core_reset_pause();
    step = "core reset in a pause during ingest";
    load_case("single3");
    configure();
    plan_streams(case_mask);
    u_source.arm(case_mask);
    pause_mode = PAUSE_MANUAL;
    start_round();
    while (u_source.accepted < 80)
      @(posedge clk);
    manual_pause = 1'b1;
    repeat (40) @(posedge clk);
    if (est_ready)
      complain("est_ready still high after 40 paused cycles");
    core_reset(16, random_phase());
    u_source.stop();
    u_sink.drop_waiting();
    repeat (100) @(posedge clk);
    manual_pause = 1'b0;
    after_core_reset();

    step = "core reset in a pause during processing";
    u_sink.expect_file(case_file("single3", "results"));
    plan_streams(case_mask);
    u_source.arm(case_mask);
    start_round();
    while (!u_source.done)
      @(posedge clk);
    repeat (random_range(1000, 9000)) @(posedge clk);
    manual_pause = 1'b1;
    repeat (50) @(posedge clk);
    core_reset(16, random_phase());
    u_source.stop();
    u_sink.drop_waiting();
    repeat (200) @(posedge clk);
    manual_pause = 1'b0;
    after_core_reset();
    repeat (2000) @(posedge clk);

    step = "core reset in a pause with a result waiting";
    u_sink.expect_file(case_file("single3", "results"));
    plan_streams(case_mask);
    u_source.arm(case_mask);
    u_sink.ready_manual(1'b0);
    start_round();
    @(posedge clk);
    while (!res_valid)
      @(posedge clk);
    repeat (10) @(posedge clk);
    manual_pause = 1'b1;
    repeat (20) @(posedge clk);
    core_reset(16, random_phase());
    u_source.stop();
    u_sink.drop_waiting();
    u_sink.ready_always();
    repeat (100) @(posedge clk);
    manual_pause = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 1000; wait_cycle++) begin
      @(posedge clk);
      if (res_valid) begin
        complain("result offered after the reset emptied the FIFO");
        break;
      end
    end
    after_core_reset();

    step = "single0 after the resets";
    pause_random();
    run_case("single0");
    pause_off();
  endtask

  // TEST: PATH COUNT
  // Reported path and qualifying count minus one lie within 0 to PATHS
  always @(posedge clk) begin
    if (round_paths >= 0 && res_valid && res_ready &&
        (int'(res_data[43:42]) > round_paths || int'(res_data[45:44]) > round_paths))
      complain($sformatf("result %h: path %0d, %0d qualifying, with PATHS %0d", res_data,
                         res_data[43:42], res_data[45:44] + 3'd1, round_paths));
  end

  task automatic begin_path_round(input string name);
    step = name;
    load_case(name);
    configure();
    plan_streams(case_mask);
    u_source.arm(case_mask);
    round_paths = shadow_paths() - 1;
  endtask

  task automatic test_path_count();
    int    first_beat;
    int    figure;
    string names [5] = '{"random0", "random1", "random2", "random3", "random4"};

`ifndef PATHS_REGISTER
    complain("bench built without PATHS_REGISTER, so there is no PATHS register to test");
`else
    case_directory = paths_directory;

    // Reset value, each value, and bits 31..2 written as ones
    step = "PATHS read and write";
    u_bus.clear();
    u_bus.add(1'b0, PATHS, 32'h3);
    for (int value = 0; value < 4; value++) begin
      u_bus.add(1'b1, PATHS, 32'(value));
      u_bus.add(1'b0, PATHS, 32'(value));
      u_bus.add(1'b1, PATHS, 32'hFFFF_FFFC | 32'(value));
      u_bus.add(1'b0, PATHS, 32'(value));
    end
    u_bus.add(1'b1, PATHS, 32'h0000_0005);
    u_bus.issue();
    note_write(PATHS, 32'h1);
    check_configuration();

    // Either reset alone keeps the value, both together restore 3
    step = "PATHS through the resets";
    fabric_reset(5);
    check_configuration();
    core_reset(16, 0.5);
    after_core_reset();
    both_resets();
    wait_status_low(32'h3, 4);
    check_status(0, 0, -1);
    u_bus.write(STATUS, 32'h4);
    check_configuration();

    // Source at full rate and sink always ready, as for round_cycles
    begin_path_round("onepath4");
    start_round();
    while (!u_source.done)
      @(posedge clk);
    first_beat = u_source.first_cycle;
    wait_results();
    figure = u_sink.last_transfer_cycle() - first_beat;
    $display("FIGURE single_path_round_cycles %0d", figure);
    if (recorded_single == 0)
      complain("no recorded figure given (+single_path_round_cycles=N)");
    else if (figure != recorded_single)
      complain($sformatf("single_path_round_cycles %0d differs from the recorded %0d", figure,
                         recorded_single));
    finish_round();

    // PATHS write while BUSY
    begin_path_round("early3");
    start_round();
    while (u_source.accepted < 100)
      @(posedge clk);
    u_bus.clear();
    u_bus.add(1'b1, PATHS, 32'h0, ERROR);
    u_bus.add(1'b0, PATHS, 32'h3);
    u_bus.issue();
    finish_round();

    // START and a PATHS write back to back: the write sees BUSY in its address phase. The
    // ingest is opened first, because the read after it may end after the first beat.
    begin_path_round("early1");
    open_access_round();
    ingest_open = 1'b1;
    u_bus.clear();
    u_bus.add(1'b1, CONTROL, 32'h1);
    u_bus.add(1'b1, PATHS, 32'h3, ERROR);
    u_bus.add(1'b0, PATHS, 32'h1);
    u_bus.issue();
    rounds_accepted++;
    finish_round();

    // Random PATHS and masks, the first with random pauses and the third with back-pressure
    foreach (names[index]) begin
      begin_path_round(names[index]);
      if (index == 0)
        pause_random();
      if (index == 2)
        u_sink.ready_random(40);
      start_round();
      wait_results();
      wait_not_busy();
      pause_off();
      u_sink.ready_always();
      finish_round();
    end
    round_paths = -1;
    check_configuration();
`endif
  endtask

  // MAIN
  function automatic int watchdog_limit(input string name);
    case (name)
      "workload":             return 140000;
      "pause_random":         return 200000;
      "pause_aimed":          return 130000;
      "results_backpressure": return 120000;
      "core_reset":           return 110000;
      "fabric_reset":         return 260000;
      "both_resets":          return 70000;
      "ahb":                  return 90000;
      "extremes":             return 230000;
      "paths":                return 220000;
      "core_reset_pause":     return 90000;
      "path_count":           return 200000;
      default:                return 1000;
    endcase
  endfunction

  initial begin
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases";
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 8;
    if (!$value$plusargs("round_cycles=%d", recorded_cycles))
      recorded_cycles = 0;
    if (!$value$plusargs("paths_cases=%s", paths_directory))
      paths_directory = "tests/cases/paths";
    if (!$value$plusargs("single_path_round_cycles=%d", recorded_single))
      recorded_single = 0;
    random_state = seed_value * 32'h9E37_79B9 + 32'h6A09_E667;
    u_source.seed(next_random());
    u_sink.seed(next_random());
    // Rounds take longer with fewer lanes
    watchdog_cycles = watchdog_limit(test_name) / lanes * 8;
    $display("test %s, seed %0d, %0d lanes, clk period %0.6f ns", test_name, seed_value, lanes,
             clk_period_ns);

    power_on();
    case (test_name)
      "workload":             test_workload();
      "pause_random":         test_pause_random();
      "pause_aimed":          test_pause_aimed();
      "results_backpressure": test_results_backpressure();
      "core_reset":           test_core_reset();
      "fabric_reset":         test_fabric_reset();
      "both_resets":          test_both_resets();
      "ahb":                  test_ahb();
      "extremes":             test_extremes();
      "paths":                test_paths();
      "core_reset_pause":     test_core_reset_pause();
      "path_count":           test_path_count();
      default:                complain($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
