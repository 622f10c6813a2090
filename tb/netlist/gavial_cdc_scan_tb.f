tb/fakeram_256x64.sv
tb/netlist/gv_scan_pkg.sv
tb/netlist/gavial_cdc_scan_tb.sv
