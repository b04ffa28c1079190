# PAD ROWS
# The pad row stands 140 um inside the die edge: 70 um of seal ring and a 70 um
# bond pad outside the 180 um I/O cells.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset 140

# PAD ORDER
# Rows run west to east on the north and south sides and south to north on the
# east and west sides. Every interface is one group of pads, with the core
# supply pair as near the middle of the side as the groups allow.
proc pads {prefix first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names u_pad_$prefix$bit
  }
  return $names
}

set west [concat u_pad_fea_clk u_pad_fea_frame [pads fea_data 0 11] \
  u_pad_vdd_w u_pad_vss_w u_pad_iovdd_w u_pad_iovss_w]
set south [concat u_pad_feb_clk u_pad_feb_frame [pads feb_data 0 11] \
  u_pad_vdd_s u_pad_vss_s u_pad_iovdd_s u_pad_iovss_s]
set east [concat u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_status \
  u_pad_iovdd_e u_pad_iovss_e u_pad_vdd_e u_pad_vss_e \
  u_pad_hin_clk u_pad_hin_valid [pads hin_data 0 7]]
set north [concat u_pad_tx_gate u_pad_tr_switch u_pad_iovdd_n u_pad_iovss_n \
  u_pad_sync u_pad_vdd_n u_pad_vss_n u_pad_clk \
  u_pad_hout_clk u_pad_hout_valid [pads hout_data 0 7]]

place_pads -row IO_WEST $west
place_pads -row IO_SOUTH $south
place_pads -row IO_EAST $east
place_pads -row IO_NORTH $north
place_corners sg13g2_Corner

# FILLERS AND BOND PADS
# Fillers also stand between neighbouring supply pads, which break the kit's
# rules where they abut.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# SUPPLY RAILS
# The supply pads' pins join the core nets before the rails are joined by
# abutment. Otherwise abutment puts the ring on nets of its own, which the core
# ring never reaches.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
