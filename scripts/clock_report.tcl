# Clock arrivals of the routed design on its extracted parasitics
# openroad -exit scripts/clock_report.tcl, with BUILD_DIR set; writes reports/6_final.clock.rpt
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
read_saved_parasitics 6_final

# Registers of a clock: the flow library's register_sinks, without the antenna diodes that the ECO stage hangs on
# clock nets. Run r17's report counted them and gave a diode on the core_clk port net as the earliest register
# (0.322 ns) and one on a leaf as the worst slew (1.289 ns).
proc clock_registers {clock} {
  set registers {}
  foreach iterm [register_sinks $clock] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend registers $iterm }
  }
  return $registers
}

set report [open $build/reports/6_final.clock.rpt w]
puts $report [format "%-9s %-5s %9s %9s %9s %9s %9s %11s" clock corner registers min_ns mean_ns max_ns spread_ns max_slew_ns]
foreach clock {core_clk ring_clk tap_tck} {
  set registers [clock_registers $clock]
  if {![llength $registers]} { flow_error "no registers found on $clock" }
  foreach corner {slow fast} {
    set arrivals {}
    set worst_slew 0.0
    set slew_pin ""
    foreach iterm $registers {
      set pin [sta::find_pin [pin_name $iterm]]
      # The latest arrival is the slow corner's, and the earliest the fast corner's
      set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
      if {$arrival eq ""} { flow_error "no clock arrival at [pin_name $iterm]" }
      lappend arrivals [list $arrival [pin_name $iterm]]
      set slew [get_property $pin slew_max_rise]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set slew_pin [pin_name $iterm]
      }
    }
    set sorted [lsort -real -index 0 $arrivals]
    set arrivals [lmap entry $arrivals { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set first [lindex $sorted 0 0]
    set last [lindex $sorted end 0]
    puts $report [format "%-9s %-5s %9d %9.3f %9.3f %9.3f %9.3f %11.3f" $clock $corner [llength $registers] \
      $first $mean $last [expr {$last - $first}] $worst_slew]
    lappend pins [format "%-9s %-5s earliest %s, latest %s, worst slew (of every corner) %s" $clock $corner \
      [lindex $sorted 0 1] [lindex $sorted end 1] $slew_pin]
  }
}

puts $report [join $pins "\n"]

# SRAM clock pins against the core registers, slow corner
set reference [mean_arrival [clock_registers core_clk]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [late_arrival [$inst findITerm A_CLK]]
  puts $report [format "%-45s A_CLK %.3f ns, %.3f ns ahead of the core registers" [$inst getName] $arrival [expr {$reference - $arrival}]]
}
close $report
puts [exec cat $build/reports/6_final.clock.rpt]
