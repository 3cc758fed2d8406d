# Read-back of the hand-off netlist with its parasitics and one mode's standalone constraints, in OpenSTA
# Run in sta, so that nothing of the flow or the sign-off helper is loaded. The caller treats any warning printed
# before "readback: views read" as a fault and compares the worst and total negative slacks printed after it with
# those of the session that wrote the constraints.
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
set top bangor_fb
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the kit
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {$mode eq "annotation"} { set libraries [dict filter $libraries key $::env(CORNER)] }
define_corners {*}[dict keys $libraries]
dict for {corner names} $libraries {
  lassign $names cells macros
  read_liberty -corner $corner $platform/sg13g2_stdcell_$cells.lib
  foreach size {2048x64 1024x16 512x16} { read_liberty -corner $corner $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib }
}

# Parasitics of one corner alone, every driver annotated
# With several corners loaded the annotation report does not tell which corner it counts, so each SPEF is checked in
# a session of its own.
if {$mode eq "annotation"} {
  read_verilog $handoff/$top.v
  link_design $top
  read_spef $handoff/$top.$::env(CORNER).spef
  puts "readback: views read"
  puts "readback: annotation $::env(CORNER)"
  report_parasitic_annotation -report_unannotated
  source scripts/unloaded_drivers.tcl
  exit
}

# Netlist, constraints and parasitics of every corner
# A warning from the constraints is made an error, so that a name that matches nothing stops the read.
read_verilog $handoff/$top.v
link_design $top
rename ::sta::sta_warn ::sta::sta_warn_kept
proc ::sta::sta_warn {id message} { error "STA-$id $message" }
if {[catch {read_sdc $handoff/$top.$mode.sdc} message]} {
  puts "readback: FAIL $top.$mode.sdc: $message"
  exit 1
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_kept ::sta::sta_warn
foreach corner {slow typ fast} { read_spef -corner $corner $handoff/$top.$corner.spef }
puts "readback: views read"

puts "readback: instances [llength [get_cells *]]"
foreach corner {slow typ fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "readback: slack %s %s %.4f %.4f" $corner $side $slack $total]
  }
}
