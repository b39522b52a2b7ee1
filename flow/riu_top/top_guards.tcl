# Constraint check of the top

# rst_n is bounded by a set_max_delay to the reset synchronizer and has no input delay, so every other
# input must have one and rst_n alone may be listed without.
proc riu_top_check_constraints {report} {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks -clock_gating > $report
  check_setup -verbose -no_input_delay > $report.inputs
  # the timer's own notes on the libraries, tagged in square brackets, are not findings
  set channel [open $report]
  set gaps [join [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^(\[|$)}] \n]
  close $channel
  set channel [open $report.inputs]
  set inputs [lrange [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^(\[|$)}] 1 end]
  close $channel
  file delete $report.inputs
  foreach port $inputs {
    if {[string trim $port] ne "rst_n"} {
      append gaps "\ninput without delay: [string trim $port]"
    }
  }
  if {$gaps ne ""} {
    error "riu_top_check_constraints: constraints leave gaps, see $report\n$gaps"
  }
  puts "Constraint check: no unconstrained endpoint, unclocked register or loop; rst_n alone has no input delay"
}
