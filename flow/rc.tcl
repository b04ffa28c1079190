# Wire values of the kit's platform, fitted to its extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
