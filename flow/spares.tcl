# SPARE CELL MIX
# Kind, master and count of one group (doc/floorplan.rst, Spare cells)
set spare_mix {
  inv    INVx1_ASAP7_75t_L    10
  nand2  NAND2x1_ASAP7_75t_L  4
  nor2   NOR2x1_ASAP7_75t_L   4
  aoi21  AOI21x1_ASAP7_75t_L  2
  oai21  OAI21x1_ASAP7_75t_L  2
  aoi22  AOI22x1_ASAP7_75t_L  2
  oai22  OAI22x1_ASAP7_75t_L  2
  xnor2  XNOR2x1_ASAP7_75t_L  2
  xor2   XOR2x1_ASAP7_75t_L   1
  ao22   AO22x1_ASAP7_75t_L   2
  buf    BUFx2_ASAP7_75t_L    2
  bufx4  BUFx4f_ASAP7_75t_L   1
  flop   SDFHx1_ASAP7_75t_L   2
  tielo  TIELOx1_ASAP7_75t_L  3
}
set spare_prefix spare_

# Groups over the register file also hold hclk flops.
set spare_hclk_flops 2
set spare_hclk_box {155.0 120.0 1e9 1e9}

# GRID
# A checkerboard of pitch 20 um keeps every point within 20 um of a grid point, and the
# rest of the 25 um covers the spread of a group's cells.
set spare_pitch 20.0
set spare_radius 25.0
set spare_group_rows 4
set spare_pin_depth 10.0

# The groups are fixed before placement, so the room of the tone broadcast repeaters is
# taken from release 1.2's database: the tone reader at the mouth of the third bank channel
# and the spine to the lanes.
set spare_repeater_boxes {
  {116.0 75.0 135.0 90.0}
  {65.0 104.0 133.0 127.0}
}

# The clk trunk's centre, quadrant and tap buffers stand at fixed points of the core
# (flow/cts.tcl), which a group must leave free.
set spare_trunk_clearance 2.5

proc spare_um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc spare_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc spare_instances {} {
  global spare_prefix
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# KEEP-OUTS
# Macros with their halos, the pin register strips and the repeater boxes, in um
proc spare_keepouts {} {
  global spare_pin_depth spare_repeater_boxes
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend boxes [list [spare_um [expr {[$box xMin] - $grow}]] [spare_um [expr {[$box yMin] - $grow}]] \
      [spare_um [expr {[$box xMax] + $grow}]] [spare_um [expr {[$box yMax] + $grow}]]]
  }

  set core [$block getCoreArea]
  set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
  set die [$block getDieArea]
  set spans [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box xMin] <= [$die xMin]} { dict lappend spans west $y
      } elseif {[$box xMax] >= [$die xMax]} { dict lappend spans east $y
      } elseif {[$box yMin] <= [$die yMin]} { dict lappend spans south $x
      } else { dict lappend spans north $x }
    }
  }

  # Pins closer than 25 um along an edge form one span.
  lassign $core_box core_llx core_lly core_urx core_ury
  dict for {edge places} $spans {
    set places [lsort -real $places]
    set start [lindex $places 0]
    set last $start
    foreach place [concat [lrange $places 1 end] 1e9] {
      if {$place - $last <= 25.0} { set last $place; continue }
      set low [expr {$start - 5.0}]
      set high [expr {$last + 5.0}]
      switch $edge {
        west  { lappend boxes [list $core_llx $low [expr {$core_llx + $spare_pin_depth}] $high] }
        east  { lappend boxes [list [expr {$core_urx - $spare_pin_depth}] $low $core_urx $high] }
        south { lappend boxes [list $low $core_lly $high [expr {$core_lly + $spare_pin_depth}]] }
        north { lappend boxes [list $low [expr {$core_ury - $spare_pin_depth}] $high $core_ury] }
      }
      set start $place
      set last $place
    }
  }
  global spare_trunk_clearance
  set centre_x [expr {($core_llx + $core_urx) / 2}]
  set centre_y [expr {($core_lly + $core_ury) / 2}]
  set width [expr {$core_urx - $core_llx}]
  set height [expr {$core_ury - $core_lly}]
  set points [list [list $centre_x $centre_y]]
  foreach qx {-1 1} {
    foreach qy {-1 1} {
      set x [expr {$centre_x + $qx * $width / 4}]
      set y [expr {$centre_y + $qy * $height / 4}]
      lappend points [list $x $y]
      foreach tx {-1 1} {
        foreach ty {-1 1} { lappend points [list [expr {$x + $tx * $width / 8}] [expr {$y + $ty * $height / 8}]] }
      }
    }
  }
  foreach point $points {
    lassign $point x y
    lappend boxes [list [expr {$x - $spare_trunk_clearance}] [expr {$y - $spare_trunk_clearance}] \
      [expr {$x + $spare_trunk_clearance}] [expr {$y + $spare_trunk_clearance}]]
  }
  return [concat $boxes $spare_repeater_boxes]
}

