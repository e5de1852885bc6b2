# A functional ECO on a released layout (eco/eco.mk). Release 1.1 was signed off with this configuration at its
# commit; a later change fills in the cells it removes and the views it commits.
include = "signoff/attr_interp.limits.toml"
name = "attr_interp-eco"
design = "eco/design.json"

[vars]
# The ECO's final layout, the synthesized netlist of the patched copy and the views built from the layout
layout = "build/eco/pnr/6_final"
synth = "build/eco/synth/attr_interp.v"
views = "build/eco/views"
# The released final layout, which the ECO starts from
start = "build/pnr/6_final"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and scan_out is tied low until then"

[[allow]]
what = "unread_input"
names = ["cov_data[29]", "cov_data[30]", "cov_data[31]"]
reason = "reserved bits of the coverage word, which the specification leaves unread"

# Crossings between the fabric and core clocks, all inside the parameter FIFO

[[crossing]]
scheme = "synchroniser"
from = ["u_param_fifo.write_gray", "u_param_fifo.read_gray", "u_param_fifo.flush_request", "u_param_fifo.acknowledge"]
reason = "Gray-coded pointers and the flush request and acknowledge, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_param_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read by the core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1"]
reason = "asynchronous fabric reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
reason = "the synchronized core reset reaches the fabric side only through a second synchronizer, which starts the flush there"

# What the ECO keeps of the release

[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = []
reason = "a functional ECO on the routed layout of a release adds and removes only logic cells, and the chip's grid owns M8 and M9; a change lists the old gates that its patched cones leave driving nothing, which the ECO removes"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# Views for the integrator
# A change commits the timing models of its release and holds them here with [[rebuilt]], as release 1.1 did.
# Its abstract must equal release 1.0's below the first line (make eco-lef-check).
