# Clock tree
source flow/bangor_fb/setup.tcl
load_stage $build/3_3_place_detail.odb
set started [clock seconds]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Clock gate copies by position
# The placement spreads the registers behind one gate by bit position, those of an alignment-buffer entry along
# the whole of channel B (up to 3.5 mm in run r21), and the gate's own tree then spans it: 496 registers came more
# than 0.6 ns after the mean, and the tree needed 1,070 hold buffers (run r21). The registers of each gate are taken
# in order of x, in groups no wider than the span, and every group but the one nearest the gate gets a copy of the
# gate at its centre, on the same inputs.
set gate_span [expr {int(600 * [$block getDbUnitsPerMicron])}]
set gate_copies 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm] }
  }
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $gate_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] < 2} continue

  set gate_x [lindex [$inst getLocation] 0]
  set distances [lmap group $groups {
    expr {abs(([lindex $group 0 0] + [lindex $group end 0]) / 2 - $gate_x)}
  }]
  set keep [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $keep} continue
    set group [lindex $groups $index]
    set name "[$inst getName]_copy$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {GATE SCE CLK} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock gate copies: $gate_copies"
global_connect
detailed_placement

# Scan nets joined after the first repair
estimate_parasitics -placement
repair_design

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, balanced to the registers. They are taken off it
# and hung on a branch of their own after the tree is built, so that they can be clocked early.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] disconnect }
}

# Trees of core_clk, ring_clk and tap_tck
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. Strength 16 buffers 800 um
# apart give about 0.2 ns a millimetre on Metal2 to Metal5, where buffers 200 um apart took twice that. The clock
# gates are taken as plain sinks: with their insertion delay the builder put 1.5 ns of delay buffers at the root of
# the ungated registers (run r11). The gated branches are balanced below by moving the gates' taps.
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 -distance_between_buffers 800 \
  -no_insertion_delay -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Moves the input of each named buffer to another net of the clock's ungated tree until the mean arrival of its
# sinks is within a tolerance of the registers' mean plus the buffer's offset. A tap's arrival is taken at the pin of
# the net nearest the buffer. Nets driven by the named buffers are never taken, so no loop forms.
proc tap_clock_buffers {clock offsets rounds} {
  set tolerance 0.08
  set wire_delay 0.0001
  set distance_weight 0.0002
  set max_distance 700.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set fanout_limit 8
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set nets [tree_nets $clock]

    # Units and their sinks
    set units {}
    foreach net $nets {
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $offsets [$inst getName]]} {
          dict set units [$inst getName] [list $iterm [sinks_below [[clock_output $inst] getNet]] [dict get $offsets [$inst getName]]]
        }
      }
    }

    set reference [mean_arrival [register_sinks $clock]]

    # Candidate nets: driven by a buffer that is no unit
    set candidates {}
    set load_count {}
    foreach net $nets {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || [dict exists $units [[$driver getInst] getName]]} continue
      set points {}
      foreach iterm [$net getITerms] { lappend points [list {*}[pin_location $iterm] [late_arrival $iterm]] }
      dict set candidates [$net getName] [list $net $points]
      dict set load_count [$net getName] [llength [input_loads $net]]
    }

    set moves 0
    set worst 0.0
    dict for {name unit} $units {
      lassign $unit input sinks offset
      if {[llength $sinks] == 0} continue
      set error [expr {[mean_arrival $sinks] - $reference - $offset}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $tolerance} continue
      set target [expr {[late_arrival $input] - $error}]
      lassign [pin_location $input] x y
      set current [[$input getNet] getName]
      set best ""
      set best_cost [expr {abs($error)}]
      dict for {net_name candidate} $candidates {
        lassign $candidate net points
        if {$net_name eq $current || [dict get $load_count $net_name] >= $fanout_limit} continue
        set distance 1e12
        foreach point $points {
          lassign $point px py parrival
          set point_distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
          if {$point_distance < $distance} {
            set distance $point_distance
            set arrival $parrival
          }
        }
        if {$distance > $max_distance} continue
        set miss [expr {abs($arrival + $wire_delay * $distance - $target)}]
        set cost [expr {$miss + $distance_weight * $distance}]
        if {$miss < abs($error) - 0.05 && $cost < $best_cost} {
          set best $net_name
          set best_cost $cost
        }
      }
      if {$best eq ""} continue
      if {[dict exists $load_count $current]} { dict incr load_count $current -1 }
      $input disconnect
      $input connect [lindex [dict get $candidates $best] 0]
      dict incr load_count $best
      incr moves
    }
    puts [format "%s round %d: register mean %.3f ns, worst miss %.3f ns, %d buffers moved" $clock $round $reference $worst $moves]
    if {$moves == 0} break
  }
}

