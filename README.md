# attr_interp

`attr_interp` is the compressed parameter-buffer attribute decoder and interpolator of a mobile GPU shader core, on
ASAP7 at 1.1 GHz. It takes per-tile parameter blocks from the memory fabric on a 128-bit stream, rebuilds FP32
vertex attributes at four words per cycle, computes a plane equation for every triangle and component, and
evaluates the planes at the pixel centres of each quad that the rasterizer sends. Every quad of a resident tile
leaves on the 256-bit fragment output 9 core cycles after it was accepted. The block is one flat level with eight
interpolator lanes and seven SRAM macros, in an L-shaped outline around the shader core's tile color buffer.

<img src="doc/images/attr_interp_4.0_routed.jpg" alt="Release 4.0 routed layout" width="480">

Release 4.0's routed database from run H (233.712 x 179.82 um, supply straps hidden). The vertex banks line the
north edge of the west arm, the triangle store and the parameter pins are on the west edge, the two coefficient
macros stand on the south edge west of the notch, and the interpolator fills the south arm up to the fragment pins
on the east edge. The empty northeast quarter is the shader core's tile color buffer.

## Status

**Release 4.0 is commit a8e4d26 and is signed off.** Run H (`make -k signoff THREADS=8` at 8e575ed from an empty
build folder in a clean checkout beside the locked limits, 28 min 53 s) built it from the RTL and ended in SIGNOFF
PASS with 30 checks passed, and every own script of `make signoff` passed on the same database. The commits from
8e575ed to a8e4d26 add the vertex-ring runs, their fault, documents and run H's record, and change no source of the
layout, so run H's database is release 4.0's. Run J (`signoff run --release` at a8e4d26 on run H's build, 18 min 18
s) ended in SIGNOFF PASS with 31 checks passed, record (21 of 21) and faults (9 of 9) among them. Record
`runs/release-4.0.rst`. Release 4.0 repairs two defects of release 3.0's RTL: setup started each block late, and a
quad of a block sent again after a fabric reset could read the discarded copy's planes. CI passed 12 of 12 steps at
6d1ba39 (run C17, from a clean clone beside the locked files with an empty home folder, lock passing).

Every figure in the two tables below comes from run H at 8e575ed, except the cycle counts of the workload run,
which are the simulator's (`make -f tb/bench.mk bench` at a8e4d26), and release 3.0's figures on the new
workload run, which are run U1's (release 3.0's RTL with the testbench of 33ce2c1).

