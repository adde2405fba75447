include = "signoff/velella_rp_compact.limits.toml"
design = "designs/velella_rp_compact.json"
# the layout holds about 180,000 instances with its fill, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/compact/synth/velella_rp.v"
def = "build/compact/pd/final.def"
gds = "build/compact/pd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/velella_rp_compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/velella_rp_compact/shift.sdc"]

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

# the header's bits 47:24 are a zero field, and no writable register is wider than 24 bits,
# so these bits of every word are ignored as the register map states
[[allow]]
what = "unread_input"
names = ["cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]", "cfg_in_data[29]", "cfg_in_data[30]", "cfg_in_data[31]", "cfg_in_data[32]", "cfg_in_data[33]", "cfg_in_data[34]", "cfg_in_data[35]", "cfg_in_data[36]", "cfg_in_data[37]", "cfg_in_data[38]", "cfg_in_data[39]", "cfg_in_data[40]", "cfg_in_data[41]", "cfg_in_data[42]", "cfg_in_data[43]", "cfg_in_data[44]", "cfg_in_data[45]", "cfg_in_data[46]", "cfg_in_data[47]"]
reason = "reserved field of the management stream: zero in a header and beyond every writable register in a data word"

# The derivative is a new layout on a smaller die, so only the order of the signal pins along each edge is
# held to the mask revision's routed layout.
[frozen]
start = "build/spare/pd/final.def"
keep = ["pin_order"]
