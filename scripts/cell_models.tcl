yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set liberty_dir build/flow/lib
set output [env_or CELL_MODELS build/checks/cells/asap7_cells.v]

# LIBERTY
# The typical corner has the same functions as the others. Cells whose outputs have no
# function (the clock gates, described by a statetable) are skipped here and modelled by
# hand under tb/models/cells.
set files {}
foreach flavour {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $liberty_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_$date.lib
  }
  lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach file $files {
  if {![file readable $file]} { error "missing Liberty $file (make libs unpacks it)" }
  read_liberty -ignore_miss_func $file
}

# MODELS
file mkdir [file dirname $output]
write_verilog -noattr $output
