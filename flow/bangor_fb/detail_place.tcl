# Detailed placement and its checks
source flow/bangor_fb/setup.tcl
load_stage $build/3_2_scan.odb

# Supplies of the lockup latches and their ties
global_connect
check_supply_pins

detailed_placement

# Legalizing moves the buffers that repair left over the macros into the channels, which can stretch their nets, so
# setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/3_3_place_detail.check_placement.rpt
check_macros
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $build/reports/power_grid_$net_name.rpt} message]} {
    flow_error "power grid of $net_name: $message"
  }
}

# Constraint checks: every endpoint constrained, every register clocked, no loop
# Input delays are left out, because the reset ports are asynchronous and bounded by set_max_delay alone.
estimate_parasitics -placement
set report $build/reports/3_3_place_detail.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay > $report
set file [open $report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} { flow_error "check_setup:\n$findings" }

report_stage_timing 3_3_place_detail
save_stage 3_3_place_detail
