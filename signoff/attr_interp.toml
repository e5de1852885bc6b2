include = "signoff/attr_interp.limits.toml"
design = "design.json"

[vars]
# The layout that the layout checks read; -D layout=build/pnr/3_place judges the placed database
layout = "build/pnr/6_final"
# The synthesized netlist that the layout was built from
synth = "build/synth/attr_interp.v"
# The views that make views built from that layout
views = "build/views"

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

# Release 4.2's targets beside the locked limits
# Release 4.2 fills two vertex buffers in turn, one a bank pair, and gives a block its pages after its header. The
# workload may take no longer than on release 4.0 (9,593.131 ns, run H), and standard-cell power, total power,
# leakage and the cells placed are recorded.

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"

[[goal]]
figure = "workload_ns"
max = 9593.131

[[goal]]
figure = "power_mw"

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "placed_cells"

# Hold keeps 6 ps at FF in both modes for the chip's flat timing, port paths included, and setup in the functional
# mode at SS no less than release 1.1's port path (+1.3 ps). Register and macro paths keep 10 ps of setup there,
# which make slack-classes holds apart; shift setup stays met.

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0013

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

# Views for the integrator
# The committed abstract and timing models of release 4.2 must equal those that make views builds from the final
# layout. The abstract's pins are also held to release 2.0's names, directions, layers, sides and order
# (make compare-abstract).

[[rebuilt]]
committed = "views/attr_interp-4.2.lef"
built = "$views/attr_interp-4.2.lef"

[[rebuilt]]
committed = "views/attr_interp-4.2_*.lib"
built = "$views/attr_interp-4.2_*.lib"

# Benches beside the main testbench, which the coverage and mutation checks run with it (tb/extra_benches.mk runs
# them alone): tile tags that return after release, every output at the edges of each reset, configuration
# packets against a fabric reset, a fabric reset against a full tile table, sustained streams of four-quad
# triangles, a block aborted while its quads are in flight and sent again with other values, and large blocks that
# fill a vertex buffer

[[extra_bench]]
top = "attr_interp_tb"
files = ["tb/attr_interp_tb.sv"]
plusargs = [
    "+test=tiles +case=tag_reuse",
    "+test=core_reset +case=tag_reuse",
    "+test=fabric_reset +case=tag_reuse",
    "+test=both_resets +case=tag_reuse",
    "+test=fp_special +case=tag_reuse +fabric_resets=5",
]

[[extra_bench]]
top = "reset_edges_tb"
files = ["tb/reset_edges_tb.sv"]
plusargs = ["+test=core", "+test=fabric", "+test=both"]

[[extra_bench]]
top = "config_race_tb"
files = ["tb/config_race_tb.sv"]
plusargs = ["+test=race", "+test=race_invalid", "+test=dropped", "+test=dropped_sweep"]

[[extra_bench]]
top = "table_wait_tb"
files = ["tb/table_wait_tb.sv"]
plusargs = ["+test=cut_header", "+test=cut_pages", "+test=cut_rush", "+test=no_header"]

# Twenty tiles from the first quad on, one beat a cycle from the third tile's first beat to the 18th tile's last.
# The long cases have 26 tiles and a fabric reset in the first ones, and their window starts at the first tile
# whose header the fabric had not sent when the reset came.
[[extra_bench]]
top = "attr_interp_tb"
files = ["tb/attr_interp_tb.sv"]
plusargs = [
    "+test=sustained +case=sustained_k16",
    "+test=sustained +case=sustained_k16_shared",
    "+test=sustained +case=sustained_k2",
    "+test=sustained +case=sustained_k2_own",
    "+test=sustained +case=sustained_k16_long +fabric_reset_quad=16",
    "+test=sustained +case=sustained_k2_long +fabric_reset_quad=50",
    "+test=sustained +case=sustained_k2_long +fabric_reset_quad=80",
    "+test=sustained +case=sustained_k2_own_long +fabric_reset_quad=50",
    "+test=sustained +case=sustained_k2_own_long +fabric_reset_quad=80",
    "+test=sustained +case=sustained_k2_random",
    "+test=sustained +case=sustained_k14_random",
    "+test=sustained +case=sustained_k2_random_full",
    "+test=sustained +case=sustained_k2_even",
    "+test=sustained +case=sustained_k2_odd",
]

