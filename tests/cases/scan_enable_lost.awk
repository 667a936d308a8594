# the 5000th scan register of the netlist has its scan enable tied low, so it captures in shift
/^ sg13g2_sdf/ { registers++ }
registers == 5000 && /\.SCE\(/ && !done { sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)"); done = 1 }
{ print }
