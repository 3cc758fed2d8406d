# Drivers whose net has no load, neither a cell input nor an output port (sourced in OpenSTA)
# Such a net has nothing to annotate, so the parasitic checks list these drivers apart. The clock stage can leave
# buffers so (run r16).
foreach net [get_nets *] {
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    puts "unloaded driver [get_full_name $pin]"
  }
}
