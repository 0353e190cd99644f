read_db $::env(SCAN_DB)

# Tap, filler and decap cells have no logic and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