# A buffer of a master on a clock net, at the centre of the loads that it takes over, with a net of its own
# Each load is {x y iterm}. The far-sink groups, the registers on branch nets and the fanout splits all use it.
proc buffer_loads {net master name loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load x y iterm
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

# Far loads
# Legalization moves a leaf buffer that the builder put over a macro into the nearest channel, which can leave it
# hundreds of microns from its cluster with 0.5 ns of slew at the far pins. Sinks more than 200 um from their
# driver are grouped by position, and each group gets a buffer at its centre. Buffers of the tree are left alone.
set far_limit [expr {200.0 * [$block getDbUnitsPerMicron]}]
set far_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach iterm [input_loads $net] {
    if {[is_buffer [$iterm getInst]]} continue
    lassign [pin_location $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far [list $x $y $iterm] }
  }
  if {![llength $far]} continue
  foreach group [split_in_groups $far [expr {$far_limit / 2}]] {
    buffer_loads $net $far_master "clock_far_$far_buffers" $group
    incr far_buffers
  }
}
puts "clock buffers for far loads: $far_buffers"
global_connect
detailed_placement

# SRAM clock branch
# Each macro gets a buffer beside its clock pin. The buffer's input is moved up the core tree until the macro is
# clocked about 0.5 ns ahead of the registers at the slow corner, which gives the read capture registers their margin
# and takes most of the macros' input hold off the hold repair.
set sram_lead 0.5
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set core_nets [tree_nets core_clk]
set sram_offsets {}
foreach sram $srams {
  set name "[regsub {\.u_macro$} [$sram getName] {}]_clock_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set clock_pin [$sram findITerm A_CLK]
  lassign [pin_location $clock_pin] x y
  set box [$sram getBBox]
  set outside [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $outside : [$box yMax] + $outside}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} { [$sram findITerm $pin] connect $net }

  # First tap: the nearest tree net with room
  set nearest ""
  set nearest_distance 1e18
  foreach tree_net $core_nets {
    if {[llength [input_loads $tree_net]] >= 8} continue
    foreach iterm [$tree_net getITerms] {
      lassign [pin_location $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $tree_net
        set nearest_distance $distance
      }
    }
  }
  [$buffer findITerm A] connect $nearest
  dict set sram_offsets $name [expr {-$sram_lead}]
}
global_connect
detailed_placement

# Registers on branch nets
# A tree net that drives buffers or clock gates and registers too clocks those registers a level early, and the delay
# gates below reach only leaves: five port registers on such nets came up to 0.78 ns ahead of the mean (run r16).
# The registers of each such net move to a leaf buffer of their own at their centre, which the delay gates then take.
set lifted 0
foreach net [tree_nets core_clk] {
  set registers {}
  set branches 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
      incr branches
    } else {
      lappend registers $iterm
    }
  }
  if {!$branches || ![llength $registers]} continue
  set loads {}
  foreach iterm $registers { lappend loads [list {*}[pin_location $iterm] $iterm] }
  buffer_loads $net $buffer_master "clock_leaf_$lifted" $loads
  incr lifted
}
puts "clock leaf buffers for registers on branch nets: $lifted"
global_connect
detailed_placement

# Ungated leaves
# A clock gate and its own tree add 0.6 to 0.9 ns, so the registers on ungated leaves came about 0.6 ns ahead of
# the gated ones. Each such leaf buffer gets a delay gate in front of it, sized to the leaf's lead over the mean.
proc ungated_leaves {clock} {
  set leaves {}
  foreach net [tree_nets $clock] {
    set loads [input_loads $net]
    if {![llength $loads]} continue
    set leaf 1
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} { set leaf 0 }
    }
    if {!$leaf} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { lappend leaves [$iterm getInst] }
    }
  }
  return $leaves
}

