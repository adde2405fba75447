# Set-up and patch lookups shared by the change stage (eco.tcl) and the metal-only stage (eco_metal.tcl):
# the libraries, the routed database that the change starts from, its modes and routing layers.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/scan.tcl
read_corner_libraries
read_db $::env(ECO_START)
# the nets that the layout kept for the changes may be rewired now
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the layout does not hold"
  }
  return $inst
}

# a net of the patch: an added net by name, an input port, or the net that an old cell's output drives
proc patch_net {kind cell pin net} {
  set block [ord::get_db_block]
  if {$kind eq "new"} {
    set found [$block findNet $net]
  } elseif {$cell eq "-"} {
    set found [[$block findBTerm $pin] getNet]
  } else {
    set found [[[find_inst $cell] findITerm $pin] getNet]
  }
  if {$found eq "NULL"} {
    error "no net for $kind $cell $pin $net"
  }
  return $found
}
