source flow/setup.tcl

# NETLIST
read_libraries
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $sdc_file
set_cell_restrictions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized from the synthesized netlist for 56% utilization at 3:2. At RTL freeze
# the outline is frozen as core_width and core_height (um) in the setup, or as CORE_WIDTH
# and CORE_HEIGHT in the environment, which take precedence over both.
set target_utilization 0.56
set aspect_ratio 1.5

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set computed_area [expr {($cell_area + $macro_area) / $target_utilization}]
set computed_width [expr {0.432 * ceil(sqrt($computed_area * $aspect_ratio) / 0.432)}]
set computed_height [expr {0.54 * ceil($computed_width / $aspect_ratio / 0.54)}]
set outline_source fixed
if {[env_or CORE_WIDTH ""] ne "" || [env_or CORE_HEIGHT ""] ne ""} {
  set core_width [env_or CORE_WIDTH $computed_width]
  set core_height [env_or CORE_HEIGHT $computed_height]
} elseif {![info exists core_width] || ![info exists core_height]} {
  set core_width $computed_width
  set core_height $computed_height
  set outline_source computed
}

set core_llx $margin_west
set core_lly $margin_south
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_east}]
set die_ury [expr {$core_ury + $margin_north}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_tcl
set_parasitic_layers

# The check after placement reads these back.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area
odb::dbDoubleProperty_create $block target_utilization $target_utilization
odb::dbStringProperty_create $block outline_source $outline_source

# MACROS
# Six banks in one row on the south edge as three facing pairs. The west macro of each pair
# is mirrored so that both pin edges face the pair's channel, and pairs stand back to back.
set bank_master fakeram_256x128
set profile_master fakeram7_128x64
set channel_width 16.0
set halo 2.0

proc bank_rank {name} {
  if {[regexp {station_bank\D*(\d+)} $name -> index]} { return $index }
  if {[regexp {residual_bank\D*(\d+)} $name -> index]} { return [expr {4 + $index}] }
  utl::error FLW 101 "No bank order for macro $name"
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

set ranked {}
foreach inst [insts_of_master $bank_master] {
  lappend ranked [list [bank_rank [$inst getName]] $inst]
}
set banks {}
foreach entry [lsort -integer -index 0 $ranked] { lappend banks [lindex $entry 1] }
if {[llength $banks] != 6} {
  utl::error FLW 102 "Expected six $bank_master macros, found [llength $banks]"
}

set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set pair_pitch [expr {2 * $bank_width + $channel_width}]
for {set pair 0} {$pair < 3} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set x [expr {$core_llx + $pair * $pair_pitch}]
  place_macro -macro_name [$west getName] -location [list $x $core_lly] -orientation MY
  place_macro -macro_name [$east getName] \
    -location [list [expr {$x + $bank_width + $channel_width}] $core_lly] -orientation R0
}
set row_urx [expr {$core_llx + 3 * $pair_pitch}]
set row_ury [expr {$core_lly + $bank_height}]

# Profile memory in the south-east corner, pins facing west
set profile [insts_of_master $profile_master]
if {[llength $profile] != 1} {
  utl::error FLW 103 "Expected one $profile_master macro, found [llength $profile]"
}
set profile_width [expr {double([[$profile getMaster] getWidth]) / $dbu}]
set profile_height [expr {double([[$profile getMaster] getHeight]) / $dbu}]
set profile_llx [expr {$core_urx - $profile_width}]
place_macro -macro_name [$profile getName] -location [list $profile_llx $core_lly] -orientation R0

# KEEP-OUTS
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $banks $profile] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# A strip between the bank row and the profile memory too narrow for tapped rows is blocked.
set minimum_row 14.0
set gap [expr {$profile_llx - $row_urx - 2 * $halo}]
if {$gap > 0 && $gap < $minimum_row} {
  create_blockage -region [list $row_urx $core_lly $profile_llx \
    [expr {$core_lly + $profile_height + $halo}]]
}

# ROWS AND TAPS
# Taps 25 um apart in a checkerboard keep every cell within the kit's 30 um, the short
# rows in the channels included, since each row ends in a tap.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# est_* and pause on the west edge above the bank row, res_* on the east edge above the
# profile memory, the bus at the east end of the north edge, the clock and core reset in
# the middle of it and the test pins in its west half.
set die_midx [expr {$die_urx / 2}]
set bus_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names {est_* pause}] \
  -region left:[expr {$row_ury + $halo}]-[expr {$die_ury - 5}]
set_io_pin_constraint -pin_names [port_names {res_*}] \
  -region right:[expr {$core_lly + $profile_height + $halo}]-[expr {$die_ury - 5}]
set_io_pin_constraint -pin_names [port_names $bus_pins] \
  -region top:[expr {0.7 * $die_urx}]-[expr {$die_urx - 5}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region top:[expr {$die_midx - 3}]-[expr {$die_midx + 3}]
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] \
  -region top:5-[expr {$die_midx - 10}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
source flow/scan.tcl
replace_scan_flops

# POWER GRID
source flow/pdn.tcl

# SPARE CELLS
source flow/spares.tcl
insert_spare_cells $report_dir/spare_cells.txt

# REPORT
set core_area [expr {$core_width * $core_height}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "outline        %s" $outline_source]
puts $report [format "core           %.3f x %.3f um (%.1f um2)" $core_width $core_height $core_area]
puts $report [format "computed core  %.3f x %.3f um" $computed_width $computed_height]
puts $report [format "cell area      %.1f um2 at synthesis" $cell_area]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.1f %% (target %.0f %%)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $target_utilization}]]
puts $report [format "east column    %.2f um" [expr {$core_urx - $row_urx}]]
puts $report [format "north band     %.2f um" [expr {$core_ury - $row_ury}]]
foreach inst [concat $banks $profile] {
  set box [$inst getBBox]
  puts $report [format "%-32s %-16s %-3s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/2_floorplan.odb
