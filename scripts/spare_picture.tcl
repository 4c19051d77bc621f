set odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/flow/7_eco.odb"}]
set out [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "build/flow/reports/spare_cells.png"}]
if {![file exists $odb]} { error "no database $odb" }
read_db $odb
set block [ord::get_db_block]

# SPARE CELLS
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr count }
}
if {!$count} { error "no spare_* cells in $odb" }
gui::clear_selections
select -type Inst -name spare_* -highlight 0
puts "highlighted $count spare cells"

# VIEW
# The whole die with power and signal wires hidden, so that the groups stand out against
# the function's cells, 800 pixels wide
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls {Misc/Scale bar} visible true
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
file mkdir [file dirname $out]
file delete $out
save_image -area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] -width 800 $out
if {![file exists $out]} { error "no picture written to $out" }
puts "picture $out"
