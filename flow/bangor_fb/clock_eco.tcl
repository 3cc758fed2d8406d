# Clock branch repeaters on the routed database, ahead of the ECO rounds (5_2_route to 5_2_clock)
# The tree builder's level-6 buffers that it put over the SRAM array are legalized into channel A, and their nets then
# run 1.3 mm or more down to the leaf buffers, clock gates and SRAM clock buffers in channel B. The placement
# estimate gave such a net 0.28 ns of wire at the slow corner, and the clock stage balanced the tree on it. Routed,
# with detours, the same net (clknet_6_11_0_core_clk in run r18: 4.6 mm of Metal2 to TopMetal1, 1.18 pF) took
# 1.28 ns and reached its far loads with 2.4 ns of slew, so their leaf buffers took 2.6 ns instead of 0.17. The
# registers behind them were clocked up to 2.7 ns after the tree's mean, and the ECO rounds then put hold delay cells
# on the paths into them, which cost setup (run r18: -1.924 ns into result_i[0]).
# On the extraction of the routed database, each clock net whose slowest input pin has more than 0.4 ns of slew at
# the slow corner gets a size-16 repeater at the centre of each group of two or more of its loads that stand more
# than 600 um from its driver (groups 1.2 mm across, about the width of channel B that one level-6 net reaches). The
# long wire across the array then carries one repeater input instead of a tree spread along the channel, and the
# repeater drives the group. A repeater in front of a single far load would leave the same wire in front of it, so
# single loads are left. The nets touched are routed again here, so that the rounds' extraction reads the repaired
# tree.
# The cause is in the clock stage; a fix there reroutes the whole design (about 75 minutes), which is why this
# stage repairs the routed tree instead.
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
set started [clock seconds]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_saved_parasitics 5_2_clock_before
report_stage_timing 5_2_clock_before

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set clock_nets [clock_tree_nets]
puts "clock ECO: [dict size $clock_nets] clock nets"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A point for a repeater: the centre of its loads, or the load pin nearest the centre where that falls on a macro
proc repeater_location {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set nearest 1e18
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [lrange $point 0 1]
      }
    }
    return $best
  }
  return [list $x $y]
}

# The incremental global route starts before any cell or net is made: it routes only the nets that change after
# it starts. Started after the repeaters were made, it left 7 of the 67 nets on them without a wire in run r19, and
# sign-off found 15 repeater nets with no or partial parasitics, whose clock branches were timed as ideal wires.
remove_fillers
global_route -start_incremental

set slew_limit 0.4
set far_limit [expr {600 * $dbu}]
set group_span [expr {1200 * $dbu}]
set repeaters 0
set repaired_nets 0
set report [open $build/reports/5_2_clock.repeaters.rpt w]
puts $report "Clock nets whose slowest input pin is over $slew_limit ns of slew at the slow corner on the extraction of 5_2_route"
dict for {net_name net} $clock_nets {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [pin_location $driver] x0 y0
  set worst 0.0
  set far {}
  set loads 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    incr loads
    set pin [sta::find_pin [pin_name $iterm]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [pin_location $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) > $far_limit} { lappend far [list $x $y $iterm] }
  }
  if {$worst <= $slew_limit} continue
  puts $report [format "%-40s %2d loads, worst slew %.3f ns, %d loads over 600 um" $net_name $loads $worst [llength $far]]
  if {![llength $far] || $loads < 2} {
    puts $report "  left: no far loads, or a single load"
    continue
  }
  set repaired 0
  foreach group [split_in_groups $far $group_span] {
    if {[llength $group] < 2} {
      puts $report "  left: [pin_name [lindex $group 0 2]], a single far load"
      continue
    }
    set repaired 1
    set name "clock_repeater_$repeaters"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lassign [repeater_location $group] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $report [format "  %s at (%.0f, %.0f) um for %d loads: %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [llength $group] [join [lmap point $group { pin_name [lindex $point 2] }] " "]]
    incr repeaters
  }
  incr repaired_nets $repaired
}
close $report
puts "clock ECO: $repeaters repeaters on $repaired_nets clock nets (see reports/5_2_clock.repeaters.rpt)"
if {$repeaters == 0} { flow_error "no clock net needed a repeater: the stage has nothing to do, and its threshold should be looked at" }

# Only the repeaters move when legalizing
set locked {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set wanted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set wanted [$inst getName] [$inst getLocation] }
}
# A window wider than the default 500 sites by 100 rows, as in the global-route stage (DPL-0036 in run r21)
detailed_placement -max_displacement {1500 750}
foreach inst $locked { $inst setPlacementStatus PLACED }
dict for {inst_name location} $wanted {
  lassign $location x0 y0
  lassign [[$block findInst $inst_name] getLocation] x y
  puts [format "clock ECO: %s moved %.1f um by legalizing" $inst_name [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
}

# Wires of the nets on the repeaters are removed, so the router joins them again
set touched {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "clock ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_2_clock.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
detailed_route -output_drc $build/reports/5_2_clock.drc.rpt -droute_end_iter 64 -verbose 1
# Every net on a repeater, and every net whose wire was removed, has a wire again
set unrouted {}
dict for {net_name net} $touched {
  if {[$net getWire] eq "NULL"} { lappend unrouted $net_name }
}
if {[llength $unrouted]} { flow_error "[llength $unrouted] nets of the clock ECO have no wire after the detailed route: [lrange $unrouted 0 9]" }
set antenna_nets [check_antennas -report_file $build/reports/5_2_clock.antenna.rpt]
if {![string is integer -strict $antenna_nets]} { flow_error "check_antennas gave no count: $antenna_nets" }
puts "clock ECO: $antenna_nets nets over the antenna ratio after the detailed route (ECO round 1 repairs them)"
puts "5_2_clock runtime [expr {[clock seconds] - $started}] s"
save_stage 5_2_clock
