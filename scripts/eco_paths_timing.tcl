package require json
source flow/setup.tcl

set odb [env_or TIMING_ODB build/eco_paths/flow/7_eco.odb]
set patch_file [env_or ECO_PATCH build/eco_paths/flow/eco_patch.json]
set out [env_or TIMING_REPORT build/eco_paths/flow/reports/eco_paths_timing.txt]

load_stage $odb 1
foreach corner $analysis_corners {
  read_spef -corner $corner [file rootname $odb].spef
}

set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle

# ENDPOINT PINS
# Flop D pins, clock gate enables and output ports, as the patch names them. A new
# register is missing from the start database and is reported as such.
proc endpoint_pin {key} {
  if {![regexp {^(reg|gate|out):(.*)$} $key -> kind name]} { return "" }
  if {$kind eq "out"} { return [get_ports -quiet $name] }
  set pin [string map {[ \\[ ] \\]} $name]
  return [get_pins -quiet $pin]
}

proc slack_of {pin side corner} {
  set path [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if {$path eq ""} { return "" }
  return [expr {[get_property $path slack] * 1.0}]
}

set report [open $out w]
puts $report [format "%-48s %12s %12s %12s" endpoint "setup SS ps" "hold FF ps" "hold SS ps"]
set worst [dict create setup 1e9 hold 1e9]
foreach key [concat [dict get $patch changed] [dict get $patch added]] {
  set pin [endpoint_pin $key]
  if {$pin eq ""} {
    puts $report [format "%-48s %12s" $key "not in this database"]
    continue
  }
  set setup [slack_of $pin max slow]
  set hold_fast [slack_of $pin min fast]
  set hold_slow [slack_of $pin min slow]
  set fields {}
  foreach value [list $setup $hold_fast $hold_slow] {
    lappend fields [expr {$value eq "" ? "untimed" : [format %.1f $value]}]
  }
  puts $report [format "%-48s %12s %12s %12s" $key {*}$fields]
  if {$setup ne "" && $setup < [dict get $worst setup]} { dict set worst setup $setup }
  if {$hold_fast ne "" && $hold_fast < [dict get $worst hold]} { dict set worst hold $hold_fast }
}
puts $report [format "worst setup at SS %.1f ps, worst hold at FF %.1f ps" \
  [dict get $worst setup] [dict get $worst hold]]
close $report
puts "[file tail $odb]: worst setup at SS [format %.1f [dict get $worst setup]] ps,\
  worst hold at FF [format %.1f [dict get $worst hold]] ps over the changed endpoints ($out)"
