# Global route of a saved database, to judge a placement before the stages that follow
# PROBE_DB names the database, PROBE_OUT the folder, ADJUSTMENTS the reductions of Metal2, Metal3 and above, and
# PROBE_ROUNDS the extra rounds against overflow.
source flow/bangor_fb/setup.tcl
load_stage $::env(PROBE_DB)

lassign $::env(ADJUSTMENTS) metal2 metal3 above
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 $metal2
set_global_routing_layer_adjustment Metal3 $metal3
set_global_routing_layer_adjustment Metal4-TopMetal1 $above

set out $::env(PROBE_OUT)
file mkdir $out
global_route -congestion_iterations $::env(PROBE_ROUNDS) -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns
report_tns
