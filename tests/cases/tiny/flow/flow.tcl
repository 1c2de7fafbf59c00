# Floorplan to filled, routed database of the tiny_alu fixture in one OpenROAD session

# The stock flow starts a session for every step, and every session reads the 30
# Liberty files of both corners again (about 25 s each time). Here the stock step
# scripts run in their usual order in one session, which the flow supports with
# KEEP_VARS, so the files are read once.
set ::env(KEEP_VARS) 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc

foreach step {
    floorplan macro_place tapcell pdn
    global_place_skip_io io_placement global_place resize detail_place
    cts
    global_route detail_route fillcell
} {
    source $::env(SCRIPTS_DIR)/$step.tcl
}
