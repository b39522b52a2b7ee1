# riu_slice port budgets, one set for all four placements

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every slice port meets a register just inside the slice, and the spine registers its own end. The slice keeps
# 400 ps of the functional cycle, and the spine's flop, the top's wires and its logic get the other 850 ps.
set port_budget [expr {$shift_mode ? $clock_period / 2 : 850}]

# Reset pipeline and slice number
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id[*]}]

# Item stream from the ingress
set_input_delay {*}$outside -max $port_budget [get_ports {in_valid in_kind[*] in_page[*] in_entry[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_kind[*] in_page[*] in_entry[*]}]

# Directory sweep and accesses
set_output_delay {*}$outside -max $port_budget [get_ports {sweep_done dir_valid dir_entry[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sweep_done dir_valid dir_entry[*]}]

# Counter reads
set_input_delay {*}$outside -max $port_budget [get_ports {rb_req rb_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rb_req rb_addr[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {rb_ack rb_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rb_ack rb_rdata[*]}]

# Flits to the merge FIFO and their credits
set_output_delay {*}$outside -max $port_budget [get_ports {flit_valid flit_data[*] flit_last flit_done}]
set_output_delay {*}$outside -min 0 [get_ports {flit_valid flit_data[*] flit_last flit_done}]
set_input_delay {*}$outside -max $port_budget [get_ports flit_credit]
set_input_delay {*}$outside -min 0 [get_ports flit_credit]

# Scan
# The chain ends take the slice's functional budget, tighter than the half period that the top gives its own
# scan ports, because the scan data input of a scan flop is timed in the functional mode too and the top still
# has to cross from the leg's south edge to the slice.
set scan_budget [expr {$shift_mode ? $clock_period / 2 : $port_budget}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
