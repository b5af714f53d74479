# Layer RC within 3% of table.csv, which the check must pass
set_layer_rc -layer Metal1 -resistance 6.88600e-04 -capacitance 1.27236e-04
set_layer_rc -layer Metal2 -resistance 4.40880e-04 -capacitance 1.32133e-04
set_layer_rc -layer Metal3 -resistance 4.40880e-04 -capacitance 1.78685e-04
set_layer_rc -layer Metal4 -resistance 4.40880e-04 -capacitance 1.61299e-04
set_layer_rc -layer Metal5 -resistance 4.40880e-04 -capacitance 1.72738e-04
set_layer_rc -layer TopMetal1 -resistance 1.11556e-05 -capacitance 1.60656e-04
set_layer_rc -layer TopMetal2 -resistance 5.61001e-06 -capacitance 1.16724e-04
set_layer_rc -via Via1 -resistance 2.00000e-02
set_layer_rc -via Via2 -resistance 2.00000e-02
set_layer_rc -via Via3 -resistance 2.00000e-02
set_layer_rc -via Via4 -resistance 2.00000e-02
set_layer_rc -via TopVia1 -resistance 4.00000e-03
set_layer_rc -via TopVia2 -resistance 2.20000e-03
set_wire_rc -signal -h_resistance 4.40880e-04 -h_capacitance 1.71318e-04 -v_resistance 4.40880e-04 -v_capacitance 1.42048e-04
set_wire_rc -clock -h_resistance 4.40880e-04 -h_capacitance 1.44551e-04 -v_resistance 4.40880e-04 -v_capacitance 1.41864e-04
