# wire parasitics; clock nets are estimated on M5, where the tree is routed
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9, which carry only the top's grid, no resistance,
# and the drop analysis stops on that. Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
