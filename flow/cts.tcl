source flow/setup.tcl
load_stage $build_dir/3_place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the net here and hung on the register tree
# once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend macro_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# TREE
# The free-running registers get a sparse tree of their own. Without buffers along its
# long wires, the registers in the bank channels came 70 ps late.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers [env_or CTS_BUFFER_DISTANCE 40] \
  -balance_levels \
  -repair_clock_nets

# A net whose path back to the clock port passes only buffers is not gated
proc free_running {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [[$pin getInst] getLocation] x y }
  return [list $x $y]
}

# Free-running register clock pins, for the macros to join
set free_nets {}
set register_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $free_nets [$net getName]]} {
    dict set free_nets [$net getName] [free_running $net]
  }
  if {[dict get $free_nets [$net getName]]} { lappend register_pins $pin }
}

# Each macro gets a buffer of its own in parallel with a buffer on the path to the nearest
# free-running register: the deepest one whose input, at the fast corner, is ahead of the
# registers' mean arrival by the chosen advance. A macro clocked ahead of its request registers needs
# fewer hold buffers on its inputs, and its read path has slack to spare. The new buffer
# stands beside the one it mirrors, so that the long wire to the macro hangs on its own
# output and not on the trunk.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_clock_lead [env_or MACRO_CLOCK_LEAD 45]
set target [expr {[mean_clock_arrival clk fast] - $macro_clock_lead}]

proc fast_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals clk fast]} { return 0.0 }
  return [expr {[dict get $arrivals clk fast] * 1e12}]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

set macro_index 0
foreach {macro_pin original_net} $macro_clock_pins {
  lassign [pin_location $macro_pin] macro_x macro_y
  set nearest ""
  set best 0
  foreach pin $register_pins {
    lassign [pin_location $pin] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $pin
      set best $distance
    }
  }
  set net [expr {$nearest eq "" ? $original_net : [$nearest getNet]}]
  set mirror [driver_of $net]
  while {$mirror ne "" && [string match BUF* [[$mirror getMaster] getName]]} {
    if {[fast_arrival [$mirror getName]/A] <= $target} break
    set parent [driver_of [[$mirror findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
    set mirror $parent
  }
  if {$mirror eq "" || ![string match BUF* [[$mirror getMaster] getName]]} {
    $macro_pin connect $net
    puts "[[$macro_pin getInst] getName]: clock on [$net getName]"
  } else {
    set buffer [odb::dbInst_create $block [$mirror getMaster] macro_clock_buffer_$macro_index]
    set net [odb::dbNet_create $block macro_clock_net_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$mirror findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $macro_pin connect $net
    $buffer setLocation {*}[$mirror getLocation]
    $buffer setPlacementStatus PLACED
    puts "[[$macro_pin getInst] getName]: clock beside [$mirror getName]"
  }
  incr macro_index
}
global_connect
detailed_placement

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival once the tree stands, so
# the SDC is read again before the repair.
read_constraints 1
estimate_parasitics -placement
report_stage 4_cts_before_repair

repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set clock_report $report_dir/4_cts_clock.txt
file delete $clock_report
append_report $clock_report { report_clock_skew -setup -digits 1 }
append_report $clock_report { report_clock_skew -hold -digits 1 }
append_report $clock_report { report_clock_latency -digits 1 }
report_macro_clocks $clock_report
report_stage 4_cts
foreach corner $analysis_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $report_dir/4_cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $report_dir/4_cts_hold_$corner.txt
}

write_db $build_dir/4_cts.odb
