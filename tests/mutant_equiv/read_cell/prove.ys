# Sides
read_slang -f variant.f bangor_fb_pkg.sv bangor_interleaver.sv bangor_read_path.sv bangor_read_path_mutant.sv sides.sv --top side_original
prep -top side_original
memory_map
flatten
design -stash original
read_slang -f variant.f bangor_fb_pkg.sv bangor_interleaver.sv bangor_read_path.sv bangor_read_path_mutant.sv sides.sv --top side_mutant
prep -top side_mutant
memory_map
flatten
design -copy-from original -as side_original side_original

# Miter as an AIG from a start of zeros
async2sync
miter -equiv -flatten side_original side_mutant miter
hierarchy -top miter
opt -fast
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
setundef -zero -init
stat
write_aiger -zinit -map miter.map miter.aig
