# settings of the compact derivative, on top of those of the 900 MHz revisions

# floorplan
# The slot of the cost-down chip fixes the die at 243.972 x 164.700 um (40,182 um2), so the core is given
# in whole sites and rows and the utilization follows from the netlist.
set core_size {239.652 160.38}

# macros
# A lane's half is 119.83 um wide, too narrow for the tags as a fifth column with a channel of their own. The
# two lanes' tag columns stand back to back with their inner data columns and face each other across one
# centre channel that holds a tapped row, and the data channels give up the rest.
set tag_column centre
set south_band_height 41.04
# M7 straps at an offset that keeps them clear of both core-edge columns, in the middle of that window
set m7_strap_offset 3.696

# pins
# A lane's 309 context memory pins take 89 um at six M5 tracks, against 118.7 um at the base's eight.
set south_pin_pitch 0.288

# clock tree
# The derivative's tree met its window at the 55 ps aim (run 28), and keeps it.
set cts_max_slew_ps 55
# The back-to-back columns leave the tree no room for buffers down the middle of a lane, so it takes 8 levels
# and 33,500 um of wire where the base takes 7 and 27,100 um, and every register is clocked about 18 ps later.
# The sch port registers then have a window of about 25 ps between 55.6 ps ahead of the mean and 250 ps. With
# the base's one BUFx8 twin a leaf they came at 251.5 ps and 60.6 ps from the mean. Twins are sized by load and
# tuned ahead of the mean as on the grade, and may be fed from a third level above their leaf, which weak twins
# took. Registers pulled into a band after the tree came late again, so there is no band. Weak twins fed from high up met the target with a 74 ps
# edge at TT against sign-off's 60 ps, so only a lead buffer, with one load, may be weak.
set sch_twin_cells {4 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 100000 BUFx12f_ASAP7_75t_L}
set sch_twin_choices {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                      BUFx16f_ASAP7_75t_L}
set sch_twin_leads {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L}
# Tuned in three passes with a lead of 46 ps, the sch registers came 52.5 to 41.7 ps ahead of the extracted
# mean and at most 229.7 ps (run 28), 3.1 ps inside the mean bound and 20.3 ps under 250 ps. A lead of 38 ps
# puts them in the middle of that window.
set sch_twin_lead_ps 38
set sch_twin_levels 3
set sch_twin_max_slew_ps 55
# In one pass the twins' loads on the upper levels raised the mean by about 20 ps, so the last twins tuned came
# up to 68 ps ahead of it (run 28). Three passes aim each at the mean that the one before left.
set sch_twin_passes 3

# Hold is repaired on global routes only, and the SRAM clocks are fed a level up, as on the 1 GHz grade.
set macro_clock_levels_up 1
set cts_hold_margin {}

# routing
set route_hold_margin 8
# The spare flops' scan links keep the mask revision's 10 ps. Mended to 10 ps by the global route's estimate,
# the worst link read 9.2 ps after extraction, so they are mended to 12 ps there.
set spare_link_hold_margin 12
