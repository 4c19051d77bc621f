foreach name {SPARE_FAULT INPUT_ODB BROKEN_ODB} {
  if {![info exists env($name)] || $env($name) eq ""} { error "$name is not set" }
}
set fault $env(SPARE_FAULT)
read_db $env(INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# QUERIES
proc spare {name} {
  set inst [[ord::get_db_block] findInst spare_g10_$name]
  if {$inst eq "NULL"} { error "no spare_g10_$name" }
  return $inst
}

proc first_tie {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g10_* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} { return $inst }
  }
  error "no tie cell in spare group g10"
}

proc pin {inst name} { return [$inst findITerm $name] }

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The functional gate nearest a spare cell with its first input on a signal net
proc nearest_function_gate {spare} {
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^(NAND2|NOR2|INV|AND2|OR2)x} [[$inst getMaster] getName]]} continue
    set input [pin $inst A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no functional gate near [$spare getName]" }
  return $best
}

# Edits of dont-touch cells and nets are refused, so the mark is lifted around them.
proc edit_freely {objects script} {
  set marks [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  uplevel 1 $script
  foreach object $objects mark $marks { $object setDoNotTouch $mark }
}

proc remove_spare {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { lappend nets [$iterm getNet] }
  }
  $inst setDoNotTouch 0
  edit_freely $nets { odb::dbInst_destroy $inst }
}

# FAULTS
# Faults fall on group g10, but two: the lost group is g20, and the clock fault puts an hclk
# flop of g24 on the clk net of its neighbour.
switch $fault {
  unfixed {
    [spare nand2_0] setPlacementStatus PLACED
  }
  moved {
    set inst [spare nand2_2]
    lassign [$inst getLocation] x y
    edit_freely [list $inst] {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 10000}] $y
      $inst setPlacementStatus LOCKED
    }
  }
  resized {
    set inst [spare inv_0]
    edit_freely [list $inst] { $inst swapMaster [$db findMaster INVx2_ASAP7_75t_L] }
  }
  functional_input {
    set inst [spare nand2_1]
    set input [pin $inst B]
    set net [[output_pin [nearest_function_gate $inst]] getNet]
    edit_freely [list $inst [$input getNet]] {
      $input disconnect
      $input connect $net
    }
  }
  missing {
    remove_spare [spare xor2_0]
  }
  missing_group {
    foreach inst [$block getInsts] {
      if {[string match spare_g20_* [$inst getName]]} { remove_spare $inst }
    }
  }
  output_load {
    set inst [spare inv_1]
    set load [pin [nearest_function_gate $inst] A]
    set net [odb::dbNet_create $block spare_fault_net]
    edit_freely [list $inst] {
      [output_pin $inst] connect $net
      $load disconnect
      $load connect $net
    }
  }
  tie_leak {
    set tie [first_tie]
    set load [pin [nearest_function_gate $tie] A]
    set net [[output_pin $tie] getNet]
    edit_freely [list $net] {
      $load disconnect
      $load connect $net
    }
  }
  floating_input {
    set inst [spare aoi21_0]
    set input [pin $inst A1]
    edit_freely [list $inst [$input getNet]] { $input disconnect }
  }
  wrong_clock {
    set inst [$block findInst spare_g24_hclk_flop_0]
    if {$inst eq "NULL"} { error "no spare_g24_hclk_flop_0" }
    set clk_net [[pin [$block findInst spare_g24_flop_0] CLK] getNet]
    set clock_pin [pin $inst CLK]
    edit_freely [list $inst] {
      $clock_pin disconnect
      $clock_pin connect $clk_net
    }
  }
  touchable {
    [spare oai21_0] setDoNotTouch 0
    [[output_pin [first_tie]] getNet] setDoNotTouch 0
  }
  unpowered {
    set inst [spare nor2_0]
    $inst setDoNotTouch 0
    [$inst findITerm VDD] disconnect
  }
  default { error "unknown SPARE_FAULT $fault" }
}

file mkdir [file dirname $env(BROKEN_ODB)]
write_db $env(BROKEN_ODB)
puts "$fault planted, written to $env(BROKEN_ODB)"
