source scripts/check_common.tcl

# INPUTS
start_check "spares" 18
if {[catch {source flow/spares.tcl} message]} {
  verdict settings 0 "flow/spares.tcl: $message"
  finish
}
if {![info exists spare_mix]} {
  verdict settings 0 "flow/spares.tcl gives no spare mix"
  finish
}

# Limits of doc/floorplan.rst, Spare cells
set share_limit 0.015
set reach_limit 25.0
set spread_limit 3.0

set masters_of [dict create]
set counts_of [dict create]
foreach {kind master count} $spare_mix {
  dict set masters_of $kind $master
  dict set counts_of $kind $count
}

# Tie kinds are told by their masters.
set tie_kinds [dict keys [dict filter $masters_of script {kind master} { regexp {^TIE(LO|HI)} $master }]]
if {![dict exists $masters_of flop] || [llength $tie_kinds] == 0} {
  verdict settings 0 "the mix of flow/spares.tcl holds no flop kind or no tie kind"
  finish
}
dict set masters_of hclk_flop [dict get $masters_of flop]
set flop_kinds {flop hclk_flop}
verdict settings 1 [format "flow/setup.tcl, mix of %d kinds from flow/spares.tcl, share at least %.1f %%,\
  reach at most %.0f um, spread at most %.1f um" [dict size $counts_of] [expr {100 * $share_limit}] $reach_limit $spread_limit]

# REPORTS OF THE FLOW
proc report_lines {file name} {
  if {[catch {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
  }]} {
    verdict $name 0 "$file can't be read"
    finish
  }
  return $lines
}

# The floorplan stage lists its groups, since the coverage step decides how many there are.
set group_report $report_dir/spare_cells.txt
set planned [dict create]
set centre_of [dict create]
foreach line [report_lines $group_report plan] {
  if {[regexp {^(g\d+)\s+(\S+)\s+(\S+)\s+([01])\s+\d+\s} $line -> group x y hclk]} {
    dict set planned $group $hclk
    dict set centre_of $group [list $x $y]
  }
}
set hclk_groups [llength [lsearch -all [dict values $planned] 1]]
verdict plan [expr {[dict size $planned] > 0}] \
  "[dict size $planned] groups, $hclk_groups with hclk flops, from $group_report"
if {[dict size $planned] == 0} finish

set chain_report $report_dir/scan_chains.txt
set chain_clock [dict create]
set chain_of [dict create]
foreach line [report_lines $chain_report chain_list] {
  if {[regexp {^# chain (\d+) clock (\S+)} $line -> chain clock]} {
    dict set chain_clock $chain $clock
  } elseif {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} {
    dict set chain_of $name $chain
  }
}
verdict chain_list [expr {[dict size $chain_of] > 0}] \
  "[dict size $chain_clock] chains, [dict size $chain_of] flops, from $chain_report"
if {[dict size $chain_of] == 0} finish

read_database FINAL_ODB $build_dir/7_eco.odb
verdict database 1 $odb_file

set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

proc area_of {inst} {
  set box [$inst getBBox]
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

# A few names of a list of misses, for the verdict line
proc examples {misses} {
  if {[llength $misses] == 0} { return "" }
  set shown [join [lrange $misses 0 3] ", "]
  if {[llength $misses] > 4} { append shown ", ..." }
  return "; $shown"
}

# SPARE AND FUNCTION CELLS
set spares {}
set kind_of [dict create]
set group_of [dict create]
set bad_names {}
set spare_area 0.0
set function_cells 0
set function_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match "${spare_prefix}*" $name]} {
    set rest [string range $name [string length $spare_prefix] end]
    if {![regexp {^(g\d+)_([a-z0-9_]+)_\d+$} $rest -> group kind] || ![dict exists $masters_of $kind]} {
      lappend bad_names $name
      continue
    }
    lappend spares $inst
    dict set kind_of $name $kind
    dict set group_of $name $group
    set spare_area [expr {$spare_area + [area_of $inst]}]
    continue
  }
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr function_cells
  set function_area [expr {$function_area + [area_of $inst]}]
}
verdict names [expr {[llength $bad_names] == 0}] [expr {[llength $bad_names] \
  ? "[llength $bad_names] ${spare_prefix}* instances not named by group, kind and index of the mix[examples $bad_names]" \
  : "[llength $spares] ${spare_prefix}* instances, each named by group, kind and index"}]

