# Bangor-FB floorplan
source flow/bangor_fb/setup.tcl

read_physical_views $macros
read_timing_views $macros
read_verilog $build/1_synth.v
link_design $top
read_constraints $sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/lib/wire_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ABC buffers
remove_buffers

# Scan flops, swapped before the grid is built
set scanned [scan_replace $scan_clocks]
puts "scan flops: $scanned"

# Cell area at placement, with a lockup latch and its tie cell at each end of every chain, and the buffers that
# repair_design adds after global placement on the reset, scan enable and broadcast nets (10 to 11% on trial runs)
set repair_growth 1.10
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach name {sg13g2_dllrq_1 sg13g2_tiehi} {
  set master [$db findMaster $name]
  set cell_area [expr {$cell_area + 2 * $scan_chains * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area [expr {$cell_area * $repair_growth}]

# Snap up to a grid counted from an origin
proc snap {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Area of the union of rectangles, each clipped to the core
proc union_area {rectangles core} {
  lassign $core cx0 cy0 cx1 cy1
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  set clipped {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xm [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ym [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach rectangle $clipped {
        lassign $rectangle x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Symbol macros by instance name: bank, macro number, row, column, orientation
# The top row holds bank 0 macros 0 to 3 with pins south, the middle row bank 1 macros 0 to 3 mirrored with pins
# north, so both face channel A. The bottom row holds pairs 4 and 5 side by side with pins south on channel B.
set placement {
  0 0 top 0 R0    0 1 top 1 R0    0 2 top 2 R0    0 3 top 3 R0
  1 0 middle 0 MX 1 1 middle 1 MX 1 2 middle 2 MX 1 3 middle 3 MX
  0 4 bottom 0 R0 1 4 bottom 1 R0 0 5 bottom 2 R0 1 5 bottom 3 R0
}
set symbol_macros {}
set pilot_macro ""
set tone_macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_symbol_port_b([01])_m([0-5])[./].*u_macro$} $name -> bank number]} {
    dict set symbol_macros $bank,$number $inst
  } elseif {[regexp {^u_pilot_port[./].*u_macro$} $name]} {
    set pilot_macro $inst
  } elseif {[regexp {^u_tone_port[./].*u_macro$} $name]} {
    set tone_macro $inst
  } else {
    flow_error "unexpected macro $name"
  }
}
if {[dict size $symbol_macros] != 12 || $pilot_macro eq "" || $tone_macro eq ""} {
  flow_error "expected 12 symbol macros and the pilot and tone macros, found [dict size $symbol_macros] symbol macros"
}

# Sizes
set site_width 0.48
set row_height 3.78
set halo 10.0
set symbol_master [[dict get $symbol_macros 0,0] getMaster]
set symbol_width [expr {[$symbol_master getWidth] / double($dbu)}]
set symbol_height [expr {[$symbol_master getHeight] / double($dbu)}]
set pilot_width [expr {[[$pilot_macro getMaster] getWidth] / double($dbu)}]
set pilot_height [expr {[[$pilot_macro getMaster] getHeight] / double($dbu)}]
set tone_width [expr {[[$tone_macro getMaster] getWidth] / double($dbu)}]
set tone_height [expr {[[$tone_macro getMaster] getHeight] / double($dbu)}]

# Vertical plan
# Two rows of sites on the north and south edges hold the TopMetal1 supply bars. Channel A lies between the top and
# middle rows, channel B between the bottom row and the south edge, and the middle and bottom rows sit back to back.
set core_y0 [expr {2 * $row_height}]
set channel_b 70.0
set channel_a 80.0
set back_gap $halo
set row_y(bottom) [snap [expr {$core_y0 + $channel_b}] $core_y0 $row_height]
set row_y(middle) [snap [expr {$row_y(bottom) + $symbol_height + $back_gap}] $core_y0 $row_height]
# The middle row is mirrored, so its pins lie on its top edge. The macro is 626.7 um tall, which is no multiple of the
# 0.42 um track pitch, so on a row boundary those pins sit 0.06 um off the horizontal tracks, and the detailed router
# left its last spacing faults at them (run r10). The row is lowered until its pin edge is on a track.
set track_pitch 0.42
set pin_edge [expr {$row_y(middle) + $symbol_height}]
set row_y(middle) [expr {$row_y(middle) - ($pin_edge - floor($pin_edge / $track_pitch + 1e-6) * $track_pitch)}]
set row_y(top) [snap [expr {$row_y(middle) + $symbol_height + $channel_a}] $core_y0 $row_height]
set core_y1 [snap [expr {$row_y(top) + $symbol_height}] $core_y0 $row_height]
set die_height [expr {$core_y1 + 2 * $row_height}]

# Horizontal plan
# The west strip holds the input stage, bookkeeping and write side. Macros in a row stand one halo apart.
set core_x0 [expr {10 * $site_width}]
set west_strip 90.0
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [snap [expr {$core_x0 + $west_strip + $halo + $column * ($symbol_width + $halo)}] $core_x0 $site_width]
}
set array_x1 [expr {$column_x(3) + $symbol_width}]

# Keep-outs: every macro with its halo
proc keepouts {core_x1} {
  global column_x row_y symbol_width symbol_height halo placement pilot_width pilot_height tone_width tone_height
  global core_y1 core_x0 core_y0 site_width row_height
  set rectangles {}
  foreach {bank number row column orientation} $placement {
    set x $column_x($column)
    set y $row_y($row)
    lappend rectangles [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $symbol_width + $halo}] [expr {$y + $symbol_height + $halo}]]
  }
  lassign [east_macros $core_x1] pilot_x pilot_y tone_x tone_y
  lappend rectangles [list [expr {$pilot_x - $halo}] [expr {$pilot_y - $halo}] [expr {$pilot_x + $pilot_width + $halo}] [expr {$pilot_y + $pilot_height + $halo}]]
  lappend rectangles [list [expr {$tone_x - $halo}] [expr {$tone_y - $halo}] [expr {$tone_x + $tone_width + $halo}] [expr {$tone_y + $tone_height + $halo}]]
  set sliver [sliver $core_x1]
  if {[llength $sliver]} { lappend rectangles $sliver }
  return $rectangles
}

# A column under 40 um between the macro array and the position SRAMs is kept out. The grid needs a strap of each
# supply in every column of rows, and at a 37.8 um pitch a narrower one can miss one of them.
proc sliver {core_x1} {
  global array_x1 halo pilot_height
  lassign [east_macros $core_x1] pilot_x pilot_y tone_x tone_y
  set x0 [expr {$array_x1 + $halo}]
  set x1 [expr {$pilot_x - $halo}]
  if {$x1 - $x0 <= 0 || $x1 - $x0 >= 40.0} { return {} }
  return [list $x0 [expr {$tone_y - $halo}] $x1 [expr {$pilot_y + $pilot_height + $halo}]]
}

# The position SRAMs stand on the east edge in the north, pins south towards the pilot and output logic, with a
# band of logic under each. At the narrowest outline their halos meet the macro array's.
proc east_macros {core_x1} {
  global pilot_width pilot_height tone_height core_x0 core_y0 core_y1 site_width row_height halo
  set pin_band 120.0
  set x [expr {$core_x0 + floor(($core_x1 - $pilot_width - $core_x0) / $site_width) * $site_width}]
  set pilot_y [expr {$core_y0 + floor(($core_y1 - $pilot_height - $core_y0) / $row_height) * $row_height}]
  set tone_y [expr {$core_y0 + floor(($pilot_y - 2 * $halo - $pin_band - $tone_height - $core_y0) / $row_height) * $row_height}]
  return [list $x $pilot_y $x $tone_y]
}

# Outline
# The die width was fixed at the RTL freeze, where the frozen RTL's cells filled 52% of the free area. It is kept
# as it is, and the utilization below is only reported.
set frozen_die_width 3596.64
set east_strip_min [expr {2 * $halo + $pilot_width}]

proc free_area_at {core_x1} {
  global core_x0 core_y0 core_y1
  set blocked [union_area [keepouts $core_x1] [list $core_x0 $core_y0 $core_x1 $core_y1]]
  return [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
}
set core_x1 [expr {$frozen_die_width - 10 * $site_width}]
if {$core_x1 - $array_x1 < $east_strip_min} { flow_error "the frozen outline leaves no room for the east strip" }
set die_width [expr {$core_x1 + 10 * $site_width}]
set free_area [free_area_at $core_x1]
puts [format "outline %.2f x %.2f um, cell area %.0f um2, free area %.0f um2, utilization %.1f%%, east strip %.1f um" \
  $die_width $die_height $cell_area $free_area [expr {100 * $cell_area / $free_area}] [expr {$core_x1 - $array_x1}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
proc place_with_halo {inst x y orientation} {
  global halo dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  odb::dbBlockage_create [$inst getBlock] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach {bank number row column orientation} $placement {
  place_with_halo [dict get $symbol_macros $bank,$number] $column_x($column) $row_y($row) $orientation
}
lassign [east_macros $core_x1] pilot_x pilot_y tone_x tone_y
place_with_halo $pilot_macro $pilot_x $pilot_y R0
place_with_halo $tone_macro $tone_x $tone_y R0
set sliver [sliver $core_x1]
if {[llength $sliver]} {
  lassign $sliver x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

check_macros

# Channel mouths
# Soft blockages keep the placer from packing the ends of the channels, where every west-east net enters them.
set mouth 20.0
foreach {y0 y1} [list $core_y0 [expr {$row_y(bottom) - $halo}] [expr {$row_y(middle) + $symbol_height + $halo}] [expr {$row_y(top) - $halo}]] {
  foreach x0 [list [expr {$column_x(0) - $halo - $mouth}] [expr {$array_x1 + $halo}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round(($x0 + $mouth) * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}

# Rows under macros and keep-outs
cut_rows

# Pins
# Cell input on the west edge at mid height, carrier output on the east edge below the position SRAMs. Metal3 pins
# stand on vertical edges and Metal2 pins on horizontal ones.
proc place_pin_row {names layer edge start step} {
  global die_width dbu
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $offset] -pin_size {0.8 0.2} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $die_width $offset] -pin_size {0.8 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $offset 0] -pin_size {0.2 0.8} -force_to_die_boundary }
    }
    incr index
  }
}
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

set pin_step 4.2
set names [port_names cell_in_*]
place_pin_row $names Metal3 west [expr {$die_height / 2 - [llength $names] * $pin_step / 2}] $pin_step
set names [port_names carrier_out_*]
place_pin_row $names Metal3 east [expr {$tone_y / 2 - [llength $names] * $pin_step / 2}] $pin_step

# Core clock and reset, TAP and scan enable in the south middle
set names {core_clk core_rst_n scan_en tap_tck tap_trst_n tap_tms tap_tdi tap_tdo tap_tdo_en}
set middle_x0 [expr {($column_x(0) + $array_x1) / 2 - [llength $names] * 4.8 / 2}]
set middle_x1 [expr {$middle_x0 + [llength $names] * 4.8}]
place_pin_row $names Metal2 south $middle_x0 4.8

# Register ring at the south end of the east strip
set names [concat {ring_clk ring_rst_n ring_in_valid} [port_names ring_in_data*] {ring_out_valid} [port_names ring_out_data*]]
set ring_x0 [expr {$array_x1 + $halo + 10.0}]
set ring_x1 [expr {$ring_x0 + [llength $names] * 2.4}]
place_pin_row $names Metal2 south $ring_x0 2.4

# Scan pairs under the flops of their chains
# The scan stage cuts the chains as columns of flops that leave the south edge and come back to it, so that each
# pair stands under its column. Run r11 placed 57% of the scan flops in the east strip and 14% in the west strip,
# which gives nine pairs east of the ring ports, two under the west strip and five under the macro array, numbered
# west to east. A pair that would meet the middle pins moves east of them.
set stretches [list 2 $core_x0 [expr {$column_x(0) - $halo}] 5 $column_x(0) $array_x1 9 [expr {$ring_x1 + 4.8}] [expr {$core_x1 - 4.8}]]
set chain 0
foreach {pairs x0 x1} $stretches {
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$x0 + ($pair + 0.5) * ($x1 - $x0) / $pairs}]
    if {$x + 7.2 > $middle_x0 && $x - 7.2 < $middle_x1} { set x [expr {$middle_x1 + 7.2}] }
    place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] Metal2 south [expr {$x - 2.4}] 4.8
    incr chain
  }
}
if {$chain != $scan_chains} { flow_error "$chain scan pairs placed for $scan_chains chains" }

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { flow_error "port [$bterm getName] has no pin" }
}

save_stage 2_1_floorplan
