# WIRE RC FOR ESTIMATES
# Fitted to the sign-off extraction of layout 1 (maximum RC, flow/correlation.tcl, runs/correlation.rst), so that
# the flow's estimates at the slow corner come near what sign-off measures.

# Layers: least-squares fit of each net's extracted R and C against its routed length on met1 to met4 and its via
# count (95,696 signal nets). li1 and met5 carry no routing here and keep the platform's figures.
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 1.822e-04 -resistance 1.657e-03
set_layer_rc -layer met2 -capacitance 1.618e-04 -resistance 1.638e-03
set_layer_rc -layer met3 -capacitance 2.264e-04 -resistance 1.606e-04
set_layer_rc -layer met4 -capacitance 2.093e-04 -resistance 1.424e-04
set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 1.781e-05

# Vias as the sign-off extraction sets them. The platform's via3 figure (0.38 ohm) is a ninth of the extraction's.
set_layer_rc -via mcon -resistance 9.3e-3
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.41e-3
set_layer_rc -via via3 -resistance 3.41e-3
set_layer_rc -via via4 -resistance 0.38e-3

# Placement estimates: each class's extracted R and C over its Steiner length, so the figures carry the router's
# detour (1.10 for signals, 1.04 for clocks) and the vias.
set_wire_rc -signal -resistance 2.412e-03 -capacitance 2.154e-04

# Clock resistance is the met3 and met4 fit times the detour, not the class average (2.147e-03). The average counts
# the met1 and met2 stubs at the sinks, and on the tree's trunk nets it put the capture latency 0.9 ns above the
# extraction's on the worst 100 endpoints.
set_wire_rc -clock -resistance 1.56e-04 -capacitance 1.975e-04