# COUNT BY KIND
set found [dict create]
set kind_counts [dict create]
foreach inst $spares {
  set name [$inst getName]
  dict set found $name 1
  dict incr kind_counts [dict get $kind_of $name]
}

set incomplete {}
set missing_cells 0
dict for {group hclk} $planned {
  set absent {}
  dict for {kind count} $counts_of {
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $found ${spare_prefix}${group}_${kind}_$index]} { lappend absent ${kind}_$index }
    }
  }
  if {$hclk} {
    for {set index 0} {$index < $spare_hclk_flops} {incr index} {
      if {![dict exists $found ${spare_prefix}${group}_hclk_flop_$index]} { lappend absent hclk_flop_$index }
    }
  }
  if {[llength $absent] == [tcl::mathop::+ {*}[dict values $counts_of]] + ($hclk ? $spare_hclk_flops : 0)} {
    lappend incomplete "$group absent"
  } elseif {[llength $absent]} {
    lappend incomplete "$group without [join $absent { }]"
  }
  if {[llength $absent]} {
    incr missing_cells [llength $absent]
  }
}
set unplanned {}
foreach group [lsort -unique [dict values $group_of]] {
  if {![dict exists $planned $group]} { lappend unplanned "$group not in the plan" }
}
set group_count [llength [lsort -unique [dict values $group_of]]]
verdict groups [expr {[llength $incomplete] == 0 && [llength $unplanned] == 0}] [format \
  "%d of %d groups found, %d incomplete (%d cells missing), %d not in the plan%s" $group_count \
  [dict size $planned] [llength $incomplete] $missing_cells [llength $unplanned] \
  [examples [concat $incomplete $unplanned]]]

set planned_counts [dict create]
dict for {kind count} $counts_of { dict set planned_counts $kind [list [dict size $planned] $count] }
dict set planned_counts hclk_flop [list $hclk_groups $spare_hclk_flops]
dict for {kind plan} $planned_counts {
  lassign $plan groups count
  set count_found [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  verdict "count $kind" [expr {$count_found == $groups * $count}] [format "%d %s, planned %d groups x %d = %d" \
    $count_found [dict get $masters_of $kind] $groups $count [expr {$groups * $count}]]
}

set resized {}
foreach inst $spares {
  set expected [dict get $masters_of [dict get $kind_of [$inst getName]]]
  if {[[$inst getMaster] getName] ne $expected} {
    lappend resized "[$inst getName] is [[$inst getMaster] getName], not $expected"
  }
}
verdict masters [expr {[llength $resized] == 0}] [expr {[llength $resized] \
  ? "[llength $resized] spare cells on another master[examples $resized]" : "every spare cell on the master of its kind"}]

# A cell moved out of its group stays fixed, so it is found by its distance from the group's
# centre in the list. A group's cells lie within about 2.5 um of it, and the limit leaves
# room for the rounding of the list.
set strays {}
set spread 0.0
foreach inst $spares {
  set group [dict get $group_of [$inst getName]]
  if {![dict exists $centre_of $group] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lassign [dict get $centre_of $group] x y
  set box [$inst getBBox]
  set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] - $x) \
    + abs([microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] - $y)}]
  set spread [expr {max($spread, $distance)}]
  if {$distance > $spread_limit} { lappend strays [format "%s %.2f um from %s" [$inst getName] $distance $group] }
}
verdict places [expr {[llength $strays] == 0}] [format \
  "%d spare cells more than %.1f um from their group's centre, the farthest %.2f um%s" \
  [llength $strays] $spread_limit $spread [examples $strays]]

# SHARE
set share [expr {$function_cells ? double([llength $spares]) / $function_cells : 0.0}]
verdict share [expr {$function_cells > 0 && $share >= $share_limit}] [format \
  "%d spare cells, %.1f um2; %d placed cells of the function, %.1f um2; %.2f %% (at least %.1f %%)" \
  [llength $spares] $spare_area $function_cells $function_area [expr {100 * $share}] [expr {100 * $share_limit}]]

