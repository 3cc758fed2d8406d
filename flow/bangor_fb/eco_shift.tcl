# Shift-mode hold repair on the extracted layout, ahead of ECO round 2
# In shift mode core_clk and ring_clk run in phase (see clock_shift.tcl), so ring flops feeding core flops get a hold
# check that the flow's own constraints never show. ECO round 1's diodes move the core tree against the ring tree,
# and in run r17 shift-mode hold came out at -0.53 ns on the ring-to-core crossings after the ECO stage. This session
# reads the shift constraints with the extraction of 5_3_eco, repairs hold against them, and lists the cells that it
# adds, so that round 2 places and routes them with its own.
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
set sdc constraints/shift.sdc
load_stage $build/5_3_eco.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
foreach inst [$block getInsts] { set before([$inst getName]) 1 }

read_saved_parasitics 5_4_eco_before
report_corners
repair_timing -hold -hold_margin 0.1
report_corners

set added {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} { lappend added [$inst getName] }
}
set file [open $build/5_4_eco_shift.cells w]
puts -nonewline $file [join $added "\n"]
close $file
puts "shift-mode hold repair: [llength $added] cells"
save_stage 5_4_eco_shift
