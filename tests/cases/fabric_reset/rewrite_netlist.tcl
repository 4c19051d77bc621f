# The same netlist written again by OpenROAD, as the layout stages write theirs
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_TT_nldm_2*.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib] {
  read_liberty $file
}
read_verilog $::env(INPUT_NETLIST)
link_design ranging_estimator
write_verilog $::env(OUTPUT_NETLIST)
