source [file join [file dirname [info script]] cvl_lane_func.sdc]

# BANK FUNCTIONAL PORT
# During a memory test the read-add-write side holds A_MEN low, which turns
# off the bank checks on the functional address, data and write enable, so
# this mode reports the BIST port paths at the bank.
set_case_analysis 0 [get_pins -hierarchical */A_MEN]
