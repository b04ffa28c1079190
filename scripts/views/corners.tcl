# TECHNOLOGY AND CELLS
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
foreach lef $::env(LEF_MACROS) {
  read_lef $lef
}

# SLOW, TYPICAL AND FAST CORNERS
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)
