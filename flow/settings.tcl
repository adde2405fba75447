set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(PD_BUILD)
set thread_count 4

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_256x34.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                 SIMPLE_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list @ $vt] $group]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_256x34.lib

# floorplan
set core_utilization 0.46
set core_aspect 1.5
# The outline is the released block's, which the chip's floorplan holds. Sized from the netlist of the arbiter's
# round robin, the core came a site pair wider and the die 47,844 um2, over the 47,825 um2 of the slot.
set core_size {262.44 174.96}
set core_margin 2.16
set site_name asap7sc7p5t
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# macros
set context_master fakeram_256x64
set tag_master fakeram7_256x34
set channel_width 20.0
set tapped_row_width 14.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set tag_band_gap 4.32
set copy_density 0.4

# pins
set edge_pin_pitch 0.384
set north_pin_pitch 0.432
set vertical_pin_layer M5
set horizontal_pin_layer M4

# placement
set place_density 0.65
# tile of the routing use that placement writes from its trial global route
set routing_use_tile 8.0

# scan
set scan_chain_count 16
set scan_core_chains 15
set scan_west_chains 8

# clock tree
# slew in ps that the tree builder aims at on register clock pins
# At 55 ps the trees of run 28 took 8 levels with their mean near 267 to 283 ps, which left the sch registers a
# window of 17 to 40 ps under 250 ps, and they came up to 256.2 ps on the base and 253.9 ps on the 1 GHz grade.
# At 65 ps the grade's tree took 7 levels and its mean fell by about 10 ps.
set cts_max_slew_ps 65
# depth of a band along the north edge into which the scheduler port registers are pulled once the tree is
# built; none leaves them where they are placed
set sch_band_depth {}
# levels above the nearest leaf from which each SRAM's clock buffer is fed
set macro_clock_levels_up 0
# twin buffer that takes the sch port registers a level ahead, by the most registers that it clocks
# On the tree of run 28 (8 levels) one BUFx8 twin a leaf clocked its 45 registers at 268.9 ps, over 250 ps, and
# a twin of 3 at 227.2 ps, so the twins are sized by load and tuned as on the 1 GHz grade.
set sch_twin_cells {4 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 100000 BUFx12f_ASAP7_75t_L}
# cells, and first cells of a pair in series, from which each twin may be tuned to one arrival ahead of the
# mean, from up to the given levels above its leaf; none leaves the twins as sized
set sch_twin_choices {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
                      BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sch_twin_leads {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L}
set sch_twin_lead_ps 35
set sch_twin_levels 2
# Tuned with no bound, weak twins with a lead buffer clocked 24 sch registers of the grade with a 77.3 ps edge
# at TT, against sign-off's 60 ps, so each level bounds the twins' edge at its registers by the estimate.
set sch_twin_max_slew_ps 55
# passes of that tuning
set sch_twin_passes 1
# repair margins in ps on placement parasitics; an empty hold margin leaves hold to the routing stage
set cts_setup_margin 10
set cts_hold_margin 10

# routing
set route_setup_margin 5
set route_hold_margin 5
# hold margin in ps at the scan inputs on the links of spare flops; none leaves them to the hold repair
set spare_link_hold_margin {}