# COVERAGE
# The reach of a kind along a row line is the lower envelope of the V shapes
# |x - cell x| + |y - cell y|. Between two neighbouring cells in x the nearest cell to the
# left rises with slope 1 and the nearest to the right falls with slope 1, so the worst
# point of that stretch is where the two meet. This is exact on the row's centre line,
# without sampling along it.
proc worst_reach {cells lines} {
  set cells [lsort -real -index 0 $cells]
  set xs [lmap cell $cells { lindex $cell 0 }]
  set last [expr {[llength $cells] - 1}]
  set worst {-1 0 0}
  dict for {y spans} $lines {
    set before {}
    set low 1e30
    foreach cell $cells {
      lassign $cell x cell_y
      set low [expr {min($low, abs($y - $cell_y) - $x)}]
      lappend before $low
    }
    set after $before
    set low 1e30
    for {set index $last} {$index >= 0} {incr index -1} {
      lassign [lindex $cells $index] x cell_y
      set low [expr {min($low, abs($y - $cell_y) + $x)}]
      lset after $index $low
    }

    foreach span $spans {
      lassign $span start end
      set first [lsearch -sorted -real -bisect $xs $start]
      set final [lsearch -sorted -real -bisect $xs $end]
      for {set index $first} {$index <= $final} {incr index} {
        if {$index < 0} {
          set x $start
          set reach [expr {[lindex $after 0] - $x}]
        } elseif {$index == $last} {
          set x $end
          set reach [expr {$x + [lindex $before $last]}]
        } else {
          set left [lindex $before $index]
          set right [lindex $after $index+1]
          set x [expr {min(max(($right - $left) / 2.0, $start, [lindex $xs $index]), $end, [lindex $xs $index+1])}]
          set reach [expr {min($x + $left, $right - $x)}]
        }
        if {$reach > [lindex $worst 0]} { set worst [list $reach $x $y] }
      }
    }
  }
  return $worst
}

set lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend lines [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    [list [microns [$box xMin]] [microns [$box xMax]]]
}

# The hclk flops stand only over the register file and are left out of the coverage.
set centres [dict create]
foreach inst $spares {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend centres [dict get $kind_of [$inst getName]] \
    [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
set coverage_start [clock milliseconds]
dict for {kind count} $counts_of {
  if {![dict exists $centres $kind] || [dict size $lines] == 0} {
    verdict "reach $kind" 0 "no placed $kind cell or no row"
    continue
  }
  lassign [worst_reach [dict get $centres $kind] $lines] reach x y
  verdict "reach $kind" [expr {$reach <= $reach_limit}] [format "%.2f um at (%.2f, %.2f), %d cells, limit %.0f um" \
    $reach $x $y [llength [dict get $centres $kind]] $reach_limit]
}
puts [format "coverage of %d row lines in %.1f s" [dict size $lines] \
  [expr {([clock milliseconds] - $coverage_start) / 1000.0}]]

# FIXED AND DONT-TOUCH
set statuses [dict create LOCKED 0 FIRM 0]
set loose {}
set touchable {}
set flops 0
set kept_flops 0
set tie_nets [dict create]
foreach inst $spares {
  set status [$inst getPlacementStatus]
  dict incr statuses $status
  if {$status ni {LOCKED FIRM}} { lappend loose "[$inst getName] $status" }
  if {[dict get $kind_of [$inst getName]] in $flop_kinds} {
    incr flops
    if {[$inst isDoNotTouch]} { incr kept_flops }
  } elseif {![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
  if {[dict get $kind_of [$inst getName]] ni $tie_kinds} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] [$iterm getNet] }
  }
}
verdict fixed [expr {[llength $loose] == 0}] [format "%d of %d spare cells fixed (%d LOCKED, %d FIRM)%s" \
  [expr {[llength $spares] - [llength $loose]}] [llength $spares] [dict get $statuses LOCKED] \
  [dict get $statuses FIRM] [examples $loose]]

# SUPPLIES
set supply_pins 0
set unpowered {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict supplies [expr {$supply_pins > 0 && [llength $unpowered] == 0}] \
  "$supply_pins supply pins, [llength $unpowered] on no supply net of their kind[examples $unpowered]"

set loose_nets {}
dict for {net_name net} $tie_nets {
  if {![$net isDoNotTouch]} { lappend loose_nets $net_name }
}

# The flops are left free for the tree and for hold repair ahead of SI, and only counted.
set gates [expr {[llength $spares] - $flops}]
verdict dont_touch [expr {[llength $touchable] == 0 && [llength $loose_nets] == 0}] [format \
  "%d of %d spare gates and ties and %d of %d tie nets dont-touch, %d of %d flops%s" \
  [expr {$gates - [llength $touchable]}] $gates [expr {[dict size $tie_nets] - [llength $loose_nets]}] \
  [dict size $tie_nets] $kept_flops $flops [examples [concat $touchable $loose_nets]]]

# CONNECTION QUERIES
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# What is wrong with the tie of an input, or nothing
proc tie_miss {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "[pin_name $iterm] floating" }
  set driven [drivers $net]
  if {[llength $driven] != 1 || [llength [$net getBTerms]]} {
    return "[pin_name $iterm] on [$net getName] with [llength $driven] drivers and [llength [$net getBTerms]] ports"
  }
  set tie [[lindex $driven 0] getInst]
  set tie_name [$tie getName]
  if {![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]] || ![dict exists $::kind_of $tie_name]
      || [dict get $::kind_of $tie_name] ni $::tie_kinds || [dict get $::group_of $tie_name] ne $group} {
    return "[pin_name $iterm] on [$net getName] driven by $tie_name"
  }
  return ""
}

