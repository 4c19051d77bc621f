source flow/setup.tcl
source flow/scan.tcl

load_stage $build_dir/2_floorplan.odb
# The SDC holds the test pins constant. Left so, scan_en would stay one unbuffered net to
# every flop and shift paths would get no repair, so the flow leaves them free. Shifting
# runs at 10 ns, so their setup at the functional clock is not repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc box_area {box} {
  return [expr {([microns [$box xMax]] - [microns [$box xMin]]) * ([microns [$box yMax]] - [microns [$box yMin]])}]
}

proc overlap_area {box llx lly urx ury} {
  set width [expr {min([microns [$box xMax]], $urx) - max([microns [$box xMin]], $llx)}]
  set height [expr {min([microns [$box yMax]], $ury) - max([microns [$box yMin]], $lly)}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {$width * $height}]
}

# PAUSE PIN REGISTER
# The plan registers pause next to its pin (edge 1) and copies it into one register per
# region (edge 2). Left to the placer, the pin register sat at the centre of its four
# copies, 135 um from the pin. It is set in the first free site of the row at the pin and
# held there (FIRM) for the placer, the legalizer and every later stage.
proc place_beside_pin {inst_name port_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set bterm [$block findBTerm $port_name]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    utl::error FLW 303 "No instance $inst_name or port $port_name to place beside it"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
    set taken {}
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] in {NONE UNPLACED SUGGESTED}} continue
      set obox [$other getBBox]
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
      lappend taken [list [$obox xMin] [$obox xMax]]
    }
    set site [[$row getSite] getWidth]
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
      }
      if {!$free} continue
      set distance [expr {abs($x + $width / 2 - $pin_x)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $x] }
      break
    }
  }
  if {$best eq ""} { utl::error FLW 304 "No free site in the row at port $port_name" }
  lassign $best distance row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 305 [format "%s set %.2f um from port %s" $inst_name \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}] $port_name]
}
place_beside_pin u_sequencer.pause_pin_reg pause

# GLOBAL PLACEMENT
# The target density leaves the starting cell utilization of the free rows 0.2 of headroom
# for scan, port and repair buffers and for timing-driven spreading.
set row_area 0.0
foreach row [$block getRows] { set row_area [expr {$row_area + [box_area [$row getBBox]]}] }
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}] }
}
set start_density [expr {$cell_area / $row_area}]
set place_density [expr {min(0.75, $start_density + 0.2)}]
utl::info FLW 301 [format "Cells fill %.1f %% of the rows, placement density %.2f" \
  [expr {100 * $start_density}] $place_density]

set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains 8 $report_dir/scan_chains.txt

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db $build_dir/3_place_failed.odb
  error $message
}
estimate_parasitics -placement

# REPORTS
report_stage 3_place
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} \
  > $report_dir/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/3_place_hold_paths.txt

# Cell density of each floorplan region: cell area inside the rectangle over the row area
# inside it. The regions follow the macros as placed.
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [microns [[$inst getBBox] xMin]] $inst]
  }
}
set banks [lsort -real -index 0 $banks]
set row_urx 0.0
set row_ury 0.0
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  set row_urx [expr {max($row_urx, [microns [$box xMax]])}]
  set row_ury [expr {max($row_ury, [microns [$box yMax]])}]
}

set regions [list [list "north band" $core_llx $row_ury $core_urx $core_ury] \
  [list "east column" $row_urx $core_lly $core_urx $row_ury]]
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set west [[lindex $banks [expr {2 * $pair}] 1] getBBox]
  set east [[lindex $banks [expr {2 * $pair + 1}] 1] getBBox]
  lappend regions [list "channel $pair" [microns [$west xMax]] $core_lly \
    [microns [$east xMin]] [microns [$east yMax]]]
}

set report [open $report_dir/3_place_density.txt w]
puts $report [format "%-12s %-34s %10s %10s %8s" region rectangle cells rows density]
foreach region $regions {
  lassign $region name llx lly urx ury
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set used [expr {$used + [overlap_area [$inst getBBox] $llx $lly $urx $ury]}]
  }
  set free 0.0
  foreach row [$block getRows] {
    set free [expr {$free + [overlap_area [$row getBBox] $llx $lly $urx $ury]}]
  }
  puts $report [format "%-12s (%6.1f %6.1f) (%6.1f %6.1f) %8.1f um2 %8.1f um2 %6.1f %%" \
    $name $llx $lly $urx $ury $used $free [expr {$free > 0 ? 100 * $used / $free : 0}]]
}

set cell_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts $report ""
puts $report [format "instances    %d cells and taps, %d macros" $cell_count $macro_count]
puts $report [format "utilization  %.1f %% of the core, cells %.1f %% of the rows" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / $row_area}]]
close $report
puts [exec cat $report_dir/3_place_density.txt]

write_db $build_dir/3_place.odb

# PICTURE
# The GUI renders headless with Qt's offscreen platform, in a session of its own.
set die [$block getDieArea]
set image_script $build_dir/3_place_image.tcl
set script [open $image_script w]
puts $script "read_db $build_dir/3_place.odb"
puts $script "gui::set_display_controls {Nets/Power} visible false"
puts $script "gui::set_display_controls {Nets/Ground} visible false"
puts $script "gui::set_display_controls {Nets/Signal} visible false"
puts $script "gui::set_display_controls {Nets/Clock} visible false"
puts $script "gui::set_display_controls {Misc/Scale bar} visible true"
puts $script [format "save_image -area {%.3f %.3f %.3f %.3f} -width 1600 %s" \
  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] \
  $report_dir/place.png]
close $script
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit $image_script 2>@1} message]} {
  utl::warn FLW 302 "No placement picture: $message"
}