# ROW OCCUPANCY
# Row segments by height, and the taken intervals of each row height, in dbu. Cells placed
# so far (the taps) are taken.
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return [list $rows $taken]
}

proc spare_free {taken y xmin xmax} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$xmin < [lindex $span 1] && $xmax > [lindex $span 0]} { return 0 }
  }
  return 1
}

proc spare_in_boxes {boxes llx lly urx ury} {
  foreach box $boxes {
    lassign $box bllx blly burx bury
    if {$llx < $burx && $urx > $bllx && $lly < $bury && $ury > $blly} { return 1 }
  }
  return 0
}

# GROUP PACKING
# The cells are dealt into the group's rows, largest first, each into the shortest row.
proc spare_pack {cells row_count} {
  set lines {}
  set widths {}
  for {set index 0} {$index < $row_count} {incr index} { lappend lines {}; lappend widths 0 }
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set shortest 0
    for {set index 1} {$index < $row_count} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $shortest]} { set shortest $index }
    }
    lset lines $shortest [concat [lindex $lines $shortest] [list $cell]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 2]}]
  }
  return [list $lines [tcl::mathfunc::max {*}$widths]]
}

# The free place for a group of the given width nearest to (x, y) um: its rows from the
# bottom and its x in dbu. The rows of a group are stacked, and it stays inside all of them.
proc spare_site {x y width row_count rows taken boxes} {
  global spare_site_width
  set target_x [spare_dbu $x]
  set target_y [spare_dbu $y]
  set by_height [dict create]
  foreach row $rows { dict lappend by_height [lindex $row 2] $row }

  set stacks {}
  foreach bottom $rows {
    set stack [list $bottom]
    set llx [lindex $bottom 1]
    set urx [lindex $bottom 3]
    set top $bottom
    for {set index 1} {$index < $row_count} {incr index} {
      set next ""
      if {[dict exists $by_height [lindex $top 4]]} {
        foreach row [dict get $by_height [lindex $top 4]] {
          if {[lindex $row 1] < $urx && [lindex $row 3] > $llx} { set next $row; break }
        }
      }
      if {$next eq ""} break
      lappend stack $next
      set llx [expr {max($llx, [lindex $next 1])}]
      set urx [expr {min($urx, [lindex $next 3])}]
      set top $next
    }
    if {[llength $stack] < $row_count || $urx - $llx < $width} continue
    set dy [expr {abs(([lindex $bottom 2] + [lindex $top 4]) / 2 - $target_y)}]
    set dx [expr {max(0, $llx - $target_x, $target_x - $urx)}]
    lappend stacks [list [expr {$dx + $dy}] $dy $llx $urx $stack]
  }

  set best {}
  foreach entry [lsort -integer -index 0 $stacks] {
    lassign $entry bound dy llx urx stack
    if {$best ne "" && $bound >= [lindex $best 0]} break
    set origin [lindex [lindex $stack 0] 1]
    set start [expr {$target_x - $width / 2}]
    set start [expr {$origin + round(double($start - $origin) / $spare_site_width) * $spare_site_width}]
    set lly [lindex [lindex $stack 0] 2]
    set ury [lindex [lindex $stack end] 4]
    for {set offset 0} {$offset < $urx - $llx + abs($start - $llx)} {incr offset $spare_site_width} {
      if {$best ne "" && $dy + $offset > [lindex $best 0]} break
      foreach xmin [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        if {$xmin < $llx || $xmin + $width > $urx} continue
        set dx [expr {abs($xmin + $width / 2 - $target_x)}]
        if {$best ne "" && $dx + $dy >= [lindex $best 0]} continue
        if {[spare_in_boxes $boxes [spare_um $xmin] [spare_um $lly] [spare_um [expr {$xmin + $width}]] [spare_um $ury]]} continue
        set free 1
        foreach row $stack {
          if {![spare_free $taken [lindex $row 2] $xmin [expr {$xmin + $width}]]} { set free 0; break }
        }
        if {$free} { set best [list [expr {$dx + $dy}] $stack $xmin] }
      }
    }
  }
  return $best
}

