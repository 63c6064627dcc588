0,/active <= 1'b1;/{//d}
