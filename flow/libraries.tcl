# TECHNOLOGY AND CELLS
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
foreach lef $::env(LEF_MACROS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
