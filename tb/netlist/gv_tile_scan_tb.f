tb/netlist/gv_scan_pkg.sv
tb/netlist/gv_tile_scan_tb.sv
