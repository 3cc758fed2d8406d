# Global placement
source flow/bangor_fb/setup.tcl
load_stage $build/2_2_pdn.odb

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channel B
# Left alone, the placer spreads half of the alignment buffer along channel B, which the clock tree and hold repair
# then fill to about 78%, beyond what the four macros' pins leave for routing (runs r07 and r08). A partial blockage
# over the channel during global placement keeps it for the memory ports of pairs 4 and 5 and moves the buffer into
# the east strip. It is removed again before repair, which may still use the channel.
set bottom_y ""
set array_x0 ""
set array_x1 ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_symbol_port_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$bottom_y eq "" || [$box yMin] < $bottom_y} { set bottom_y [$box yMin] }
  if {$array_x0 eq "" || [$box xMin] < $array_x0} { set array_x0 [$box xMin] }
  if {$array_x1 eq "" || [$box xMax] > $array_x1} { set array_x1 [$box xMax] }
}
set core [$block getCoreArea]
set channel_b [odb::dbBlockage_create $block $array_x0 [$core yMin] $array_x1 $bottom_y]
$channel_b setMaxDensity 45

# The cells fill 52% of the free area, so a density a little above it spreads them without emptying the channels.
# Timing-driven placement keeps none of its trial buffers, so that the placed area is the one the outline was sized for.
set options [list -density 0.60 -routability_driven -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0.0]
if {$::env(TIMING_DRIVEN)} { lappend options -timing_driven }
global_placement {*}$options
odb::dbBlockage_destroy $channel_b

# Tie cells
# Synthesis leaves one tie cell for each constant, whose net reaches every reset pin without a reset and the SRAMs'
# unused bit masks across the whole block. Its loads are grouped by 40 um squares into ties of 8 loads at most.
# repair_tie_fanout gives every load a tie of its own, which crowds the alignment buffer past legalization.
# New ties are named after their cell, since a constant net can carry a port's name (scan_out[0]), and names with
# brackets that are no bus bit lost their parasitics in the SPEF (run r10).
set square [expr {round(40.0 * $dbu)}]
set ties 0
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set master [[$driver getInst] getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  set squares {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend squares "[expr {$x / $square}],[expr {$y / $square}]" [list $x $y $iterm]
  }
  dict for {key members} $squares {
    for {set start 0} {$start < [llength $members]} {incr start 8} {
      set group [lrange $members $start [expr {$start + 7}]]
      set name "[string map {sg13g2_ {}} [$master getName]]_$ties"
      set tie [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [[$driver getMTerm] getName]] connect $output
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr ties
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "tie cells: $ties"
global_connect
detailed_placement

# Reset trees
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
  }
  if {$resets < 64} continue
  set name [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
  puts "reset tree of [$net getName]: [buffer_tree $net reset_$name] buffers"
}
detailed_placement

# Slew, capacitance and fanout repair, which buffers the scan enable and test mode nets
estimate_parasitics -placement
repair_design

# Setup repair of the long nets across the macro array and the broadcast into the SRAM pins
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning

report_stage_timing 3_1_place_global
save_stage 3_1_place_global
