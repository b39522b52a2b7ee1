# riu_slice, scan shift (100 MHz on the same tree)

set constraints [file dirname [info script]]
set clock_period 10000
set shift_mode 1
source $constraints/riu.clock.sdc

# The chains shift while scan_en is held high, which also opens every clock gate.
# Note that the timer drops the clock gates' CLK to GCLK arcs once their SE pin is constant, so registers behind
# a gate go untimed in this mode. The functional mode times them, and the flow SDC leaves scan_en free so that
# repair still fixes their shift hold.
set_case_analysis 1 [get_ports scan_en]

source $constraints/riu_slice.ports.sdc
