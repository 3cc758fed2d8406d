# Clock arrivals of the routed design on its extracted parasitics
# openroad -exit scripts/clock_report.tcl, with BUILD_DIR set; writes reports/6_final.clock.rpt
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
read_saved_parasitics 6_final

set report [open $build/reports/6_final.clock.rpt w]
puts $report [format "%-9s %-5s %9s %9s %9s %9s %9s %11s" clock corner registers min_ns mean_ns max_ns spread_ns max_slew_ns]
foreach clock {core_clk ring_clk tap_tck} {
  set registers [register_sinks $clock]
  if {![llength $registers]} { flow_error "no registers found on $clock" }
  foreach corner {slow fast} {
    set arrivals {}
    set worst_slew 0.0
    foreach iterm $registers {
      set pin [sta::find_pin [pin_name $iterm]]
      # The latest arrival is the slow corner's, and the earliest the fast corner's
      set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
      if {$arrival eq ""} { flow_error "no clock arrival at [pin_name $iterm]" }
      lappend arrivals $arrival
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-9s %-5s %9d %9.3f %9.3f %9.3f %9.3f %11.3f" $clock $corner [llength $registers] \
      [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $worst_slew]
  }
}

# SRAM clock pins against the core registers, slow corner
set reference [mean_arrival [register_sinks core_clk]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [late_arrival [$inst findITerm A_CLK]]
  puts $report [format "%-45s A_CLK %.3f ns, %.3f ns ahead of the core registers" [$inst getName] $arrival [expr {$reference - $arrival}]]
}
close $report
puts [exec cat $build/reports/6_final.clock.rpt]
