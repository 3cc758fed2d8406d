# Sides, with the FFT size held at 32K
read_slang -f variant.f -D FFT_32K_CASE bangor_fb_pkg.sv bangor_clock_gate.sv clock_gate_open.sv bangor_interleaver.sv bangor_bookkeeping.sv bangor_bookkeeping_mutant.sv sides.sv --top side_original
prep -top side_original
memory_map
flatten
design -stash original
read_slang -f variant.f -D FFT_32K_CASE bangor_fb_pkg.sv bangor_clock_gate.sv clock_gate_open.sv bangor_interleaver.sv bangor_bookkeeping.sv bangor_bookkeeping_mutant.sv sides.sv --top side_mutant
prep -top side_mutant
memory_map
flatten
design -copy-from original -as side_original side_original

# Miter as an AIG from a start of zeros
miter -equiv -flatten side_original side_mutant miter
hierarchy -top miter
async2sync
opt -fast
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
setundef -zero -init
stat
write_aiger -zinit -map miter.map miter.aig
