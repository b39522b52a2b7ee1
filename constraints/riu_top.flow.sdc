# riu_top for placement, clock tree and repair

set constraints [file dirname [info script]]
set clock_period 1250
set shift_mode 0
source $constraints/riu.clock.sdc

# scan_en is left free here, so repair also sees the shift paths and fixes their hold. The sign-off modes
# hold it at 0 or 1.
source $constraints/riu_top.ports.sdc

# scan_en changes only while the chains shift at 10 ns, where the shift mode times it; the functional mode holds
# it at 0. Eight functional cycles are allowed here so that repair does not buffer it for 800 MHz.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]

# The slices' timing views ask their chain ends only for the slice's own setup and clock-to-output, but each
# slice was signed off with its chain ends given a fixed share of the period (riu_slice.ports.sdc). The views
# leave some 85 ps more on scan_in and 20 ps more on scan_out than that share, so the flow times these ports
# tighter by that much, and repair holds the paths to the far slices to the slices' budgets.
set_input_delay {*}$outside -max [expr {[dict get $budget scan] + 90}] [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {[dict get $budget scan] + 30}] [get_ports scan_out[*]]
