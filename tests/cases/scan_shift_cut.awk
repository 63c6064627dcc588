# scan input of the thousandth scan flop tied low
/^ SDFH/ { flop++ }
flop == 1000 && !done && /\.SI\(/ { done = sub(/\.SI\([^)]*\)/, ".SI(1'b0)") }
{ print }
