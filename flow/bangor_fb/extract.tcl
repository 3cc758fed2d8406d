# Parasitics of a routed database, written for a later session; the database itself is not saved
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)
read_extracted_parasitics $::env(EXTRACT_NAME)
puts "extracted $::env(EXTRACT_DB) to $build/$::env(EXTRACT_NAME).slow.spef and .fast.spef"
