package sram_access;

  timeunit 1ns;
  timeprecision 1ps;

  // MACRO INSTANCES
  // A model finds its slot from its instance name, which holds these words in the RTL and
  // in a flattened netlist alike.
  localparam int MACROS = 7;

  localparam string NAMES [MACROS] = '{
    "station_bank_0", "station_bank_1", "station_bank_2", "station_bank_3",
    "residual_bank_0", "residual_bank_1", "profile_memory"
  };

  // COUNTS
  int unsigned reads [MACROS]     = '{default: 0};
  int unsigned writes [MACROS]    = '{default: 0};
  int          instances [MACROS] = '{default: 0};
  int          errors             = 0;

  // EDGE STATE
  // Set by the testbench between clock edges, and read by the models on the edge.
  bit frozen   = 1'b0;   // pause has reached the region registers
  bit in_reset = 1'b0;   // the core reset has reached the ports

  function automatic void complain(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns sram: %s", $realtime, message);
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int slot_of(input string path);
    for (int slot = 0; slot < MACROS; slot++)
      if (contains(path, NAMES[slot])) begin
        instances[slot]++;
        return slot;
      end
    complain($sformatf("%s is not one of the seven macros", path));
    return -1;
  endfunction

  // ACCESS
  function automatic void access(input int slot, input bit write, input int address);
    string kind;
    if (slot < 0)
      return;
    if (write) begin
      writes[slot]++;
      kind = "write";
    end else begin
      reads[slot]++;
      kind = "read";
    end
    if (frozen)
      complain($sformatf("%s enabled on an edge frozen by pause (%s of word %0d)", NAMES[slot],
                         kind, address));
    if (in_reset)
      complain($sformatf("%s enabled during the core reset (%s of word %0d)", NAMES[slot], kind,
                         address));
  endfunction

endpackage
