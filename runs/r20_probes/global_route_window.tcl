# Probe: which edits inside an incremental global route give the nets of cells made outside it a guide
# Run from the checkout with BUILD_DIR at a build folder that holds 5_4_eco_shift.odb and 5_4_eco_shift.cells, and
# VARIANT antenna_move (diode repair, then each cell moved 2 sites and legalized) or recreate (each net without a
# wire made again under its own name).
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_4_eco_shift.odb
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set file [open $build/5_4_eco_shift.cells]; set shift_cells [split [string trim [read $file]] "\n"]; close $file
set variant $::env(VARIANT)
remove_fillers
if {$variant in {antenna_move antenna_recreate}} { repair_antennas -ratio_margin 10 -diode_only }
global_route -start_incremental
set nets {}
foreach inst_name $shift_cells {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
if {[string match *move $variant]} {
  foreach inst_name $shift_cells {
    set inst [$block findInst $inst_name]; lassign [$inst getLocation] x y; $inst setLocation [expr {$x + 960}] $y
  }
  detailed_placement
}
if {[string match *recreate $variant]} {
  set fresh {}
  dict for {n net} $nets {
    if {[$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    set new [odb::dbNet_create $block ${n}_r]
    foreach it $iterms { $it disconnect; $it connect $new }
    odb::dbNet_destroy $net
    $new rename $n
    dict set fresh $n $new
  }
  set nets [dict merge $nets $fresh]
}
global_route -end_incremental -allow_congestion
set noguide {}
dict for {n net} $nets {
  if {[llength [$net getGuides]] == 0} { lappend noguide $n }
}
puts "PROBE $variant: [dict size $nets] nets, [llength $noguide] without guides: [lrange $noguide 0 30]"
