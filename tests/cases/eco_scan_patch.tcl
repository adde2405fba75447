# Writes a test patch, in the format of an engineering change's gate patch, that adds a flop beside the last
# register of every scan chain and beside one register of a clock-gated leaf. No revision carries it. It lets
# the layout's change stage show how new flops join the clock leaves and scan chains of the routed base.
source [file join [file dirname [info script]] .. .. flow scan.tcl]
read_db $::env(SCAN_CASE_START)
set block [ord::get_db_block]

# the port or gate that drives a clock net through the tree's buffers, with its output pin
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list - [[lindex $bterms 0] getName] [$net getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName] [$net getName]]
    }
    set net [net_of $inst A]
  }
  error "clock trace from [$net getName] is too deep"
}

# The chain list drops the backslashes of escaped names, which the layout keeps.
proc find_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "$name of the chain list is not in the layout"
  }
  return $inst
}

# chain list of the base
set file [open $::env(SCAN_CASE_CHAINS)]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set last [dict create]
foreach row $rows {
  lassign [split $row \t] chain position - name
  if {![dict exists $last $chain] || $position > [lindex [dict get $last $chain] 0]} {
    dict set last $chain [list $position $name]
  }
}

# the last register of each chain, then the first register of the list on a gated leaf that ends no chain
set ends [lmap {chain entry} $last {lindex $entry 1}]
set sources {}
foreach name $ends {
  lappend sources [find_flop $name]
}
foreach row $rows {
  set name [lindex [split $row \t] 3]
  if {[lsearch -exact $ends $name] >= 0} {
    continue
  }
  set inst [find_flop $name]
  if {[lindex [clock_source [net_of $inst CLK]] 0] ne "-"} {
    lappend sources $inst
    break
  }
}
if {[llength $sources] != [dict size $last] + 1} {
  error "no register of the chain list is on a gated leaf"
}

# new flops, each fed from its register's output and named on that register's clock source
set cells {}
set outputs {}
set inputs {}
set index 0
foreach source $sources {
  set name scan_case_flop_$index
  lappend cells "register $name DFFHQNx1_ASAP7_75t_R"
  lappend outputs "output $name QN ${name}_QN"
  lappend inputs "input $name D old [$source getName] QN [[net_of $source QN] getName]"
  lappend inputs "input $name CLK old [join [clock_source [net_of $source CLK]]]"
  puts "scan case: $name beside [$source getName]"
  incr index
}

set file [open $::env(SCAN_CASE_PATCH) w]
puts $file [join [concat $cells $outputs $inputs] \n]
close $file
puts "scan case: [llength $cells] flops in $::env(SCAN_CASE_PATCH)"
