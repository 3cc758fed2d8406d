# Procedures shared by the stages of every block

proc flow_error {message} {
  puts "ERROR: $message"
  exit 1
}

# A view of a kit cell or macro. SRAM views come from the PDK, because the platform's copies of their slow Liberty
# give A_DOUT a max_capacitance of 6.4e-14 pF, which stops the resizer.
proc kit_view {kind name {corner ""}} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set file [expr {$kind eq "lef" ? "$name.lef" : "${name}_$corner.lib"}]
  foreach folder [list $sram/$kind $platform/$kind] {
    if {[file exists $folder/$file]} { return $folder/$file }
  }
  flow_error "no $kind view of $name $corner"
}

proc read_physical_views {macros} {
  read_lef [kit_view lef sg13g2_tech]
  read_lef [kit_view lef sg13g2_stdcell]
  foreach macro $macros { read_lef [kit_view lef $macro] }
}

# Slow corner first: reports and repair without -corner use it
proc read_timing_views {macros} {
  define_corners slow fast
  foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner [kit_view lib sg13g2_stdcell $cells]
    foreach macro $macros { read_liberty -corner $corner [kit_view lib $macro $sram] }
  }
}

# Any warning while the constraints are read stops the flow, so that a name that matches nothing is an error
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_kept
  proc ::sta::sta_warn {id message} { error "STA-$id $message" }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_kept ::sta::sta_warn
  if {$failed} { flow_error "$sdc: $message" }
}

proc load_stage {odb} {
  read_db $odb
  read_timing_views $::macros
  read_constraints $::sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source flow/lib/wire_rc.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}

# Ideal-clock setup and hold summary of the slow corner
proc report_stage_timing {name} {
  set file $::build/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $file
  report_checks -path_delay min -group_path_count 5 -corner slow >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "%s timing (slow): setup WNS %.3f ns, TNS %.3f ns" $name [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Macros inside the core, on the manufacturing grid, the site grid and the tracks, in R0 or MX, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set track [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {$x0 % $grid || $y0 % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    # Pins on the edge that the orientation turns to the logic, on a horizontal track
    set pin_edge [expr {[$inst getOrient] eq "MX" ? $y1 : $y0}]
    if {($x0 - $origin_x) % [$site getWidth] || $pin_edge % $track} {
      puts "macro $name is off the site grid or its pin edge off the tracks"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts "macro $name has orientation [$inst getOrient]"
      incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {$faults} { flow_error "$faults illegal macro placements" }
}

# Every supply pin of every instance is on a net
proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} { flow_error "$unconnected supply pins are not connected" }
}

# Parasitics of the routed layout, one SPEF for each corner
# The rules hold one nominal corner. As in sign-off, the slow corner takes 12% more capacitance and the fast one 12%
# less, set through the SPEF's capacitance unit. The constraints are read again afterwards, because port budgets
# count from the clock arrivals and a load set after a SPEF is timed wrongly until the SPEF is read again.
proc read_extracted_parasitics {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::build/$name.spef
  set file [open $::build/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 (\w+)} $text "*C_UNIT $scale \\1" scaled]} { flow_error "no C_UNIT line in $name.spef" }
    set file [open $::build/$name.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  read_saved_parasitics $name
}

# Parasitics that read_extracted_parasitics wrote, in this session or another
proc read_saved_parasitics {name} {
  foreach corner {slow fast} {
    set file $::build/$name.$corner.spef
    if {![file exists $file]} { flow_error "no parasitics in $file" }
    read_spef -corner $corner $file
  }
  read_constraints $::sdc
  foreach corner {slow fast} { read_spef -corner $corner $::build/$name.$corner.spef }
}

# Worst setup and hold slack at each corner
proc report_corners {} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -digits 3
}

# Buffer tree of a high-fanout net, built bottom-up from its loads' positions like a clock tree
# Loads are split by halves along the longer side into groups of at most eight, each group gets a buffer at its
# centre, and the buffers are grouped the same way until eight or fewer remain on the net. Fanout repair instead
# strings weak buffers along the wire, which left the core reset 0.6 ns late at the far registers (run r11).
proc split_in_groups {points {span 1e18}} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= 1 || ([llength $points] <= 8 && $width + $height <= $span)} { return [list $points] }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_in_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [split_in_groups [lrange $sorted $half end] $span]]
}

proc buffer_tree {net prefix} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y $iterm]
  }
  if {[llength $points] <= 8} { return 0 }
  set level 0
  set count 0
  while {[llength $points] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : ([llength $points] > 64 ? "sg13g2_buf_8" : "sg13g2_buf_16")}]]
    set next {}
    foreach group [split_in_groups $points] {
      set name "${prefix}_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set points $next
    incr level
  }
  foreach point $points { [lindex $point 2] connect $net }
  return $count
}