set delay_gates 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set reference [mean_arrival [register_sinks core_clk]]
  foreach leaf [ungated_leaves core_clk] {
    if {[string match *_clock_buffer [$leaf getName]]} continue
    set lead [expr {$reference - [mean_arrival [sinks_below [[$leaf findITerm X] getNet]]]}]
    if {$lead < 0.15} continue
    set master [expr {$lead > 0.5 ? "sg13g2_dlygate4sd3_1" : ($lead > 0.3 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_delay_$delay_gates"]
    set output [odb::dbNet_create $block "clock_delay_${delay_gates}_net"]
    $output setSigType CLOCK
    set input [$leaf findITerm A]
    set parent [$input getNet]
    $input disconnect
    $input connect $output
    [$gate findITerm A] connect $parent
    [$gate findITerm X] connect $output
    $gate setLocation {*}[$leaf getLocation]
    $gate setPlacementStatus PLACED
    incr delay_gates
  }
  global_connect
  detailed_placement
}
puts "clock delay gates on ungated leaves: $delay_gates"

# Gated branches
# Each clock gate's tap is moved up the tree until its registers' mean arrival meets the mean of all registers,
# since a gate and its own tree add 0.6 to 0.9 ns to the branch.
set gate_offsets $sram_offsets
foreach net $core_nets {
  foreach iterm [input_loads $net] {
    if {[is_clock_gate [$iterm getInst]]} { dict set gate_offsets [[$iterm getInst] getName] 0.0 }
  }
}
tap_clock_buffers core_clk $gate_offsets 8

# Clock nets over the fanout limit
# The tree builder can leave the root of a small gated tree driving up to 16 clusters. Such a net's loads are
# split by position among new buffers of 8 loads at most, which adds one level to that tree.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [input_loads $net]
  if {[llength $loads] <= 8} continue
  set ordered {}
  foreach iterm $loads { lappend ordered [list {*}[pin_location $iterm] $iterm] }
  set ordered [lsort -integer -index 0 $ordered]
  set groups [expr {([llength $ordered] + 7) / 8}]
  if {$groups > 8} { flow_error "clock net [$net getName] has [llength $loads] loads" }
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    buffer_loads $net $buffer_master "[$net getName]_split_$group" $members
  }
  incr split
}
puts "clock nets split for fanout: $split"
global_connect
detailed_placement

# Ring clock in phase with the core clock
# In shift mode both clocks run in phase at 50 ns and ring flops feed core flops, so the ring tree's root gets a chain
# of buffers until its registers arrive with the core registers.
set chain_master [[ord::get_db] findMaster sg13g2_buf_16]
set ring_port [$block findBTerm ring_clk]
lassign [pin_location [lindex [input_loads [$ring_port getNet]] 0]] chain_x chain_y
for {set link 0} {$link < 40} {incr link} {
  estimate_parasitics -placement
  set gap [expr {[mean_arrival [register_sinks core_clk]] - [mean_arrival [register_sinks ring_clk]]}]
  if {$gap < 0.05} break
  set port_net [$ring_port getNet]
  set buffer [odb::dbInst_create $block $chain_master "ring_clk_delay_$link"]
  set output [odb::dbNet_create $block "ring_clk_delay_${link}_net"]
  $output setSigType CLOCK
  foreach iterm [input_loads $port_net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $output
  $buffer setLocation $chain_x $chain_y
  $buffer setPlacementStatus PLACED
}
puts [format "ring clock: %d delay buffers, core registers %.3f ns later" $link $gap]

# Tree buffers that the regrouping and the splits above left without a load, each with its net, until none is left
# (ten in run r16: five leaf buffers and five far-sink buffers)
set removed 0
while 1 {
  set unloaded {}
  dict for {name net} [clock_tree_nets] {
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [[clock_output $inst] getNet]
      if {$output eq "NULL" || (![llength [input_loads $output]] && ![llength [$output getBTerms]])} {
        lappend unloaded $inst
      }
    }
  }
  if {![llength $unloaded]} break
  foreach inst $unloaded {
    set output [[clock_output $inst] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}
puts "clock trees: $removed buffers without a load removed"
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Clock arrivals of the SRAMs against the registers
set report [open $build/reports/4_cts.sram_clock.rpt w]
set registers [register_sinks core_clk]
set reference [mean_arrival $registers]
puts $report [format "core_clk registers: %d, mean arrival %.3f ns at the slow corner" [llength $registers] $reference]
foreach sram $srams {
  set arrival [late_arrival [$sram findITerm A_CLK]]
  puts $report [format "%-45s A_CLK %.3f ns, %.3f ns ahead" [$sram getName] $arrival [expr {$reference - $arrival}]]
}
close $report

# Setup, then hold at both corners
# Setup reads worse on global-route parasitics than here, mostly on long nets through channel B, so it is repaired
# towards a margin of 0.6 ns. The gather of the read data across the macro array stops short of it.
repair_timing -setup -setup_margin 0.6 -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name $build/reports/4_cts.check_placement.rpt

global_connect
check_supply_pins
report_clock_skew > $build/reports/4_cts.skew.rpt
report_stage_timing 4_cts
report_corners
report_design_area
puts "4_cts runtime [expr {[clock seconds] - $started}] s"
save_stage 4_cts
