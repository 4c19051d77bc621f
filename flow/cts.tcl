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

# LEAF SPAN
# The sink clustering let a few leaves of the free-running tree spread their registers
# over up to 164 um, far past the 40 um diameter, and their far clock pins broke the slew
# limit. Such a leaf is halved along its longer side until each part spans 40 um or less,
# and each part gets a buffer of the leaf's size at its centre.
set leaf_span_limit [env_or CLOCK_LEAF_SPAN 40]
set leaf_index 0

proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [[$pin getInst] getLocation] x y }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_sinks {sinks limit} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  if {[llength $sinks] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $limit} { return [list $sinks] }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc move_to_centre {inst sinks} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  $inst setLocation [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
  $inst setPlacementStatus PLACED
}

set leaf_report [open $report_dir/4_cts_leaves.txt w]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set sinks {}
  set leaf 1
  foreach pin [$output getITerms] {
    if {[$pin isOutputSignal]} continue
    # A buffer that drives nothing is one of the tree builder's dummy loads, not a branch.
    set sink_net [expr {[string match BUF* [[[$pin getInst] getMaster] getName]] \
      ? [[[$pin getInst] findITerm Y] getNet] : "NULL"}]
    if {$sink_net ne "NULL" && [llength [$sink_net getITerms]] > 1} { set leaf 0 }
    lappend sinks [list $pin {*}[pin_xy $pin]]
  }
  if {!$leaf || [llength $sinks] < 2} continue
  set groups [split_sinks $sinks $leaf_span_limit]
  if {[llength $groups] == 1} continue
  lassign [sink_box $sinks] x0 y0 x1 y1
  puts $leaf_report [format "%-40s %3d sinks over %6.1f um, %d parts" [$inst getName] \
    [llength $sinks] [expr {$x1 - $x0 + $y1 - $y0}] [llength $groups]]
  move_to_centre $inst [lindex $groups 0]
  set input [[$inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $block [$inst getMaster] clock_leaf_buffer_$leaf_index]
    set net [odb::dbNet_create $block clock_leaf_net_$leaf_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $net
    }
    move_to_centre $buffer $group
    incr leaf_index
  }
}
close $leaf_report
utl::info FLW 402 "Clock leaves split: $leaf_index buffers added"

# MACRO CLOCKS
# A net whose path back to the clk port passes only buffers is not gated. The hclk tree
# is left out: the macros run on clk.
proc free_running {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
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

# Free-running register clock pins, for the macros to join. The macros join before late
# leaves are fed a level earlier: tapped after it, they followed those leaves to the top of
# the tree and got buffers far from the macro (125 ps of clock slew estimated at the
# profile memory), and every free-running leaf of clk had been moved.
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
# registers' mean arrival (before balancing) by the chosen advance. A macro clocked ahead of its request registers needs
# fewer hold buffers on its inputs, and its read path has slack to spare. The new buffer
# is a BUFx16f halfway to the macro, so that the long wire to it neither loads the trunk
# nor breaks the clock slew limit at the macro (207 ps estimated at the typical corner
# with a copy of the mirror beside it), and no farther than 30 um from the macro: tapped
# before balancing, the macros join higher up the tree, and halfway from there read up to
# 113.9 ps at the macro pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_clock_lead [env_or MACRO_CLOCK_LEAD 45]
set macro_clock_reach [expr {[ord::microns_to_dbu [env_or MACRO_CLOCK_REACH 30]]}]
set target [expr {[mean_clock_arrival clk fast] - $macro_clock_lead}]

proc corner_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} { return 0.0 }
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc fast_arrival {pin} { return [corner_arrival $pin fast] }

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

set macro_index 0
set macro_clock_buffers {}
set macro_clock_buffer [[ord::get_db] findMaster $clock_root_buffer]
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
    set buffer [odb::dbInst_create $block $macro_clock_buffer macro_clock_buffer_$macro_index]
    set net [odb::dbNet_create $block macro_clock_net_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$mirror findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $macro_pin connect $net
    lassign [$mirror getLocation] mirror_x mirror_y
    # Halfway, but no farther than the reach from the macro
    set span [expr {abs($mirror_x - $macro_x) + abs($mirror_y - $macro_y)}]
    set share [expr {$span > 0 ? min(0.5, double($macro_clock_reach) / $span) : 0.5}]
    $buffer setLocation [expr {round($macro_x + $share * ($mirror_x - $macro_x))}] \
      [expr {round($macro_y + $share * ($mirror_y - $macro_y))}]
    $buffer setPlacementStatus PLACED
    lappend macro_clock_buffers $macro_pin $buffer
    puts [format "%s: clock from %s's input, buffer %.1f um from the macro" \
      [[$macro_pin getInst] getName] [$mirror getName] [ord::dbu_to_microns [expr {round($share * $span)}]]]
  }
  incr macro_index
}
global_connect

