tb/netlist/gv_known_check.sv
tb/netlist/gv_data_check.sv
tb/netlist/gv_tile_reset_tb.sv
