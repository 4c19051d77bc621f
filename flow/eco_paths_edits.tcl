package require json
source flow/scan.tcl

set dbu [$block getDbUnitsPerMicron]
set patch_file [env_or ECO_PATCH $build_dir/eco_patch.json]
set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle

# LOOKUP
# The patch names nets and cells as the netlists write them; the database escapes the
# brackets of some.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  utl::error FLW 501 "ECO paths: no [string tolower $kind] named $name"
}

proc target_net {target} {
  if {[dict exists $target new]} { return [find_object Net [dict get $target new]] }
  if {[dict exists $target old]} { return [find_object Net [dict get $target old]] }
  return NULL
}

# Flops clocked from a net through repeaters only, the leaves of one branch
proc branch_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[is_repeater $inst]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $flops
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# NETS AND CELLS
foreach name [dict get $patch nets] { odb::dbNet_create $block $name }

set new_cells {}
set new_flops {}
foreach cell [dict get $patch cells] {
  set master_name [dict get $cell master]
  if {[string match DFFHQN* $master_name]} { set master_name $scan_flop_cell }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 502 "ECO paths: no master $master_name" }
  # Names with brackets are kept escaped, as the flattened names of the database are
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} [dict get $cell name]]]
  lappend new_cells $inst
  dict for {pin target} [dict get $cell pins] {
    if {[dict exists $target clock] || [dict exists $target port]} {
      lappend new_flops [list $inst $target]
      continue
    }
    [$inst findITerm $pin] connect [target_net $target]
  }
}

# REWIRED PINS
foreach connection [dict get $patch connections] {
  set inst [find_object Inst [dict get $connection inst]]
  set iterm [$inst findITerm [dict get $connection pin]]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [string map {\\ {}} [$old_net getName]] ne [dict get $connection old_net]} {
    utl::error FLW 503 "ECO paths: [dict get $connection inst]/[dict get $connection pin] is not on\
      [dict get $connection old_net]"
  }
  $iterm disconnect
  $iterm connect [target_net [dict get $connection net]]
}

# DEAD CELLS
# Cells of the old cones that now drive nothing but each other. A load outside them means
# the patch does not fit this database, which stops the stage.
set dead [dict create]
foreach name [dict get $patch dead] { dict set dead [find_object Inst $name] $name }
dict for {inst name} $dead {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { utl::error FLW 504 "ECO paths: $name drives a port" }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [dict exists $dead [$load getInst]]} continue
      utl::error FLW 504 "ECO paths: $name still drives [[$load getInst] getName]"
    }
  }
}
set removed 0
dict for {inst name} $dead {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $nets {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, with the new cells' own
# places refined over a few passes. The stage's legalization then moves only new cells.
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set places [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_cells $other_inst] >= 0} {
          if {![dict exists $places [$other_inst getName]]} continue
          lassign [dict get $places [$other_inst getName]] x y
        } else {
          lassign [pin_location $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 505 "ECO paths: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CHAIN LIST
# The release's list of chains. A new flop joins one of the shortest chains of its clock,
# so that the chains of one clock still differ by one flop at most.
set chain_file [file dirname $start_db]/reports/scan_chains.txt
set handle [open $chain_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set chains [dict create]
set headers [dict create]
set chain_of [dict create]
foreach line $lines {
  if {[regexp {^# chain (\d+) clock (\S+) flops} $line -> chain port]} {
    dict set headers $chain $port
  } elseif {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} {
    dict lappend chains $chain $name
    dict set chain_of $name $chain
  }
}

proc shortest_chain {chain} {
  global chains headers
  set port [dict get $headers $chain]
  set length [llength [dict get $chains $chain]]
  dict for {other names} $chains {
    if {[dict get $headers $other] eq $port && [llength $names] < $length} { return 0 }
  }
  return 1
}

# CLOCK AND SCAN
# A new flop takes the clock net of the nearest flop under the same gate or port, so that
# it sits on a leaf of its own branch. In the chain it follows the nearest flop of one of
# its clock's shortest chains, on the same leaf where one is, since a shift path within
# one leaf sees almost no skew.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [lsearch -exact $new_cells $inst] < 0} { lappend scan_flops $inst }
}
foreach item $new_flops {
  lassign $item flop target
  if {[dict exists $target clock]} {
    set root [dict get $target clock]
    set root_net [[[find_object Inst $root] findITerm GCLK] getNet]
  } else {
    set root [dict get $target port]
    set root_net [[$block findBTerm $root] getNet]
  }
  set here [dict get $places [$flop getName]]
  set leaf NULL
  foreach inst [branch_flops $root_net] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set cost [distance [pin_location [$inst findITerm CLK]] $here]
    if {$leaf eq "NULL" || $cost < $leaf_cost} {
      set leaf $inst
      set leaf_cost $cost
    }
  }
  if {$leaf eq "NULL"} { utl::error FLW 506 "ECO paths: no flop under $root for [$flop getName]" }
  set leaf_net [[$leaf findITerm CLK] getNet]
  set here [pin_location [$leaf findITerm CLK]]
  set port [dict get $headers [dict get $chain_of [string map {\\ {}} [$leaf getName]]]]

  set nearest NULL
  foreach inst $scan_flops {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $chain_of $name]} continue
    set chain [dict get $chain_of $name]
    if {[dict get $headers $chain] ne $port || ![shortest_chain $chain]} continue
    set successor NULL
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set successor [$iterm getInst] }
    }
    if {$successor eq "NULL"} continue
    set same_leaf [expr {[[$inst findITerm CLK] getNet] eq $leaf_net}]
    set cost [expr {[distance [pin_location [$inst findITerm CLK]] $here] - ($same_leaf ? 100 * $dbu : 0)}]
    if {$nearest eq "NULL" || $cost < $best_cost} {
      set nearest $inst
      set next $successor
      set best_cost $cost
    }
  }
  if {$nearest eq "NULL"} { utl::error FLW 509 "ECO paths: no chain of $port to take [$flop getName]" }
  [$flop findITerm CLK] connect $leaf_net
  # The scan enable comes from the flop beside it: the chain neighbour's may be a branch of
  # the scan enable tree far away, whose slew the extra wire breaks.
  [$flop findITerm SE] connect [[$leaf findITerm SE] getNet]
  set shift_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $shift_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  lassign $here x y
  $flop setLocation [expr {int($x)}] [expr {int($y)}]
  set after [string map {\\ {}} [$nearest getName]]
  set chain [dict get $chain_of $after]
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names [expr {[lsearch -exact $names $after] + 1}] \
    [string map {\\ {}} [$flop getName]]]
  dict set chain_of [string map {\\ {}} [$flop getName]] $chain
  utl::info FLW 507 "ECO paths: [$flop getName] on [$leaf_net getName] beside [$leaf getName],\
    after [$nearest getName] in chain $chain"
}

# The list with the new flops in place, for the scan shift check
set handle [open $report_dir/scan_chains.txt w]
puts $handle [lindex $lines 0]
dict for {chain port} $headers {
  puts $handle "# chain $chain clock $port flops [llength [dict get $chains $chain]]"
}
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $handle "$chain $position $name"
    incr position
  }
}
close $handle

utl::info FLW 508 "ECO paths: [llength $new_cells] cells added ([llength $new_flops] flops),\
  $removed removed, [llength [dict get $patch connections]] pins rewired"
