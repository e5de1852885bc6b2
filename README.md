# attr_interp

`attr_interp` is the compressed parameter-buffer attribute decoder and interpolator of a mobile GPU shader core, on
ASAP7 at 1.1 GHz. It takes per-tile parameter blocks from the memory fabric on a 128-bit stream, rebuilds FP32
vertex attributes at four words per cycle, computes plane equations for every triangle and component, and
interpolates them for each quad that the rasterizer sends. Every quad of a resident tile leaves on the 256-bit
fragment output exactly 9 core cycles after it was accepted. The block is one flat level with eight interpolator
lanes, seven fakeram macros and an L-shaped outline around the shader core's tile color buffer.

![Release 3.0 routed layout](doc/images/attr_interp_3.0_routed.jpg)

Release 3.0's routed database of run K (b66197b, supply straps hidden), in its 233.712 x 179.82 um box: vertex banks
along the north edge of the west arm, the triangle store and parameter pins on the west edge, the two coefficient
macros against the south edge west of the notch, and the interpolator in the south arm up to the fragment pins on
the east edge. The northeast quarter is the shader core's tile color buffer. Release 2.0's picture
(`doc/images/attr_interp_2.0_routed.jpg`) is drawn at the same scale, 0.25 um a pixel.

## Status

**Release 3.0 is signed off.** It is commit b66197b: release 2.0's design, with the RTL, constraints and synthesis
unchanged, laid out in a bounding box 10% smaller (233.712 x 179.82 um, 42,026.1 um2, under the chip's cap of 42,042
um2), with the macros and every pin placed again in release 1.0's order (`doc/release-3.0.rst`, floorplan document,
record `runs/floorplan-3.0.rst`). One `make -k signoff THREADS=8` at b66197b from an empty build folder in a clean
checkout beside the locked limits (run K) built it from the RTL and ended in **SIGNOFF PASS** with 30 checks passed,
lock, rebuilt (4 of 4), goals (13 of 13) and faults (5 of 5) among them, and every own script of `make signoff`
passed on the same database. `signoff run --release` on run K's build from a checkout of 9e05508 beside the locked files (run M) ended in
**SIGNOFF PASS** too, with 31 checks passed, record (21 of 21) among them.
Release 2.0's goal of 15% less standard-cell power than its baseline was missed after three attempts and belongs to
release 2.0's configuration, which stays at its commit with its OPEN verdict. Release 3.0 does not claim it.

The smaller box departs from the specification's starting utilization of 54% and from the outline fixed at RTL
freeze, because the chip's next floorplan asks for it (specification, Outline): the L core now starts at 60.9%.

