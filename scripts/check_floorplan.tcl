source scripts/check_common.tcl

proc near {a b {tolerance 0.005}} { return [expr {abs($a - $b) <= $tolerance}] }

# INPUTS
start_check "floorplan" 26
verdict settings 1 "flow/setup.tcl"

# PLACED_ODB and SCAN_CHAINS point the check at other inputs than the flow's own.
read_database PLACED_ODB $build_dir/3_place.odb
verdict database 1 $odb_file

source flow/scan.tcl

set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set die_llx [microns [$die xMin]]
set die_lly [microns [$die yMin]]
set die_urx [microns [$die xMax]]
set die_ury [microns [$die yMax]]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# OUTLINE
set aspect [expr {$core_width / $core_height}]
verdict aspect_ratio [expr {abs($aspect - 1.5) <= 0.015}] \
  [format "core %.3f x %.3f um, width to height %.3f (3:2)" $core_width $core_height $aspect]

set properties {}
foreach name {synth_cell_area synth_macro_area target_utilization} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property ne "NULL"} { dict set properties $name [$property getValue] }
}
if {[dict size $properties] != 3} {
  verdict utilization 0 "the floorplan's synthesis areas are missing from the database"
} else {
  set utilization [expr {([dict get $properties synth_cell_area] + [dict get $properties synth_macro_area]) \
    / ($core_width * $core_height)}]
  set target [dict get $properties target_utilization]
  verdict utilization [expr {abs($utilization - 0.56) <= 0.02 && [near $target 0.56]}] \
    [format "%.1f %% of the core at synthesis, target 56 %% within 2 points" [expr {100 * $utilization}]]
}

# MACROS
set banks {}
set profiles {}
foreach inst [$block getInsts] {
  switch [master_of $inst] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_128x64 { lappend profiles $inst }
  }
}

proc bank_rank {name} {
  if {[regexp {station_bank\D*(\d+)} $name -> index]} { return $index }
  if {[regexp {residual_bank\D*(\d+)} $name -> index]} { return [expr {4 + $index}] }
  return -1
}

set ranked {}
foreach inst $banks { lappend ranked [list [bank_rank [$inst getName]] $inst] }
set ranked [lsort -integer -index 0 $ranked]
set ranks {}
foreach entry $ranked { lappend ranks [lindex $entry 0] }
verdict macro_count [expr {$ranks eq {0 1 2 3 4 5} && [llength $profiles] == 1}] \
  "[llength $banks] fakeram_256x128 (station banks 0-3, residual banks 0-1), [llength $profiles] fakeram7_128x64"

if {[llength $ranked] == 6} {
  set width [microns [[[lindex $ranked 0 1] getMaster] getWidth]]
  set pitch [expr {2 * $width + 16.0}]
  set problems {}
  for {set slot 0} {$slot < 6} {incr slot} {
    set inst [lindex $ranked $slot 1]
    set pair [expr {$slot / 2}]
    set expect_x [expr {$core_llx + $pair * $pitch + ($slot % 2) * ($width + 16.0)}]
    set expect_orient [expr {$slot % 2 ? "R0" : "MY"}]
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    if {![near $x $expect_x] || ![near $y $core_lly] || [$inst getOrient] ne $expect_orient} {
      lappend problems [format "%s at (%.3f, %.3f) %s, expected (%.3f, %.3f) %s" [$inst getName] \
        $x $y [$inst getOrient] $expect_x $core_lly $expect_orient]
    }
  }
  verdict bank_row [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "three facing pairs on the south edge, flush west, 16 um channels, west macros MY"}]
} else {
  verdict bank_row 0 "no complete bank row to check"
}

if {[llength $profiles] == 1} {
  set inst [lindex $profiles 0]
  set box [$inst getBBox]
  set placed_right [expr {[near [microns [$box xMax]] $core_urx] && [near [microns [$box yMin]] $core_lly]}]
  # The pins stay on the west edge in R0 and MX only.
  set faces_west [expr {[$inst getOrient] in {R0 MX}}]
  verdict profile_memory [expr {$placed_right && $faces_west}] \
    [format "%s at (%.3f, %.3f) %s, south-east corner with pins facing west" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
} else {
  verdict profile_memory 0 "no single fakeram7_128x64"
}

# KEEP-OUTS
# Each macro has a halo, and no row and no cell reaches into macro or halo.
set problems {}
foreach inst [concat $banks $profiles] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set llx [expr {[$box xMin] - [$halo xMin]}]
  set lly [expr {[$box yMin] - [$halo yMin]}]
  set urx [expr {[$box xMax] + [$halo xMax]}]
  set ury [expr {[$box yMax] + [$halo yMax]}]
  if {[$halo xMin] <= 0 || [$halo yMax] <= 0} { lappend problems "[$inst getName] halo is empty" }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $urx && [$rbox xMax] > $llx && [$rbox yMin] < $ury && [$rbox yMax] > $lly} {
      lappend problems "row [$row getName] inside the keep-out of [$inst getName]"
      break
    }
  }
}
set intruders 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set cbox [$cell getBBox]
  foreach inst [concat $banks $profiles] {
    set box [$inst getBBox]
    if {[$cbox xMin] < [$box xMax] && [$cbox xMax] > [$box xMin] && \
        [$cbox yMin] < [$box yMax] && [$cbox yMax] > [$box yMin]} {
      incr intruders
    }
  }
}
if {$intruders} { lappend problems "$intruders cells overlap macros" }
verdict keep_outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "halos on every macro, rows cut around them"}]

