# Probe (run r23): where the global-route stage's repair_design puts new cells over the macros, and on which nets.
# Repeats route.tcl's global route and repair_design on the clock-stage database, then lists every cell that is new
# after the repair and stands inside a macro's outline, with the pins of the nets it drives and is driven by.
# Usage: BUILD_DIR=... THREADS=n openroad -no_init -exit runs/r23_probes/macro_buffers.tcl
source flow/bangor_fb/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design -slew_margin 20 -cap_margin 20
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set b [$inst getBBox]
    lappend boxes [list [$inst getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
proc um {v} { return [format %.1f [expr {$v / $::dbu}]] }
set count 0
set new 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  incr new
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr count
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} { continue }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} { continue }
          set o [$other getInst]
          lassign [$o getLocation] ox oy
          lappend pins "[$o getName]/[[$other getMTerm] getName] ([um $ox], [um $oy])"
        }
        foreach bterm [$net getBTerms] { lappend pins "port [$bterm getName]" }
      }
      puts "over $name: [$inst getName] ([[$inst getMaster] getName]) at ([um $x], [um $y]); [llength $pins] pins: [lrange $pins 0 5]"
      break
    }
  }
}
puts "macro_buffers: $new new cells after repair_design, $count of them inside a macro outline"
