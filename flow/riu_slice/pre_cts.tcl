# Clock wires are routed on M5, which has about a third of the resistance that
# the platform assumes for clock nets.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers that talk to them. Each SRAM is clocked through
# its own clock gate, so take the gates' clock pins off the net here and hang
# them on the register tree once it is built.
set ::riu_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_net [[$inst findITerm clk] getNet]
  if {$macro_net == "NULL"} {
    error "pre_cts: [$inst getName]/clk is on no net"
  }
  set driver [$macro_net getFirstOutput]
  if {$driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "pre_cts: [$inst getName]/clk is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {$net == "NULL"} {
    error "pre_cts: [$gate getName]/CLK is on no net"
  }
  lappend ::riu_sram_clocks [list [$inst getName] [$gate getName] [$net getName]]
  $clock_pin disconnect
}
puts "Clock tree: [llength $::riu_sram_clocks] SRAM clock gates taken off until the tree is built"
