source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Bond pads and pad-ring spacers have no pins to connect, so they are left
# out as in the flow's netlist.
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master getType] in {COVER PAD_SPACER} ? [$master getName] : [continue]}
}]]
puts "left out: $physical"

write_verilog -remove_cells $physical $::env(OUT_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT_PG_NETLIST)
