# Antenna diodes and timing repair on the routed database, with extracted parasitics, in two rounds
# Round 1 (5_2_route to 5_3_eco) puts in the antenna diodes and repairs setup, hold and electrical limits. Its
# reroute moves the clock nets that take diodes: on run r16's route, 32 diodes on one branch net added 0.6 ns to the
# delay gates behind it, and the hold that round 1 had repaired came back at -0.48 ns at the fast corner. Round 2
# (5_3_eco to 5_4_eco) extracts the rerouted layout again and repairs what is left, and puts no diode on a clock
# net. On r16's route the two rounds left hold at +0.31 ns at slow and +0.06 ns at fast, and 11 antenna nets.
# Round 2 starts from the shift-mode hold repair of eco_shift.tcl, which runs on 5_3_eco in a session of its own and
# lists the cells that it adds. Round 1 starts from 5_2_clock, the routed database with the clock branch repeaters
# of clock_eco.tcl.
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
if {$round ni {1 2}} { flow_error "ECO_ROUND must be 1 or 2, not $round" }
set from [dict get {1 5_2_clock 2 5_4_eco_shift} $round]
set name [dict get {1 5_3_eco 2 5_4_eco} $round]
load_stage $build/$from.odb
set started [clock seconds]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# Parasitics of the routed layout, extracted by extract.tcl in a session of its own
# Extraction drops the router's patches from the wires it reads, and the detailed route below then stopped on the
# diagonal segments left behind (DRT-1010, run r10).
read_saved_parasitics ${name}_before

report_stage_timing ${name}_before
report_corners

# Cells and clock nets before repair; the shift session's new cells count as new
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {$round == 2} {
  set file [open $build/5_4_eco_shift.cells]
  set shift_cells [split [string trim [read $file]] "\n"]
  close $file
  foreach inst_name $shift_cells {
    if {![info exists before($inst_name)]} { flow_error "5_4_eco_shift.cells names $inst_name, which is not in the database" }
    unset before($inst_name)
  }
  puts "ECO round $round: [llength $shift_cells] cells from the shift-mode hold repair"
}
set clock_nets [clock_tree_nets]
puts "ECO round $round: [dict size $clock_nets] clock nets"

# Antenna diodes, judged on the routed wires
# Diodes only: jumper insertion rewrites the wires of routed nets that no cell change marks, and left diagonal
# segments that stopped the detailed router (DRT-1010, run r10). Round 2 keeps no diode on a clock net, since
# nothing after it would see the clock move.
proc remove_clock_diodes {known_name clock_nets} {
  upvar $known_name known
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists known([$inst getName])] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set on_clock 1 }
    }
    if {$on_clock} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "ECO round $::round: $removed diodes on clock nets taken out again"
}

remove_fillers
repair_antennas -ratio_margin 10 -diode_only
if {$round == 2} { remove_clock_diodes before $clock_nets }

# Electrical limits
# Round 1 buffers the long nets on placement estimates and reads the extracted parasitics again: the resizer gives
# a net that it makes on extracted parasitics no wire at all (EST-0027), and the buffers of repair_design on run
# r16's extraction came out as size-1 cells driving 0.8 to 2 mm, up to 7 ns of slew. On the extraction of the
# two-round test on r16's route this buffering took the pins over slew or capacitance from 187 to 72. Both rounds
# then size up the drivers of the nets still over on the extraction.
proc stronger_cell {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return "" }
  set best ""
  set best_size 1000
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set candidate [get_name $cell]
    if {![regexp {^(.*)_(\d+)$} $candidate -> other_family other] || $other_family ne $family} continue
    if {$candidate in $::dont_use} continue
    if {$other > $size && $other < $best_size} {
      set best $candidate
      set best_size $other
    }
  }
  return $best
}

# A buffer next to a pin: the buffer takes over the named input pins of the net (load side), or the net's driver
# (driver side), so that the buffer drives what was cut off. It is placed on the pin and legalized with the other
# new cells below.
set eco_buffers 0
proc eco_buffer {master_name location} {
  set block [ord::get_db_block]
  set name "eco${::round}_buffer_[incr ::eco_buffers]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc eco_buffer_loads {net iterms master_name {location ""}} {
  if {$location eq ""} { set location [pin_location [lindex $iterms 0]] }
  lassign [eco_buffer $master_name $location] inst output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm X] connect $output
  [$inst findITerm A] connect $net
}

proc eco_buffer_driver {net master_name} {
  set driver [net_driver $net]
  lassign [eco_buffer $master_name [pin_location $driver]] inst input
  $driver disconnect
  $driver connect $input
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
}

