source flow/setup.tcl
load_stage $build_dir/3_place.odb
set block [ord::get_db_block]

# HCLK TREE
# The register file's clock has neither gates nor macros, so the tree builder serves it.
clock_tree_synthesis -clk_nets hclk \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 40 \
  -balance_levels

# CLK SINKS
set clk_net [[$block findBTerm clk] getNet]
set gates {}
set free_pins {}
set macro_pins {}
foreach pin [$clk_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $pin
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free_pins $pin
  }
  $pin disconnect
}

proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [[$pin getInst] getLocation] x y }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc sink_box {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Weighted centre of {name x y weight} points
proc centre {points} {
  set sx 0.0
  set sy 0.0
  set sw 0.0
  foreach point $points {
    lassign $point name x y weight
    set sx [expr {$sx + $weight * $x}]
    set sy [expr {$sy + $weight * $y}]
    set sw [expr {$sw + $weight}]
  }
  return [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
}

proc split_sinks {sinks span count} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  if {[llength $sinks] < 2 || ([llength $sinks] <= $count && ($x1 - $x0) + ($y1 - $y0) <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
    [split_sinks [lrange $sorted $half end] $span $count]]
}

# The smallest cell of the ladder {strength master ...} that reaches the strength
proc sized {ladder strength} {
  foreach {size master} $ladder {
    if {$size >= $strength} { return $master }
  }
  return $master
}

proc resize {inst ladder step} {
  set masters [dict values $ladder]
  set index [lsearch -exact $masters [[$inst getMaster] getName]]
  if {$index < 0} { return 0 }
  set next [expr {max(0, min([llength $masters] - 1, $index + $step))}]
  if {$next == $index} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster [lindex $masters $next]]
  return 1
}

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input ne ""} { [$inst findITerm A] connect $input }
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# The tree's buffers are SLVT, which are about a quarter faster than LVT. There are fewer
# than a thousand of them, so their leakage stays small.
set buffer_ladder {}
foreach {strength name} {2 BUFx2 3 BUFx3 4 BUFx4f 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12f
    16 BUFx16f 24 BUFx24} {
  lappend buffer_ladder $strength ${name}_ASAP7_75t_SL
}

# TRUNK
# An H-tree of two levels over the core: a centre buffer, four quadrant buffers and
# sixteen taps, each tap 46 um of wire from its quadrant buffer and each quadrant buffer
# 92 um from the centre. The root stands at the pin, so that the port's driver sees only
# the root's input.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [add_buffer clk_root BUFx24_ASAP7_75t_SL $clk_net \
  [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [expr {$margin_south + $core_height - 2.0}]]
set centre_x [expr {$margin_west + $core_width / 2}]
set centre_y [expr {$margin_south + $core_height / 2}]
set trunk_centre [add_buffer clk_centre BUFx24_ASAP7_75t_SL [output_net $root] $centre_x $centre_y]
set taps {}
set quadrant_index 0
foreach qx {-1 1} {
  foreach qy {-1 1} {
    set x [expr {$centre_x + $qx * $core_width / 4}]
    set y [expr {$centre_y + $qy * $core_height / 4}]
    set quadrant [add_buffer clk_quadrant_$quadrant_index BUFx24_ASAP7_75t_SL [output_net $trunk_centre] $x $y]
    foreach tx {-1 1} {
      foreach ty {-1 1} {
        lappend taps [list $quadrant [expr {$x + $tx * $core_width / 8}] [expr {$y + $ty * $core_height / 8}]]
      }
    }
    incr quadrant_index
  }
}

# LEAVES
# Every register of clk sits under a leaf buffer, every leaf buffer under a branch buffer,
# and every branch buffer under a head: a clock gate, or a head buffer standing in for one
# above free-running registers. Each register thus lies seven cells below the pin. Leaves
# hold at most CLOCK_LEAF_SINKS registers within CLOCK_LEAF_SPAN um, at one unit of drive
# for each CLOCK_SINKS_PER_DRIVE registers.
set leaf_sinks [env_or CLOCK_LEAF_SINKS 24]
set leaf_span [env_or CLOCK_LEAF_SPAN 30]
set sinks_per_drive [env_or CLOCK_SINKS_PER_DRIVE 3]
set leaf_index 0