# The port behind a net through buffers and inverters, or the cell or gap where the walk stops
proc root_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return "no net" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driven [drivers $net]
    if {[llength $driven] != 1} { return "[$net getName] with [llength $driven] drivers" }
    set inst [[lindex $driven 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return "[$inst getName] ($master)" }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "a loop of buffers"
}

# Loads of a scan output other than scan inputs and scan out ports, through buffers
proc scan_load_misses {net} {
  set misses {}
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { lappend misses [$bterm getName] }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} continue
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set misses [concat $misses [scan_load_misses [$output getNet]]]
        }
      }
      continue
    }
    lappend misses [pin_name $iterm]
  }
  return $misses
}

# TIES, CLOCKS AND SCAN
set untied {}
set tied 0
set wrong_clocks {}
set flop_clocks [dict create]
set unenabled {}
set unchained {}
foreach inst $spares {
  set name [$inst getName]
  set kind [dict get $kind_of $name]
  set group [dict get $group_of $name]
  set clock [expr {$kind eq "hclk_flop" ? "hclk" : "clk"}]
  if {$kind in $tie_kinds} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$kind in $flop_kinds && $pin ne "D"} {
      switch $pin {
        CLK {
          set root [root_of [$iterm getNet]]
          dict incr flop_clocks $root
          if {$root ne $clock} { lappend wrong_clocks "$name on $root, not $clock" }
        }
        SE {
          set root [root_of [$iterm getNet]]
          if {$root ne "scan_en"} { lappend unenabled "$name on $root" }
        }
        SI {
          set net [$iterm getNet]
          if {$net eq "NULL" || ([llength [drivers $net]] == 0 && [llength [$net getBTerms]] == 0)} {
            lappend unchained "$name SI floating"
          } elseif {![dict exists $chain_of $name]} {
            lappend unchained "$name on no chain of the list"
          } elseif {[dict get $chain_clock [dict get $chain_of $name]] ne $clock} {
            lappend unchained "$name on chain [dict get $chain_of $name] of [dict get $chain_clock [dict get $chain_of $name]]"
          }
        }
        default { lappend untied "$name/$pin unexpected" }
      }
      continue
    }
    set miss [tie_miss $iterm $group]
    if {$miss eq ""} { incr tied } else { lappend untied $miss }
  }
}
verdict tied_inputs [expr {[llength $untied] == 0}] [format \
  "%d gate inputs and flop D pins on a tie of their group, %d not%s" $tied [llength $untied] [examples $untied]]

set flop_count [tcl::mathop::+ 0 {*}[dict values $flop_clocks]]
set clock_counts [join [lmap {root count} [dict get $flop_clocks] { expr {"$count on $root"} }] ", "]
verdict flop_clocks [expr {[dict size $flop_clocks] && [llength $wrong_clocks] == 0}] \
  "spare flops: [expr {[dict size $flop_clocks] ? $clock_counts : "none"}][examples $wrong_clocks]"
