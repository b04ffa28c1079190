source [file join [file dirname [info script]] corners.tcl]
read_db $::env(IN_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# The built tree replaces the stand-in source latencies, and the pin budgets
# take their reference register from the three corners together.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT_SDC)