proc build_leaves {pins} {
  global leaf_sinks leaf_span sinks_per_drive buffer_ladder leaf_index
  set sinks [lmap pin $pins { list $pin {*}[pin_xy $pin] }]
  set leaves {}
  foreach group [split_sinks $sinks $leaf_span $leaf_sinks] {
    set master [sized $buffer_ladder [expr {int(ceil(double([llength $group]) / $sinks_per_drive))}]]
    lassign [centre [lmap sink $group { list {} [lindex $sink 1] [lindex $sink 2] 1 }]] x y
    set leaf [add_buffer clk_leaf_$leaf_index $master "" $x $y]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect [output_net $leaf]
    }
    lappend leaves [list $leaf $x $y [llength $group]]
    incr leaf_index
  }
  return $leaves
}

# Branch buffers may also be delay cells, which slow a branch of few registers to the others.
set branch_ladder [concat {-3 HB3xp67_ASAP7_75t_L -2 HB2xp67_ASAP7_75t_L} $buffer_ladder]

# BRANCHES
# A branch buffer stands beside its head at the centre of its leaves. The clock gate then
# drives one input next to it, whatever its registers, so the synthesized ICGx1 serves
# every gate.
set branches {}
set branch_index 0

proc add_branch {head leaves} {
  global branches branch_index buffer_ladder
  lassign [centre [lmap leaf $leaves { list {} [lindex $leaf 1] [lindex $leaf 2] [lindex $leaf 3] }]] x y
  set branch [add_buffer clk_branch_$branch_index [sized $buffer_ladder [expr {2 * [llength $leaves]}]] \
    [output_net $head] $x $y]
  foreach leaf $leaves { [[lindex $leaf 0] findITerm A] connect [output_net $branch] }
  place_at $head $x $y
  lappend branches [list $head $branch $x $y [tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 3 }]]]
  incr branch_index
}

