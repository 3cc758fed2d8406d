# Shift-mode hold repair on the extracted layout, ahead of ECO round 2
# In shift mode core_clk and ring_clk run in phase (see clock_shift.tcl), so ring flops feeding core flops get a hold
# check that the flow's own constraints never show. ECO round 1's diodes move the core tree against the ring tree,
# and in run r17 shift-mode hold came out at -0.53 ns on the ring-to-core crossings after the ECO stage. This stage
# reads the shift constraints with the extraction of 5_3_eco, repairs hold against them, and lists the cells that it
# adds, so that round 2 places and routes them with its own.
# The shift constraints time the functional D pins for hold too, against a 50 ns clock, so the repair sees no setup
# cost on them. In run r18 it put five delay cells on the path into result_i[0], which missed setup in func mode at
# the slow corner by 1.92 ns. The nets of functional paths with less than 0.5 ns of setup slack at the slow corner
# are therefore found first under the functional constraints, and kept from the repair (dont_touch) while it runs.
# The two steps run in sessions of their own (ECO_SHIFT_STEP protect, then repair): a constraint file read on top of
# another adds to it, and in run r19, where one session read the shift constraints after the functional ones, the
# functional mode's hold false paths between the two clocks stayed in force. The repair then never saw the
# ring-to-core crossings, and sign-off found them at -0.210 ns in shift mode at the slow corner.
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
set step $::env(ECO_SHIFT_STEP)
if {$step ni {protect repair}} { flow_error "ECO_SHIFT_STEP must be protect or repair, not $step" }
set protected_file $build/5_4_eco_shift.protected

if {$step eq "protect"} {
  set sdc constraints/func.sdc
  load_stage $build/5_3_eco.odb
  read_saved_parasitics 5_4_eco_before
  set protected {}
  set endpoints 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 4 -slack_max 0.5 -corner slow] {
    incr endpoints
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      dict set protected [[sta::sta_to_db_net $net] getName] 1
    }
  }
  set file [open $protected_file w]
  puts -nonewline $file [join [dict keys $protected] "\n"]
  close $file
  puts "shift-mode hold repair: [dict size $protected] nets kept from it, on $endpoints functional paths with less than 0.5 ns of setup slack"
  exit
}

set sdc constraints/shift.sdc
load_stage $build/5_3_eco.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
foreach inst [$block getInsts] { set before([$inst getName]) 1 }
read_saved_parasitics 5_4_eco_before

if {![file exists $protected_file]} { flow_error "no $protected_file: run the protect step first" }
set file [open $protected_file]
set names [split [string trim [read $file]] "\n"]
close $file
set protected {}
foreach net_name $names {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { flow_error "$protected_file names $net_name, which is not a net" }
  lappend protected $net
}
puts "shift-mode hold repair: [llength $protected] nets kept from it"
report_corners
foreach net $protected { $net setDoNotTouch 1 }
repair_timing -hold -hold_margin 0.1
foreach net $protected { $net setDoNotTouch 0 }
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
