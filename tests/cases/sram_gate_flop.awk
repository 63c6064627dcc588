# first pass: the clock net of the first array write gate
FNR == NR {
    if ($0 ~ /u_write_gate\.u_icg/) {
        in_gate = 1
    }
    if (in_gate && match($0, /\.GCLK\([^)]*\)/)) {
        net = substr($0, RSTART + 6, RLENGTH - 7)
        nextfile
    }
    next
}

# second pass: the first channel flop moves onto it
!moved && /written\[0\]_reg/ {
    flop = 1
}
flop && !moved && /\.CLK\(/ {
    sub(/\.CLK\([^)]*\)/, ".CLK(" net ")")
    moved = 1
}
{ print }
