# settings of the 1 GHz grade, on top of those of the delivered revisions

# floorplan
# The grade drops into the place of the delivered revision, so its core is that revision's and not the one
# that its own cell area would give.
set core_size {262.44 174.96}

# power grid
# The M7 straps are the block's supply pins, so they keep the offset of the delivered revision.
set m7_strap_offset 4.128

# clock tree
# The sch port registers must arrive within 50 ps of the mean and by 250 ps, a window of about 40 ps. With one
# BUFx8 twin for every leaf, the twins that took 2 or 3 registers clocked them 38 ps ahead of the one that took
# 40, so a twin's size follows its load.
set sch_twin_cells {4 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 100000 BUFx12f_ASAP7_75t_L}
# Hold repaired on placement parasitics was out by tens of picoseconds once routed: four buffers on a
# scheduler output left 54.7 ps of hold slack and cost 140 ps of its setup budget. Hold is repaired on global
# routes only.
set cts_hold_margin {}
