# Bangor-FB settings common to every stage

set top bangor_fb
set build $::env(BUILD_DIR)
set sdc constraints/flow.sdc
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

source flow/lib/flow.tcl
source flow/lib/clocks.tcl
source flow/lib/scan.tcl

set_thread_count $::env(THREADS)
file mkdir $build/reports

# Flops of these clocks are scanned; the TAP clock's are not, since they hold the SCAN instruction
set scan_clocks {core_clk ring_clk}
set scan_chains 16
