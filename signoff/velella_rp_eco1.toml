include = "signoff/velella_rp.limits.toml"
design = "designs/velella_rp_eco1.json"
# the layout holds about 180,000 instances with its fill, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/eco1/synth/velella_rp.v"
def = "build/eco1/pd/final.def"
gds = "build/eco1/pd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.toggle"]
reason = "the timebase toggle flips once a microsecond and enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and enter three-flop synchronizers in their own domains"

# rate-cut rounding, made on the base's routed database: pins, outline and clock tree stay, and no cell of
# the base moves or goes
[frozen]
start = "build/pd/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400
