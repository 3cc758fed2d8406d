# Probe: core_clk register arrivals of a clock-stage database on placement estimates
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  set arrivals {}
  foreach iterm [register_sinks core_clk] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set pin [sta::find_pin [pin_name $iterm]]
    set a [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    lappend arrivals [list $a [pin_name $iterm]]
  }
  set sorted [lsort -real -index 0 $arrivals]
  set values [lmap e $arrivals {lindex $e 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late 0
  set late_align 0
  foreach e $arrivals {
    if {[lindex $e 0] > $mean + 0.6} { incr late; if {[string match *align* [lindex $e 1]]} { incr late_align } }
  }
  puts [format "probe %s: %d registers, min %.3f mean %.3f max %.3f, %d more than 0.6 ns after the mean (%d in the alignment buffer), latest %s" \
    $corner [llength $values] [lindex $sorted 0 0] $mean [lindex $sorted end 0] $late $late_align [lindex $sorted end 1]]
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
