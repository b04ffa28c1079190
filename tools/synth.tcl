# LIBRARIES
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(LIB_STDCELL_SLOW)
foreach lib $::env(LIB_MACROS_SLOW) {
  read_liberty $lib
}
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
set_thread_count $::env(THREADS)

# SOURCES
set blackboxes [lsearch -all -inline -not [split $::env(SYNTH_BLACKBOX) " "] {}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# REGISTERS AND KEPT CELLS
# Registers keep their names and are never merged or complemented, because the
# sign-off register check pairs them with the RTL and the scan swap expects one
# flop per RTL bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The clock gates of the lanes and the fitter can be enabled for long stretches,
# so they are held against removal explicitly.
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# BUILD
file mkdir $::env(SYNTH_OUT)/stages
synthesize -effort medium -stages $::env(SYNTH_OUT)/stages
report_results > $::env(SYNTH_OUT)/results.txt
report_cell_usage -flat > $::env(SYNTH_OUT)/cells.txt
report_estimate > $::env(SYNTH_OUT)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_OUT)/paths.txt
write_netlist $::env(SYNTH_OUT)/synth.v