# GROUP CREATION
proc spare_group {index x y rows taken_name boxes} {
  global spare_mix spare_prefix spare_group_rows spare_hclk_flops spare_hclk_box
  upvar $taken_name taken
  set block [ord::get_db_block]
  set db [ord::get_db]

  set cells {}
  set hclk [expr {$x >= [lindex $spare_hclk_box 0] && $y >= [lindex $spare_hclk_box 1]}]
  foreach {kind master count} $spare_mix {
    if {$kind eq "flop" && $hclk} { set count [expr {$count + $spare_hclk_flops}] }
    set width [[$db findMaster $master] getWidth]
    for {set number 0} {$number < $count} {incr number} {
      lappend cells [list $kind $master $width $number]
    }
  }
  lassign [spare_pack $cells $spare_group_rows] lines width
  set site [spare_site $x $y $width $spare_group_rows $rows $taken $boxes]
  if {$site eq ""} { utl::error FLW 601 [format "No room for spare group %d at (%.1f, %.1f)" $index $x $y] }
  lassign $site distance stack xmin

  set group [format g%02d $index]
  set instances {}
  for {set line 0} {$line < $spare_group_rows} {incr line} {
    set row [lindex $stack $line]
    set cursor $xmin
    foreach cell [lindex $lines $line] {
      lassign $cell kind master cell_width number
      set name "${spare_prefix}${group}_${kind}_$number"
      if {$kind eq "flop" && $number >= 2} { set name "${spare_prefix}${group}_hclk_flop_[expr {$number - 2}]" }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient [[lindex $row 0] getOrient]
      $inst setLocation $cursor [lindex $row 2]
      $inst setPlacementStatus LOCKED
      dict lappend taken [lindex $row 2] [list $cursor [expr {$cursor + $cell_width}]]
      lappend instances [list $kind $inst]
      set cursor [expr {$cursor + $cell_width}]
    }
  }

  # TIES
  set ties {}
  foreach entry $instances {
    lassign $entry kind inst
    if {$kind ne "tielo"} continue
    set net [odb::dbNet_create $block "${spare_prefix}${group}_tie_[llength $ties]"]
    [$inst findITerm L] connect $net
    lappend ties $net
  }
  set clk_net [[$block findBTerm clk] getNet]
  set hclk_net [[$block findBTerm hclk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set next 0
  foreach entry $instances {
    lassign $entry kind inst
    if {$kind eq "tielo"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop"} {
        switch $pin {
          CLK { $iterm connect [expr {[string match *hclk* [$inst getName]] ? $hclk_net : $clk_net}]; continue }
          SE { $iterm connect $scan_enable; continue }
          SI continue
        }
      }
      $iterm connect [lindex $ties [expr {$next % [llength $ties]}]]
      incr next
    }
  }

  # KEEPING
  # global_connect passes over dont-touch cells, so the supply pins are joined first.
  global_connect
  foreach entry $instances {
    lassign $entry kind inst
    $inst setPlacementStatus LOCKED
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
  }
  foreach net $ties { $net setDoNotTouch 1 }

  set xs [lmap entry $instances { spare_um [lindex [[lindex $entry 1] getLocation] 0] }]
  set ys [lmap entry $instances { spare_um [lindex [[lindex $entry 1] getLocation] 1] }]
  return [list $group [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $hclk [llength $instances]]
}

# COVERAGE
# Sample points every 1.08 um along every fourth row. The distance to a group is taken to
# its centre plus the spread of its cells, and the spare check measures it exactly.
proc spare_worst_point {rows groups spread} {
  set worst {-1 0 0}
  foreach row $rows {
    lassign $row - llx lly urx ury
    if {round([spare_um $lly] / 0.27) % 4} continue
    set y [spare_um [expr {($lly + $ury) / 2}]]
    for {set x [expr {[spare_um $llx] + 0.27}]} {$x < [spare_um $urx]} {set x [expr {$x + 1.08}]} {
      set nearest 1e9
      foreach group $groups {
        set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      set nearest [expr {$nearest + $spread}]
      if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
  }
  return $worst
}

# INSERTION
proc insert_spare_cells {report_file} {
  global spare_pitch spare_radius spare_site_width
  set block [ord::get_db_block]
  set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [spare_rows] rows taken
  set boxes [spare_keepouts]

  set core [$block getCoreArea]
  set llx [spare_um [$core xMin]]
  set lly [spare_um [$core yMin]]
  set urx [spare_um [$core xMax]]
  set ury [spare_um [$core yMax]]

  # Grid points that fall on rows, or near enough to be moved onto them
  set groups {}
  set index 0
  set line 0
  for {set y [expr {$lly + $spare_pitch / 2}]} {$y < $ury} {set y [expr {$y + $spare_pitch}]} {
    set shift [expr {($line % 2) * $spare_pitch}]
    for {set x [expr {$llx + $spare_pitch / 2 + $shift}]} {$x < $urx} {set x [expr {$x + 2 * $spare_pitch}]} {
      if {[spare_in_boxes [lrange $boxes 0 6] $x $y $x $y]} continue
      lappend groups [concat [spare_group $index $x $y $rows taken $boxes] grid]
      incr index
    }
    incr line
  }

  # Groups where a point of the rows is still out of reach
  set spread 2.5
  for {set added 0} {$added < 40} {incr added} {
    lassign [spare_worst_point $rows $groups $spread] worst x y
    if {$worst <= $spare_radius} break
    utl::info FLW 602 [format "Spare coverage %.1f um at (%.1f, %.1f): group added" $worst $x $y]
    lappend groups [concat [spare_group $index $x $y $rows taken $boxes] added]
    incr index
  }
  lassign [spare_worst_point $rows $groups $spread] worst x y
  if {$worst > $spare_radius} {
    utl::error FLW 603 [format "Spare coverage %.1f um at (%.1f, %.1f)" $worst $x $y]
  }

  set report [open $report_file w]
  puts $report [format "%-6s %8s %8s %5s %6s %s" group x y hclk cells origin]
  set cells 0
  foreach group $groups {
    lassign $group name x y hclk count origin
    puts $report [format "%-6s %8.2f %8.2f %5d %6d %s" $name $x $y $hclk $count $origin]
    incr cells $count
  }
  puts $report [format "\n%d groups, %d cells, worst estimated reach %.1f um" [llength $groups] $cells $worst]
  close $report
  utl::info FLW 604 [format "Spare cells: %d groups, %d cells, worst estimated reach %.1f um" \
    [llength $groups] $cells $worst]
}
