# Final database, DEF and netlist, and timing on extracted parasitics
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/$::env(FINAL_FROM).odb
set started [clock seconds]

# Extraction drops the router's patches, so the layout files are written ahead of it
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v

# Parasitics of the final layout, and the constraints read again on them
read_extracted_parasitics 6_final

report_stage_timing 6_final
report_corners
report_clock_skew > $build/reports/6_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final.electrical.rpt
report_design_area
puts "6_final runtime [expr {[clock seconds] - $started}] s"