| target (specification) | release 4.0 | run |
|---|---|---|
| core clock 1.1 GHz (909 ps): setup at SS, 5% OCV, 30 ps uncertainty, ports included | +13.4 ps (`cov_data` to `cov_ready`); register and macro paths +16.1 ps against their +10 ps floor | H, `slack`; `make slack-classes` |
| hold at FF, `func` and `shift`, not negative | +10.6 ps in both modes | H, `slack` |
| scan shift at 200 MHz | setup +58.7 ps at SS | H, `slack` |
| interface budgets of the timing models at SS, TT and FF | least margin +11.3 ps (SS, `cov_data[15]` to `cov_ready`) | H, `make compare-liberty` |
| latency 9 core cycles on every quad | `quad_latency_min` 9, `quad_latency_max` 9 | H, `bench`, `goals` |
| lane throughput, at least 1.0, on a window in which setup has no lead | **1.000** (release 3.0: 0.996) | H, `bench`, `goals`; U1 |
| setup, at most 2.0 cycles per plane, over every pair of triangles, block starts included | **2.000** (release 3.0: 2.125) | H, `bench`, `goals`; U1 |
| decoder, at least 4.0 words per cycle | 4.00 | H, `bench`, `goals` |
| one beat a cycle on sustained four-quad streams, across tile changes and after a fabric reset | every window without a lost cycle at K = 16 and K = 2 (release 3.0: 0.996, 0.989 and 0.972) | H, `coverage` (extra benches); U1 |
| a resent block's values after an abort | every result of the 13 abort-resend runs is the resent copy's (release 3.0: 13 of 13 fail) | H, `coverage` (extra benches); U1 |
| lanes: 8 planned, 6 to 12 accepted | 8 (`u_lane_0` to `u_lane_7`) | H, synthesized netlist |
| cells: about 50,000 planned, corrected to about 69,200 (microarchitecture document, Size) | 69,928 after synthesis (69,514 without buffers and ties, which sign-off's `size` check counts), 80,349 placed | H, `size`, `placement` |
| seven macros: five 256x64 (16.72 x 42 um), two 256x128 (16.72 x 84 um) | seven fakerams, 6,320.2 um2, inside the die without overlap | H, `macros` |
| routed stage spread, at most 15% of the period (136.3 ps) | 29.7 ps | H, `make stage-spread-final` |
| SLVT share, at most 25% of cells | 10.4% | H, `make slvt-share` |
| static IR drop, at most 3% per rail | 1.55% on VDD (10.86 mV); an estimate on the fakerams' typical-only power | H, `ir` |
| signals on M1 to M7, grid tied to the chip's M8 and M9 | no net above M7, supply pins on M8 and M9 | H, `routing`; `make check-floorplan-final` |
| outline: an L, 1.3:1, tile color buffer in the northeast quarter, die at most 42,042 um2 | release 3.0's 233.712 x 179.82 um (1.2997:1), 42,026.1 um2; abstract equal to release 3.0's | H, `goals`; `make abstract-check` |
| utilization: 54% at the start | release 3.0's outline (specification, Outline): 65.0% routed of a 30,631 um2 L core | H, `make check-floorplan-final` |
| full scan, 16 chains | 16 of 16 chains shift, 18,456 scan flops | H, `make scan-shift`; `make check-floorplan-final` |
| coverage 90% of lines and branches; mutants 85% of 30 and 70% of 20 | 99.85% and 99.69%; 29 of 30 and 19 of 20 with the extra benches, 28 of 30 and 19 of 20 by the main testbench alone, which binds at a release | H, `coverage`, `mutants`; J |
| DRC | no marker beyond the 56,817 stock markers, on the 87 of 432 windows that the deck ran on | H, `drc` |
| LVS | pass, with metal traced to the cells' pins, since ASAP7 has no LVS deck | H, `lvs` |
| clock-domain crossings | pass (7 of 7) | H, `crossings` |
| equivalence | final netlist proved equal to the synthesized one, and to the RTL except 943 of 56,344 compare points, which rest on 20,000 random cycles; compared with `scan_en` at 0 | H, `equiv`, `rtl` |

| goal of release 4.0 | bound | run H |
|---|---|---|
| setup, `func`, SS, ports included; register and macro paths | at least +1.3 ps; at least +10 ps | +13.4 ps; +16.1 ps |
| hold at FF, `func` and `shift`; setup, `shift`, SS | at least +6 ps; not negative | +10.6 ps; +58.7 ps |
| standard-cell power, total power, leakage on the workload run | recorded, since the workload run changed and release 3.0 fails it | 30.637 mW, 77.65 mW, 1.01 mW |
| `workload_ns`, placed cells | recorded | 9,593.131 ns (10,553 cycles; release 3.0's RTL 10,597), 80,349 |

## Closed and open

Closed in release 4.0:

- Setup starts every block's first plane on the two-cycle cadence of the planes inside a block, and the vertex store
  keeps up with the decoder when every triangle brings new vertices, so sustained four-quad streams lose no cycle at
  tile changes, also after a fabric reset (extra-bench runs at K = 16 and K = 2 in run H at 8e575ed, and the vertex-ring
  runs in run J at a8e4d26; release 3.0's RTL of 292bc5a fails three of the four reset-free ones in run U1).
- The interpolator drops the planes that it keeps of an aborted block, so a resent block's quads get the resent
  values (13 abort-resend runs in run H at 8e575ed; 13 of 13 fail on release 3.0's RTL in run U1; three faults of
  sign-off, 9 of 9 faults caught in run J at a8e4d26).
- `lane_throughput` and `setup_cycles_per_plane` are measured as the specification's Figures table now defines
  them, and the workload run fails while either misses its limit (1.000 and 2.000 in run H at 8e575ed; 0.996 and
  2.125 on release 3.0's RTL in run U1).
- The specification, the interface document and the integration notes state the parser's read-ahead behind a
  waiting header, the ignored half of an odd record packet's last beat, the core reset's length against
  `fabric_clk`, that a fabric reset alone keeps the configuration and palette, and that nothing of an aborted copy
  is used after the abort (documents at ff3dae2, 2834f18 and 713eec0).

Open, none of them a sign-off item; the first two stand in `signoff/pending`:

- The stage spread estimate after the broadcast copies reads 180.5 ps against 136.3 ps (`make stage-spread-broadcast` on run D3's database at 93b6a7a, equal to run H's at 8e575ed); the routed figure passes at 29.7 ps.
- Our equivalence chain proves the copy link only from the all-zero state (ABC), and `make equiv-copies` ends without an answer (695 s, exit 2, on run D3's databases at 93b6a7a, which equal run H's at 8e575ed; the ABC proof took 114 s in run H).
- Sign-off's mutant check leaves one of 30 mutants surviving in the whole design and one of 20 in the control logic (run H at 8e575ed); by the main testbench alone, which binds at a release, a second one of the 30 survives (run J at a8e4d26): a triangle credit that an abort leaves taken (`rtl/setup_pipe.v:955`), which only the sustained runs after a fabric reset kill. The round-robin pointer of the vertex ports (`rtl/setup_pipe.v:529`, a survivor since release 3.0) changes only run lengths, which no specified figure fixes. The control survivor (`rtl/setup_pipe.v:1469`) drops the back block's record read in its first cycle of flight from the test that releases that block's ring space; a block becomes the back block one cycle after its take, by when its last record read is in its second cycle, so the term reads 0 in every run that was probed (eleven runs of the RTL at 79a8ee9, over 200 releases of a back block). That is reasoning and probing, not a proof, and the vertex-ring runs written to catch it pass on it.
- The sustained runs after a fabric reset catch a triangle credit that an abort leaves taken only for the reset positions that they use; other positions let that fault pass (a sweep of reset positions on the RTL at 4bdb735, `runs/release-4.0.rst`).
- At K = 1 a block's first triangle reads three new vertices, whose position reads take longer than a strip triangle's (setup's unit bench read 2.013 cycles a plane on strips at 6946a2b and 2.000 at b71fae1); four-quad triangles at K = 1 are bounded by their quads, so no beat is lost, and no committed run measures setup's own rate at K = 1.
- The table-wait bench bounds its own waits where the interface gives none: 7 to 16 beats read ahead of a waiting header, and 100 core cycles from a release to `param_ready` rising (13 to 20 measured in run T1 at 5f4c83d).
- Release 2.0's verification weaknesses stand where release 4.0's tests do not reach them (release history, Release 2.0).

The functional ECO of release 1.1 (`eco/`, `flow/eco/`, `tools/eco.mk`, `signoff/attr_interp_eco.toml`) stays in the
tree and is part of neither the build nor CI. It runs at 8a7ef7d, release 1.1's commit, where `eco/` holds its
patches.

## Build, test and sign off

The project needs the `signoff` command, which is its sign-off. Only a `signoff` run that ends in SIGNOFF PASS
counts as signed off. Synthesis, the router, the simulator and the equivalence checker, with their versions and the
steps each runs, are described in `tools/`. The open tools are OpenROAD, Verilator, Yosys with ABC, KLayout, Python
3 with pytest and rumur.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, as CI runs it |
| `make` | synthesis, floorplan, placement, reports and the floorplan check |
| `make -k signoff THREADS=8` | the whole flow to GDS, the views, the `signoff` run and the project's own scripts |

The repository layout and every make target are in the build and sign-off flow (`doc/flow.rst`). `build/` holds
every result and is never committed.

## Releases

| release | commit | what it is | verdict | notes and records |
|---|---|---|---|---|
| 1.0 | e00e2fe | the frozen RTL (226ba88) in the 246.456 x 189.54 um box | signed off: run V (SIGNOFF PASS, 29 checks), run X `--release` (SIGNOFF PASS, 30 checks) | `doc/release-1.0.rst`, `runs/release-1.0.rst` |
| 1.1 | 8a7ef7d | release 1.0 with an ECO in the packet parser, which pops an invalid configuration packet and changes nothing | signed off: run Y (SIGNOFF PASS for both configurations), run Z `--release` (SIGNOFF PASS, 31 checks) | `doc/release-1.1.rst`, `runs/eco-1.1.rst` |
| 2.0 | 3aed42b | release 1.1's function laid out anew, with hold margin, 62 spare groups and power recovery | **not signed off**: run R ended in SIGNOFF OPEN, because its own goal of 15% less standard-cell power was missed after three attempts (30.328 mW against at most 26.244 mW); release 3.0 does not claim that goal | `doc/release-2.0.rst`, `runs/release-2.0.rst`, `runs/power-2.0.rst`, `runs/verification-2.0.rst` |
| 3.0 | b66197b | release 2.0's design in a box 10% smaller | signed off: run K (SIGNOFF PASS, 30 checks), run M `--release` (SIGNOFF PASS, 31 checks); handed off at 040bdb8 with runs N (SIGNOFF PASS, 30 checks) and P `--release` (SIGNOFF PASS, 31 checks) | `doc/release-3.0.rst`, `runs/release-3.0.rst`, `runs/floorplan-3.0.rst`, `runs/handoff-3.0.rst` |
| 4.0 | a8e4d26 | release 3.0's block with setup's block starts, the vertex store's writes and the register file after an abort repaired, laid out anew | signed off: run H (SIGNOFF PASS, 30 checks, every own script passing), run J `--release` (SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9) | `doc/release-4.0.rst`, `runs/release-4.0.rst` |

An earlier release is built from a clone or worktree at its own commit, because its views' first line names the last
commit of their sources and sign-off's `rebuilt` check compares them byte for byte. An export without history does
not serve. For example, `git worktree add /tmp/attr_interp-1.1 8a7ef7d`, then `make -k signoff THREADS=8` in that
folder (release 1.1's commit builds release 1.0 first and then its ECO). The locked files now hold release 3.0's
outline limit, release 2.0's verification benches and a pending list for the rate figures. Beside them `signoff
lock` passes at b66197b (release 3.0) and fails at 3aed42b on 10 of the 59 locked files and at 8a7ef7d on 18 (the
limits file and the benches that came after them). Releases 1.0, 1.1 and 2.0 passed lock against the locked files
of their time (runs X, Z and R).

Runs are named by letter throughout the documents. The release history (`doc/history.rst`) lists every run with its
commit and record, and keeps the earlier releases' figures, pictures and the RTL freeze.
