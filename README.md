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
own script passed on the same database. That run was a `make -k signoff` at b3deff5 from an empty build folder
(run S), so the committed files alone rebuild the signed-off layout. `make signoff` runs the whole flow from RTL
to GDS, the `signoff` command and the project's own scripts, and `make views` writes the hand-off views.

Each figure below names its run:

| run | what | commit | record |
|---|---|---|---|
| S | `make -k signoff` from an empty build folder: the `signoff` run on the final layout, SIGNOFF PASS | b3deff5 (RTL 226ba88) | `runs/cycle1-rebalance.rst`, `runs/signoff.csv` |
| P | the project's own scripts of the same `make -k signoff`, on the same database | b3deff5 | `runs/cycle1-rebalance.rst` |
| C | CI (`.ci/run`) from a clean clone, through placement | 5d086ee, repeated with equal figures at e6d38bd | `runs/runs.rst`, CI time |
| E | `make check-copies equiv-final` on the databases of run S | b3deff5 | `runs/cycle1-rebalance.rst`, `runs/equivalence-final-chain.rst` |
| R | `make final gds` in a second empty build folder: every netlist and DEF equal to run S's byte for byte | b3deff5 | `runs/cycle1-rebalance.rst` |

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
| cells | about 50,000 planned (ceiling 100,000) | 69,198 after synthesis (18,196 flops), 85,841 placed in the final layout | S, `size` and figures |
| lanes | 8 planned, 6 to 12 accepted | 8 (decided against the first count in `doc/floorplan.rst`) | RTL parameter `LANES` at 226ba88 |
| outline | L, 1.3:1, 54% starting utilization | 246.456 x 189.54 um; 54.7% of the L core at the floorplan, 59.3% final | C, floorplan report; P, final floorplan check |
| setup, every mode and corner | not negative | +0.3 ps (func, SS, `cov_data` to `cov_ready`; register paths +5.9 ps), +107.0 ps (shift, SS) | S, `slack` |
| hold, every mode and corner | not negative | +4.9 ps (func and shift, FF) | S, `slack` |
| slew, capacitance, fanout | within the library's limits | worst slew 0.297 ns against 0.32 ns, no pin over | S, `electrical` |
| clock trees | skew, port skew and clock slew within the check's limits | skew 39.8 ps, port skew 10.2 ps (`clk`) and 4.0 ps (`fabric_clk`), clock slew 27.9 ps at TT, mean `clk` latency 264 ps at SS | S, `clocks` and figures |
| static IR drop | at most 3% per rail | 1.15% (8.1 mV) | S, `ir` |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC beyond the 61,653 stock markers, LVS pass | S, `routing`, `drc`, `lvs` |
| crossings, structure, equivalence | pass | pass | S, `crossings`, `structure`, `equiv`, `rtl` |
| power on the workload | recorded | 78.2 mW (leakage 1.04 mW) | S, `power` |
| stage spread after routing, cycles 1 to 9 | at most 136 ps | 47.0 ps | P, `make stage-spread-final` |
| stage spread estimate on the placed database | at most 136 ps | 134.2 ps | `make stage-spread` on the placed database of run S |
| SLVT share | at most 25% | 6.8% (RVT 50.6%, LVT 42.6%) | P, `make slvt-share` |
| scan shift, 16 chains | every chain shifts | 16 of 16 | P, `make scan-shift` |
| control outputs after reset, four states | never unknown | pass | P, `make reset-xcheck` |
| floorplan and chains on the final layout | pass | pass | P, `make check-floorplan-final` |
| our equivalence of the final netlist, from the placed one | every link proven | proven but for the link that adds the 27 broadcast copies, where a structural check stands in | E |
| core clock 909 ps, placed at SS | WNS no worse than about -45 ps | WNS -13.9 ps | C, mode `func` |
| shift mode, placed at SS | met | met, worst slack +123.4 ps | C, mode `shift` |

Closed: every target of the table above but our equivalence of the final netlist (open, below), the stage spread
estimate on the placed database (134.2 ps since the cycle 1 rebalance at 226ba88), the hand-off views, and the
rebuild of the whole layout from committed files (runs S and R).

Open, each also in `signoff/pending` where a check of ours fails:

- The stage spread estimate after the broadcast copies, the last database before the clock tree, reads
  137.1 ps against 136.3 ps (`make stage-spread-broadcast` on run S's database at b3deff5,
  `runs/cycle1-rebalance.rst`). Cycle 5 grows there from 887.0 to
  893.1 ps, and the repair after the copies, which mends only negative slack, also speeds up the short stages.
  A setup margin of 20 ps in that repair widened the spread to 143.4 ps, so the flow keeps it as it is. The
  placed figure (134.2 ps) and the routed one (47.0 ps, which the specification judges) meet the limit.
- Our equivalence job proves the placed netlist equal to the RTL in CI, and the final netlist equal to the
  placed one in links (run E), except for the link that adds the 27 broadcast register copies. That link
  (`make equiv-copies`) ends without an answer, its search stopping at 678 s of its 900 s budget on the databases
  of run S, and a structural check (each copy has its register's cell, clock, data and scan enable) stands in for
  it (`runs/equivalence-final-chain.rst`).
  Sign-off's own equivalence and RTL checks pass on the final netlist (run S).
- The worst setup item of run S, the port path from `cov_data` to `cov_ready`, keeps +0.3 ps at SS beyond the
  30 ps uncertainty. The flow's own timer reads that path 43 ps worse than sign-off does (-42.9 ps after the
  routed repair), so the flow cannot tell how much margin it keeps there.
- Sign-off's RTL check proves 17,292 of 18,245 registers' next states equal to the RTL, and rests the other 953
  on 64 random runs of 20,000 cycles rather than a proof (run S).
- The RTL reads past the end of the decoder's history for a component count over 16, which the stream
  contract rules out (K is 1 to 16) and the testbench's contract monitor flags.

The design is one flat level, so no timing across a hierarchy of partitions is needed.

## RTL freeze

The RTL was frozen at commit ed550d2. From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. It changed once since, at 226ba88, where the placed stage spread report
moved the last beat number from cycle 0 into cycle 1. The outline is fixed with it:

| item | value |
|---|---|
| bounding box | 246.456 x 189.54 um (1.30:1), 46,713 um2 |
| notch (tile color buffer) | the northeast quarter, from x = 123.228 um and y = 94.77 um |
| L core | 34,097.9 um2 inside a margin of 1.08 um |
| starting utilization | sized for 54% from the first synthesis; 54.7% at the floorplan with scan flops (commit 226ba88, 69,198 cells) |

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
| `make stage-spread-broadcast` | the same estimate after the broadcast copies, which fails (137.1 ps, open below) |
| `make -k signoff` | the whole flow to GDS, the `signoff` run with `--record`, and the project's own scripts on the final database |
| `make views` | the hand-off views (GDS, LEF, Liberty for three corners, netlist, SPEF, SDC) from the final database |
| `make equiv-final`, `make check-copies` | equivalence of the final netlist in links from the placed one, and the structural check of the broadcast copies (both also in `make signoff`) |
| `make equiv-copies` | equivalence of the link that adds the broadcast copies, which ends without an answer |

`build/` holds every result and is never committed.
