# Scan chain stitching and the scan enable tree
source flow/bangor_fb/setup.tcl
load_stage $build/3_1_place_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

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

# Scan flops as {instance clock first_stage x y}
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} { flow_error "scan flop [$inst getName] is clocked by '$clock'" }
  lappend flops [list $inst $clock [is_first_stage $inst] {*}[center $inst]]
}
set total [llength $flops]
if {$total < $scan_chains} { flow_error "only $total scan flops" }
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}

# Consecutive pieces of the given lengths, west to east
proc slice_by_x {flops lengths} {
  set flops [lsort -integer -index 3 $flops]
  set pieces {}
  set start 0
  foreach length $lengths {
    lappend pieces [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $pieces
}

# Partition
# Every scan port is on the south edge, so each chain is a column of flops that leaves its scan_in and comes back down
# to its scan_out. Flops of the other clocks take whole chains of their own, filled up with the core flops nearest to
# them, so that only those chains need a lockup latch.
set core_clock [lindex $scan_clocks 0]
set pieces {}
set used 0
foreach clock [lrange $scan_clocks 1 end] {
  set own {}
  set others {}
  foreach flop $flops {
    if {[lindex $flop 1] eq $clock} { lappend own $flop } else { lappend others $flop }
  }
  if {[llength $own] == 0} continue
  set count [expr {([llength $own] * $scan_chains + $total - 1) / $total}]
  while {[tcl::mathop::+ {*}[lrange $lengths $used [expr {$used + $count - 1}]]] < [llength $own]} { incr count }
  set own_lengths [lrange $lengths $used [expr {$used + $count - 1}]]
  incr used $count
  set room [expr {[tcl::mathop::+ {*}$own_lengths] - [llength $own]}]
  set anchor_x [median [lmap flop $own { lindex $flop 3 }]]
  set nearest {}
  foreach flop $others {
    if {[lindex $flop 1] ne $core_clock} continue
    lappend nearest [list [expr {abs([lindex $flop 3] - $anchor_x) + [lindex $flop 4] - [$core yMin]}] $flop]
  }
  set nearest [lsort -integer -index 0 $nearest]
  set fill [lmap entry [lrange $nearest 0 [expr {$room - 1}]] { lindex $entry 1 }]
  set taken {}
  foreach flop $fill { dict set taken [[lindex $flop 0] getName] 1 }
  lappend pieces {*}[slice_by_x [concat $own $fill] $own_lengths]
  set remaining {}
  foreach flop $flops {
    if {[lindex $flop 1] ne $clock && ![dict exists $taken [[lindex $flop 0] getName]]} { lappend remaining $flop }
  }
  set flops $remaining
}
lappend pieces {*}[slice_by_x $flops [lrange $lengths $used end]]

# Chains are numbered west to east, like the scan port pairs
set ranked {}
foreach piece $pieces { lappend ranked [list [median [lmap flop $piece { lindex $flop 3 }]] $piece] }
set pieces [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]

# Ordering
# A flop's scan input joins the previous flop's output net where that net comes nearest, so a step costs the distance
# from the SCD pin to the nearest pin of the previous Q net, the Q pin included. A step between flops of two clocks
# costs the core width on top, so that a chain of two clocks crosses between them once.
# A closed tour through the chain's flops and its port pair is built first on the cost of each pair of flops taken
# both ways: nearest neighbour, then 2-opt and segment moves among the ten cheapest neighbours of each point. The
# cheaper direction of the tour is then refined on the true cost, which depends on the direction.

# Closed tour from point 0 over a symmetric cost matrix of n points, given as a flat list
proc scan_tour {n distance} {
  for {set a 0} {$a < $n} {incr a} {
    set row {}
    for {set b 0} {$b < $n} {incr b} {
      if {$b != $a} { lappend row [list [lindex $distance [expr {$a * $n + $b}]] $b] }
    }
    set neighbours($a) [lmap entry [lrange [lsort -integer -index 0 $row] 0 9] { lindex $entry 1 }]
  }

  # Nearest neighbour
  set order [list 0]
  set left {}
  for {set a 1} {$a < $n} {incr a} { lappend left $a }
  set current 0
  while {[llength $left]} {
    set best 0
    set best_distance [lindex $distance [expr {$current * $n + [lindex $left 0]}]]
    set position 0
    foreach candidate $left {
      set length [lindex $distance [expr {$current * $n + $candidate}]]
      if {$length < $best_distance} {
        set best $position
        set best_distance $length
      }
      incr position
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }
  if {$n < 5} { return $order }

  set improved 1
  while {$improved} {
    set improved 0
    set position 0
    foreach point $order {
      set at($point) $position
      incr position
    }

    # 2-opt
    for {set a 0} {$a < $n} {incr a} {
      foreach step {1 -1} {
        set b [lindex $order [expr {($at($a) + $step + $n) % $n}]]
        set ab [lindex $distance [expr {$a * $n + $b}]]
        foreach c $neighbours($a) {
          set ac [lindex $distance [expr {$a * $n + $c}]]
          if {$ac >= $ab} break
          set e [lindex $order [expr {($at($c) + $step + $n) % $n}]]
          if {$e == $a || $c == $b} continue
          set gain [expr {$ab + [lindex $distance [expr {$c * $n + $e}]] - $ac - [lindex $distance [expr {$b * $n + $e}]]}]
          if {$gain <= 0} continue
          if {$step == 1} {
            set from $at($b)
            set to $at($c)
          } else {
            set from $at($a)
            set to $at($e)
          }
          if {$from > $to} { lassign [list [expr {$to + 1}] [expr {$from - 1}]] from to }
          set order [lreplace $order $from $to {*}[lreverse [lrange $order $from $to]]]
          for {set position $from} {$position <= $to} {incr position} { set at([lindex $order $position]) $position }
          set ab [lindex $distance [expr {$a * $n + [lindex $order [expr {($at($a) + $step + $n) % $n}]]}]]
          set improved 1
          break
        }
      }
    }

    # Segments of one to three points moved next to a neighbour, either way round
    foreach size {1 2 3} {
      for {set first 1} {$first + $size <= $n} {incr first} {
        set segment [lrange $order $first [expr {$first + $size - 1}]]
        set before [lindex $order [expr {$first - 1}]]
        set after [lindex $order [expr {($first + $size) % $n}]]
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        set removal [expr {[lindex $distance [expr {$before * $n + $head}]] + [lindex $distance [expr {$tail * $n + $after}]] - [lindex $distance [expr {$before * $n + $after}]]}]
        set best ""
        set best_gain 0
        foreach c [concat $neighbours($head) $neighbours($tail)] {
          if {$c in $segment} continue
          set rest [lreplace $order $first [expr {$first + $size - 1}]]
          set e [lindex $rest [expr {([lsearch -exact -integer $rest $c] + 1) % ($n - $size)}]]
          if {$e in $segment} continue
          set ce [lindex $distance [expr {$c * $n + $e}]]
          foreach way [list $segment [lreverse $segment]] {
            set gain [expr {$removal - [lindex $distance [expr {$c * $n + [lindex $way 0]}]] - [lindex $distance [expr {[lindex $way end] * $n + $e}]] + $ce}]
            if {$gain > $best_gain} {
              set best_gain $gain
              set best [list $c $way]
            }
          }
        }
        if {$best eq ""} continue
        lassign $best c way
        set order [lreplace $order $first [expr {$first + $size - 1}]]
        set order [linsert $order [expr {[lsearch -exact -integer $order $c] + 1}] {*}$way]
        set improved 1
      }
    }
  }
  set start [lsearch -exact -integer $order 0]
  return [concat [lrange $order $start end] [lrange $order 0 [expr {$start - 1}]]]
}

proc pin_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one chain in shift order. Runs of one to three flops are moved, without turning them round, to the place
# among the thirty cheapest neighbours of their ends where the chain gets shorter. The ports stay at the ends.
proc scan_order {piece input output penalty core_clock} {
  set n [expr {[llength $piece] + 2}]
  set last [expr {$n - 1}]
  set sources(0) [list $input]
  set target($last) $output
  set class(0) ""
  set class($last) ""
  set index 1
  foreach flop $piece {
    set inst [lindex $flop 0]
    set q [$inst findITerm Q]
    set points [list [pin_center $q]]
    if {[$q getNet] ne "NULL"} {
      foreach load [[$q getNet] getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
        lappend points [pin_center $load]
      }
    }
    set sources($index) $points
    set target($index) [pin_center [$inst findITerm SCD]]
    set class($index) [lindex $flop 1]
    incr index
  }
  set cost {}
  for {set a 0} {$a < $n} {incr a} {
    for {set b 0} {$b < $n} {incr b} {
      if {$a == $b || $a == $last || $b == 0} {
        lappend cost 1e18
        continue
      }
      lassign $target($b) x y
      set best 1e18
      foreach point $sources($a) {
        set length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$length < $best} { set best $length }
      }
      if {$class($a) ne "" && $class($b) ne "" && $class($a) ne $class($b)} { set best [expr {$best + $penalty}] }
      lappend cost $best
    }
  }
  for {set a 0} {$a < $n} {incr a} {
    set row {}
    set column {}
    for {set b 0} {$b < $n} {incr b} {
      if {$a == $b} continue
      lappend row [list [lindex $cost [expr {$a * $n + $b}]] $b]
      lappend column [list [lindex $cost [expr {$b * $n + $a}]] $b]
    }
    set successors($a) [lmap entry [lrange [lsort -real -index 0 $row] 0 29] { lindex $entry 1 }]
    set predecessors($a) [lmap entry [lrange [lsort -real -index 0 $column] 0 29] { lindex $entry 1 }]
  }

  # Tour, with the port pair as one point that ends the chain both ways
  set size [expr {$n - 1}]
  set symmetric {}
  for {set a 0} {$a < $size} {incr a} {
    for {set b 0} {$b < $size} {incr b} {
      if {$a == $b} {
        lappend symmetric 0
      } elseif {$a == 0} {
        lappend symmetric [expr {int([lindex $cost $b] + [lindex $cost [expr {$b * $n + $last}]])}]
      } elseif {$b == 0} {
        lappend symmetric [expr {int([lindex $cost $a] + [lindex $cost [expr {$a * $n + $last}]])}]
      } else {
        lappend symmetric [expr {int([lindex $cost [expr {$a * $n + $b}]] + [lindex $cost [expr {$b * $n + $a}]])}]
      }
    }
  }
  set forward [lrange [scan_tour $size $symmetric] 1 end]
  set candidates [list $forward [lreverse $forward]]
  if {[llength [lsort -unique [lmap flop $piece { lindex $flop 1 }]]] > 1} {
    set candidates [list [expr {[lindex $piece [expr {[lindex $forward 0] - 1}] 1] eq $core_clock ? $forward : [lreverse $forward]}]]
  }

  # Cheaper direction
  set best_order ""
  foreach candidate $candidates {
    set order [concat 0 $candidate $last]
    set length 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] { set length [expr {$length + [lindex $cost [expr {$a * $n + $b}]]}] }
    if {$best_order eq "" || $length < $best_length} {
      set best_order $order
      set best_length $length
    }
  }
  set order $best_order

  set improved 1
  while {$improved} {
    set improved 0
    foreach size {1 2 3} {
      for {set first 1} {$first + $size <= $last} {incr first} {
        set position 0
        foreach point $order {
          set at($point) $position
          incr position
        }
        set segment [lrange $order $first [expr {$first + $size - 1}]]
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        set before [lindex $order [expr {$first - 1}]]
        set after [lindex $order [expr {$first + $size}]]
        set removal [expr {[lindex $cost [expr {$before * $n + $head}]] + [lindex $cost [expr {$tail * $n + $after}]] - [lindex $cost [expr {$before * $n + $after}]]}]
        set gaps {}
        foreach a $predecessors($head) {
          if {$a != $last} { lappend gaps $at($a) }
        }
        foreach b $successors($tail) {
          if {$b != 0} { lappend gaps [expr {$at($b) - 1}] }
        }
        set best_gap ""
        set best_gain 0
        foreach gap $gaps {
          if {$gap >= $first - 1 && $gap < $first + $size} continue
          set a [lindex $order $gap]
          set b [lindex $order [expr {$gap + 1}]]
          set gain [expr {$removal - [lindex $cost [expr {$a * $n + $head}]] - [lindex $cost [expr {$tail * $n + $b}]] + [lindex $cost [expr {$a * $n + $b}]]}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best_gap $gap
          }
        }
        if {$best_gap eq ""} continue
        set a [lindex $order $best_gap]
        set order [lreplace $order $first [expr {$first + $size - 1}]]
        set order [linsert $order [expr {[lsearch -exact -integer $order $a] + 1}] {*}$segment]
        set improved 1
      }
    }
  }
  return [lmap point [lrange $order 1 end-1] { lindex $piece [expr {$point - 1}] }]
}

# A chain's last flop before a lockup latch or scan_out is no synchronizer's first stage
proc settle_tail {group} {
  set last [expr {[llength $group] - 1}]
  if {![lindex $group $last 2]} { return $group }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $group $index 2]} {
      set tail [lindex $group $index]
      set group [lreplace $group $index $index]
      return [linsert $group end $tail]
    }
  }
  flow_error "a chain segment of [llength $group] flops holds only synchronizer first stages"
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set description [open $build/scan_chains.txt w]
puts $description "# Bangor-FB scan chains in shift order, written by flow/bangor_fb/scan.tcl after global placement"
puts $description "# Shift with scan_en high and the SCAN instruction in the TAP. Length counts flops, lockup latches aside."
puts $description "# chain scan_in scan_out length {clock flops, ...} {lockup latch launching>capturing clock, ...}"
set details {}
set lengths {}
set lockups 0
set penalty [expr {[$core dx]}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set piece [lindex $pieces $chain]
  set input [port_location "scan_in\[$chain\]"]
  set output [port_location "scan_out\[$chain\]"]

  set piece [scan_order $piece $input $output $penalty $core_clock]

  # One segment per clock, the core clock's first, because the scan ports are timed against it
  set groups {}
  foreach flop $piece { dict lappend groups [lindex $flop 1] $flop }
  set sequence {}
  foreach clock $scan_clocks {
    if {[dict exists $groups $clock]} { lappend sequence $clock [settle_tail [dict get $groups $clock]] }
  }

  # Head from scan_in
  set head [lindex [lindex $sequence 1] 0 0]
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $input_net
  }
  [$head findITerm SCD] connect $input_net

  set previous ""
  set domains {}
  set chain_lockups {}
  set order_lines {}
  foreach {clock group} $sequence {
    lappend domains "$clock [llength $group]"
    foreach flop $group {
      set inst [lindex $flop 0]
      if {$previous ne ""} {
        set previous_clock [clock_port [$previous findITerm CLK]]
        set from [output_net [$previous findITerm Q] "[$previous getName]_scan_q"]
        if {$previous_clock ne $clock} {
          # Lockup latch, open while the launching clock is low, so the next clock's flop sees the bit half a cycle later
          set name "scan_lockup_${chain}"
          set latch [odb::dbInst_create $block $latch_master $name]
          set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
          set location [$previous getLocation]
          foreach new [list $latch $tie] {
            $new setLocation {*}$location
            $new setPlacementStatus PLACED
          }
          set high [odb::dbNet_create $block "${name}_high"]
          [$tie findITerm L_HI] connect $high
          [$latch findITerm RESET_B] connect $high
          [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
          [$latch findITerm D] connect $from
          set from [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm Q] connect $from
          lappend chain_lockups "$name $previous_clock>$clock"
          lappend order_lines "  $name lockup $previous_clock"
          incr lockups
        }
        [$inst findITerm SCD] connect $from
      }
      lappend order_lines "  [$inst getName] $clock"
      set previous $inst
    }
  }

  # Tail to scan_out, which the RTL ties low
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect [output_net [$previous findITerm Q] "[$previous getName]_scan_q"]

  # Synthesis may name the shared constant net after the port. Kept under that name it would merge with the port
  # again in a written netlist.
  if {$old ne "NULL" && [$old getName] eq [$output getName]} {
    $old rename "constant_low"
  }

  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    }
    if {$loads == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $old
    }
  }

  set length [expr {[llength $piece]}]
  lappend lengths $length
  puts $description [format "%d scan_in\[%d\] scan_out\[%d\] %d {%s} {%s}" $chain $chain $chain $length [join $domains ", "] [join $chain_lockups ", "]]
  lappend details "chain $chain" {*}$order_lines
}
puts $description ""
puts $description "# order from scan_in to scan_out"
puts $description [join $details "\n"]
close $description

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $total flops in $scan_chains chains of $shortest to $longest, $lockups lockup latches"
if {$longest - $shortest > 1} { flow_error "chains differ by [expr {$longest - $shortest}] flops" }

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

set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set queue [list $enable_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      lappend old_buffers $inst
      lappend queue [[$inst findITerm X] getNet]
    } elseif {[regexp {^sg13g2_(inv|dlygate)} $master]} {
      flow_error "[$inst getName] ($master) on the scan enable tree"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set fanout 8
set margin [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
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
set nodes [lmap iterm $sinks { list $iterm {*}[sink_location $iterm] }]
set level 0
set enable_buffers {}
while {1} {
  set next {}
  set index 0
  foreach group [split_groups $nodes $fanout] {
    set name "scan_enable_${level}_$index"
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
  set report $build/reports/3_2_scan.enable_limits.rpt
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
    if {$net eq "" || $net eq "NULL" || ![string match scan_enable_* [get_full_name $net]]} continue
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

save_stage 3_2_scan
