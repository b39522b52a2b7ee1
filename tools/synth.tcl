# gatesyn script for one level; make passes the settings in SYNTH_* variables

set_thread_count $env(SYNTH_THREADS)

# libraries
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

# Every register of the RTL stays, under its own name and polarity, so that
# sign-off's RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top $env(SYNTH_TOP)]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_STAGES)

# netlist and reports
set reports $env(SYNTH_REPORTS)
write_netlist $env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