# Pins over slew or capacitance on the current parasitics, as a dict of net name to {net {iterms}} in the database
# The report is read line by line: a line that names a violated pin but does not parse stops the stage.
proc electrical_violators {clock_nets} {
  set report $::build/reports/${::name}_electrical_before.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set violators {}
  foreach line [split [read $file] "\n"] {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      flow_error "unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { flow_error "$report names $pin_name, which is not a pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $clock_nets [$db_net getName]]} continue
    if {![dict exists $violators [$db_net getName]]} { dict set violators [$db_net getName] [list $db_net {}] }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ni [lindex [dict get $violators [$db_net getName]] 1]} {
      dict set violators [$db_net getName] [list $db_net [concat [lindex [dict get $violators [$db_net getName]] 1] [list $iterm]]]
    }
  }
  close $file
  return $violators
}

# A point 5 um outside the macro's nearest edge to one of its pins, where a buffer for the pin can stand
proc outside_macro {iterm} {
  lassign [pin_location $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y]] \
    [list [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]] \
    [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]]] \
    [list [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]]
  return [lindex [lsort -integer -index 0 $edges] 0 1]
}

# Each net over slew or capacitance is repaired at its cause:
# - a macro input over its limit gets a buffer of its own on the pin: the SRAMs allow 0.38 ns at the fast corner and
#   0.6 ns at the slow one, and in run r17 their BIST address pins were driven over 1.4 mm by one size-16 buffer;
# - a driver with a stronger size of the same function is sized up;
# - a gate without one (o21ai_1, nor2_2, delay cells) gets a size-8 buffer next to it, which drives the net;
# - a size-16 buffer over the limit gets a buffer next to each group of far loads (400 um).
proc repair_electrical {clock_nets} {
  set block [ord::get_db_block]
  set counts {macro 0 sized 0 driver 0 far 0 port 0}
  dict for {net_name violation} [electrical_violators $clock_nets] {
    lassign $violation net iterms
    set macro_pins {}
    foreach iterm $iterms {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
    }
    foreach iterm $macro_pins {
      eco_buffer_loads $net [list $iterm] sg13g2_buf_4 [outside_macro $iterm]
      dict incr counts macro
    }
    if {[llength $iterms] && [llength $macro_pins] == [llength $iterms]} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
      dict incr counts port
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
      if {![[$driver getInst] swapMaster [[ord::get_db] findMaster $stronger]]} { flow_error "cannot size up [[$driver getInst] getName] to $stronger" }
      dict incr counts sized
    } elseif {![string match sg13g2_buf_* $master]} {
      eco_buffer_driver $net sg13g2_buf_8
      dict incr counts driver
    } else {
      set points {}
      foreach iterm [input_loads $net] { lappend points [concat [pin_location $iterm] [list $iterm]] }
      lassign [pin_location $driver] x0 y0
      foreach group [split_in_groups $points 400000] {
        set far 0
        foreach point $group {
          if {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0) > 400000} { set far 1 }
        }
        if {!$far} continue
        eco_buffer_loads $net [lmap point $group { lindex $point 2 }] sg13g2_buf_8
        dict incr counts far
      }
    }
  }
  puts "ECO round $::round: electrical repair: [dict get $counts macro] macro pins buffered,\
    [dict get $counts sized] drivers sized up, [dict get $counts driver] drivers buffered,\
    [dict get $counts far] groups of far loads buffered, [dict get $counts port] nets driven by a port left"
}

# Setup paths through a gate that has no stronger size and drives a long wire
# In run r17 the worst path ran through o21ai_1, xnor2_1 and nor2_2 gates whose outputs took 1.3 to 2 ns to cross
# the die, and the rounds' sizing had nothing to offer them. Each such gate on a missing path gets a size-8 buffer
# next to it when its output slew at the slow corner is over 0.8 ns.
proc buffer_weak_drivers {clock_nets} {
  set block [ord::get_db_block]
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= 0.8} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_* $master] || [string match sg13g2_buf_* $master] || [stronger_cell $master] ne ""} continue
      set net [$iterm getNet]
      if {[dict exists $clock_nets [$net getName]]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {net_name net} $nets { eco_buffer_driver $net sg13g2_buf_8 }
  puts "ECO round $::round: [dict size $nets] gates on failing setup paths buffered"
}

