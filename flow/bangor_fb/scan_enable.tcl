# Scan enable tree, and the helpers that the scan stage shares with it
# The scan stage builds the tree once the chains are stitched. ECO round 1 builds it again on the routed database,
# in a session of its own (eco_scan.tcl), since the clock stage's gate copies join the enable net of the gate that
# they copy and the repair before routing then buffers those nets across the die.

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Half perimeter of the first 0, 1, 2 and on nodes of a list
proc half_perimeters {nodes} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set result [list 0]
  foreach node $nodes {
    lassign $node member x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    lappend result [expr {$x1 - $x0 + $y1 - $y0}]
  }
  return $result
}

# Scan enable tree
# Placement's fanout repair buffers scan_en without regard to where its sinks are, which made this tree the largest
# part of the scan wiring (140 mm in run r11). It is built again from the sinks' positions. The sinks are cut in two
# again and again, across x or y wherever the two boxes come out smallest, until no group holds more than eight,
# the kit's fanout limit. Each group gets a buffer, and the buffers are grouped the same way until one is left for
# the port.
proc split_groups {nodes size} {
  set count [llength $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} { return [list $nodes] }
  set best ""
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $nodes]

    # Half perimeters of every leading and trailing run of the sorted nodes
    set leading [half_perimeters $sorted]
    set trailing [half_perimeters [lreverse $sorted]]

    # Each side weighted by its number of groups
    foreach left [lsort -unique [list [expr {$groups / 2}] [expr {($groups + 1) / 2}]]] {
      set right [expr {$groups - $left}]
      set low [expr {max(1, $count - $right * $size)}]
      set high [expr {min($count - 1, $left * $size)}]
      for {set cut $low} {$cut <= $high} {incr cut} {
        set value [expr {[lindex $leading $cut] * $left + [lindex $trailing [expr {$count - $cut}]] * $right}]
        if {$best eq "" || $value < [lindex $best 0]} { set best [list $value $axis $cut] }
      }
    }
  }
  lassign $best value axis cut
  set sorted [lsort -integer -index $axis $nodes]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]]
}

# A point inside a macro's keep-out moves to the nearest side of it
proc clear_of_macros {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] move x y
  }
  return [list $x $y]
}

# The clock tree stage moves each clock gate to the middle of the box of the flops that it clocks, which is where
# the gate counts here.
proc sink_location {iterm} {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} { return [center $inst] }
  set points {}
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} { lappend points [center [$load getInst]] }
  }
  if {[llength $points] == 0} { return [center $inst] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The tree is taken down to its sinks, with any antenna diode on its nets, and built again, its nets and buffers
# named from the prefix. Returns the new buffers; the limits that the sizing finds go to the named report.
proc build_scan_enable_tree {prefix report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm scan_en] getNet]
  set sinks {}
  set old_buffers {}
  set diodes {}
  set queue [list $enable_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $inst
      } elseif {[regexp {^sg13g2_buf_} $master]} {
        lappend old_buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_(inv|dlygate)} $master]} {
        flow_error "[$inst getName] ($master) on the scan enable tree"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $diodes { odb::dbInst_destroy $inst }
  foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set fanout 8
  set margin [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  set nodes [lmap iterm $sinks { list $iterm {*}[sink_location $iterm] }]
  set level 0
  set enable_buffers {}
  while {1} {
    set next {}
    set index 0
    foreach group [split_groups $nodes $fanout] {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block [$db findMaster [expr {$level ? "sg13g2_buf_2" : "sg13g2_buf_1"}]] "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      foreach node $group { [lindex $node 0] connect $net }
      set xs [lmap node $group { lindex $node 1 }]
      set ys [lmap node $group { lindex $node 2 }]
      set reach($buffer) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      set driven($buffer) [lmap node $group { [lindex $node 0] getInst }]
      lappend next [list [$buffer findITerm A] [median $xs] [median $ys]]
      lappend enable_buffers $buffer
      incr index
    }
    set nodes $next
    incr level
    if {[llength $nodes] == 1} break
  }
  [lindex $nodes 0 0] connect $enable_net

  # Placement from the root down
  # Within the box of its loads a buffer adds nothing to its own net, so it goes to the point of that box nearest to
  # its driver, which shortens the net above.
  set queue [list [list [[lindex $nodes 0 0] getInst] {*}[port_location scan_en]]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] buffer x y
    set queue [lrange $queue 1 end]
    lassign $reach($buffer) x0 y0 x1 y1
    lassign [clear_of_macros [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}] $margin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach child $driven($buffer) {
      if {[info exists reach($child)]} { lappend queue [list $child $x $y] }
    }
  }
  puts "scan enable tree: [llength $sinks] sinks, [llength $old_buffers] buffers replaced by [llength $enable_buffers] in $level levels"

  # Sizes
  # A buffer whose output or loads break a slew, capacitance or fanout limit of the slow corner's Liberty is made one
  # size stronger, until none does. Slew is held to 1.0 ns here, against 2.5 ns in the Liberty, because the longest
  # nets of the tree come out slower on routed parasitics than on this placement estimate.
  set_max_transition 1.0 [current_design]
  set strengths {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set file [open $report]
    set violations [split [read $file] "\n"]
    close $file
    set weak {}
    foreach line $violations {
      if {![string match "*VIOLATED*" $line]} continue
      set pin [sta::find_pin [lindex [split [string trim $line]] 0]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set net [lindex [get_nets -quiet -of_objects $pin] 0]
      if {$net eq "" || $net eq "NULL" || ![string match ${prefix}_* [get_full_name $net]]} continue
      set name [get_full_name $net]
      dict set weak [[$block findInst "${name}_buffer"] getName] 1
    }
    if {[dict size $weak] == 0} break
    foreach name [dict keys $weak] {
      set inst [$block findInst $name]
      set position [lsearch -exact $strengths [[$inst getMaster] getName]]
      if {$position == [llength $strengths] - 1} { flow_error "$name breaks a limit at the strongest buffer" }
      $inst swapMaster [$db findMaster [lindex $strengths [expr {$position + 1}]]]
    }
    puts "scan enable tree, round $round: [dict size $weak] buffers made stronger"
    if {$round == 5} { flow_error "scan enable tree still breaks a limit after $round rounds" }
  }
  return $enable_buffers
}