[[extra_bench]]
top = "abort_resend_tb"
files = ["tb/abort_resend_tb.sv"]
plusargs = [
    "+test=late +components=14",
    "+test=straight +components=14",
    "+test=during +components=14",
    "+test=late +components=2",
    "+test=straight +components=9",
    "+test=straight +components=10",
    "+test=straight +components=11",
    "+test=straight +components=12",
    "+test=straight +components=13",
    "+test=straight +components=15",
    "+test=straight +components=16",
    "+test=sweep +components=2 +trials=41",
    "+test=sweep +components=14 +trials=41",
]

# Large blocks that fill a vertex buffer behind a block that keeps setup busy, so that the decoder waits for
# each release
[[extra_bench]]
top = "attr_interp_tb"
files = ["tb/attr_interp_tb.sv"]
plusargs = [
    "+test=ring_turnover +case=ring_turnover_k1",
    "+test=ring_turnover +case=ring_turnover_k2",
    "+test=ring_turnover +case=ring_turnover_k2_reuse",
    "+test=ring_turnover +case=ring_turnover_k16",
]

# Faults that the extra benches and the final netlist's four-state check exist for. Of the RTL faults, the FIFO's
# view in the flush cycle and the abort lost behind a full table also fail a run of the main testbench
# (early_release and fabric_reset).

[[fault]]
name = "register_file_kept_across_release"
patch = "tests/faults/regfile_kept.patch"
command = "make -f tb/extra_benches.mk tag-reuse"
says = "tag-reuse +test=tiles +case=tag_reuse: FAIL"

[[fault]]
name = "register_file_kept_across_abort"
patch = "tests/faults/regfile_kept_across_abort.patch"
command = "make -f tb/extra_benches.mk abort-resend"
says = "the discarded copy's result"

[[fault]]
name = "register_file_dropped_in_abort_cycle_only"
patch = "tests/faults/regfile_dropped_in_abort_cycle_only.patch"
command = "make -f tb/extra_benches.mk abort-resend"
says = "the other copy's result"

[[fault]]
name = "cov_ready_late_into_core_reset"
patch = "tests/faults/cov_ready_late.patch"
command = "make -f tb/extra_benches.mk reset-edges"
says = "BENCH FAIL cov_ready high in core edge"

[[fault]]
name = "param_ready_in_first_fabric_reset_cycle"
patch = "tests/faults/param_ready_in_reset.patch"
command = "make -f tb/extra_benches.mk config-race"
says = "BENCH FAIL param_ready high during the fabric reset"

[[fault]]
name = "fifo_view_in_flush_cycle"
patch = "tests/faults/fifo_view_in_flush.patch"
command = "make -f tb/extra_benches.mk config-race"
says = "config-race +test=race: FAIL"

[[fault]]
name = "abort_lost_behind_full_table"
patch = "tests/faults/abort_lost_behind_full_table.patch"
command = "make -f tb/extra_benches.mk table-wait"
says = "BENCH FAIL param_ready high while the resend waits behind the cut header"

[[fault]]
name = "vertex_buffer_taken_while_held"
patch = "tests/faults/vertex_buffer_taken_while_held.patch"
command = "make -f tb/extra_benches.mk ring-turnover"
says = "ring-turnover +test=ring_turnover +case=ring_turnover_k2: FAIL"

[[fault]]
name = "copy_loads_a_cycle_late"
build = "bash tests/faults/copy_loads_late.sh"
command = "make netlist-xcheck XCHECK_PREREQUISITE="
says = "XCHECK FAIL frag_data"
needs = ["build/pnr/6_final.v"]