verdict scan_enable [expr {[llength $unenabled] == 0}] [format "%d of %d spare flops with SE on the scan_en tree%s" \
  [expr {$flop_count - [llength $unenabled]}] $flop_count [examples $unenabled]]
verdict scan_inputs [expr {[llength $unchained] == 0}] [format \
  "%d of %d spare flops with SI driven and on a chain of their clock%s" \
  [expr {$flop_count - [llength $unchained]}] $flop_count [examples $unchained]]

# OPEN OUTPUTS
set open_outputs 0
set loaded {}
set flop_outputs 0
set scan_misses {}
foreach inst $spares {
  set name [$inst getName]
  set kind [dict get $kind_of $name]
  if {$kind in $tie_kinds} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$kind in $flop_kinds} {
      incr flop_outputs
      if {$net eq "NULL"} continue
      foreach miss [scan_load_misses $net] { lappend scan_misses "[pin_name $iterm] reaches $miss" }
      continue
    }
    if {$net eq "NULL" || ([llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0)} {
      incr open_outputs
    } else {
      set reached [concat [lmap load [loads $net] { pin_name $load }] [lmap bterm [$net getBTerms] { $bterm getName }]]
      lappend loaded "[pin_name $iterm] drives [join $reached { }]"
    }
  }
}
verdict open_outputs [expr {[llength $loaded] == 0}] \
  "$open_outputs spare gate outputs open, [llength $loaded] loaded[examples $loaded]"
verdict flop_outputs [expr {[llength $scan_misses] == 0}] \
  "$flop_outputs spare flop outputs, [llength $scan_misses] reaching pins other than scan inputs[examples $scan_misses]"

# FUNCTIONAL NETS
set leaks {}
dict for {net_name net} $tie_nets {
  set group [dict get $group_of [[[lindex [drivers $net] 0] getInst] getName]]
  foreach bterm [$net getBTerms] { lappend leaks "$net_name reaches port [$bterm getName]" }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $group_of $inst_name] || [dict get $group_of $inst_name] ne $group} {
      lappend leaks "$net_name reaches [pin_name $iterm]"
    }
  }
}
verdict tie_nets [expr {[llength $leaks] == 0}] \
  "[dict size $tie_nets] tie nets, [llength $leaks] outside pins and ports[examples $leaks]"

set shared {}
set gate_pins 0
foreach inst $spares {
  if {[dict get $kind_of [$inst getName]] in [concat $tie_kinds $flop_kinds]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr gate_pins
    set outside [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach other [$net getITerms] {
      if {![string match "${spare_prefix}*" [[$other getInst] getName]]} { lappend outside [pin_name $other] }
    }
    if {[llength $outside]} { lappend shared "[pin_name $iterm] on [$net getName] with [join $outside { }]" }
  }
}
verdict gate_nets [expr {[llength $shared] == 0}] \
  "$gate_pins connected spare gate pins, [llength $shared] on a net of the function[examples $shared]"

# CELLS SERVING ONLY SPARES
# Repeaters whose every load, through further repeaters, is a spare flop: the clock tree's
# leaves, branches and heads above spare flops only, and hold buffers ahead of their SI.
# They are figures to give apart from the function's, not a verdict.
set serves [dict create]
proc serves_spares {inst} {
  global serves spare_prefix
  set name [$inst getName]
  if {[dict exists $serves $name]} { return [dict get $serves $name] }
  dict set serves $name 0
  set only 1
  set any 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { set only 0; continue }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      incr any
      if {[string match "${spare_prefix}*" [$other getName]]} continue
      if {![regexp {^(BUF|INV|HB)} [[$other getMaster] getName]] || ![serves_spares $other]} { set only 0 }
    }
  }
  set result [expr {$only && $any}]
  dict set serves $name $result
  return $result
}
set serving_clock 0
set serving_other 0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} continue
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  if {![serves_spares $inst]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set clock 0
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} { set clock 1 }
  }
  if {$clock || [string match clk* [$inst getName]]} { incr serving_clock } else { incr serving_other }
}
puts [format "INFO %-*s %d clock tree cells and %d other repeaters drive spare flops only" \
  $name_width serving $serving_clock $serving_other]

finish
