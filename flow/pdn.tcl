source [file join [file dirname [info script]] common.tcl]
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 mesh, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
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
