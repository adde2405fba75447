set env(PD_BUILD) [file dirname $env(NETLIST_DEF)]
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(NETLIST_DEF)

# physical-only cells have no function and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(NETLIST_OUT)
puts "def_netlist: [llength [[ord::get_db_block] getInsts]] instances read from $env(NETLIST_DEF)"
