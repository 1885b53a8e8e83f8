# The fast corner's capacitance given as the slow corner's, 21% low.
set_layer_rc -layer Metal1 -resistance 6.88600e-04 -capacitance 9.25692e-05
set_layer_rc -layer Metal2 -resistance 4.39018e-04 -capacitance 1.13512e-04
set_layer_rc -layer Metal3 -resistance 4.43497e-04 -capacitance 1.34296e-04
set_layer_rc -layer Metal4 -resistance 4.31863e-04 -capacitance 1.07024e-04
set_layer_rc -layer Metal5 -resistance 4.40478e-04 -capacitance 1.03905e-04
set_layer_rc -layer TopMetal1 -resistance 1.11556e-05 -capacitance 9.88089e-05
set_layer_rc -via Via1 -resistance 2.01005e-02
set_layer_rc -via Via2 -resistance 2.00271e-02
set_layer_rc -via Via3 -resistance 2.00790e-02
set_layer_rc -via Via4 -resistance 2.00683e-02
set_layer_rc -via TopVia1 -resistance 4.00000e-03
set_wire_rc -signal -resistance 3.72570e-03 -capacitance 1.17718e-04
set_wire_rc -clock -resistance 3.60490e-03 -capacitance 1.11879e-04
