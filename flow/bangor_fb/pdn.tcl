# Bangor-FB power grid
source flow/bangor_fb/setup.tcl
load_stage $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
# Each SRAM's VDD and VDDARRAY go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic grid
define_pdn_grid -name logic -voltage_domains CORE
add_pdn_stripe -grid logic -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid logic -layer Metal5 -width 1.6 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid logic -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid logic -layers {Metal1 TopMetal1}
add_pdn_connect -grid logic -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4 across the whole macro, so Metal5 stripes cross every one of them.
define_pdn_grid -name sram -macro -cells $macros -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply bars and pads
# Each edge carries a TopMetal1 bar cut into ten segments of alternating supply. The TopMetal1 straps of a segment's
# supply are drawn into it, the others stop short of it. A pad in the middle of each segment is the block's pin
# for one tap of the chip's TopMetal2 grid, five for each supply on each edge.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set core [$block getCoreArea]
set segments 10
set gap [expr {round(12.0 * $dbu)}]
set pad_width [expr {round(30.0 * $dbu)}]
# The bars keep 1.8 um from the core, since the grid's straps of the other supply end 0.63 um outside it and
# TopMetal1 needs 1.64 um of space (TM1.b, run r10).
set edges [list south [expr {round(0.8 * $dbu)}] [expr {[$core yMin] - round(2.45 * $dbu)}] VDD \
                north [expr {[$core yMax] + round(2.45 * $dbu)}] [expr {[$die yMax] - round(0.8 * $dbu)}] VSS]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set swire($net_name) [lindex [$net getSWires] 0]
  set terminal($net_name) $bterm
}

# TopMetal1 straps of each supply, by their x span
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend straps($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}

set width [expr {[$die xMax] - [$die xMin]}]
foreach {edge y0 y1 first} $edges {
  for {set segment 0} {$segment < $segments} {incr segment} {
    set net_name [expr {($segment % 2 == 0) == ($first eq "VDD") ? "VDD" : "VSS"}]
    # Segment ends and pads on a 10 nm grid; a tenth of the die width is not on the 5 nm drawing grid (run r10)
    set x0 [expr {10 * (([$die xMin] + $segment * $width / $segments + ($segment > 0 ? $gap / 2 : round(0.8 * $dbu))) / 10)}]
    set x1 [expr {10 * (([$die xMin] + ($segment + 1) * $width / $segments - ($segment < $segments - 1 ? $gap / 2 : round(0.8 * $dbu))) / 10)}]
    odb::dbSBox_create $swire($net_name) $layer $x0 $y0 $x1 $y1 STRIPE
    foreach strap $straps($net_name) {
      lassign $strap sx0 sx1 sy0 sy1
      if {$sx0 < $x0 || $sx1 > $x1} continue
      if {$edge eq "south"} {
        odb::dbSBox_create $swire($net_name) $layer $sx0 $y0 $sx1 $sy0 STRIPE
      } else {
        odb::dbSBox_create $swire($net_name) $layer $sx0 $sy1 $sx1 $y1 STRIPE
      }
    }
    set center [expr {10 * (($x0 + $x1) / 20)}]
    set pin [odb::dbBPin_create $terminal($net_name)]
    odb::dbBox_create $pin $layer [expr {$center - $pad_width / 2}] $y0 [expr {$center + $pad_width / 2}] $y1
    $pin setPlacementStatus FIRM
  }
}

# Supply checks
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $build/reports/power_grid_$net_name.rpt} message]} {
    flow_error "power grid of $net_name: $message"
  }
}
check_supply_pins

save_stage 2_2_pdn
