# drops the instance of the upper right quadrant from the top netlist
/^ *l1d_quad u_quad2 \(/ { skip = 1 }
!skip { print }
skip && /\);$/ { skip = 0 }
