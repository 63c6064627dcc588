# a reference pin that the netlist does not have
0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_reg\/CLK}]/
