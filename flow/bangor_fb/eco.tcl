# Antenna diodes and timing repair on the routed database, with extracted parasitics
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
set started [clock seconds]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# Parasitics of the routed layout, extracted by extract.tcl in a session of its own
# Extraction drops the router's patches from the wires it reads, and the detailed route below then stopped on the
# diagonal segments left behind (DRT-1010, run r10).
read_saved_parasitics 5_3_eco_before

report_stage_timing 5_3_eco_before
report_corners

# Cells before repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Antenna diodes, judged on the routed wires
# Diodes only: jumper insertion rewrites the wires of routed nets that no cell change marks, and left diagonal
# segments that stopped the detailed router (DRT-1010, run r10).
remove_fillers
repair_antennas -ratio_margin 10 -diode_only

# Slew, capacitance and timing repair on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move
# Legalizing around the new cells also moved their neighbours, and each moved cell's nets had to be routed again:
# 3,372 nets in run r12, whose detailed route then took over an hour.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net on a new, resized or moved cell are removed, so the router joins them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_3_eco.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
detailed_route -output_drc $build/reports/5_3_eco.drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_3_eco.antenna.rpt
global_connect
check_supply_pins
puts "5_3_eco runtime [expr {[clock seconds] - $started}] s"
save_stage 5_3_eco
