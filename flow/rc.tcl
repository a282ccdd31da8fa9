# slow corner, maximum rc
# layer capacitance is fitted to global-route lengths, which run long on met1
set_layer_rc -layer li1 -resistance 9.098e-02 -capacitance 1.499e-04
set_layer_rc -layer met1 -resistance 1.665e-03 -capacitance 1.687e-04
set_layer_rc -layer met2 -resistance 1.665e-03 -capacitance 1.563e-04
set_layer_rc -layer met3 -resistance 2.322e-04 -capacitance 2.058e-04
set_layer_rc -layer met4 -resistance 2.322e-04 -capacitance 1.715e-04
set_layer_rc -layer met5 -resistance 2.416e-05 -capacitance 1.541e-04

# cuts
set_layer_rc -via mcon -resistance 9.3e-03
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

# placement estimates
# the clock values reach only the tree's upper nets, which run on met3 and
# met4; leaf nets that drive registers are estimated with the signal values
set_wire_rc -signal -h_resistance 1.216e-03 -v_resistance 1.507e-03 -h_capacitance 2.027e-04 -v_capacitance 1.952e-04
set_wire_rc -clock -h_resistance 0.300e-03 -v_resistance 0.385e-03 -h_capacitance 1.901e-04 -v_capacitance 2.018e-04

# fast corner, minimum rc
if {[info exists ::env(CORNERS)] && "fast" in $::env(CORNERS)} {
    set_layer_rc -corner fast -layer li1 -resistance 5.114e-02 -capacitance 1.499e-04
    set_layer_rc -corner fast -layer met1 -resistance 9.367e-04 -capacitance 1.421e-04
    set_layer_rc -corner fast -layer met2 -resistance 9.367e-04 -capacitance 1.289e-04
    set_layer_rc -corner fast -layer met3 -resistance 1.270e-04 -capacitance 1.727e-04
    set_layer_rc -corner fast -layer met4 -resistance 1.270e-04 -capacitance 1.490e-04
    set_layer_rc -corner fast -layer met5 -resistance 1.436e-05 -capacitance 1.541e-04
    set_wire_rc -corner fast -signal -h_resistance 0.683e-03 -v_resistance 0.847e-03 -h_capacitance 1.702e-04 -v_capacitance 1.637e-04
    set_wire_rc -corner fast -clock -h_resistance 0.165e-03 -v_resistance 0.213e-03 -h_capacitance 1.612e-04 -v_capacitance 1.732e-04
}