# LATENCY BALANCING
# The tree builder gives the clock gates a tree of their own and balances it only coarsely
# against the free-running registers, so branches differ by up to 80 ps. A branch is a
# clock gate with its registers, or a free-running leaf buffer with its registers. Each
# branch that arrives early at the slow corner gets buffers in series at its clock input,
# up to the arrival of the latest tenth of the registers.
set_propagated_clock [all_clocks]
set balance_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set balance_tolerance [env_or CLOCK_BALANCE_TOLERANCE 8]
set balance_index 0

proc clock_net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

# The clock gate above a register, or its leaf buffer where no gate is found
proc branch_head {register} {
  set net [[$register findITerm CLK] getNet]
  set leaf ""
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [clock_net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} break
    if {$leaf eq ""} { set leaf $driver }
    set net [[$driver findITerm A] getNet]
  }
  return $leaf
}

proc branch_arrivals {clock_name} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set branches [dict create]
  if {![dict exists $latencies $clock_name]} { return $branches }
  dict for {pin corners} [dict get $latencies $clock_name] {
    if {![dict exists $corners slow]} continue
    set head [branch_head [sta::sta_to_db_inst [$pin instance]]]
    if {$head eq ""} continue
    dict lappend branches $head [expr {[dict get $corners slow] * 1e12}]
  }
  return $branches
}

proc balance_target {branches} {
  set means {}
  set total 0
  dict for {head arrivals} $branches {
    lappend means [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    incr total [llength $arrivals]
  }
  set counted 0
  foreach entry [lsort -real -decreasing -index 0 $means] {
    lassign $entry mean count
    incr counted $count
    if {$counted >= 0.1 * $total} { return $mean }
  }
  return 0.0
}

# One buffer between the branch head's clock input and its net
proc delay_branch {head} {
  global balance_buffer balance_index
  set block [ord::get_db_block]
  set pin [expr {[string match ICG* [[$head getMaster] getName]] ? [$head findITerm CLK] : [$head findITerm A]}]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $balance_buffer clock_balance_buffer_$balance_index]
  set output [odb::dbNet_create $block clock_balance_net_$balance_index]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation {*}[$head getLocation]
  $buffer setPlacementStatus PLACED
  incr balance_index
}

