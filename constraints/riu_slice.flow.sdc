# riu_slice for placement, clock tree and repair

set constraints [file dirname [info script]]
set clock_period 1250
set shift_mode 0
source $constraints/riu.clock.sdc

# scan_en is left free here, so repair also sees the shift paths and fixes their hold. The sign-off modes
# hold it at 0 or 1.
source $constraints/riu_slice.ports.sdc
