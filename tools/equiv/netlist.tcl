read_db $::env(EQUIV_DB)

# Tap and fill cells hold no logic, so they stay out of the compared netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