# TAPS
# A tap ties both wells of its row, and each well is shared with the row beside it. A
# cell passes with a tap within 30 um in its own row, or in the rows on both sides of it.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {30 * $dbu}]
proc tap_near {taps y x reach} {
  if {![dict exists $taps $y]} { return 0 }
  foreach tap [dict get $taps $y] {
    if {abs($tap - $x) <= $reach} { return 1 }
  }
  return 0
}
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  if {[tap_near $taps $y $x $reach]} continue
  if {[tap_near $taps [expr {$y - $row_height}] $x $reach] && \
      [tap_near $taps [expr {$y + $row_height}] $x $reach]} continue
  lappend far [$inst getName]
}
verdict tap_distance [expr {[llength $far] == 0 && [dict size $taps] > 0}] \
  [expr {[llength $far] ? "[llength $far] cells beyond 30 um of a tap, first [lindex $far 0]" : \
    "every cell within 30 um of a tap on both wells"}]

# PINS
# The first pattern a port matches gives its edge and where along it.
set bank_top 0.0
foreach inst $banks { set bank_top [expr {max($bank_top, [microns [[$inst getBBox] yMax]])}] }
set die_midx [expr {($die_llx + $die_urx) / 2}]
set pin_rules {
  {est_*      left   {$y >= $bank_top}}
  {pause      left   {$y >= $bank_top}}
  {res_*      right  1}
  {hclk       top    {$x >= $die_midx}}
  {hresetn    top    {$x >= $die_midx}}
  {hsel       top    {$x >= $die_midx}}
  {haddr*     top    {$x >= $die_midx}}
  {htrans*    top    {$x >= $die_midx}}
  {hwrite     top    {$x >= $die_midx}}
  {hsize*     top    {$x >= $die_midx}}
  {hwdata*    top    {$x >= $die_midx}}
  {hready     top    {$x >= $die_midx}}
  {hreadyout  top    {$x >= $die_midx}}
  {hresp      top    {$x >= $die_midx}}
  {hrdata*    top    {$x >= $die_midx}}
  {clk        top    {abs($x - $die_midx) <= 0.1 * ($die_urx - $die_llx)}}
  {rst_n      top    {abs($x - $die_midx) <= 0.1 * ($die_urx - $die_llx)}}
  {scan_*     top    {$x < $die_midx}}
  {test_mode  top    {$x < $die_midx}}
}
set edge_layers [dict create left M4 right M4 top M5 bottom M5]
set problems {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  set pbox [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pbox getTechLayer] getName]
  set x [expr {([microns [$pbox xMin]] + [microns [$pbox xMax]]) / 2}]
  set y [expr {([microns [$pbox yMin]] + [microns [$pbox yMax]]) / 2}]
  if {[near [microns [$pbox xMin]] $die_llx]} {
    set edge left
  } elseif {[near [microns [$pbox xMax]] $die_urx]} {
    set edge right
  } elseif {[near [microns [$pbox yMax]] $die_ury]} {
    set edge top
  } elseif {[near [microns [$pbox yMin]] $die_lly]} {
    set edge bottom
  } else {
    lappend problems "$name is not on the die edge"
    continue
  }
  set rule {}
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
  }
  if {$rule eq ""} {
    lappend problems "$name has no rule"
  } elseif {$edge ne [lindex $rule 1] || ![expr [lindex $rule 2]]} {
    lappend problems [format "%s on the %s edge at (%.2f, %.2f)" $name $edge $x $y]
  } elseif {$layer ne [dict get $edge_layers $edge]} {
    lappend problems "$name on $layer"
  }
}
verdict pin_sides [expr {[llength $problems] == 0 && $signal_ports > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$signal_ports ports on their edges, M4 west and east, M5 north"}]

# LAYERS
set problems {}
if {$max_signal_layer ne "M7"} { lappend problems "setup gives signals up to $max_signal_layer" }
set tech [ord::get_db_tech]
set m7_level [[$tech findLayer M7] getRoutingLevel]
set block_max [$block getMaxRoutingLayer]
if {$block_max < 1 || $block_max > $m7_level} { lappend problems "block routing layer limit is $block_max" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
          lappend problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  # A routed database (the ECO's) has wires, read segment by segment
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $m7_level} {
        lappend problems "[$net getName] wired on [$layer getName]"
        break
      }
    }
  }
}
set supply_pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { lappend problems "no $name net"; continue }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
if {$supply_pins ni {M9 {M8 M9}}} { lappend problems "supply pins on {$supply_pins}" }
verdict routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals M1 to M7 (limit level $block_max), supply pins on $supply_pins"}]

