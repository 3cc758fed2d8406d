# Read-back of the hand-off abstract and timing models, as a chip would use them
# The block is instantiated in a generated top, linked against its LEF and Liberty views, and its ports are timed
# through each model. Every fault is printed as "readback: FAIL ..." and the session exits with an error.
set handoff $::env(HANDOFF_DIR)
set top bangor_fb
set faults 0

proc fault {message} {
  puts "readback: FAIL $message"
  incr ::faults
}

# Views
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $handoff/$top.lef
define_corners slow typ fast
foreach corner {slow typ fast} { read_liberty -corner $corner $handoff/${top}_$corner.lib }
read_verilog $::env(WRAPPER)
link_design ${top}_chip

# Abstract
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  fault "no macro $top in $handoff/$top.lef"
  exit 1
}
if {![$master isBlock]} { fault "$top is of class [$master getType], not BLOCK" }
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback: abstract %.2f x %.2f um, %d pins" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength [$master getMTerms]]]

# Supply pads: five per rail on each of the north and south edges, on TopMetal1
foreach rail {VDD VSS} use {POWER GROUND} {
  set mterm [$master findMTerm $rail]
  if {$mterm eq "NULL"} {
    fault "no supply pin $rail"
    continue
  }
  if {[$mterm getSigType] ne $use} { fault "$rail is [$mterm getSigType], not $use" }
  set count {north 0 south 0}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge [expr {[$box yMax] > $height / 2 ? "north" : "south"}]
      set gap [expr {$edge eq "north" ? $height - [$box yMax] : [$box yMin]}]
      if {$layer ne "TopMetal1" || $gap > 2 * $dbu} {
        fault "$rail pad on $layer at y [expr {[$box yMin] / double($dbu)}] is not a TopMetal1 pad on an edge"
        continue
      }
      dict incr count $edge
    }
  }
  puts "readback: $rail pads, north [dict get $count north], south [dict get $count south]"
  if {[dict get $count north] != 5 || [dict get $count south] != 5} { fault "$rail has $count pads, planned 5 on each edge" }
}

# Obstructions: the whole outline on every routing layer of the block, and none on TopMetal2
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height - $dbu} {
    lappend blocked $layer
  }
  if {$layer eq "TopMetal2"} { fault "an obstruction on TopMetal2, which belongs to the chip grid" }
}
set blocked [lsort -unique $blocked]
puts "readback: obstructions over the outline on [join $blocked {, }]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $blocked} { fault "no obstruction over the outline on $layer" }
}

# Pins against each timing model
foreach corner {slow typ fast} {
  set library [sta::find_liberty ${top}_$corner]
  if {$library eq "NULL"} {
    fault "no library ${top}_$corner in $handoff/${top}_$corner.lib"
    continue
  }
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL"} {
    fault "no cell $top in ${top}_$corner"
    continue
  }
  set ports {}
  foreach pin [get_lib_pins -quiet ${top}_$corner/$top/*] {
    dict set ports [get_property $pin name] [get_property $pin direction]
  }
  # Bus ports are listed with their bits, and only the bits have pins
  foreach name [dict keys $ports] {
    if {[dict exists $ports "$name\[0\]"]} { dict unset ports $name }
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal
    set name [$mterm getName]
    if {![dict exists $ports $name]} {
      fault "pin $name of the abstract is not in ${top}_$corner"
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} {
      fault "pin $name is $direction in the abstract and [dict get $ports $name] in ${top}_$corner"
    }
  }
  foreach name [dict keys $ports] {
    if {[$master findMTerm $name] eq "NULL"} { fault "port $name of ${top}_$corner is not in the abstract" }
  }
  puts "readback: ${top}_$corner has [dict size $ports] ports, the abstract $signal signal pins"
}

# Arcs through each model
# One path from or to a port of every interface must exist at every corner, with the clocks on the top's ports.
create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tap_tck -period 100.0 [get_ports tap_tck]
set_clock_groups -asynchronous -group core_clk -group ring_clk -group tap_tck
foreach {port clock} {cell_in_valid core_clk carrier_out_ready core_clk ring_in_valid ring_clk tap_tms tap_tck scan_in[0] core_clk} {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} {cell_in_ready core_clk carrier_out_valid core_clk ring_out_valid ring_clk tap_tdo tap_tck} {
  set_output_delay 0 -clock $clock [get_ports $port]
}
foreach corner {slow typ fast} {
  foreach port {cell_in_valid carrier_out_ready ring_in_valid tap_tms cell_in_ready carrier_out_valid ring_out_valid tap_tdo} {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -scenes $corner]
      if {![llength $paths]} { fault "no $delay path $side $port through ${top}_$corner" }
    }
  }
}
puts "readback: paths from and to every interface found in the slow, typ and fast models"

if {$faults} {
  puts "readback: FAIL, $faults faults in the abstract and timing models"
  exit 1
}
puts "readback: PASS, abstract and timing models"
