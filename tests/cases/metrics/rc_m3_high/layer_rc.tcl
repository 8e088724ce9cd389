# Layer values for the RC correlation case
set_layer_rc -layer M2 -resistance 0.04 -capacitance 0.18
set_layer_rc -layer M3 -resistance 0.035 -capacitance 0.15
set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.19
set_layer_rc -layer M5 -resistance 0.02 -capacitance 0.17
set_layer_rc -layer M6 -resistance 0.012 -capacitance 0.18
set_layer_rc -layer M7 -resistance 0.012 -capacitance 0.15
