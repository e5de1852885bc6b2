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

The block is **signed off**: the last whole `signoff` run ended in SIGNOFF PASS with 28 checks passed, and every
own script passed on the same database. A `make -k signoff` from an empty build folder at 8beb329 rebuilt the
same layout byte for byte and passed again (run R). `make signoff` runs the whole flow from RTL to GDS, the `signoff`
command and the project's own scripts. The hand-off views (`make views`) were written from that layout.

Each figure below names its run:

| run | what | commit | record |
|---|---|---|---|
| S | `signoff run` on the final layout, SIGNOFF PASS | 15d69b4 (layout from the flow of 1dfc2d3, RTL ed550d2) | `runs/backend-signoff-pass.rst`, `runs/signoff.csv` |
| P | the project's own scripts of `make -k signoff` on the same database | 1dfc2d3 | `runs/backend-signoff-pass.rst` |
| C | CI (`.ci/run`) from a clean clone, through placement | e20e88a, repeated with equal figures at 65f61ae | `runs/runs.rst`, CI time |
| E | `make check-copies equiv-final` and `make equiv-copies` on the databases of run S | 5975061 | `runs/equivalence-final-chain.rst` |
| R | `make -k signoff` from an empty build folder: the same layout, SIGNOFF PASS, every own script passing | 8beb329 | `runs/rebuild-from-empty.rst` |

| target | specification | measured | run |
|---|---|---|---|
| `lane_throughput` | at least 1.0 | 1.000 | S, `bench` (`test=workload`) |
| `quad_latency_min`, `quad_latency_max` | 9 and 9 cycles | 9 and 9 | S, `bench` (`test=workload`) |
| `decode_words_per_cycle` | at least 4.0 | 4.00 | S, `bench` (`test=workload`) |
| `setup_cycles_per_plane` | at most 2.0 | 2.000 | S, `bench` (`test=workload`) |
| bench runs | all pass | 12 of 12, also in four states | S, `bench` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | S, `mutants` |
| coverage | 90% of lines and branches | 99.8% and 99.7% | S, `coverage` |
| gate-level simulation | every run on both netlists | pass | S, `gatesim` |
| cells | about 50,000 planned (ceiling 100,000) | 69,528 after synthesis (18,195 flops), 84,816 placed in the final layout | S, `size` and figures |
| lanes | 8 planned, 6 to 12 accepted | 8 (decided against the first count in `doc/floorplan.rst`) | RTL parameter `LANES` at ed550d2 |
| outline | L, 1.3:1, 54% starting utilization | 246.456 x 189.54 um; 54.8% of the L core at the floorplan, 59.1% final | C, floorplan report; P, final summary |
| setup, every mode and corner | not negative | +14.2 ps (func, SS), +125.8 ps (shift, SS) | S, `slack` |
| hold, every mode and corner | not negative | +4.5 ps (func and shift, FF) | S, `slack` |
| slew, capacitance, fanout | within the library's limits | worst slew 0.294 ns against 0.32 ns, no pin over | S, `electrical` |
| clock trees | skew, port skew and clock slew within the check's limits | skew 33.4 ps, port skew 10.4 ps (`clk`) and 2.4 ps (`fabric_clk`), clock slew 27.8 ps at TT, mean `clk` latency 258 ps at SS | S, `clocks` and figures |
| static IR drop | at most 3% per rail | 1.13% (7.9 mV) | S, `ir` |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC beyond the 61,324 stock markers, LVS pass | S, `routing`, `drc`, `lvs` |
| crossings, structure, equivalence | pass | pass | S, `crossings`, `structure`, `equiv`, `rtl` |
| power on the workload | recorded | 78.1 mW (leakage 1.05 mW) | S, `power` |
| stage spread after routing, cycles 1 to 9 | at most 136 ps | 73.0 ps | P, `make stage-spread-final` |
| SLVT share | at most 25% | 9.4% (RVT 54.1%, LVT 36.5%) | P, `make slvt-share` |
| scan shift, 16 chains | every chain shifts | 16 of 16 | P, `make scan-shift` |
| control outputs after reset, four states | never unknown | pass | P, `make reset-xcheck` |
| floorplan and chains on the final layout | pass | pass | P, `make check-floorplan-final` |
| our equivalence of the final netlist, from the placed one | every link proven | proven but for the link that adds the 58 broadcast copies, where a structural check stands in | E |
| core clock 909 ps, placed at SS | WNS no worse than about -45 ps | WNS -16.6 ps (one endpoint) | C, mode `func` |
| shift mode, placed at SS | met | met, worst slack +122.1 ps | C, mode `shift` |

Closed: every target of the table above but our equivalence of the final netlist (open, below), the scan enable
slew of the previous run (fixed in the ECO stage at 1dfc2d3), the hand-off views, and the rebuild of the whole
layout from committed files (run R).

Open, each also in `signoff/pending` where a check of ours fails:

- The stage spread estimate before the clock tree misses 136 ps: 160.2 ps on the placed database and 138.7 ps
  after the broadcast copies, read at 1dfc2d3 on the database of run S (`runs/backend-signoff-pass.rst`). The
  RTL was rebalanced from 244 ps, and the routed figure (73.0 ps, run P) meets the limit. A setup margin in the
  placement repairs shortened the long stages but sped up cycle 1 more, so the spread after the copies grew to
  177 and 189 ps (`runs/placed-spread-trials.rst`). Three synthesis trials on the long stages grew it to 168 to
  194 ps: cycle 5 stayed at 886 to 892 ps, which is what synthesis builds from this RTL, and cycle 1 came out
  22 to 42 ps faster with every new netlist (`runs/synthesis-spread-trials.rst`, from a04432a). With the
  RTL rebalance, these are three attempts that missed, so the miss stays listed with its best figure, and the
  flow was left unchanged.
- Our equivalence job proves the placed netlist equal to the RTL in CI, and the final netlist equal to the
  placed one in links (run E), except for the link that adds the 58 broadcast register copies. That link ends
  without an answer after its 900 s budget, and a structural check (each copy has its register's cell, clock,
  data and scan enable) stands in for it (`runs/equivalence-final-chain.rst`). Sign-off's own equivalence and
  RTL checks pass on the final netlist (run S).
- Sign-off's RTL check rests 957 of 55,734 compare points on random simulation rather than a proof (run S).
- The RTL reads past the end of the decoder's history for a component count over 16, which the stream
  contract rules out (K is 1 to 16) and the testbench's contract monitor flags.

The design is one flat level, so no timing across a hierarchy of partitions is needed.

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
| `scripts/` | floorplan and scan check, stage spread, copy fold and copy check, utilization, cell report, layout picture |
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
| `make equiv-final`, `make check-copies` | equivalence of the final netlist in links from the placed one, and the structural check of the broadcast copies (both also in `make signoff`) |
| `make equiv-copies` | equivalence of the link that adds the broadcast copies, which ends without an answer |

`build/` holds every result and is never committed.
