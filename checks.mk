# own checks of the final database and netlist
