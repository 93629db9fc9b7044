# Wire parasitics for the flow's estimates, per corner

# The platform's figures put Metal5 at half the capacitance that extraction
# gives on this block and the vias at a tenth of their resistance, and use one
# set for both corners. The routed block then missed setup by 2.25 ns and had
# nets at 9 ns of slew that the estimates had passed (runs/006). These figures
# are fitted to the extraction of that routed block with the kit's rules, so
# the slow corner takes 1.12 times the capacitance and the fast one 0.88, as
# the sign-off extraction does. Units are kilohms and picofarads per micron.
set layer_capacitance {Metal1 1.60e-4 Metal2 1.60e-4 Metal3 1.58e-4 Metal4 1.82e-4 Metal5 1.87e-4}
set layer_resistance {Metal1 0.60e-3 Metal2 0.44e-3 Metal3 0.44e-3 Metal4 0.44e-3 Metal5 0.44e-3}
set via_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}

# Placement estimates have no vias, so their resistance carries the vias of
# an average long net, about one every 14 um.
set wire_capacitance 1.71e-4
set wire_resistance 1.1e-3

foreach {corner scale} {slow 1.12 fast 0.88} {
    dict for {layer capacitance} $layer_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_resistance $layer] \
            -capacitance [expr {$capacitance * $scale}]
    }
    dict for {via resistance} $via_resistance {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
    set_wire_rc -corner $corner -clock -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
}
