add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS AND STRAPS
# The TopMetal1 straps are the block's supply pins. The top reaches them from
# its TopMetal2 straps, so they run the full height of the lane.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid lane -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

# BANK
# The bank's supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
