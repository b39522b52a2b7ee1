source $::env(RIU_COMMON)/guards.tcl
riu_check_macros
