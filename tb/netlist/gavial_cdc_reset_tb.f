tb/fakeram_256x64.sv
tb/netlist/gv_known_check.sv
tb/netlist/gv_data_check.sv
tb/netlist/gavial_cdc_reset_tb.sv
