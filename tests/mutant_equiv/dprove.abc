read_aiger miter.aig
strash
&get
&scorr
&put
dprove -r -m -j -F 2 -V 0 -A 8 -E 500
