source [file join [file dirname [info script]] common.tcl]
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap offset
# A strap that straddles the edge of a macro grid gets a via array from each grid, side by side and closer
# than the V6 spacing rule, so the straps move in steps of 0.108 um until none lies across such an edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($dbu) - $macro_halo_x / 2}] [expr {[$box xMax] / double($dbu) + $macro_halo_x / 2}]
  }
}
set strap_pitch 5.4
set strap_half_width 0.272
# A grade that must keep the supply pins of a delivered layout gives their offset, and its macros must then
# stand clear of it.
set first_offset 2.4
set offset_steps 50
if {[info exists m7_strap_offset]} {
  set first_offset $m7_strap_offset
  set offset_steps 1
}
for {set step 0} {$step < $offset_steps} {incr step} {
  set strap_offset [expr {$first_offset + $step * 0.108}]
  set crossed 0
  foreach edge $edges {
    set from_centre [expr {fmod($edge - $core_x - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
    if {$from_centre <= $strap_half_width + 0.05 || $from_centre >= $strap_pitch - $strap_half_width - 0.05} {
      set crossed 1
      break
    }
  }
  if {!$crossed} {
    break
  }
}
if {$crossed} {
  error "no M7 strap offset keeps clear of the macro grid edges"
}
puts [format "pdn: M7 straps at an offset of %.3f um" $strap_offset]

# core grid: rails, M5 and M6 mesh, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 get a wider cut pitch than pdngen's default, whose 34 nm spacing breaks the V6 rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grid: the same straps carried across each macro, down to its M4 supply pins
# Its halo is half the rows' keep-out, so the core straps still reach the rails beside each macro.
define_pdn_grid -name macros -macro -cells [list $context_master $tag_master] -halo [list [expr {$macro_halo_x / 2}] [expr {$macro_halo_y / 2}]]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 4_pdn
