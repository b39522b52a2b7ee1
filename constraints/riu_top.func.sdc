# riu_top, functional mode (800 MHz)

set constraints [file dirname [info script]]
set clock_period 1250
set shift_mode 0
source $constraints/riu.clock.sdc

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source $constraints/riu_top.ports.sdc
