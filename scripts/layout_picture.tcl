# The picture of the signed-off database for the README: the ECO stage's database with
# its routing, power nets hidden, 800 pixels wide. The GUI renders headless with Qt's
# offscreen platform (make picture; the picture is copied to runs/route.png by hand and
# committed with this script as its generator).
set odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/flow/7_eco.odb"}]
set out [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "build/flow/reports/route.png"}]
if {![file exists $odb]} { error "no database $odb" }
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
gui::set_display_controls {Misc/Scale bar} visible true
save_image -area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] -width 800 $out
if {![file exists $out]} { error "no picture written to $out" }
puts "picture $out"
