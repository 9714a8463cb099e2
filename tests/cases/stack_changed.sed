s/^set_layer_rc -layer M7 -resistance 1.25311E-02/set_layer_rc -layer M7 -resistance 1.00000E-02/
/^VIA VIA67 Default$/,/^END VIA67$/s/^ RECT -0.016 -0.027 0.016 0.027 ;$/ RECT -0.016 -0.040 0.016 0.040 ;/