proc nearest_tap {x y} {
  global taps
  set best -1
  set index 0
  foreach tap $taps {
    set distance [expr {abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

foreach gate $gates {
  set output [$gate findITerm GCLK]
  set pins [lmap pin [[$output getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  set leaves [build_leaves $pins]
  add_branch $gate $leaves
}

# The free-running registers' leaves are grouped by their nearest tap.
set free_groups [dict create]
foreach leaf [build_leaves $free_pins] {
  dict lappend free_groups [nearest_tap [lindex $leaf 1] [lindex $leaf 2]] $leaf
}
set head_index 0
dict for {tap leaves} $free_groups {
  set head [add_buffer clk_head_$head_index BUFx2_ASAP7_75t_SL "" 0 0]
  add_branch $head $leaves
  incr head_index
}

# MACRO SHARES
# A macro is clocked from the tap of the clock gate whose registers drive most of its
# inputs, and every gate behind its inputs joins that tap.
proc input_gate {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      set clock_driver [driver_of [[$driver findITerm CLK] getNet]]
      while {$clock_driver ne "" && [string match BUF* [[$clock_driver getMaster] getName]]} {
        set clock_driver [driver_of [[$clock_driver findITerm A] getNet]]
      }
      if {$clock_driver ne "" && [string match ICG* [[$clock_driver getMaster] getName]]} {
        return $clock_driver
      }
      return ""
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        set net [$term getNet]
        break
      }
    }
  }
  return ""
}

set tap_of [dict create]
foreach branch $branches {
  lassign $branch head buffer x y
  dict set tap_of [$head getName] [nearest_tap $x $y]
}
set macro_gates {}
foreach pin $macro_pins {
  set counts [dict create]
  foreach term [[$pin getInst] getITerms] {
    if {![$term isInputSignal] || $term eq $pin || [$term getNet] eq "NULL"} continue
    set gate [input_gate $term]
    if {$gate ne ""} { dict incr counts [$gate getName] }
  }
  if {![dict size $counts]} { utl::error FLW 405 "[[$pin getInst] getName]: no clock gate behind its inputs" }
  set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  foreach other [dict keys $counts] { dict set tap_of $other [dict get $tap_of $gate] }
  lappend macro_gates $pin $gate
}

# TAPS
# Each head joins the nearest H-tree point. The point's heads are shared out among tap
# buffers of at most CLOCK_TAP_HEADS heads each, and every tap buffer stands at the centre
# of its heads, weighted by their registers. Points without heads get no buffer.
set tap_heads [dict create]
foreach branch $branches {
  lassign $branch head buffer x y registers
  dict lappend tap_heads [dict get $tap_of [$head getName]] [list $head $x $y $registers]
}
set tap_buffers {}
set tap_of_head [dict create]
dict for {tap heads} $tap_heads {
  set quadrant [lindex $taps $tap 0]
  set part 0
  foreach group [split_sinks $heads 1e9 [env_or CLOCK_TAP_HEADS 12]] {
    set buffer [add_buffer clk_tap_${tap}_$part [sized $buffer_ladder [expr {max(12, 2 * [llength $group])}]] \
      [output_net $quadrant] {*}[centre $group]]
    lappend tap_buffers $buffer
    foreach member $group {
      set head [lindex $member 0]
      set input [$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]]
      $input connect [output_net $buffer]
      dict set tap_of_head [$head getName] $buffer
    }
    incr part
  }
}

# MACROS
# Each macro hangs on its gate's tap buffer through a buffer beside its clock pin, so its
# clock shares every cell above the gate with the registers that drive its inputs. The
# gate, branch and leaf stages of those registers set the macro's lead.
set macro_buffers {}
set macro_index 0
foreach {pin gate} $macro_gates {
  lassign [pin_xy $pin] x y
  set buffer [add_buffer clk_macro_$macro_index [env_or MACRO_CLOCK_BUFFER BUFx8_ASAP7_75t_SL] \
    [output_net [dict get $tap_of_head $gate]] $x $y]
  $pin connect [output_net $buffer]
  lappend macro_buffers $pin $buffer
  incr macro_index
}
# SPACED WIRES
# The trunk's and the branches' nets keep twice the spacing on the clock layers, which
# lowers their coupling capacitance. They keep the minimum width: M4 to M7 allow only the
# widths of their width tables (0.024 or 0.12 um on M4 and M5), and a double-width rule left
# 147 Rect Only violations that detailed routing could not clear.
set spacings {}
foreach layer {M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend spacings $layer [ord::dbu_to_microns [expr {2 * [$tech_layer getSpacing]}]]
}
create_ndr -name clock_trunk -spacing $spacings
foreach buffer [concat $root $trunk_centre $tap_buffers \
    [lsort -unique [lmap tap $taps { lindex $tap 0 }]] [lmap branch $branches { lindex $branch 1 }]] {
  assign_ndr -ndr clock_trunk -net [[output_net $buffer] getName]
}
global_connect
utl::info FLW 402 "Clock tree: [llength $tap_buffers] tap buffers, $branch_index branches, $head_index of them\
  free-running, $leaf_index leaves, $macro_index macro buffers"

# BALANCE
# A branch whose mean arrival at SS is off the registers' mean by more than
# CLOCK_BALANCE_TOLERANCE ps has its branch buffer sized one step a round. Then each macro
# is set to lead that mean by at least MACRO_LEAD_MIN ps at FF and at most MACRO_LEAD_MAX
# ps at SS.
set_propagated_clock [all_clocks]
set balance_tolerance [env_or CLOCK_BALANCE_TOLERANCE 8]
set macro_lead_min [env_or MACRO_LEAD_MIN 30]
set macro_lead_max [env_or MACRO_LEAD_MAX 56]
set balance_report [open $report_dir/4_cts_balance.txt w]
set branch_of [dict create]
foreach branch $branches {
  lassign $branch head buffer
  foreach term [[output_net $buffer] getITerms] {
    if {[$term isInputSignal]} { dict set branch_of [[$term getInst] getName] $buffer }
  }
}

proc branch_arrivals {} {
  global branch_of
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set leaf [driver_of [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]]
    if {$leaf eq "" || ![dict exists $branch_of [$leaf getName]]} continue
    dict lappend arrivals [dict get $branch_of [$leaf getName]] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

proc macro_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [[$pin getInst] getName]/clk] vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }

# A step between BUFx2 and the delay cells moves a branch by some 50 ps, so a branch can
# swing from early to late and back until the rounds run out. Each branch keeps the size
# that came nearest the mean in any round.
set nearest [dict create]
proc note_nearest {arrivals target} {
  global nearest
  dict for {buffer values} $arrivals {
    set offset [expr {abs([mean $values] - $target)}]
    if {![dict exists $nearest $buffer] || $offset < [lindex [dict get $nearest $buffer] 0]} {
      dict set nearest $buffer [list $offset [[$buffer getMaster] getName]]
    }
  }
}

for {set round 0} {$round < 6} {incr round} {
  set arrivals [branch_arrivals]
  set target [mean_clock_arrival clk slow]
  note_nearest $arrivals $target
  set resized 0
  dict for {buffer values} $arrivals {
    set offset [expr {[mean $values] - $target}]
    if {abs($offset) > $balance_tolerance} {
      incr resized [resize $buffer $branch_ladder [expr {$offset > 0 ? 1 : -1}]]
    }
  }
  puts $balance_report [format "round %d: register mean %.1f ps at SS, %d branch buffers resized" \
    $round $target $resized]
  if {!$resized} break
}
if {$resized} {
  note_nearest [branch_arrivals] [mean_clock_arrival clk slow]
  set restored 0
  dict for {buffer entry} $nearest {
    lassign $entry offset master
    if {[[$buffer getMaster] getName] ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts $balance_report [format "after the rounds: %d branch buffers set back to their nearest size" $restored]
}

# The macro's lead does not follow its buffer's size in one direction, since the wire
# ahead of the buffer carries its input, so each macro tries eight settings: fed from its
# tap or from the tap's input, through four sizes. It keeps the first that meets both
# bounds, taken in that order, or else the one with the most lead at FF under the SS bound.
set macro_settings {}
foreach feed {tap quadrant} {
  foreach master {BUFx3 BUFx6f BUFx12f BUFx24} { lappend macro_settings [list $feed ${master}_ASAP7_75t_SL] }
}
set macro_feeds [dict create]
foreach {pin buffer} $macro_buffers {
  set tap_net [[$buffer findITerm A] getNet]
  dict set macro_feeds [$buffer getName] tap $tap_net
  dict set macro_feeds [$buffer getName] quadrant [[[driver_of $tap_net] findITerm A] getNet]
}

proc set_macro_buffer {buffer setting} {
  global macro_feeds
  lassign $setting feed master
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [dict get $macro_feeds [$buffer getName] $feed]
  $buffer swapMaster [[ord::get_db] findMaster $master]
}

set macro_choice [dict create]
foreach setting $macro_settings {
  foreach {pin buffer} $macro_buffers { set_macro_buffer $buffer $setting }
  estimate_parasitics -placement
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  foreach {pin buffer} $macro_buffers {
    set lead_slow [expr {$mean_slow - [macro_arrival $pin slow]}]
    set lead_fast [expr {$mean_fast - [macro_arrival $pin fast]}]
    puts $balance_report [format "%-56s %-8s %-20s lead %5.1f ps at SS, %5.1f ps at FF" \
      [[$pin getInst] getName] {*}$setting $lead_slow $lead_fast]
    if {$lead_slow > $macro_lead_max} continue
    set name [$buffer getName]
    set met [expr {$lead_fast >= $macro_lead_min}]
    if {![dict exists $macro_choice $name]} {
      dict set macro_choice $name [list $setting $lead_fast $met]
      continue
    }
    lassign [dict get $macro_choice $name] chosen chosen_fast chosen_met
    if {!$chosen_met && ($met || $lead_fast > $chosen_fast)} {
      dict set macro_choice $name [list $setting $lead_fast $met]
    }
  }
}
foreach {pin buffer} $macro_buffers {
  if {![dict exists $macro_choice [$buffer getName]]} {
    utl::error FLW 406 "[[$pin getInst] getName]: every clock setting leads by more than $macro_lead_max ps at SS"
  }
  set_macro_buffer $buffer [lindex [dict get $macro_choice [$buffer getName]] 0]
}

set arrivals [branch_arrivals]
foreach branch $branches {
  lassign $branch head buffer
  set values [dict get $arrivals $buffer]
  puts $balance_report [format "%-56s %-20s %5d registers  %6.1f to %6.1f ps, mean %6.1f" [$head getName] \
    [string map {_ASAP7_75t_SL "" _ASAP7_75t_L ""} [[$buffer getMaster] getName]] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
foreach corner $analysis_corners {
  set target [mean_clock_arrival clk $corner]
  foreach {pin buffer} $macro_buffers {
    puts $balance_report [format "%-56s %-20s %s lead %5.1f ps" [[$pin getInst] getName] \
      [string map {_ASAP7_75t_SL "" _ASAP7_75t_L ""} [[$buffer getMaster] getName]] $corner \
      [expr {$target - [macro_arrival $pin $corner]}]]
  }
}
close $balance_report

# The tree's cells are legalized together with the moved clock gates.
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

set hold_margin [env_or HOLD_MARGIN 10]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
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
