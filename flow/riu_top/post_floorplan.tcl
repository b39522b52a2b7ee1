source $::env(RIU_SCRIPTS)/scan_swap.tcl
