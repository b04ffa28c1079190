source [file join [file dirname [info script]] turkana_cvl_func.sdc]

# MACRO FUNCTIONAL PORTS
# During a memory test every functional side holds A_MEN low, which turns off
# the macro checks on the functional address, data and write enable, so this
# mode reports the BIST port paths at the macros.
set_case_analysis 0 [get_pins -hierarchical */A_MEN]
