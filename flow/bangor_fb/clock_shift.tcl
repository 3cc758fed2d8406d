# Hold repair of the shift mode on the clock-tree database
# In shift mode core_clk and ring_clk run in phase, so ring flops feeding core flops get a hold check that the
# flow's own constraints, where the two clocks are asynchronous, never show. The stage reads the shift constraints
# in a session of its own and repairs hold against them.
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
set sdc constraints/shift.sdc
load_stage $build/4_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

estimate_parasitics -placement
report_corners
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name $build/reports/4_cts.shift_check_placement.rpt
global_connect
check_supply_pins
report_corners
save_stage 4_cts