# SCAN FLOPS
lassign [synchronizer_flops] stage_one stage_two
set synchronizers [concat $stage_one $stage_two]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[lsearch -exact $synchronizers $inst] < 0} {
    lappend plain "[$inst getName] ([master_of $inst])"
  }
}
set misnamed {}
foreach inst $synchronizers {
  if {![string match *sync* [$inst getName]]} { lappend misnamed [$inst getName] }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0 && [llength $misnamed] == 0}] \
  [expr {[llength $plain] ? "not scan: [join [lrange $plain 0 9] {, }]" : \
    [llength $misnamed] ? "kept flops outside a synchronizer: [join $misnamed {, }]" : \
    "[llength $scan_flops] scan flops, [llength $synchronizers] synchronizer flops kept"}]

set scan_enable [$block findBTerm scan_en]
set unenabled 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set reached 0
  for {set depth 0} {$depth < 10000 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact [$net getBTerms] $scan_enable] >= 0} { set reached 1; break }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set net [[input_iterm [$driver getInst]] getNet]
  }
  if {!$reached} { incr unenabled }
}
verdict scan_enable [expr {$unenabled == 0}] "$unenabled scan flops without scan_en on SE"

# SCAN CHAINS
# Each chain is traced through the netlist from scan_in[i], through repeaters, SI to QN, to
# scan_out[i].
proc scan_successors {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

set traced {}
set chain_problems {}
set lengths {}
set domains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set ended 0
  while {$net ne "NULL" && [llength $order] <= [llength $scan_flops]} {
    lassign [scan_successors $net] pins ports
    if {[llength $pins] == 0 && $ports eq [list "scan_out\[$chain\]"]} { set ended 1; break }
    if {[llength $pins] != 1 || [llength $ports]} {
      lappend chain_problems "chain $chain splits or stops after [llength $order] flops"
      break
    }
    set inst [[lindex $pins 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_problems "chain $chain never reaches scan_out\[$chain\]"
  } elseif {[llength $order] && [lsearch -exact $stage_one [lindex $order end]] >= 0} {
    lappend chain_problems "chain $chain ends on a synchronizer's first stage"
  }
  set ports {}
  foreach inst $order { lappend ports [clock_port $inst] }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} { lappend chain_problems "chain $chain mixes clocks {$ports}" }
  lappend domains [lindex $ports 0]
  lappend lengths [llength $order]
  dict set traced $chain $order
}
set stitched 0
dict for {chain order} $traced { incr stitched [llength $order] }
set unique 0
if {$stitched} {
  set all {}
  dict for {chain order} $traced { lappend all {*}$order }
  set unique [llength [lsort -unique $all]]
}
if {$unique != [llength $scan_flops] || $stitched != $unique} {
  lappend chain_problems "$unique of [llength $scan_flops] scan flops on the chains, $stitched stitched"
}
verdict scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join $chain_problems "; "] : "8 chains from scan_in to scan_out, one clock each"}]

# Within a clock, chain lengths differ by one at most, and no clock could take a chain
# from another and shorten the longest.
set problems {}
set per_domain [dict create]
foreach domain $domains length $lengths { dict lappend per_domain $domain $length }
dict for {domain group} $per_domain {
  set group [lsort -integer $group]
  if {[lindex $group end] - [lindex $group 0] > 1} { lappend problems "$domain chains $group" }
}
set longest [tcl::mathfunc::max {*}$lengths]
dict for {domain group} $per_domain {
  set total 0
  foreach length $group { incr total $length }
  if {[llength $group] > 1} {
    set fewer [expr {int(ceil(double($total) / ([llength $group] - 1)))}]
    if {$fewer < $longest} { lappend problems "$domain could give up a chain" }
  }
}
verdict chain_balance [expr {[llength $problems] == 0 && $stitched > 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "lengths [join $lengths { }] on [join $domains { }]"}]

# The chain list for the shift simulation must match the netlist.
set chain_file [env_or SCAN_CHAINS $report_dir/scan_chains.txt]
if {![file readable $chain_file]} {
  verdict chain_list 0 "$chain_file missing"
} else {
  set listed [dict create]
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} continue
    dict lappend listed $chain $name
  }
  close $stream
  set mismatches {}
  dict for {chain order} $traced {
    set names {}
    foreach inst $order { lappend names [string map {\\ {}} [$inst getName]] }
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} { lappend mismatches $chain }
  }
  verdict chain_list [expr {[llength $mismatches] == 0 && [dict size $listed] == 8}] \
    [expr {[llength $mismatches] ? "chains [join $mismatches {, }] differ from $chain_file" : $chain_file}]
}

finish
