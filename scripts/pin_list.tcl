source scripts/check_common.tcl

# INPUTS
start_check "pins" 12
verdict settings 1 "flow/setup.tcl"
read_database FINAL_ODB $build_dir/7_eco.odb
verdict database 1 $odb_file

# PIN LIST
# One line a signal port: its edge, its place along that edge and its layer, with the die
# and core boxes first. The list of a release is kept as a fixture, and a later database
# must give the same lines, so that the outline, the pin sides and the pin order hold.
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
set die [$block getDieArea]
set core [$block getCoreArea]
set lines {}
lappend lines "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
lappend lines "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$box xMin] <= [$die xMin]} { set edge west; set place [$box yMin]
    } elseif {[$box xMax] >= [$die xMax]} { set edge east; set place [$box yMin]
    } elseif {[$box yMin] <= [$die yMin]} { set edge south; set place [$box xMin]
    } else { set edge north; set place [$box xMin] }
    lappend pins [list $edge $place [$bterm getName] [$layer getName]]
  }
}
foreach edge {west north east south} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge place name layer
    lappend lines "$edge [microns $place] $name $layer"
  }
}
set out [env_or PIN_LIST build/checks/pins/pins.txt]
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join $lines "\n"]
close $handle
verdict list [expr {[llength $pins] > 0}] "[llength $pins] signal pins written to $out"

# COMPARISON
set fixture [env_or PIN_FIXTURE ""]
if {$fixture ne ""} {
  if {![file readable $fixture]} {
    verdict unchanged 0 "no fixture $fixture"
    finish
  }
  set handle [open $fixture]
  set expected [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] "#*"]
  close $handle
  set differences {}
  foreach line $lines other $expected {
    if {$line ne $other} { lappend differences "'$line' against '$other'" }
  }
  verdict unchanged [expr {[llength $differences] == 0}] \
    "[llength $lines] lines against $fixture, [llength $differences] differ[expr {[llength $differences] ? ": [join [lrange $differences 0 2] {; }]" : ""}]"
}
finish
