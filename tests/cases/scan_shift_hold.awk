# scan enable of the thousandth scan flop tied low, so that it keeps loading D
/^ SDFH/ { flop++ }
flop == 1000 && !done && /\.SE\(/ { done = sub(/\.SE\([^)]*\)/, ".SE(1'b0)") }
{ print }