# LATE BRANCHES
# Balancing can only delay. A split leaf set down far from its parent arrives late: in the
# first routed run of the split, port registers under such leaves came 40 to 57 ps after
# the target and 78 ps after the port registers' mean at sign-off, beyond its window of 5%
# of the period. A free-running leaf buffer that arrives later than the target by more than
# the tolerance is therefore fed from the net above its parent, a level earlier, and the
# balancing that follows pads it back to the target.
proc advance_branch {head} {
  if {![string match BUF* [[$head getMaster] getName]]} { return 0 }
  set pin [$head findITerm A]
  set parent [clock_net_driver [$pin getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} { return 0 }
  set upper [[$parent findITerm A] getNet]
  if {$upper eq "NULL"} { return 0 }
  $pin disconnect
  $pin connect $upper
  return 1
}

set balance_report [open $report_dir/4_cts_balance.txt w]
set advanced 0
for {set round 0} {$round < 3} {incr round} {
  set branches [branch_arrivals clk]
  set target [balance_target $branches]
  set moved 0
  dict for {head arrivals} $branches {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean - $target <= $balance_tolerance} continue
    if {[advance_branch $head]} {
      incr moved
      puts $balance_report [format "advanced %-51s %5d registers  %6.1f ps, target %.1f ps" \
        [$head getName] [llength $arrivals] $mean $target]
    }
  }
  incr advanced $moved
  if {!$moved} break
}
if {$advanced} {
  set branches [branch_arrivals clk]
  set target [balance_target $branches]
}
utl::info FLW 403 "Late clock branches fed a level earlier: $advanced"
set steps [dict create]
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  set late 0.0
  dict for {head arrivals} $branches {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set deficit [expr {$target - $mean}]
    if {$deficit <= $balance_tolerance} continue
    set step 15.0
    if {[dict exists $steps $head] && [llength [dict get $steps $head]] == 1} {
      set step [dict get $steps $head]
    }
    set count [expr {$round == 0 ? 1 : max(1, int(round($deficit / $step)))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} { delay_branch $head }
    dict set steps $head [list $mean $count]
    incr inserted $count
  }
  puts $balance_report [format "round %d: target %.1f ps, %d buffers" $round $target $inserted]
  if {!$inserted} break
  set branches [branch_arrivals clk]
  dict for {head before} $steps {
    if {[llength $before] != 2 || ![dict exists $branches $head]} continue
    lassign $before old_mean count
    set arrivals [dict get $branches $head]
    set new_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set steps $head [expr {max(5.0, ($new_mean - $old_mean) / $count)}]
  }
}
dict for {head arrivals} $branches {
  puts $balance_report [format "%-60s %5d registers  %6.1f to %6.1f ps" [$head getName] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
utl::info FLW 401 "Clock balancing: $balance_index buffers, target [format %.1f $target] ps"

# MACRO ALIGNMENT
# The macros' taps were chosen from arrivals before balancing, which then moved the
# registers' mean. In the recorded run of 7c70251 the macros far from the tree's trunk
# (station banks 0 and 1, the profile memory) came 35 to 42 ps after the registers' mean
# at the fast corner here, and up to 33 ps after it on the routed database, against the
# clock tree check's 30: each hangs on the trunk's widest net by a spur of up to 100 um.
# A macro later than the registers' mean at the fast corner by more than MACRO_CLOCK_LATE
# has its buffer fed from the net a level up the tree. That step is coarse (40 to 75 ps at
# the slow corner, as the spur leaves the wide net), so a macro that then comes ahead of
# the mean at the slow corner by more than MACRO_CLOCK_EARLY gets a BUFx4f in series
# ahead of its buffer, one a round, while it stays ahead of the mean at the fast corner
# by at least MACRO_CLOCK_STEP. The macros' paths have room for both: register-to-macro
# setup slack was 199 ps or more at the slow corner in that run.
set macro_clock_late [env_or MACRO_CLOCK_LATE 0]
set macro_clock_early [env_or MACRO_CLOCK_EARLY 45]
set macro_clock_step [env_or MACRO_CLOCK_STEP 10]
set macro_moves 0
set macro_delays 0

proc delay_macro_buffer {buffer} {
  global balance_buffer macro_delays
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set delay [odb::dbInst_create $block $balance_buffer macro_clock_delay_$macro_delays]
  set output [odb::dbNet_create $block macro_clock_delay_net_$macro_delays]
  $output setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  $input connect $output
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  incr macro_delays
}

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set mean_fast [mean_clock_arrival clk fast]
  set mean_slow [mean_clock_arrival clk slow]
  set changed 0
  foreach {macro_pin buffer} $macro_clock_buffers {
    set name [[$macro_pin getInst] getName]
    set fast [expr {[corner_arrival $name/clk fast] - $mean_fast}]
    set slow [expr {[corner_arrival $name/clk slow] - $mean_slow}]
    set input [$buffer findITerm A]
    set driver [driver_of [$input getNet]]
    if {$fast > $macro_clock_late} {
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      if {[string match macro_clock_delay_* [$driver getName]]} continue
      set upper [[$driver findITerm A] getNet]
      if {$upper eq "NULL"} continue
      $input disconnect
      $input connect $upper
      incr macro_moves
      set action "fed from [$driver getName]'s input"
    } elseif {$slow < -$macro_clock_early && $fast < $macro_clock_late - $macro_clock_step} {
      delay_macro_buffer $buffer
      set action "one delay buffer added"
    } else {
      continue
    }
    incr changed
    puts $balance_report [format "macro %-48s %+6.1f ps fast, %+6.1f ps slow: %s" \
      $name $fast $slow $action]
  }
  if {!$changed} break
}
close $balance_report
utl::info FLW 404 "Macro clock buffers fed a level earlier: $macro_moves, delay buffers: $macro_delays"

# The balance buffers and the macros' clock buffers are legalized together.
detailed_placement

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival once the tree stands, so
# the SDC is read again before the repair.
read_constraints 1
estimate_parasitics -placement
report_stage 4_cts_before_repair
foreach corner $analysis_corners {
  report_checks -corner $corner -path_delay min -slack_max 0 -group_path_count 20000 \
    -format end > $report_dir/4_cts_hold_misses_$corner.txt
}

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

write_db $build_dir/4_1_cts.odb
