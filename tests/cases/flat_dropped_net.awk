# drops the parasitics of the first net from a SPEF file
/^\*D_NET/ && !dropped { skip = 1; dropped = 1 }
!skip { print }
skip && /^\*END/ { skip = 0 }
