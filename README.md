# attr_interp

`attr_interp` is the compressed parameter-buffer attribute decoder and interpolator of a mobile GPU shader core, on
ASAP7 at 1.1 GHz. It takes per-tile parameter blocks from the memory fabric on a 128-bit stream, rebuilds FP32
vertex attributes at four words per cycle, computes a plane equation for every triangle and component, and
evaluates the planes at the pixel centres of each quad that the rasterizer sends. Every quad of a resident tile
leaves on the 256-bit fragment output 9 core cycles after it was accepted. The block is one flat level with eight
interpolator lanes and seven SRAM macros, in an L-shaped outline around the shader core's tile color buffer.

<img src="doc/images/attr_interp_4.2_routed.jpg" alt="Release 4.2 routed layout" width="480">

Release 4.2's routed database from run G2 (233.712 x 179.82 um, supply straps hidden). The vertex banks line the
north edge of the west arm, the triangle store and the parameter pins are on the west edge, the two coefficient
macros stand on the south edge west of the notch, and the interpolator fills the south arm up to the fragment pins
on the east edge. The empty northeast quarter is the shader core's tile color buffer.

## Status

**Release 4.2 is commit b2b6071 and is signed off.** Run G2 (`make -k signoff THREADS=8` at 4e0dc0f from an empty
build folder in a clean checkout beside the locked limits, 3,863 s) built it from the RTL and ended in SIGNOFF PASS
with 30 checks passed, and every own script of `make signoff` passed on the same database. The commits from 4e0dc0f to
b2b6071 add the integration notes, the model comparison's clock arrivals and run G2's record and change no source of
the layout or test, so run G2's database is release 4.2's. Run O2 (`signoff run --release` at b2b6071 on run G2's
build) ended in SIGNOFF PASS with 31 checks passed, record (21 of 21) and faults (9 of 9) among them (2,784 s). Record `runs/release-4.2.rst`. Release 4.2 repairs release 4.1's vertex store for records
that name only vertices of one bank pair: tile blocks now fill two vertex buffers in turn, one a bank pair, so setup
reads one pair while the decoder fills the other. CI passed 12 of 12 steps at 81c64ca (run C24, 22 min 41 s with the machine to itself, above CI's 20-minute aim; run C23 at 086c7c7 took 24 min 53 s beside run O2), from a clean clone beside the locked files with an empty home folder, lock passing. CI's time over its aim is open.

Every figure in the two tables below comes from run G2 at 4e0dc0f, except the cycle counts of the workload run and
the sustained sweep, which are the simulator's (`make -f tb/bench.mk bench` and `make -f tb/extra_benches.mk
sustained-sweep` on the RTL of 48cfd97), the model comparison's margin, repeated on run G2's build at run G2's clock
arrivals (024e27a), and release 4.1's figures on the new cases, which are run U3's (release 4.1's RTL of 64ca4b1 with
the testbench of release 4.2).

| target (specification) | release 4.2 | run |
|---|---|---|
| core clock 1.1 GHz (909 ps): setup at SS, 5% OCV, 30 ps uncertainty, ports included | +13.8 ps (`cov_data[20]` to `u_interp_ctrl.s1_lookup_single`); register and macro paths +14.2 ps against their +10 ps floor | G2, `slack`; `make slack-classes` |
| hold at FF, `func` and `shift`, not negative | +8.6 ps in both modes | G2, `slack` |
| scan shift at 200 MHz | setup +109.1 ps at SS | G2, `slack` |
| interface budgets of the timing models at SS, TT and FF | least margin +11.2 ps (SS, `cov_data[20]`) | `make compare-liberty` on G2's build at its arrivals |
| latency 9 core cycles on every quad | `quad_latency_min` 9, `quad_latency_max` 9 | G2, `bench`, `goals` |
| lane throughput, at least 1.0, on a window in which setup has no lead | 1.000 | G2, `bench`, `goals` |
| setup, at most 2.0 cycles per plane, over every pair of triangles, block starts included | 2.000 | G2, `bench`, `goals` |
| decoder, at least 4.0 words per cycle | 4.00 | G2, `bench`, `goals` |
| one beat a cycle on sustained four-quad streams at even K, across tile changes | **every window without a lost cycle**: K = 16 and K = 2, after a fabric reset, with records on corners from the whole block, and at K = 2 with records only on even vertices (V = 256) or only on odd ones (V = 192); the sweep at every even K with the largest blocks on corners from the whole block and from one class modulo 2 and modulo 4 (release 4.1: 0.864 and 0.961 on the new cases, 22 of 24 in the sweep) | G2, `coverage` (extra benches); sweep on the RTL of 48cfd97; U3 |
| a resent block's values after an abort | every result of the 13 abort-resend runs is the resent copy's | G2, `coverage` (extra benches) |
| lanes: 8 planned, 6 to 12 accepted | 8 (`u_lane_0` to `u_lane_7`) | G2, synthesized netlist |
| cells: about 50,000 planned, corrected to about 69,200 (microarchitecture document, Size) | 69,479 after synthesis (69,189 without buffers and ties, which sign-off's `size` check counts), 78,897 placed | G2, `size`, `placement` |
| seven macros: five 256x64 (16.72 x 42 um), two 256x128 (16.72 x 84 um) | seven fakerams, 6,320.2 um2, inside the die without overlap | G2, `macros` |
| routed stage spread, at most 15% of the period (136.3 ps) | 27.8 ps | G2, `make stage-spread-final` |
| SLVT share, at most 25% of cells | 10.1% | G2, `make slvt-share` |
| static IR drop, at most 3% per rail | 1.64% on VDD (11.47 mV); an estimate on the fakerams' typical-only power | G2, `ir` |
| signals on M1 to M7, grid tied to the chip's M8 and M9 | no net above M7, supply pins on M8 and M9 | G2, `routing`; `make check-floorplan-final` |
| outline: an L, 1.3:1, tile color buffer in the northeast quarter, die at most 42,042 um2 | release 3.0's 233.712 x 179.82 um (1.2997:1), 42,026.1 um2; abstract equal to release 3.0's | G2, `goals`; `make abstract-check` |
| utilization: 54% at the start | release 3.0's outline (specification, Outline): 64.4% of a 30,631 um2 L core after routing | G2, `make check-floorplan-final` |
| full scan, 16 chains | 16 of 16 chains shift, 18,237 scan flops | G2, `make scan-shift`; `make check-floorplan-final` |
| coverage 90% of lines and branches; mutants 85% of 30 and 70% of 20 | 99.85% and 99.68%; 29 of 30 and 18 of 20 with the extra benches; 28 of 30 and 18 of 20 by the main testbench alone, which binds at a release | G2, `coverage`, `mutants` |
| DRC | no marker beyond the 56,905 stock markers | G2, `drc` |
| LVS | pass, with metal traced to the cells' pins, since ASAP7 has no LVS deck | G2, `lvs` |
| clock-domain crossings | pass (7 of 7) | G2, `crossings` |
| equivalence | final netlist proved equal to the synthesized one, and to the RTL except 1,016 of 55,784 compare points, which rest on 20,000 random cycles; compared with `scan_en` at 0 | G2, `equiv`, `rtl` |

| goal of release 4.2 | bound | run G2 |
|---|---|---|
| setup, `func`, SS, ports included; register and macro paths | at least +1.3 ps; at least +10 ps | +13.8 ps; +14.2 ps |
| hold at FF, `func` and `shift`; setup, `shift`, SS | at least +6 ps; not negative | +8.6 ps; +109.1 ps |
| `workload_ns` | at most release 4.0's 9,593.131 ns | 9,547.681 ns (10,503 cycles; release 4.1 10,499) |
| standard-cell power, total power, leakage on the workload run | recorded | 30.080 mW (release 4.1 30.959), 77.06 mW, 1.01 mW |
| placed cells | recorded | 78,897 (release 4.1 82,694) |

Both read ports of setup now fall on one bank pair, so port 1 waits more often and the workload run takes four cycles
more than on release 4.1 (0.04%). The write queues are gone, with 1,265 scan flops, so standard-cell power falls by 2.8%.

## Closed and open

Closed in release 4.2:

- Records that name only vertices of one bank pair no longer hold up the decoder: tile blocks fill two vertex buffers
  in turn, one a bank pair, so setup reads one pair while the decoder fills the other (04c8188, 16a4891). The
  sustained runs at K = 2 with records only on even vertices (V = 256) and only on odd ones (V = 192) give one beat a
  cycle (extra benches and netlist benches in run G2); on release 4.1's RTL they give 0.864 and 0.961 (run U3). The
  sweep with corners from one class modulo 2 and modulo 4 at every even K gives 1.000 on all 24 cases on the RTL of
  48cfd97, and two of them fail on release 4.1's RTL (run U3).
- The triangle ring's limit that no bench held at its boundary is gone with the ring: each block has a triangle buffer
  of its own.
- The admission's port path keeps its margin in the new layout: residency's admission registers stand beside the
  coverage pins (ac4e70e) and the triangle compare is written by nibble (48cfd97) (runs F4, B3, B4).

Open, none of them a sign-off item; the first two stand in `signoff/pending`:

- The stage spread estimate after the broadcast copies reads 211.7 ps against 136.3 ps (`make stage-spread-broadcast` on run B4's database of 48cfd97's sources, equal to run G2's at 4e0dc0f); the routed figure passes at 27.8 ps (run G2).
- Our equivalence chain proves the copy link only from the all-zero state (ABC, 285 s in run G2 at 4e0dc0f), and `make equiv-copies` ends without an answer (700 s, exit 2, on run B4's databases of 48cfd97's sources).
- Sign-off's mutant check leaves one of 30 mutants surviving in the whole design and two of 20 in the control logic (run G2 at 4e0dc0f); by the main testbench alone, which binds at a release, a second one of the 30 survives (run O2 at b2b6071): a triangle credit that an abort leaves taken (`rtl/setup_pipe.v:956`), which only the sustained runs after a fabric reset kill. The round-robin pointer of the vertex ports (`rtl/setup_pipe.v:530`, a survivor since release 3.0) changes only run lengths, which no specified figure fixes. The control survivor `rtl/setup_pipe.v:1470` drops the back block's record read in its first cycle of flight from the test that releases that block's buffer; a block becomes the back block one cycle after its take, by when its last record read is in its second cycle, so the term reads 0 in every run that was probed (eleven runs of the RTL at 79a8ee9). The control survivor `rtl/vertex_store.v:203` changes the reset value of the open block's group row, which every header clears before the block's first group. Both are reasoning and probing, not proofs.
- The sustained runs after a fabric reset catch a triangle credit that an abort leaves taken only for the reset positions that they use; other positions let that fault pass (a sweep of reset positions on the RTL at 4bdb735, `runs/release-4.0.rst`; not repeated on release 4.2's RTL).
- CI takes 22 min 41 s (run C24 at 81c64ca), above its 20-minute aim; `signoff-function` (509 s) and `early` (350 s) are most of it.
- The sweep runs on the RTL only (24 of 24 on the RTL of 48cfd97, and in CI run C23 at 086c7c7), not on the netlist, and is not in sign-off's list.
- At K = 1 a block's first triangle reads three new vertices, whose position reads take longer than a strip triangle's (setup's unit bench read 2.013 cycles a plane on strips at 6946a2b and 2.000 at b71fae1); four-quad triangles at K = 1 are bounded by their quads, so no beat is lost, and no committed run measures setup's own rate at K = 1.
- The table-wait bench bounds its own waits where the interface gives none: 7 to 16 beats read ahead of a waiting header, and 100 core cycles from a release to `param_ready` rising (13 to 20 measured in run T1 at 5f4c83d).
- Release 2.0's verification weaknesses stand where release 4.2's tests do not reach them (release history, Release 2.0).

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
| 4.1 | abb4826 | release 4.0's block with write queues in the vertex store and rings that fill to their last slot, laid out anew | signed off: run G (SIGNOFF PASS, 30 checks, every own script passing), run O `--release` (SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9) | `doc/release-4.1.rst`, `runs/release-4.1.rst` |
| 4.2 | b2b6071 | release 4.1's block with two vertex buffers taken in turn in place of the vertex ring, laid out anew | signed off: run G2 (SIGNOFF PASS, 30 checks, every own script passing), run O2 `--release` (SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9) | `doc/release-4.2.rst`, `runs/release-4.2.rst` |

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
