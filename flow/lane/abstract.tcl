source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)

# The top routes over the lane on Metal5 and above only where the lane leaves
# room, so every layer in use is blocked whole over the block.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
