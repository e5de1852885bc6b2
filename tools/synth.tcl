# Synthesis of attr_interp with gatesyn, run as: gatesyn tools/synth.tcl
# The make include exports the file lists and folders named below.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries
# The first file sets the units (ps, fF). LVT comes first and SLVT may be taken on late paths; RVT is left
# to recovery after routing. The fakerams come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells kept out of the netlist
# DFFHQx4 and the asynchronous set and reset flop have no scan twin, so the scan swap could not take them.
# Scan flops come only from that swap, and flops and latches stay LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Clock gates are only those that the RTL instantiates, each with scan_en on its test enable.
set_clock_gating -off

# Registers and names
# Registers keep their names and polarity and are neither merged nor dropped as constant, so that the
# sign-off RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Logic is optimized across module borders and then grouped back into its modules, so that the flat netlist
# names every cell after its module (u_lane_3._412_) for the reports by module and stage.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

# Margin for layout
# Synthesis keeps no margin of its own for what placement loses to wires and buffers. A late derate 5% over
# the layout's leaves that room: at 1.05 the first placement missed by up to 64 ps on adders that synthesis
# had built as short carry chains.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports
file mkdir $out/reports
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_netlist -flat -paths $out/$top.v
