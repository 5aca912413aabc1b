# Arrays become registers here, before synthesis proper. Its memory passes merged neighbouring
# entries into wider words (four 256-bit map entries into two 512-bit ones) and dropped constant bit
# columns, so the netlist's register names stopped matching the RTL's.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