# Clock nets whose register pins come near the clock slew limit
# The clock stage hangs far registers on buffers of their own, and some of those buffers sit up to 2 mm from the
# leaf driver that also clocks nearby registers. In run r17 a register next to such a driver had 152 ps of slew at
# typical against 150 (0.20 ns at slow). Where a leaf net's slowest register pin is over 0.18 ns at slow, each of
# its buffer loads more than 400 um away gets a size-16 repeater halfway, which halves the wire that the driver sees.
proc repair_clock_slew {clock_nets} {
  set repeaters 0
  dict for {net_name net} $clock_nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set worst 0.0
    set far {}
    lassign [pin_location $driver] x0 y0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [[$inst getMaster] isBlock]} continue
      if {[is_buffer $inst] || [is_clock_gate $inst]} {
        lassign [pin_location $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) > 400000} { lappend far [list $iterm [expr {($x + $x0) / 2}] [expr {($y + $y0) / 2}]] }
        continue
      }
      set pin [sta::find_pin [pin_name $iterm]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= 0.18 || ![llength $far]} continue
    foreach load $far {
      lassign $load iterm x y
      eco_buffer_loads $net [list $iterm] sg13g2_buf_16 [list $x $y]
      incr repeaters
    }
  }
  puts "ECO round $::round: $repeaters repeaters on clock nets near the slew limit"
}

# Hold delay cells next to their loads
# The resizer puts a hold cell where the net that it splits is driven. Where that is among locked cells or over the
# SRAM array, legalizing took hold cells 50 to 660 um away (run r18: 89 new cells, most of them hold cells), and each
# then drove a long wire from a size-1 delay gate: up to 652 fF, and 4.7 ns of slew at a scan input. Each new hold
# cell moves onto the load pin of its output nearest the centre of its loads, so that the wire stays in front of it,
# driven by the cell that drove it before. Chains of hold cells follow their last cell in a few passes.
proc place_hold_cells {known_name} {
  upvar $known_name known
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists known([$inst getName])] || ![string match hold* [$inst getName]]} continue
    if {![regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
  }
  set moved 0
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set points {}
      foreach iterm [input_loads [[$inst findITerm X] getNet]] { lappend points [pin_location $iterm] }
      if {![llength $points]} continue
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set centre_x [expr {$sum_x / [llength $points]}]
      set centre_y [expr {$sum_y / [llength $points]}]
      set nearest 1e18
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set target $point
        }
      }
      if {[$inst getLocation] ne $target} {
        $inst setLocation {*}$target
        if {$pass == 0} { incr moved }
      }
    }
  }
  puts "ECO round $::round: [llength $cells] new hold cells, $moved of them moved onto their loads"
}

# Round 1 buffers the input ports and repairs slew and capacitance on placement estimates. A buffer at each input
# port keeps the outside load off the logic; 36 input ports met logic directly in run r17. Repeaters every 1 mm
# whatever the estimate's slew (repair_design -max_wire_length 1000) were tried on r17's route: 846 buffers, 457 of
# them placed over the SRAM array and legalized up to 720 um away into the strips, 570 mm more wire, and a detailed
# route at 3,276 shorts and spacing faults on Metal4 and Metal5 after eight passes (r17's round 1: 277). Long nets
# that stay over slew are left to the repair on the extraction below, whose buffers stand next to their loads.
global_route -start_incremental
if {$round == 1} {
  estimate_parasitics -placement
  set ports_before [llength [$block getInsts]]
  buffer_ports -inputs -buffer_cell sg13g2_buf_4
  puts "ECO round $round: [expr {[llength [$block getInsts]] - $ports_before}] input port buffers"
  # An output port whose driver is no buffer gets a buffer of its own next to the port: the driver and its other
  # loads move to a new net, and the port's net keeps its name with the buffer as its driver. In run r18 four
  # scan_out ports met their chain's last flop directly.
  set output_buffers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    lassign [eco_buffer sg13g2_buf_4 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]] inst input
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    incr output_buffers
  }
  puts "ECO round $round: $output_buffers output port buffers"
  repair_design -slew_margin 20 -cap_margin 20
  read_saved_parasitics ${name}_before
}
repair_electrical $clock_nets
repair_clock_slew $clock_nets

# Setup by sizing and pin swaps, then a buffer at weak gates on long wires; hold by delay cells at the endpoints,
# with a margin for the reroute
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_buffering -skip_buffer_removal
buffer_weak_drivers $clock_nets
repair_timing -hold -hold_margin 0.1
place_hold_cells before

