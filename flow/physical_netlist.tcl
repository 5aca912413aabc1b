read_db $::env(NETLIST_DB)

# every cell, fill, decap and taps included, with its supply pins, for the SoC's physical checks
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
