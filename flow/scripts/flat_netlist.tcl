# Top netlist for the flat setup swaps

read_db $::env(OUT_DIR)/$::env(FINISH_IN).odb
write_verilog -remove_cells {TAPCELL*} $::env(OUT_DIR)/setup_swap.v
