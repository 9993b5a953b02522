set_layer_rc -layer M1 -resistance 1e-3 -capacitance 1e-4
set_layer_rc -layer M2 -resistance 1e-3 -capacitance 1e-4
set_layer_rc -layer M3 -resistance 1e-3 -capacitance 1e-4
set_layer_rc -layer M4 -resistance 1e-3 -capacitance 1e-4
set_layer_rc -layer M5 -resistance 1e-3 -capacitance 1e-4
set_layer_rc -layer M6 -resistance 1e-3 -capacitance 1e-4
set_layer_rc -layer M7 -resistance 1e-3 -capacitance 1e-4
set_layer_rc -via V1 -resistance 1e-3
set_layer_rc -via V2 -resistance 1e-3
set_layer_rc -via V3 -resistance 1e-3
set_layer_rc -via V4 -resistance 1e-3
set_layer_rc -via V5 -resistance 1e-3
set_layer_rc -via V6 -resistance 1e-3
