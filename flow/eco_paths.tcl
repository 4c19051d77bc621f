# Release 1.1's ECO stage does the work: it reads the parasitics, sources the edits,
# repairs, legalizes the new cells with every other cell locked, reroutes and writes
# 7_eco.* into this ECO's build folder (FLOW_BUILD).
if {![info exists ::env(ECO_START)]} { set ::env(ECO_START) build/flow/7_eco.odb }
set ::env(ECO_SCRIPT) flow/eco_paths_edits.tcl
source flow/eco.tcl
