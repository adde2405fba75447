# settings of the 1 GHz grade, on top of those of the delivered revisions

# floorplan
# The grade drops into the place of the delivered revision, so its core is that revision's and not the one
# that its own cell area would give.
set core_size {262.44 174.96}

# power grid
# The M7 straps are the block's supply pins, so they keep the offset of the delivered revision.
set m7_strap_offset 4.128

# clock tree
# Left where global placement put them, two skid registers of lane 0's request queue stood 20.2 um from the
# north edge, past the 20 um that the scheduler budget allows. Fenced into a band of 16 um, the worst setup
# at global route fell from +14.0 to -12.4 ps. Pulled up to the band after placement, 16 registers moved,
# and the tree built on that placement had eight levels instead of seven, 18 ps later at its mean. So the
# registers that land deeper are pulled up once the tree is built.
set sch_band_depth 16
# The sch port registers must arrive within 50 ps of the mean and by 250 ps, a window of about 40 ps. With one
# BUFx8 twin for every leaf, the twins that took 2 or 3 registers clocked them 38 ps ahead of the one that took
# 40, so a twin's size follows its load.
set sch_twin_cells {4 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 100000 BUFx12f_ASAP7_75t_L}
# Sized by load, the twins still spread 37.5 ps, because their parents stand at different depths of the tree,
# so each twin is then tuned to one arrival ahead of the mean: an early one gets a buffer in series, and a
# late one may be fed a level further up. Tuned to 25 ps ahead, the latest register came 248.4 ps after
# extraction, so the twins aim 35 ps ahead, near the middle of the window.
set sch_twin_choices {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
                      BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sch_twin_leads {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L}
set sch_twin_lead_ps 35
set sch_twin_levels 2
# The SRAMs take 50 ps of hold at their inputs, and with their clock at the level of the registers around
# them 664 hold buffers stood before their inputs. The worst path into an SRAM kept 68.5 ps of setup and the
# worst out of one over 300 ps, so the SRAM clocks are fed a level up, about a buffer ahead.
set macro_clock_levels_up 1
# Hold repaired on placement parasitics added about a thousand buffers that the routed layout did not need:
# the same layout held 4,234 hold buffers with that repair and 3,245 without it, with hold met in both. Hold
# is repaired on global routes only.
set cts_hold_margin {}

# routing
# Sign-off's hold came 2.9 ps under the flow's extracted figure, so the routing stage repairs hold to 8 ps.
set route_hold_margin 8