# Only new and resized cells move
# Legalizing around the new cells also moved their neighbours, and each moved cell's nets had to be routed again:
# 3,372 nets in run r12, whose detailed route then took over an hour.
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![info exists before($inst_name)] || [lindex $before($inst_name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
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
# New cells that legalizing took far from where they were put
set far_moves 0
dict for {inst_name location} $wanted {
  lassign $location x0 y0
  lassign [[$block findInst $inst_name] getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  if {$moved > 50} {
    puts [format "ECO round %d: %s (%s) moved %.1f um by legalizing" $round $inst_name \
      [[[$block findInst $inst_name] getMaster] getName] $moved]
    incr far_moves
  }
}
puts "ECO round $round: $far_moves new or resized cells moved more than 50 um by legalizing"

# Hold cells that legalizing took away from their loads
# Where the rows next to a hold cell's loads are full, legalizing takes it 50 to 130 um away (81 cells when round 2
# was tried on run r18's database, with the cells put on their loads), and a size-1 delay gate then drives the way
# back. Each such cell with a load more than 50 um away gets a size-8 buffer next to it, which drives its net.
set far_buffers {}
dict for {inst_name location} $wanted {
  set inst [$block findInst $inst_name]
  if {![string match hold* $inst_name] || $location eq [$inst getLocation]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL"} continue
  lassign [pin_location $output] x0 y0
  set far 0
  foreach iterm [input_loads [$output getNet]] {
    lassign [pin_location $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) > 50 * [$block getDbUnitsPerMicron]} { set far 1 }
  }
  if {!$far} continue
  eco_buffer_driver [$output getNet] sg13g2_buf_8
  lappend far_buffers "eco${round}_buffer_$eco_buffers"
}
if {[llength $far_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $far_buffers || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {1500 750}
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
puts "ECO round $round: [llength $far_buffers] hold cells far from their loads buffered"

# Wires of every net on a new, resized or moved cell are removed, so the router joins them again
set touched {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[info exists before($inst_name)] && $before($inst_name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set touched_clocks 0
dict for {net_name net} $touched {
  if {[dict exists $clock_nets $net_name]} { incr touched_clocks }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO round $round: [dict size $touched] nets to route again, $touched_clocks of them clock nets"
# The shift session made its cells outside any incremental global route, and the router does not take every net
# made before the window starts: in run r19, 8 of the 82 nets on the outputs of its cells got no guide and kept no
# wire to the end. Moving the cells inside the window was not enough (a probe on r19's database: 41 of 82 nets
# without guides); each such net made again inside the window was routed (0 of 82). A net of a shift cell with no
# wire and no guide is therefore made again here under its own name, with the same pins.
if {$round == 2} {
  set renewed 0
  foreach inst_name $shift_cells {
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
      set net_name [$net getName]
      set new [odb::dbNet_create $block ${net_name}_renewed]
      $new setSigType [$net getSigType]
      foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $new
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $new
      }
      odb::dbNet_destroy $net
      $new rename $net_name
      dict set touched $net_name $new
      incr renewed
    }
  }
  puts "ECO round $round: $renewed nets of the shift session's cells made again inside the incremental route"
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/$name.congestion.rpt
set unguided {}
dict for {net_name net} $touched {
  if {[llength [$net getGuides]] == 0} { lappend unguided $net_name }
}
# The detailed route takes only nets with guides; the check after it decides
puts "ECO round $round: [llength $unguided] nets to route have no global route guide: [lrange $unguided 0 19]"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
detailed_route -output_drc $build/reports/$name.drc.rpt \
  -droute_end_iter 64 -verbose 1
# Every signal net with two pins or more has a wire; in run r19, 15 nets had none after round 2 (7 from the clock ECO
# stage, 8 from the shift session) and only sign-off found them
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { flow_error "[llength $unrouted] nets have no wire after the detailed route: [lrange $unrouted 0 19]" }
set antenna_nets [check_antennas -report_file $build/reports/$name.antenna.rpt]
if {![string is integer -strict $antenna_nets]} { flow_error "check_antennas gave no count: $antenna_nets" }

# Round 2's reroute leaves antenna breaks of its own (13 nets in run r17, 22 in r18), which nothing after it repairs.
# Two places for a repair after it were tried, and both stopped the detailed route with DRT-0352 (input route guides
# are congested): after round 2's detailed route (run r18), and between its global and detailed route (on r18's
# database, with 35 diodes for 15 nets). repair_antennas routes the diodes' nets globally again without allowing
# congestion, and the round's global route ends congested (GRT-0115). The nets stay listed in signoff/pending.
puts "ECO round $round: $antenna_nets nets over the antenna ratio after the detailed route"
global_connect
check_supply_pins
puts "$name runtime [expr {[clock seconds] - $started}] s"
save_stage $name
