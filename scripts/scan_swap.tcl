# Swap each flop for its ASAP7 scan twin and join its enable to scan_en

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  error "scan_swap: port scan_en drives no net"
}

# SDFHx1 to x3 store what DFFHQNx1 to x3 store and give it inverted on QN,
# so no inverter is needed. The masters differ in pins, so each flop is
# built anew under its own name and the old one is removed.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin == "NULL"} {
      error "scan_swap: no SDFHx${drive}_$suffix for [$inst getName]"
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net != "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[string match DFFASRHQN* $master]} {
    # the top's reset synchronizer, which stays off the chains
    incr kept
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped to scan flops, $kept with a clear kept as they are"
