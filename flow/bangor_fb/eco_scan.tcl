# Scan enable tree built again on the routed database, ahead of ECO round 1
# The clock stage's gate copies join the scan enable net of the gate that they copy, and the repair before routing
# then buffers those nets across the die: in run r23 the tree came to 164.5 mm of routed wire on 777 nets, 30.5 mm
# of it on the nets of 48 fanout buffers, where the scan stage had built it with 103 mm of half perimeter on 712
# nets. The tree is built again here from the sinks' positions, gate copies included, and its buffers are legalized
# with every other cell fixed. Its nets take new names, so that round 1 reads no parasitics of the old tree's nets
# for them, and round 1 takes its buffers as new cells and routes their nets with its own. The tree's sizing holds
# slew to a limit of its own, which stays in this session.
source flow/bangor_fb/setup.tcl
source flow/bangor_fb/scan_enable.tcl
set ::clock_tree_built 1
load_stage $build/5_2_clock.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

remove_fillers
set buffers [build_scan_enable_tree scan_enable_eco $build/reports/5_3_eco_scan.enable_limits.rpt]
set names [lmap inst $buffers { $inst getName }]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $names} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach inst $buffers { dict set wanted [$inst getName] [$inst getLocation] }
detailed_placement -max_displacement {1500 750}
foreach inst $locked { $inst setPlacementStatus PLACED }
set far 0
dict for {inst_name location} $wanted {
  lassign $location x0 y0
  lassign [[$block findInst $inst_name] getLocation] x y
  if {abs($x - $x0) + abs($y - $y0) > 50 * [$block getDbUnitsPerMicron]} { incr far }
}
puts "scan enable tree: [llength $buffers] buffers legalized, $far of them moved more than 50 um"

set file [open $build/5_3_eco_scan.cells w]
puts $file [join $names "\n"]
close $file
save_stage 5_3_eco_scan
