module beat_source (
  input  logic         clk,
  input  int           cycle,
  output logic         est_valid,
  input  logic         est_ready,
  output logic [1:0]   est_station,
  output logic         est_first,
  output logic [127:0] est_data
);

  localparam int  BEATS    = 249;
  localparam real DRIVE_NS = 0.1;   // inputs change this long after the clk edge

  typedef struct {
    logic [1:0] station;
    logic       first;
    int         beat;   // word of the station, or -1 for random data
  } entry_t;

  logic [127:0] words [0:4*BEATS-1];
  entry_t       plan [$];

  int           errors;
  logic         active;
  logic [3:0]   mask;
  logic         done;          // every station in the mask has all its beats
  int           position;
  int           counters [4];
  int           accepted;
  int           first_cycle;
  int           gap_percent;
  int           gap_longest;
  int           gap_left;
  int unsigned  random_state;

  initial begin
    errors       = 0;
    active       = 1'b0;
    mask         = 4'h0;
    done         = 1'b1;
    position     = 0;
    accepted     = 0;
    first_cycle  = 0;
    gap_percent  = 0;
    gap_longest  = 1;
    gap_left     = 0;
    random_state = 32'h1234_5678;
    est_valid    = 1'b0;
    est_station  = 2'd0;
    est_first    = 1'b0;
    est_data     = 128'h0;
    foreach (counters[s])
      counters[s] = 0;
  end

  task automatic complain(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns beats: %s", $realtime / 1ns, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int unsigned value);
    random_state = value == 0 ? 32'h9E37_79B9 : value;
  endtask

  // DATA
  task automatic load(input string file);
    $readmemh(file, words);
  endtask

  // Replaces one station's words with those of another case
  task automatic load_station(input string file, input int station);
    logic [127:0] other [0:4*BEATS-1];
    $readmemh(file, other);
    for (int beat = 0; beat < BEATS; beat++)
      words[BEATS * station + beat] = other[BEATS * station + beat];
  endtask

  // PLAN
  task automatic plan_clear();
    plan.delete();
  endtask

  task automatic plan_beat(input int station, input logic first, input int beat);
    entry_t entry;
    entry.station = station[1:0];
    entry.first   = first;
    entry.beat    = beat;
    plan.push_back(entry);
  endtask

  task automatic plan_stream(input int station);
    for (int beat = 0; beat < BEATS; beat++)
      plan_beat(station, beat == 0, beat);
  endtask

  // Beat b of every listed station before beat b + 1 of any
  task automatic plan_round_robin(input logic [3:0] stations);
    for (int beat = 0; beat < BEATS; beat++)
      for (int station = 0; station < 4; station++)
        if (stations[station])
          plan_beat(station, beat == 0, beat);
  endtask

  task automatic plan_junk(input int station, input logic first, input int count);
    for (int index = 0; index < count; index++)
      plan_beat(station, first && index == 0, -1);
  endtask

  // CONTROL
  // A beat still pending from before is kept on the port, so it must be the new plan's first.
  task automatic arm(input logic [3:0] round_mask);
    if (est_valid && plan.size() > 0 &&
        (est_station != plan[0].station || est_first != plan[0].first ||
         (plan[0].beat >= 0 && est_data != words[BEATS * plan[0].station + plan[0].beat])))
      complain("armed with a beat pending that is not the first of the plan");
    mask     = round_mask;
    position = 0;
    accepted = 0;
    gap_left = 0;
    foreach (counters[s])
      counters[s] = 0;
    done   = round_mask == 4'h0;
    active = 1'b1;
  endtask

  task automatic stop();
    active = 1'b0;
  endtask

  task automatic gaps(input int percent, input int longest);
    gap_percent = percent;
    gap_longest = longest < 1 ? 1 : longest;
  endtask

  // INGEST RULES
  function automatic logic complete();
    for (int s = 0; s < 4; s++)
      if (mask[s] && counters[s] != BEATS)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic take(input entry_t entry);
    int s;
    s = int'(entry.station);
    if (!mask[s])
      return;
    if (entry.first && counters[s] != BEATS)
      counters[s] = 1;
    else if (!entry.first && counters[s] >= 1 && counters[s] < BEATS)
      counters[s]++;
  endtask

  // DRIVE
  always @(posedge clk) begin
    logic offer;
    logic hold;
    int   index;

    if (est_valid && est_ready && active) begin
      if (position < plan.size())
        take(plan[position]);
      position++;
      accepted++;
      if (accepted == 1)
        first_cycle = cycle;
      if (complete())
        done = 1'b1;
      if (gap_percent > 0 && int'(next_random() % 100) < gap_percent)
        gap_left = 1 + int'(next_random() % gap_longest);
    end

    offer = 1'b0;
    hold  = 1'b0;
    index = position;
    if (!active || done || position >= plan.size()) begin
      offer = 1'b0;
    end else if (est_valid && !est_ready) begin
      hold = 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
    end else begin
      offer = 1'b1;
    end

    #(DRIVE_NS * 1ns);
    if (offer) begin
      est_valid   = 1'b1;
      est_station = plan[index].station;
      est_first   = plan[index].first;
      if (plan[index].beat >= 0)
        est_data = words[BEATS * plan[index].station + plan[index].beat];
      else
        est_data = {next_random(), next_random(), next_random(), next_random()};
    end else if (!hold) begin
      est_valid = 1'b0;
    end
  end

endmodule
