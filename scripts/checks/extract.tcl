# the netlist of a final database, beside the parasitics that scripts/extract_spef.tcl writes from its DEF
read_db $::env(DB)
write_verilog $::env(NETLIST)
