# attr_interp

`attr_interp` is the compressed parameter-buffer attribute decoder and interpolator of a mobile GPU shader core, on
ASAP7 at 1.1 GHz. It takes per-tile parameter blocks from the memory fabric on a 128-bit stream, rebuilds FP32
vertex attributes at four words per cycle, computes plane equations for every triangle and component, and
interpolates them for each quad that the rasterizer sends. Every quad of a resident tile leaves on the 256-bit
fragment output exactly 9 core cycles after it was accepted. The block is one flat level with eight interpolator
lanes, seven fakeram macros and an L-shaped outline around the shader core's tile color buffer.

![Routed layout](doc/images/attr_interp_routed.jpg)

The picture is the routed database (supply straps hidden): vertex banks along the north edge of the west arm,
the triangle store and parameter pins on the west edge, the two coefficient macros against the south edge west
of the notch, and the interpolator in the south arm up to the fragment pins on the east edge. The northeast
quarter is the shader core's tile color buffer.

## Status

The block is **not signed off**. The whole flow runs from RTL to GDS (`make signoff`), and its first whole
sign-off run (`runs/backend-first-route.rst`, netlist C, the RTL of 02b98c7) passed 26 checks and failed three:
structure on two pending rows that the stitched chains had made stale (removed since), slack on a hold miss of
-8.2 ps at the fast corner into six SRAM write-data pins (cleared to +2.5 ps by the ECO stage, judged by
`signoff --only slack,electrical` on that layout, not by a whole run), and record, which needs a recorded run.
The project's own stage spread script read 181 ps on that routed database against 136 ps. What stands open is in
`signoff/pending`.

| target | specification | measured | from |
|---|---|---|---|
| `lane_throughput` | at least 1.0 | 1.000 | bench, `test=workload`, commit 230997d |
| `quad_latency_min`, `quad_latency_max` | 9 and 9 cycles | 9 and 9 | bench, `test=workload` |
| `decode_words_per_cycle` | at least 4.0 | 4.00 | bench, `test=workload` |
| `setup_cycles_per_plane` | at most 2.0 | 2.000 | bench, `test=workload` |
| bench runs | all pass | 12 of 12, also in four states | sign-off `bench`, commit 230997d |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | sign-off `mutants`, commit 230997d |
| coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off `coverage`, commit 230997d |
| cells | about 50,000 planned (ceiling 100,000) | 69,528 after synthesis (18,195 flops), 81,396 routed | cell report, first route |
| lanes | 8 planned, 6 to 12 accepted | 8 | `doc/floorplan.rst` |
| outline | L, 1.3:1, 54% starting utilization | 246.456 x 189.54 um, 54.8% at the floorplan, 58.3% routed | first route |
| core clock 909 ps, placed at SS | WNS no worse than about -45 ps | met, worst slack +14.6 ps | CI flow, mode `func` |
| shift mode, placed at SS | met | met, worst slack +134.5 ps | CI flow, mode `shift` |
| setup and hold, every mode and corner | met | setup +12.8 ps worst; hold -8.2 ps at FF before the ECO, +2.5 ps after | sign-off `slack`, first route |
| static IR drop | at most 3% per rail | 1.14% (7.9 mV) | sign-off `ir`, first route |
| DRC, LVS, routing, antennas | pass | pass (antenna N/A: the kit has no rules) | sign-off, first route |
| SLVT share | at most 25% | 13.2% routed | `make slvt-share`, first route |
| stage spread, cycles 1 to 9 | at most 136 ps | 181 ps routed | `make stage-spread-final`, first route |
| scan shift, 16 chains | every chain shifts | 16 of 16 | `make scan-shift`, first route |
| control outputs after reset, four states | never unknown | pass | `make reset-xcheck` |
| equivalence with the RTL | proved | placed netlist proved; final netlist proved by sign-off's `equiv`, no answer from the own job (32 broadcast copies) | `make equiv`, sign-off `equiv` |

## RTL freeze

The RTL is frozen at commit ed550d2. From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The outline is fixed with it:

| item | value |
|---|---|
| bounding box | 246.456 x 189.54 um (1.30:1), 46,713 um2 |
| notch (tile color buffer) | the northeast quarter, from x = 123.228 um and y = 94.77 um |
| L core | 34,097.9 um2 inside a margin of 1.08 um |
| starting utilization | sized for 54% from the first synthesis; 54.8% at the floorplan with scan flops (netlist C; commit ed550d2 synthesizes to the same 69,528 cells) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplan, design review and protocol model |
| `rtl/` | hand-written Verilog, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | self-checking top-level testbench and its make include |
| `model/` | bit-exact reference model, case generator, model tests, rumur models of the residency protocol |
| `tests/` | generated cases (`tests/cases/`) and unit testbenches (`tests/unit/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD scripts by stage |
| `scripts/` | floorplan and scan check, stage spread, utilization, cell report, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | how synthesis, the router, the simulator and the equivalence check are called, and their versions |

## Tools and commands

The project needs the tools of `tools/README.rst`, the open tools OpenROAD, Verilator, Yosys and KLayout, Python 3
with pytest, rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only a `signoff`
run that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, sign-off's lock, design, bench and mutant checks, the flow through placement with its checks, equivalence of the placed netlist and sign-off's early checks |
| `make` | synthesis, floorplan, placement, reports and the floorplan check (`make flow-ci`) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator (`bench-fourstate` in four states, `xcheck` the reset check) |
| `make model` | the rumur models of the residency protocol (outside CI) |
| `make equiv`, `make early` | equivalence of the placed netlist with the RTL, and sign-off's early checks on it |
| `make stage-spread` | stage spread of the interpolator on the placed database |

`build/` holds every result and is never committed.
