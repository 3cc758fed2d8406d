# Probe: runs the no-wire check of flow/bangor_fb/eco.tcl, cut from that file, on the database named by PDB
source flow/bangor_fb/setup.tcl
read_db $::env(PDB)
set block [ord::get_db_block]
set file [open flow/bangor_fb/eco.tcl]; set text [read $file]; close $file
set start [string first "set unrouted \{\}" $text]
set end [string first "\n" $text [string first "if \{\[llength \$unrouted\]\}" $text $start]]
set code [string range $text $start $end]
puts "CHECK CODE:\n$code"
eval $code
puts "CHECK PASSED"
