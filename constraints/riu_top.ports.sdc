# riu_top port budgets and the asynchronous reset

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Budgets by interface (ps). In scan shift every port gets half the period.
set budget [dict create write 500 fence 550 ack 450 register 650 flit 450 completion 600 scan [expr {$clock_period / 2}]]
if {$shift_mode} {
    set budget [dict map {interface value} $budget {expr {$clock_period / 2}}]
}

# Write-observation streams
set_input_delay {*}$outside -max [dict get $budget write] [get_ports {wr0_valid wr0_data[*] wr1_valid wr1_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wr0_valid wr0_data[*] wr1_valid wr1_data[*]}]
set_output_delay {*}$outside -max [dict get $budget write] [get_ports {wr0_ready wr1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {wr0_ready wr1_ready}]

# Release fences
set_input_delay {*}$outside -max [dict get $budget fence] [get_ports {fence_valid fence_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fence_valid fence_data[*]}]
set_output_delay {*}$outside -max [dict get $budget fence] [get_ports fence_ready]
set_output_delay {*}$outside -min 0 [get_ports fence_ready]

# Invalidation flits and their credits
set_output_delay {*}$outside -max [dict get $budget flit] [get_ports {flit_valid flit_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {flit_valid flit_data[*]}]
set_input_delay {*}$outside -max [dict get $budget flit] [get_ports flit_credit]
set_input_delay {*}$outside -min 0 [get_ports flit_credit]

# Acknowledgments
set_input_delay {*}$outside -max [dict get $budget ack] [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$outside -max [dict get $budget ack] [get_ports ack_ready]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]

# Fence completions
set_output_delay {*}$outside -max [dict get $budget completion] [get_ports {cmpl_valid cmpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmpl_valid cmpl_data[*]}]
set_input_delay {*}$outside -max [dict get $budget completion] [get_ports cmpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cmpl_ready]

# Register port
set_input_delay {*}$outside -max [dict get $budget register] [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max [dict get $budget register] [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan
set_input_delay {*}$outside -max [dict get $budget scan] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [dict get $budget scan] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous reset
# rst_n is asserted with no relation to core_clk and released through riu_reset_sync, so its input delay has no
# clock and only marks where the bounded path starts.
set_input_delay 0 [get_ports rst_n]
# The path to the synchronizer is bounded to half a functional cycle, which keeps the pin beside it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 625
# Hold from rst_n means nothing for an edge with no clock, and the synchronizer retimes the release.
set_false_path -hold -from [get_ports rst_n]
