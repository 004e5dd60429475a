# Layer values fitted by scripts/rc_correlation.tcl to run first-pass, read
# by that script as the calibrated case. The flow keeps the platform's
# values (runs/rc-correlation.rst, Decision).
# GLOBAL ROUTE LAYERS
# Fitted to the extraction of run first-pass against the global route's own
# layer lengths, so each value also carries its layer's share of vias and
# pin access. M2 capacitance is low because global routing puts twice the
# length on M2 that is routed there.
set_layer_rc -layer M2 -resistance 6.3282E-02 -capacitance 1.1930E-01
set_layer_rc -layer M3 -resistance 4.3347E-02 -capacitance 1.6730E-01
set_layer_rc -layer M4 -resistance 3.0217E-02 -capacitance 2.0170E-01
set_layer_rc -layer M5 -resistance 2.0783E-02 -capacitance 1.6090E-01
set_layer_rc -layer M6 -resistance 1.4896E-02 -capacitance 1.6120E-01
set_layer_rc -layer M7 -resistance 1.4141E-02 -capacitance 1.9230E-01

# PLACEMENT AND TREE ESTIMATES
# Extracted totals over routed length. The global route's estimate ignores
# these, and flow/cts_prepare.tcl sets the clock to M5 again for the tree.
set_wire_rc -signal -resistance 5.727E-02 -capacitance 1.685E-01
set_wire_rc -clock -resistance 4.810E-02 -capacitance 1.577E-01
