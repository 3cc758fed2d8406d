# Probe: clone each clock gate whose registers spread wider than a span, one copy for each group of its registers
# sorted by x, placed at the group's centre. Reads $build/3_3_place_detail.odb and writes it back in place.
source flow/bangor_fb/setup.tcl
load_stage $build/3_3_place_detail.odb
set block [ord::get_db_block]
set span [expr {int($::env(CLONE_SPAN_UM) * 1000)}]
set clones 0
set gates 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups {}
  set group {}
  set start 0
  foreach sink $sinks {
    if {[llength $group] > 0 && [lindex $sink 0] - $start > $span} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} { set start [lindex $sink 0] }
    lappend group $sink
  }
  if {[llength $group] > 0} { lappend groups $group }
  if {[llength $groups] < 2} continue
  incr gates
  # The group nearest the gate keeps it
  lassign [$inst getLocation] gate_x gate_y
  set keep 0
  set best -1
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 0}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set distance [expr {abs($centre - $gate_x)}]
    if {$best < 0 || $distance < $best} { set best $distance; set keep $index }
    incr index
  }
  set index 0
  foreach group $groups {
    if {$index == $keep} { incr index; continue }
    set name "[$inst getName]_clone$index"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {GATE SCE CLK} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set n [llength $group]
    $clone setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
    $clone setPlacementStatus PLACED
    incr clones
    incr index
  }
}
puts "gate clones: $clones for $gates gates wider than $::env(CLONE_SPAN_UM) um"
global_connect
detailed_placement
check_placement
save_stage 3_3_place_detail
