# wire parasitics; clock nets are estimated on M5, where the tree is routed
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
