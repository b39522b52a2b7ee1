# riu_slice port budgets, one set for all four placements

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every slice port meets a register just inside the slice, and the spine registers its own end. Rebudgeted once
# from flat timing (runs/flat_timing.rst): inputs leave the slice 350 ps and the top 900 ps, since the east
# slices' in_page had only 36 ps over the first cut of 850; outputs keep 850 ps for the top.
set input_budget [expr {$shift_mode ? $clock_period / 2 : 900}]
set output_budget [expr {$shift_mode ? $clock_period / 2 : 850}]

# Output hold: a slice output must not change until this long after the slice's register mean. The merge
# FIFO's entries capture the flits and the spine's registers the rest. In flat timing of 4f7030c at SS, the
# latest FIFO entry asked for slice0's flit_data[47] to hold 70 ps after the mean, against the 35 ps of this
# budget, because the spine's balance let clock groups overshoot their aim. It now keeps every group within
# 5 ps of its aim. In the flat timing of release 1.6 the least margin on this budget is +50.8 ps (u_slice3
# dir_entry[18] at SS, runs/check_targets.txt).
set flit_hold -35
set output_hold -35

# Reset pipeline and slice number
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id[*]}]

# Item stream from the ingress
set_input_delay {*}$outside -max $input_budget [get_ports {in_valid in_kind[*] in_page[*] in_entry[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_kind[*] in_page[*] in_entry[*]}]

# Directory sweep and accesses
set_output_delay {*}$outside -max $output_budget [get_ports {sweep_done dir_valid dir_entry[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {sweep_done dir_valid dir_entry[*]}]

# Counter reads
set_input_delay {*}$outside -max $input_budget [get_ports {rb_req rb_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rb_req rb_addr[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {rb_ack rb_rdata[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {rb_ack rb_rdata[*]}]

# Flits to the merge FIFO and their credits
set_output_delay {*}$outside -max $output_budget [get_ports {flit_valid flit_data[*] flit_last flit_done}]
set_output_delay {*}$outside -min $flit_hold [get_ports {flit_valid flit_data[*] flit_last flit_done}]
set_input_delay {*}$outside -max $input_budget [get_ports flit_credit]
set_input_delay {*}$outside -min 0 [get_ports flit_credit]

# Scan
# The top gives its own scan ports half the period and needs up to 275 ps more to reach the far slices from the
# leg's south edge, in both modes, so the slice's chain ends keep only what is left after that.
set scan_budget [expr {$clock_period / 2 + 325}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {scan_out[*]}]
