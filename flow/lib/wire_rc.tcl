# Wire resistance and capacitance for the placement and global-route estimates
# Written from scripts/correlate_rc.py, which fits them to the nominal extraction of a routed Bangor-FB (run r10):
#   openroad -python -exit scripts/correlate_rc.py 5_2_route.odb 5_3_eco_before.spef
# The platform's figures give Metal5 half the capacitance that extraction finds, and most long nets run on Metal5,
# so repair before routing left 2.5 to 3 ns of setup on the read gather for the ECO stage, which cannot buffer over
# the macros. Resistances are in kohm/um and capacitances in pF/um. The fit gives TopMetal1, which carries 2% of
# the wire, no usable resistance, so it takes its sheet resistance at the strap width (about 0.011 ohm/um).
set_layer_rc -layer Metal2 -resistance 4.21E-04 -capacitance 1.562E-04
set_layer_rc -layer Metal3 -resistance 4.39E-04 -capacitance 2.465E-04
set_layer_rc -layer Metal4 -resistance 4.32E-04 -capacitance 1.869E-04
set_layer_rc -layer Metal5 -resistance 4.19E-04 -capacitance 1.834E-04
set_layer_rc -layer TopMetal1 -resistance 1.1E-05 -capacitance 3.62E-05
set_wire_rc -signal -resistance 4.3E-04 -capacitance 1.95E-04
set_wire_rc -clock -resistance 4.3E-04 -capacitance 1.95E-04