| target of release 3.0 | goal | release 2.0 (run R, 3aed42b) | release 3.0 | run |
|---|---|---|---|---|
| `die_area_um2` | at most 42,042 um2 (locked) | 46,713.3 (246.456 x 189.54 um) | **42,026.1** (233.712 x 179.82 um) | K, `goals` |
| utilization of the L core: floorplan, placed, routed | 55% to 75% (floorplan check); the specification's 54% start no longer holds | 58.2% routed (of 34,098 um2) | 60.9%, 62.1%, 64.3% (of 30,631 um2) | F1 and the main build at 490dfde, floorplan report and `make check-floorplan`; K, `make check-floorplan-final` |
| standard-cell power on the workload (`power_mw - macro_power_mw`) | at most 30.63 mW | 30.328 mW | **30.272 mW** | K, `goals` |
| total power, leakage | recorded | 77.34 mW | 77.28 mW, 1.01 mW | K, `power` |
| cells placed (sign-off's count) | recorded | 80,307 | 78,734 (1,080 of them spare cells and their ties) | K, `placement`; `make power-breakdown` |
| setup, func, SS, ports included | at least +1.3 ps | +6.1 ps | +16.1 ps (`cov_data[16]` to `cov_ready`) | K, `slack`, `goals` |
| setup of register and macro paths, func, SS | at least +10 ps | +15.0 ps | +16.3 ps | K, `make slack-classes` |
| hold at FF, func and shift | at least +6 ps | +7.9 ps | +9.6 ps | K, `slack`, `goals` |
| setup, shift, SS | not negative | +92.8 ps | +53.7 ps | K, `slack` |
| `workload_ns`, latency, lane throughput, decode, setup rate | release 2.0's; 9; 1.0; 4.0; 2.0 | 9,263.164; 9; 1.000; 4.00; 2.000 | the same | K, `bench`, `goals` |
| static IR drop | at most 3% per rail | 1.13% | 1.57% (10.96 mV) | K, `ir` |
| clock: mean `clk` arrival at SS, skew, port skew, clock slew | within the check's limits | | 259.9 ps, 39.3 ps, 9.9 ps, 31.1 ps | K, `clocks` |
| routing, DRC, LVS, crossings, equivalence | clean, pass | pass | 0 router violations, no DRC beyond 56,391 stock markers, LVS pass, `crossings`, `equiv`, `rtl` pass | K |
| bench, gate-level runs, coverage, mutants | all, all, 90%, 85% and 70% | 16 of 16, 24 of 24, 99.84% and 99.65%, 29 of 30 and 20 of 20 | the same (99.8% and 99.7%, 96.7% and 100%) | K |
| routed stage spread, SLVT share | at most 136.3 ps, at most 25% | 31.4 ps, 10.0% | 105.2 ps, 10.6% | K, `make stage-spread-final`, `make slvt-share` |
| scan shift, copies, equivalence chain, spares, four-state netlist checks | pass | pass | 16 of 16 chains, 58 copies, chain proven (ABC 146 s), 54 groups, pass | K, own scripts of `make signoff` |
| abstract and timing models | committed equal to rebuilt; pins as release 2.0's; models within the budgets | equal | equal (`rebuilt` 4 of 4); names, directions, layers, sides and order as release 2.0's; least budget margin +13.6 ps at SS | K, `rebuilt`, `make abstract-check`, `make compare-abstract`, `make compare-liberty` |

Release 3.0, open (each also in `signoff/pending`, none a sign-off item):

- The stage spread estimate after the broadcast copies reads 136.6 ps against 136.3 ps (`make stage-spread-broadcast`
  on run K's database; 201.0 ps in release 2.0). The routed figure, which the specification judges, passes.
- Our equivalence chain proves the copy link only from the all-zero state (`equiv_final`), as in release 2.0; `make
  equiv-copies` on release 3.0's databases (main build at 490dfde, equal to run K's) ends without an answer (578 s,
  exit 2).
- The drop rose to 1.57%, above the 1.26% that scaling release 2.0's figure by the core areas gave, so the chip has
  1.43% of the 3% left (integration notes, Release 3.0).
- Release 2.0's listed verification weaknesses stand, since the RTL and the testbench are the same.

Figures of this section are those of run K at b66197b unless a row names another run; the commits after b66197b
touch only records, documents, the tools' notes, the model table script's view name, the clock arrivals at which
`make compare-liberty` holds the budgets (release 3.0's own, from run K), and the generated pin and model tables.
CI passed at 9e05508 (run C10) and again at later commits of this list.

### Earlier releases


**Release 2.0's verification** closes five gaps in what the testbench exercised (design review, "Verification gaps
of release 2.0"; record `runs/verification-2.0.rst`): tile tags that return after 256 tiles (case `tag_reuse` on
the main testbench), every output in every cycle around each reset (`tb/reset_edges_tb.sv`), configuration packets
against a fabric reset and around dropped blocks (`tb/config_race_tb.sv`), and the final netlist from an
all-unknown start with no unknown result bit on a valid beat, broadcast copies included (`make netlist-xcheck`).
Each was written from the specification and the interface page without the RTL under test, and each fails on a
fault planted for it (five `[[fault]]` entries, `tests/faults/`); four of the five faults pass the main
testbench's twelve runs. Every new test passes, so release 2.0's design is unchanged and no release 2.1 was made.
One `make -k signoff THREADS=8` at f15249a from an empty build folder in a clean checkout beside the locked limits
(run W) rebuilt release 2.0 with the new tests: its final DEF equals run R's byte for byte, its views equal the
committed ones, `runs/signoff.csv` came out unchanged, and it ended in **SIGNOFF OPEN on the power goal alone**,
with 29 checks passed (run R's 28 and `faults`, 5 of 5) and every own script passing, the new ones included.
Coverage (99.843% of lines, 99.653% of branches) and mutants (29 of 30, 20 of 20) read as before. Sign-off's
`bench` and `gatesim` checks and a `--release` run read only the main testbench's twelve runs; the twelve new
runs count in its coverage and mutant checks, and `make netlist-benches` plays them on the final netlist.

**Release 2.0** is commit 3aed42b and is **not signed off**: release 1.1's function laid out anew from the RTL at
the same clock, outline, pins and latency, with hold margin for the chip's flat timing, 62 groups of spare cells
and the power recovery that the layout gave (`doc/release-2.0.rst`). One `make -k signoff THREADS=8` at 3aed42b
from an empty build folder in a clean checkout beside the locked limits (run R) built it from the RTL and ended in
**SIGNOFF OPEN**: 28 checks passed, lock and rebuilt included, and every own script passed on the same database.
The one open item is a goal of release 2.0's own, the standard-cell power on the workload: 30.328 mW, 1.8% under
the baseline's 30.876 mW, where the goal asks for 15% (at most 26.244 mW). Three attempts, each judged on
sign-off's workload activity after the tree and after routing, and what limits the goal are in
`runs/power-2.0.rst`; the goal stands in `signoff/pending`, and no `--release` run is claimed. Release 1.1
stays the signed-off release.

| figure | release 1.1 (runs Y, Z at 8a7ef7d) | baseline (run B: layout cfcbbdc, sign-off f9c9d31) | release 2.0 (run R at 3aed42b) |
|---|---|---|---|
| standard-cell power on the workload (`power_mw - macro_power_mw`) | 31.32 mW | 30.88 mW | **30.33 mW** (-1.8%; goal at most 26.24 mW: missed) |
| registers: all / at their clock pins | 13.21 mW / not split | 13.29 / 5.91 mW | 12.65 / 5.76 mW |
| clock tree buffers and clock gates | 5.06 mW (1,071 buffers) | 4.85 mW (1,004 buffers) | 4.82 mW (1,020 buffers) |
| hold buffers: count, area, power | 12,845, 1,029 um2, 1.07 mW | 11,237, 891 um2, 0.84 mW | 5,768, 474 um2, 0.86 mW |
| logic, repair and port buffers, the rest | 11.99 mW | 11.90 mW | 12.01 mW |
| setup, func, SS: register and macro paths / ports (`cov_data` to `cov_ready`) | +13.2 / +1.3 ps | +15.1 / +16.2 ps | +15.0 / +6.1 ps (+17.0 ps) |
| hold at FF, both modes | +2.4 ps | +4.1 ps | **+7.9 ps** (goal at least 6) |
| setup, shift, SS | +108.1 ps | +139.8 ps | +92.8 ps |
| stage spread: routed / placed / after the broadcast copies | 76.8 / 134.2 / 137.1 ps | 89.4 / 135.5 / 176.3 ps | 31.4 / 136.2 / 201.0 ps |
| cells placed (sign-off's count) / of them spare cells | 85,522 / none | 84,092 / none | 80,307 / 1,240 (62 groups) |
| cell area / of it spare cells | 13,907 um2 | 13,766 um2 | 13,517 / 119 um2 |
| SLVT share, IR drop, DRC, LVS | 9.2%, 1.15%, clean, clean | 10.4%, 1.13%, clean, clean | 10.0%, 1.13%, clean, clean |
| workload time, latency, lane throughput, decode rate | 9,263.164 ns, 9, 1.000, 4.00 | the same | the same |

Each figure of the table is sign-off's, or our scripts' on the same database (`make power-breakdown`, `make
slack-classes`, `make stage-spread*`, `make slvt-share`); release 1.1's register-to-register setup is the figure
that its record gives. The 6.1 ps port path is a scan output in the functional mode (`scan_out[11]`, the last flop of
a chain that now ends in the output buffer's slots); `cov_data` to `cov_ready` reads +17.0 ps, with the same
admission logic and south pins as the baseline, so no placement change was tried for it. What limits the power
goal, and what each attempt gave, is in `runs/power-2.0.rst`: registers and the clock tree are 57.6% of the
standard-cell power, the pipeline is busy on the workload, and 17,696 of 18,249 flops already sit behind clock
gates. The stage spread after the broadcast copies, an estimate before the tree, stays over its bound
(`signoff/pending`); the routed figure, which the specification judges, is the lowest of the three builds.

Release 2.0, closed (figures of run R at 3aed42b unless named): the fold with the locked testbench (lock passes in runs B and R and in CI runs C6 and C7), the baseline signed off and
broken down, hold at FF +7.9 ps in both modes, register and macro setup +15.0 ps and port setup no worse than
release 1.1's, shift setup met, release 1.0's abstract kept (`make abstract-check`), 62 spare groups over the L
(`make check-spares`: every parser-sized window holds the set), release 2.0's views committed and held by
`rebuilt`, every locked limit and release 1.1's targets (latency 9, throughput 1.000, decode 4.00, setup 2.000,
routed stage spread 31.4 ps, SLVT 10.0%, IR 1.13%, die area 46,713 um2, coverage, mutants).

Release 2.0, open (each also in `signoff/pending`; figures of run R at 3aed42b):

- Standard-cell power on the workload: 30.328 mW against a goal of at most 26.244 mW (`runs/power-2.0.rst`).
- The stage spread estimate after the broadcast copies reads 201.0 ps against 136.3 ps (cycle 1 at 680.6 ps against
  cycle 4 at 881.6 ps; `make stage-spread-broadcast` on run R's database); the placed estimate (136.2 ps) and the
  routed figure (31.4 ps) pass.
- Our equivalence chain proves the copy link (55 copies) only from the all-zero state, as before (ABC, 309 s in
  run R, 255 s in run W); `make equiv-copies` ends without an answer on run R's databases (667 s of 900, exit 2);
  sign-off's `equiv` and `rtl` checks pass. The four-state netlist check (run W) shows, for its runs, that no lane
  reads a copy before its first load after reset, which is simulation and not a proof.
- The main testbench, which is locked, counts a beat taken in the two edges before `param_ready` falls at a fabric
  reset as lost; a run that sign-off does not play (`+test=fp_special +case=tag_reuse +fabric_resets=4`) fails on
  8 of 24 seeds for that reason (`runs/verification-2.0.rst`).
- The four-state netlist runs keep `frag_ready` high, so output stalls are played on the RTL only.

The baseline (run B, `runs/baseline-2.0.rst`) is the folded sources laid out with release 1.1's flow and
settings: release 1.1's configuration check, which release 1.1 applied as patches to a copy of the sources, is
part of `rtl/`, `model/`, `tb/` and `tests/cases/` since fa070f5, with the locked testbench, models and cases,
and their synthesis equals release 1.1's patched netlist byte for byte. Run B ended in SIGNOFF PASS with 29
checks and every own script passing.

**Signed off: release 3.0** (b66197b), release 1.1 (8a7ef7d) and release 1.0 (e00e2fe). Each release, release 2.0
(3aed42b) included, is built from a checkout of its own commit, since its views' first line names the last commit
of its sources and sign-off's `rebuilt` check compares them byte for byte (an export without history does not
serve):

    git worktree add /tmp/attr_interp-1.1 8a7ef7d   # or: git clone REPO /tmp/attr_interp-1.1 && git -C /tmp/attr_interp-1.1 checkout 8a7ef7d
    cd /tmp/attr_interp-1.1 && make -k signoff THREADS=8

and the same with e00e2fe for release 1.0 (release 1.1's commit builds release 1.0 first and then its ECO), with
3aed42b for release 2.0 and with b66197b for release 3.0. Sign-off's `lock` check compares a checkout with the
locked files beside it, which now hold release 3.0's outline limit and release 2.0's verification benches: at
3aed42b, beside them, `signoff run --only lock` fails on 10 of the 65 locked files (the limits file and the benches
that came after it), and at 8a7ef7d on the folded testbench and cases, while a checkout away from them reads lock
N/A, as in run Y. Releases 1.0, 1.1 and 2.0 passed lock against the locked files of their time (runs X, Z and R).

**Release 1.1** is commit 8a7ef7d: release 1.0 with one functional change in the packet parser, made as an ECO
on release 1.0's routed database (`doc/release-1.1.rst`). A configuration packet whose K is outside 1 to 16, or
whose delta width code is 3, is now popped as one beat and changes nothing (specification, "Parameter stream").
One `make -k signoff THREADS=8` at 8a7ef7d from an empty build folder in a clean checkout (run Y) built release
1.0 from the RTL and then the ECO on its final database, and ended in **SIGNOFF PASS for both configurations**:
`attr_interp` with 28 checks passed and `attr_interp-eco` with 29, every own script passing on each database.
`signoff run --release` on the ECO's configuration in that build (run Z) ended in SIGNOFF PASS too, with 31 checks passed, lock and record included. The ECO's frozen check against
release 1.0's final DEF (ports, pins, pin order, outline, clock tree, placement, M8 and M9) passed with
`cells_moved` 0 (goal 0), `cells_added` 13 (goal at most 100), `cells_removed` 9, `cells_resized` 0 and
`nets_rerouted` 45. Its record, with the changed registers and cones and the figures before and after, is
`runs/eco-1.1.rst`. The ECO's abstract equals release 1.0's below its first line, and its three timing models are committed as
`views/attr_interp-1.1_*.lib`.

**Release 1.0** is commit e00e2fe. A `make -k signoff` at that commit, from an empty build folder
in a clean checkout (run V), ended in SIGNOFF PASS with 29 checks passed, and every own script passed on the
same database. `signoff run --release` on that build (run X) ended in SIGNOFF PASS too, with 30 checks
passed. `make views` in that build wrote the hand-off views, whose abstract and timing models equal the
committed ones in `views/`. The release notes (`doc/release-1.0.rst`) give the views' SHA-256 prefixes and the
known limitations, and the integration notes (`doc/integration.rst`) what the shader-core integrator needs.
Run Y rebuilt release 1.0's final DEF equal to run V's byte for byte.

At release 1.1's commit, `make signoff` runs the whole flow from RTL to GDS for release 1.0, the ECO of release 1.1,
both `signoff` runs and the project's own scripts on both databases.

Each figure below names its run:

| run | what | commit | record |
|---|---|---|---|
| M | release 3.0: `signoff run --release` on run K's build from a checkout beside the locked limits (SIGNOFF PASS, 31 checks) | 9e05508 | `doc/release-3.0.rst` |
| K | release 3.0: `make -k signoff THREADS=8` from an empty build folder in a clean checkout beside the locked limits: layout, views, sign-off (SIGNOFF PASS, 30 checks) and the project's own scripts | b66197b | `doc/release-3.0.rst`, `runs/signoff.csv` |
| C10 | CI (`.ci/run`) from a clean clone with an empty home folder beside the locked files: 10 of 10 steps in 7 min 29 s, lock passed | 9e05508 | `runs/ci-steps.rst` |
| L1 to L3 | release 3.0's first full layouts from the synthesis (density 0.68; port nets held; notch-corner blockages), with `signoff run --only slack,electrical,power`; the main build at 490dfde equals L3 | uncommitted edits on 6011079, then 490dfde | `runs/floorplan-3.0.rst` |
| F1, P1 to P3 | release 3.0's floorplan and three placement densities, each routed globally | uncommitted edits on 6011079 | `runs/floorplan-3.0.rst` |
| W | release 2.0's verification: `make -k signoff THREADS=8` from an empty build folder in a clean checkout beside the locked limits, with the new benches, faults and netlist checks (SIGNOFF OPEN, the power goal open; final DEF equal to run R's) | f15249a | `runs/verification-2.0.rst`, `runs/signoff.csv` (unchanged) |
| R | release 2.0: `make -k signoff THREADS=8` from an empty build folder in a clean checkout beside the locked limits: layout, views, sign-off (SIGNOFF OPEN, the power goal open) and the project's own scripts | 3aed42b | `runs/release-2.0.rst`, `doc/release-2.0.rst`, `runs/signoff.csv` |
| C8 | CI (`.ci/run`) from a clean clone with an empty home folder beside the locked files, with the extra benches and the netlist check: 9 of 9 steps in 14 min 5 s, lock passed; the commits after it touch only the tools' notes and records | 15b8d49 | `runs/ci-steps.rst` |
| C7, C6 | CI (`.ci/run`) from a clean clone with an empty home folder beside the locked files: 8 of 8 steps in 13 min 16 s at 57d79d3 and in 12 min 16 s at 49e3004, lock passed in both sign-off steps | 57d79d3, 49e3004 | `runs/ci-steps.rst` |
| C3, C5 | CI (`.ci/run`) from a clean clone with an empty home folder away from the locked files (lock N/A): 7 of 7 steps in 15 min 25 s at 3aed42b, and with the spare check 8 of 8 in 12 min 12 s at e3466e5 | 3aed42b, e3466e5 | `runs/ci-steps.rst` |
| V2 | `make views THREADS=8` in a clean checkout, for release 2.0's committed views; its final DEF equals run R's byte for byte | 9ac3341 | `doc/release-2.0.rst` |
| B | the baseline: the folded sources with release 1.1's flow, `make -k signoff` (SIGNOFF PASS, 29 checks) | cfcbbdc, f9c9d31 | `runs/baseline-2.0.rst`, `runs/release-1.1-signoff.csv` beside it |
| trials | release 2.0's power trials, each from run B's netlist, estimated on run B's activity | on f9c9d31 to 9ac3341 | `runs/power-2.0.rst`, `runs/spares-2.0.rst` |
| Y | `make -k signoff THREADS=8` from an empty build folder in a clean checkout: release 1.0's layout and sign-off (SIGNOFF PASS), the ECO and its sign-off (SIGNOFF PASS), and the project's own scripts on both databases | 8a7ef7d | `runs/eco-1.1.rst`, `runs/signoff.csv` |
| Z | `signoff run --release` on the ECO's configuration in run Y's build | 8a7ef7d | `runs/eco-1.1.rst` |
| E | the ECO in this working tree's build, release 1.0 rebuilt there from empty; its ECO DEF equals run Y's | 4503480 to 8a7ef7d | `runs/eco-1.1.rst` |
| C2 | CI (`.ci/run`) from a clean clone with an empty home folder, with the ECO's checks: 9 of 9 steps in 726 s, and again in 1,026 s beside run Z | a7cd45b, f513655 | `runs/ci-steps.rst` |
| V | `make -k signoff` from an empty build folder in a clean checkout: the `signoff` run on the final layout (SIGNOFF PASS) and the project's own scripts on the same database | e00e2fe | `runs/release-1.0.rst`, `runs/signoff.csv` |
| X | `signoff run --release` on run V's build | e00e2fe | `runs/release-1.0.rst` |
| T | the stages from the tree onward with the output budget change, and a whole `signoff` run (SIGNOFF PASS); every netlist and DEF equal to run V's byte for byte | fff839e (layout), 29dfdcc (run) | `runs/port-path-correlation.rst` |
| A | `make equiv-copies-abc` on run S's databases, whose broadcast netlist equals run V's | c872365 | `runs/equivalence-copies-abc.rst` |
| C | CI (`.ci/run`) from a clean clone with an empty home folder, through placement, with coverage: 6 of 6 steps in 693 s | d5e912e, and e3bc0be with equal figures | `runs/ci-steps.rst` |
| S | the previous sign-off, the same RTL and placed database | b3deff5 | `runs/cycle1-rebalance.rst` |

Release 1.1 on run Y, against release 1.0 on the same run:

| target | specification or goal | release 1.0 | release 1.1 |
|---|---|---|---|
| cells moved, added | 0, at most 100 | | 0, 13 (9 removed, 0 resized, 45 nets rerouted) |
| setup, func SS and shift SS | not negative | +1.3 ps, +108.4 ps | +1.3 ps, +108.1 ps |
| hold, FF | not negative | +2.4 ps | +2.4 ps |
| power on the workload, IR drop | recorded, at most 3% | 78.32 mW, 1.15% | 78.32 mW, 1.15% |
| routing, DRC, LVS, equivalence, RTL | clean, pass | pass | pass |
| bench, coverage, mutants | all, 90%, 85% and 70% | 16 of 16, 99.84% and 99.65%, 29 of 30 and 20 of 20 | 16 of 16, 99.84% and 99.65%, 29 of 30 and 20 of 20 |
| mutants of the configuration check | killed | | 3 of 3 (`make eco-mutants`) |
| stage spread after routing, SLVT share, scan shift, reset check, final floorplan check | 136 ps, 25%, pass | 76.8 ps, 9.2%, 16 of 16, pass, pass | 76.8 ps, 9.2%, 16 of 16, pass, pass |
| abstract, timing models | equal to committed | equal (`rebuilt`) | abstract equal to release 1.0's, models equal (`rebuilt`) |

Release 1.0's targets, from run V:

| target | specification | measured | run |
|---|---|---|---|
| `lane_throughput` | at least 1.0 | 1.000 | V, `bench` (`test=workload`) |
| `quad_latency_min`, `quad_latency_max` | 9 and 9 cycles | 9 and 9 | V, `bench` (`test=workload`) |
| `decode_words_per_cycle` | at least 4.0 | 4.00 | V, `bench` (`test=workload`) |
| `setup_cycles_per_plane` | at most 2.0 | 2.000 | V, `bench` (`test=workload`) |
| `die_area_um2` | at most 46,714 | 46,713.3 (246.456 x 189.54 um) | V, `goals` |
| bench runs | all pass | 16 of 16 items | V, `bench` |
| mutants | 85% of 30 and 70% of 20 | 29 of 30 and 20 of 20 | V, `mutants` |
| coverage | 90% of lines and branches | 99.84% and 99.65% | V, `coverage`; also in CI (C) |
| gate-level simulation | every run on both netlists | 24 of 24 items | V, `gatesim` |
| cells | about 50,000 planned (ceiling 100,000), corrected to about 69,200 unit by unit (microarchitecture document, Size) | 67,189 at the first synthesis, which sized the outline (floorplan document, Outline); 69,198 after synthesis of RTL 226ba88 (18,196 flops); 85,518 placed in the final layout | V, `size` and figures; the cell report of its netlist |
| lanes | 8 planned, 6 to 12 accepted | 8, fixed by the eight `interp_lane` instances of `rtl/attr_interp.v`, the two component slots of `interp_ctrl`, the two plane SRAMs and the 256-bit output, and the only count in the range that they and setup can feed (microarchitecture document, Lane count) | RTL 226ba88 |
| outline | L, 1.3:1, 54% starting utilization | 246.456 x 189.54 um; 54.7% of the L core at the floorplan, 59.3% final | C, floorplan report; V, final floorplan check |
| setup, every mode and corner | not negative | +1.3 ps (func, SS, `cov_data` to `cov_ready`; register paths +13.2 ps), +108.4 ps (shift, SS) | V, `slack` |
| hold, every mode and corner | not negative | +2.4 ps (func and shift, FF) | V, `slack` |
| slew, capacitance, fanout | within the library's limits | worst slew 0.284 ns against 0.32 ns, no pin over | V, `electrical` |
| clock trees | skew, port skew and clock slew within the check's limits | skew 41.4 ps, port skew 12.1 ps (`clk`) and 3.6 ps (`fabric_clk`) at SS, clock slew 27.7 ps at TT, mean `clk` arrival 263.6 ps at SS | V, `clocks` and figures |
| static IR drop | at most 3% per rail | 1.15% (8.0 mV) | V, `ir` |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC beyond the 62,731 stock markers, LVS pass | V, `routing`, `drc`, `lvs` |
| crossings, structure, equivalence | pass | pass | V, `crossings`, `structure`, `equiv`, `rtl` |
| power on the workload | recorded | 78.3 mW (leakage 1.05 mW) | V, `power` |
| hand-off views | committed views equal rebuilt ones | LEF and three Liberty models equal | V, `rebuilt` |
| stage spread after routing, cycles 1 to 9 | at most 136 ps | 76.8 ps | V, `make stage-spread-final` |
| stage spread estimate on the placed database | at most 136 ps | 134.2 ps | `make stage-spread` on the placed database of run S (b3deff5), which equals run V's byte for byte |
| SLVT share | at most 25% | 9.2% | V, `make slvt-share` |
| scan shift, 16 chains | every chain shifts | 16 of 16 | V, `make scan-shift` |
| control outputs after reset, four states | never unknown | pass | V, `make reset-xcheck` |
| floorplan, notch and chains on the final layout | pass | pass, and the self-test on the final DEF fails on shapes in the notch | V, `make check-floorplan-final`; `make check-floorplan-final-selftest` on the final DEFs of runs S and V |
| our equivalence of the final netlist, from the placed one | every link proven | every link proven; the link that adds the 27 broadcast copies only from the all-zero power-up state | V, `make equiv-final equiv-copies-abc` |
| flow's timer against sign-off on the port path | within 5 ps at SS | +0.8 ps against +1.3 ps | T, `runs/port-path-correlation.rst` |
| core clock 909 ps, placed at SS | WNS no worse than about -45 ps | WNS -13.9 ps | C, mode `func` |
| shift mode, placed at SS | met | met, worst slack +123.4 ps | C, mode `shift` |

Of releases 1.0 and 1.1, as they were left at release 1.1:

Closed: every target of the tables above, the hand-off views of both releases, the rebuild of the whole layout
from committed files (runs V and Y from an empty build folder, their layouts equal to run T's byte for byte),
the flow's reading of port paths (within 0.5 ps of sign-off), coverage in CI, and release 1.1's ECO with its
own sign-off, frozen figures, testbench run, checker self-tests and mutants (runs Y and Z, CI at a7cd45b).

Open, each also in `signoff/pending` where a check of ours fails or stops short:

- The stage spread estimate after the broadcast copies, the last database before the clock tree, reads 137.1 ps
  against 136.3 ps (the stage spread script on run V's database at e00e2fe, and `make stage-spread-broadcast` on run
  S's equal one, `runs/release-1.0.rst`, `runs/cycle1-rebalance.rst`). Cycle 5 grows there from 887.0 to 893.1 ps,
  and the repair after the copies, which mends only negative slack, also speeds up the short stages. A setup margin
  of 20 ps in that repair widened the spread to 143.4 ps, so the flow keeps it as it is. The placed figure (134.2
  ps) and the routed one (76.8 ps, which the specification judges) meet the limit.
- Our equivalence job proves the placed netlist equal to the RTL in CI, and the final netlist equal to the placed
  one in links, except the link that adds the 27 broadcast register copies, where it ends without an answer (`make
  equiv-copies`, stopped at 678 s of 900 on run S's broadcast netlist, which equals run V's). ABC proves that link
  by register correspondence (`make equiv-copies-abc`, 299 s in run V), but only from the power-up state in which
  every register and copy is 0. A copy has no reset, so at a real power-up it can differ from its register until its
  first load, and that the lanes never read it before then is argued from `s5_valid`, not proven
  (`runs/equivalence-copies-abc.rst`). The structural check of each copy stays as a second look. Sign-off's own
  equivalence and RTL checks pass on the final netlist.
- Hold keeps +2.4 ps at FF inside the block (a scan path into the setup pipe's word queue), less than run S's +4.9
  ps and less than the 4 to 6 ps by which flat timing of a block inside a chip has read hold worse. The routed ECO
  pads hold only to its own 3 ps margin.
- `cov_data` to `cov_ready` keeps +1.3 ps at SS. The routed ECO now holds port paths to the same 3 ps margin as
  register paths, but could not widen this chain of eight SLVT cells between two 365 ps budgets.
- Sign-off's RTL check proves 17,295 of 18,245 registers' next states equal to the RTL, and rests the other 950 on
  64 random runs of 20,000 cycles rather than a proof (run V).
- Release 1.1's ECO takes its changed registers from the list in `eco/eco.mk` and from random simulation against
  release 1.0's final netlist (65,536 patterns); sign-off's `equiv` check proves the result. The race of a
  configuration packet against a fabric reset had no directed run and a configuration packet inside a dropped
  block was not among the stream checker's self-tests (both closed for release 2.0 by `tb/config_race_tb.sv`), and
  the ECO's testbench plays `test=invalid_config` in place of
  `test=random_mix,seed=12`. Release 1.1's abstract
  is held to release 1.0's by `make eco-lef-check`, since its first line names another make target and commit.

The design is one flat level, so no timing across a hierarchy of partitions is needed.

## Pictures of earlier releases

![Release 1.0 routed layout](doc/images/attr_interp_routed.jpg)

Release 1.0's routed database of run V (supply straps hidden): vertex banks along the north edge of the west arm,
the triangle store and parameter pins on the west edge, the two coefficient macros against the south edge west
of the notch, and the interpolator in the south arm up to the fragment pins on the east edge. The northeast
quarter is the shader core's tile color buffer.

![Release 2.0 routed layout](doc/images/attr_interp_2.0_routed.jpg)

Release 2.0's routed database of run R (3aed42b), with the same macros, pins and outline as release 1.0's below
(the baseline's, run B, is `doc/images/attr_interp_baseline_routed.jpg`; sign-off excerpts of both runs are in
`runs/release-2.0.rst` and `runs/baseline-2.0.rst`).

![Release 2.0 spare cells](doc/images/attr_interp_spares.jpg)

Release 2.0's final layout of run R, drawn without wires, with the 62 groups of spare cells marked in green over
the L (`make picture-spares`).

![Release 1.1 ECO](doc/images/attr_interp_eco.jpg)

Release 1.1's 13 new cells, highlighted in the area from (12.9, 41.5) to (46.6, 77.1) um of the west arm where the
packet parser sits, drawn without wires from the ECO's final DEF of run E, which equals run Y's (`make
eco-picture`).

## RTL freeze

The RTL was frozen at commit ed550d2. From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. It changed once since, at 226ba88, where the placed stage spread report
moved the last beat number from cycle 0 into cycle 1. Release 1.1's change to the parser stood in a patch that
release 1.1's build applied to a copy of the sources; after release 1.1 it was folded into `rtl/`, with release
1.1's ECO as its reason. The outline was fixed with it until release 3.0, which moved it to the chip's smaller
box (233.712 x 179.82 um, Status above). Releases 1.0 to 2.0 keep this outline:

| item | value |
|---|---|
| bounding box | 246.456 x 189.54 um (1.30:1), 46,713 um2 |
| notch (tile color buffer) | the northeast quarter, from x = 123.228 um and y = 94.77 um |
| L core | 34,097.9 um2 inside a margin of 1.08 um |
| starting utilization | sized for 54% from the first synthesis; 54.7% at the floorplan with scan flops (commit 226ba88, 69,198 cells) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplan, integration notes, release notes, design review and protocol model |
| `rtl/` | hand-written Verilog, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | self-checking top-level testbench, its make include, the stream checker's self-tests and the configuration check's mutants (`tb/checks.mk`, `tb/mutants/`), the reset-edge and configuration-race benches (`tb/extra_benches.mk`), and the four-state netlist check (`tb/netlist_xcheck.mk`) |
| `model/` | bit-exact reference model, case generator, model tests, rumur models of the residency protocol |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`) and the faults that sign-off plants (`tests/faults/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD scripts by stage, and those of the ECO in `flow/eco/` |
| `scripts/` | floorplan and scan check, stage spread, copy fold, copy check and copy link in ABC, views, model table, abstract and timing model comparisons, cell report, density by region, heat maps and layout picture |
| `eco/` | the functional ECO flow on a released layout (make include and design file), with no patch in it since release 1.1's were folded into the sources |
| `signoff/` | sign-off configuration of the sources with release 3.0's goals, that of a functional ECO, locked limits and the pending list |
| `views/` | the LEF abstract and slow, typical and fast timing models of release 1.0 (`attr_interp.lef`, `attr_interp_*.lib`), the timing models of release 1.1 (`attr_interp-1.1_*.lib`; its abstract is release 1.0's), the abstract and models of release 2.0 (`attr_interp-2.0*`) and those of release 3.0 (`attr_interp-3.0*`, `make views`) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | how synthesis, the router, the simulator and the equivalence check are called, and their versions |

## Tools and commands

The project needs the tools of `tools/README.rst`, the open tools OpenROAD, Verilator, Yosys with ABC and KLayout,
Python 3 with pytest, rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only a `signoff`
run that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist, sign-off's early checks, the stream checker's self-tests and the mutants of the configuration check, the spare check on the placed layout with its self-test, and the four-state netlist check on the placed netlist; the extra benches run inside sign-off's coverage and mutant checks |
| `make` | synthesis, floorplan, placement, reports and the floorplan check (`make flow-ci`) |
| `make -f tb/extra_benches.mk extra-benches` | the extra benches alone in Verilator: `tag_reuse` on the main testbench, `reset_edges_tb` and `config_race_tb` (also `tag-reuse`, `reset-edges`, `config-race`) |
| `make netlist-xcheck`, `netlist-xcheck-strict`, `netlist-xcheck-selftest`, `netlist-benches` | the final netlist (`XCHECK_NETLIST`) in four states from an all-unknown start: no unknown result bit on a valid beat, the same with strict flop models, the check failing on planted copies, and the extra benches on the netlist; all in `make signoff` only, except `netlist-xcheck` on the placed netlist, which CI runs. Sign-off's `faults` check, also in `make signoff` only, plants the five faults of `tests/faults/` |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator (`bench-fourstate` in four states, `xcheck` the reset check) |
| `make model` | the rumur models of the residency protocol (outside CI) |
| `make equiv`, `make early` | equivalence of the placed netlist with the RTL, and sign-off's early checks on it |
| `make stage-spread` | stage spread of the interpolator on the placed database |
| `make stage-spread-broadcast` | the same estimate after the broadcast copies, which fails (136.6 ps in run K, open above) |
| `make -k signoff` | the whole flow to GDS from the sources, the abstract and timing models, the `signoff` run with `--record`, and the project's own scripts on the final database: stage spread, SLVT share, scan shift, reset check, final floorplan check, copy check, equivalence chain, abstract against release 3.0's, pins against release 2.0's, timing models against release 2.0's and the budgets, spare cells, slack by kind of path, the power breakdown and the four-state netlist checks (at release 1.1's commit it also made the ECO and its sign-off) |
| `make check-spares-selftest`, `make abstract-check-selftest` | the spare check without one group and the abstract check with one pin moved, each of which must fail |
| `make -f tb/bench.mk workload-vcd`, `make picture-spares` | the ports of the workload run as a VCD for power trials, and the picture of the spare cells |
| `make checker-selftest`, `make config-mutants` | the stream checker failing on three contract breaks, and the configuration check's three mutants, each of which must be killed |
| `make compare-abstract`, `make compare-liberty`, `make pin-table`, `make liberty-table` | the built abstract's pins against release 1.0's (which release 2.0 keeps) on names, directions, layers, sides and order; the built timing models against release 2.0's arc by arc and against the interface budgets at each corner; the table of every pin's centre in both (`doc/pins-3.0.rst`) and the models' table by port group (`doc/liberty-3.0.rst`); `compare-abstract-selftest` and `compare-liberty-selftest` show each comparison failing on damaged copies |
| `make region-density`, `make heatmaps` | density of the L core, each arm and the band above the coefficient macros, and pictures of placement density and global-route congestion, of the placed DEF or of `DENSITY_DEF` |
| `make views` | the hand-off views (GDS, LEF, Liberty for three corners, netlist, SPEF, SDC) from the final database |
| `make model-table` | the timing models beside sign-off's timing of the same boundary paths, after a sign-off run |
| `make check-floorplan-final-selftest` | the floorplan check on a copy of the final DEF with shapes in the notch, which must fail |
| `make equiv-final`, `make check-copies` | equivalence of the final netlist in links from the placed one, and the structural check of the broadcast copies (both also in `make signoff`) |
| `make equiv-copies` | equivalence of the link that adds the broadcast copies, which ends without an answer |
| `make equiv-copies-abc` | the same link in ABC by register correspondence, from the all-zero state (also in `make signoff`; `equiv-copies-abc-selftest` shows it failing) |
| `make eco-src`, `make eco-synth`, `make eco-bench` | for a change after release, put as patches into `eco/`: the patched copy of the sources in `build/eco/src`, its synthesis and its testbench runs |
| `make eco-layout`, `make eco-gds`, `make eco-report`, `make eco-signoff` | that change as an ECO on the release's final database, its GDS, both modes' slack before and after, and its sign-off (release 1.1 was made so) |
| `make eco-views`, `make eco-lef-check`, `make eco-picture` | the ECO's views, its abstract against release 1.0's (`eco-lef-check-selftest` shows the check failing), and its new cells on the final layout |

`build/` holds every result and is never committed.
