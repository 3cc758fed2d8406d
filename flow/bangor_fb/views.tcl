# Hand-off views from the final database, one corner (CORNER) or one mode's constraints (MODE) per session
# Each corner is written in a session of its own. With several corners loaded, a timing model takes its
# clock-to-output from the slow corner, which would hide hold misses at the chip level.
source flow/bangor_fb/setup.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

read_db $build/6_final.odb

# Standalone constraints of one mode
# The mode's SDC sources the sign-off helper and measures the mean clock arrival at the port registers. We read it
# as sign-off does, on both corners with the hand-off parasitics, and write it back out, so that every port budget
# names its reference pin and nothing else is needed to read it. The worst and total negative slacks of this session
# are kept for the read-back, which must find the same figures from the written file.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_timing_views $macros
  foreach corner {slow fast} {
    set spef $views/$top.$corner.spef
    if {![file exists $spef]} { flow_error "no parasitics in $spef; write the corner views first" }
    read_spef -corner $corner $spef
  }
  read_constraints constraints/$mode.sdc
  foreach corner {slow fast} { read_spef -corner $corner $views/$top.$corner.spef }

  set written $views/$top.$mode.sdc
  write_sdc -no_timestamp -digits 4 $written.body
  set file [open $written.body]
  set body [read $file]
  close $file
  file delete $written.body
  set file [open $written w]
  puts $file "# Bangor-FB $mode mode, written by flow/bangor_fb/views.tcl from constraints/$mode.sdc on $build/6_final.odb"
  puts $file "# Port budgets count from the clock arrival at the named reference pin, resolved on the hand-off parasitics."
  puts -nonewline $file $body
  close $file

  set file [open $views/$top.$mode.slack w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $file [format "%s %s %.4f %.4f" $corner $side $slack $total]
    }
  }
  close $file
  report_checks -path_delay max -format slack_only
  report_checks -path_delay min -format slack_only
  puts "wrote $written"
  exit
}

set corner $::env(CORNER)
define_corners $corner
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty [kit_view lib sg13g2_stdcell [dict get $cell_corners $corner]]
foreach macro $macros { read_liberty [kit_view lib $macro [dict get $sram_corners $corner]] }

# Parasitics
# The rules hold one nominal corner. As in sign-off, the slow corner takes 12% more capacitance and the fast one
# 12% less, set through the SPEF's capacitance unit.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $views/$top.$corner.nominal.spef
set file [open $views/$top.$corner.nominal.spef]
set text [read $file]
close $file
file delete $views/$top.$corner.nominal.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $views/$top.$corner.spef
if {![regsub {\*C_UNIT 1 (\w+)} $text "*C_UNIT $scale \\1" text]} { flow_error "no C_UNIT line in the SPEF" }
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

# Functional constraints without drivers
# write_timing_model counts the clock port's driving cell into every arc, so set_driving_cell is skipped while the
# constraints are read. The SPEF is read again because loads set after it are timed wrongly until then.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef $spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# Abstract and netlists, the same at every corner
# The abstract blocks Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 to the chip grid, which lands
# on the supply pads along the north and south edges.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_power.v
}
