# Global and detailed routing
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set started [clock seconds]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TopMetal2 belongs to the chip grid, so signals stop at TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Reductions
# With channel B kept free at placement (run r09), the clock-tree database still overflowed by 719 with the kit's
# reductions (0.65, 0.5, 0.15) and by 154 with 0.4, 0.3 and 0.1 after ten rounds, in channel A and at the macros'
# edges (run r10). These smaller ones leave the detailed router the rest of the channel tracks.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
file delete $build/reports/5_1_grt.congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_1_grt.congestion.rpt -verbose \
  -allow_congestion
if {[file exists $build/reports/5_1_grt.congestion.rpt] && [file size $build/reports/5_1_grt.congestion.rpt] > 0} {
  puts "WARNING: global routing left overflow, listed in $build/reports/5_1_grt.congestion.rpt"
}

estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair
report_corners

# Repair on global-route parasitics
# Slew and capacitance first: in run r10 the fanout trees of the read gather's selects came out up to 6.4 ns slow.
# Detailed routing lengthens the long nets that global routing gives: run r16 repaired every slew and capacitance
# here and still had 230 pins over slew and 58 over capacitance at sign-off, so both keep a fifth in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
# The repair's wire buffers stand where the wire needs them. In run r21 11 of them had no free site within the
# legalizer's default window of 500 sites by 100 rows (DPL-0036), so the window is widened to 1,500 by 750 um, and
# every cell that legalizing takes more than 100 um is listed with where the repair put it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wanted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set wanted [$inst getName] [$inst getLocation] }
}
detailed_placement -max_displacement {1500 750}
set far_moves 0
dict for {inst_name location} $wanted {
  lassign $location x0 y0
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if {$moved > 100} {
    puts [format "5_1_grt: %s (%s) moved %.1f um by legalizing, from (%.2f, %.2f) um" $inst_name \
      [[$inst getMaster] getName] $moved [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    incr far_moves
  }
}
puts "5_1_grt: $far_moves cells moved more than 100 um by legalizing"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_grt.incremental_congestion.rpt

check_placement -verbose -report_file_name $build/reports/5_1_grt.check_placement.rpt

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_corners
report_design_area

# Fill before detailed routing; decap cells would break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
puts "5_1_grt runtime [expr {[clock seconds] - $started}] s"
save_stage 5_1_grt

# Detailed routing
set started [clock seconds]
detailed_route -output_drc $build/reports/5_2_route.drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# Antenna diodes go in on the routed database in eco.tcl. Here each incremental global route after diode insertion
# spent over fifteen minutes on the few overflows that remain.
check_antennas -report_file $build/reports/5_2_route.antenna.rpt
global_connect
check_supply_pins
puts "5_2_route runtime [expr {[clock seconds] - $started}] s"
save_stage 5_2_route
