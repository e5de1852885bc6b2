# attr_interp

`attr_interp` is the compressed parameter-buffer attribute decoder and interpolator of a mobile GPU shader core, on
ASAP7 at 1.1 GHz. It takes per-tile parameter blocks from the memory fabric on a 128-bit stream, rebuilds FP32
vertex attributes at four words per cycle, computes a plane equation for every triangle and component, and
evaluates the planes at the pixel centres of each quad that the rasterizer sends. Every quad of a resident tile
leaves on the 256-bit fragment output 9 core cycles after it was accepted. The block is one flat level with eight
interpolator lanes and seven SRAM macros, in an L-shaped outline around the shader core's tile color buffer.

<img src="doc/images/attr_interp_3.0_routed.jpg" alt="Release 3.0 routed layout" width="480">

Release 3.0's routed database from run K (233.712 x 179.82 um, supply straps hidden). The vertex banks line the
north edge of the west arm, the triangle store and the parameter pins are on the west edge, the two coefficient
macros stand on the south edge west of the notch, and the interpolator fills the south arm up to the fragment pins
on the east edge. The empty northeast quarter is the shader core's tile color buffer.

## Status

**Release 3.0 is commit b66197b and is signed off, and commit 040bdb8 hands it off.** At 040bdb8, run N (`make -k
signoff THREADS=8` from an empty build folder in a clean checkout beside the locked limits, 27 min 44 s) ended in
SIGNOFF PASS with 30 checks passed, and every own script of `make signoff` passed on the same database. Its final
DEF equals run K's byte for byte, its views equal the committed ones, and its record equals run K's. Run P
(`signoff run --release` on run N's build, same checkout) ended in SIGNOFF PASS with 31 checks passed. Release 3.0
itself was signed off at b66197b by run K (SIGNOFF PASS, 30 checks) and run M (`--release`, 31 checks). Record
`runs/handoff-3.0.rst`. The commits after 040bdb8 change only records and the integration notes' budget margins,
which they take from run N. CI passed 11 of 11 steps at fe35b78 (run C14, from a clean clone beside the locked
files with an empty home folder, lock passing).

The hand-off closes one gap in the specification: what a block that the parser drops does at a full tile table
after a fabric reset (specification, Resets; interface document, A header against a full table). The new bench
`table_wait_tb`, written from those pages, passes its four runs on the RTL and on the final netlist, and fails
three of them on the fault planted for it (`abort_lost_behind_full_table`). The design already behaved as
specified, so no RTL, constraint or layout source changed.

Every figure in the two tables below comes from run K at b66197b, except the utilization at the floorplan (run F1)
and after placement (main build at 490dfde); run N at 040bdb8 read every sign-off figure the same.

| target (specification) | release 3.0 | run |
|---|---|---|
| core clock 1.1 GHz (909 ps): setup at SS, 5% OCV, 30 ps uncertainty, ports included | +16.1 ps (`cov_data[16]` to `cov_ready`); register and macro paths +16.3 ps against their +10 ps floor | K, `slack`; `make slack-classes` |
| hold at FF, `func` and `shift`, not negative | +9.6 ps in both modes | K, `slack` |
| scan shift at 200 MHz | setup +53.7 ps at SS, scan ports +837.1 ps | K, `slack`; `make slack-classes` |
| parameter stream (`param_*`), 690 ps in and out on `fabric_clk` | least +193.8 ps (`param_ready`); `param_valid` +200.5 ps, `param_data` +307.1 ps | K, `func` SS timing |
| coverage (`cov_*`), 365 ps in and out | least +16.1 ps (`cov_data[16]` to `cov_ready`); `cov_data` into registers +20.2 ps | K, `func` SS timing |
| fragment output (`frag_*`), 410 ps in and out | least +45.9 ps (`frag_ready` to the clock gate of output slot 3); outputs from +185.3 ps (`frag_valid`) | K, `func` SS timing |
| latency 9 core cycles on every quad | `quad_latency_min` 9, `quad_latency_max` 9 | K, `bench`, `goals` |
| lane throughput, at least 1.0 | 1.000 | K, `bench`, `goals` |
| decoder, at least 4.0 words per cycle | 4.00 | K, `bench`, `goals` |
| setup, at most 2.0 cycles per plane | 2.000 | K, `bench`, `goals` |
| lanes: 8 planned, 6 to 12 accepted | 8 (`u_lane_0` to `u_lane_7`), the only count in the range that the coefficient store, setup and the fragment output can all feed (microarchitecture document, Lane count) | K, synthesized netlist |
| cells: about 50,000 planned, corrected to about 69,200 (microarchitecture document, Size) | 69,307 after synthesis (68,954 without buffers and ties, which sign-off's `size` check counts), 78,734 placed | K, `size`, `placement` |
| seven macros: five 256x64 (16.72 x 42 um), two 256x128 (16.72 x 84 um) | seven fakerams, 6,320.2 um2, inside the die without overlap | K, `macros` |
| routed stage spread, at most 15% of the period (136.3 ps) | 105.2 ps | K, `make stage-spread-final` |
| SLVT share, at most 25% of cells | 10.6% | K, `make slvt-share` |
| static IR drop, at most 3% per rail | 1.57% on VDD (10.96 mV), 1.15% on VSS; an estimate on the fakerams' typical-only power | K, `ir` |
| signals on M1 to M7, grid tied to the chip's M8 and M9 | no net above M7, supply pins on M8 and M9 | K, `routing`; `make check-floorplan-final` |
| outline: an L, 1.3:1, tile color buffer in the northeast quarter, die at most 42,042 um2 | 233.712 x 179.82 um (1.2997:1), notch from (116.856, 89.91) um, **42,026.1 um2** | K, `goals`; `make check-floorplan-final` |
| utilization: 54% at the start | departs from 54% because the chip's cap sets the box (specification, Outline): 60.9% at the floorplan, 62.1% placed, 64.3% routed, of a 30,631 um2 L core | F1; main build at 490dfde, `make check-floorplan`; K, `make check-floorplan-final` |
| full scan, 16 chains | 16 of 16 chains shift, 18,254 scan flops | K, `make scan-shift`; `make check-floorplan-final` |
| coverage 90% of lines and branches; mutants 85% of 30 and 70% of 20 | 99.84% and 99.65%; 29 of 30 and 20 of 20 | K, `coverage`, `mutants` |
| DRC | no marker beyond the 56,391 stock markers, on the 87 of 432 windows that the deck ran on | K, `drc` |
| LVS | pass, with metal traced to the cells' pins, since ASAP7 has no LVS deck | K, `lvs` |
| clock-domain crossings | pass (7 of 7) | K, `crossings` |
| equivalence | final netlist proved equal to the synthesized one, and to the RTL except 966 of 55,743 compare points, which rest on random runs | K, `equiv`, `rtl` |

Each port row gives the least setup slack among the endpoints whose worst path starts or ends at a port of the
group, from sign-off's timing facts for `func` at SS. Those keep one path per endpoint, so a port path that is not
its endpoint's worst is not listed, but no path of the run is below +16.1 ps.

| goal of release 3.0 | bound | run K |
|---|---|---|
| standard-cell power on the workload (`power_mw - macro_power_mw`) | at most 30.63 mW (1% over release 2.0's 30.328) | **30.272 mW** |
| `workload_ns` | equal to release 2.0's 9,263.164 | 9,263.164 |
| setup, `func`, SS, ports included; register and macro paths | at least +1.3 ps; at least +10 ps | +16.1 ps; +16.3 ps |
| hold at FF, `func` and `shift`; setup, `shift`, SS | at least +6 ps; not negative | +9.6 ps; +53.7 ps |
| total power, leakage, placed cells | recorded | 77.28 mW, 1.01 mW, 78,734 |

## Closed and open

Closed at the hand-off (040bdb8): the tile-table wait is specified and tested (run T1 at 5f4c83d, runs N and P at
040bdb8), the README and the integration notes describe release 3.0, and sign-off passes at the hand-off commit.

Open, none of them a sign-off item; the first two stand in `signoff/pending`:

- The stage spread estimate after the broadcast copies reads 136.6 ps against 136.3 ps (`make stage-spread-broadcast` on run K's database, b66197b).
- Our equivalence chain proves the copy link only from the all-zero state (ABC, 126 s in run N at 040bdb8), and `make equiv-copies` ends without an answer (578 s, exit 2, on the main build at 490dfde, whose databases equal run K's).
- The drop of 1.57% (run K at b66197b, the same in run N) is above the 1.26% that scaling release 2.0's figure gave, and leaves the chip 1.43% of the 3% (integration notes, Supplies).
- Release 2.0's verification weaknesses stand, because the RTL and the testbench are the same (release history, Release 2.0).
- Sign-off's mutant 23 (`rtl/setup_pipe.v`, the round-robin pointer of the vertex ports) survives in run N (29 of 30 caught, at 040bdb8). Played on a copy of the sources at 040bdb8, it keeps every result and lengthens the workload run by 2 cycles and the reset runs by 4 to 32, which no specified figure fixes (`runs/handoff-3.0.rst`).
- The table-wait bench bounds its own waits where the interface gives none: 7 to 16 beats read ahead of an ordinary waiting header, and 100 core cycles from a release to `param_ready` rising (13 to 20 measured in run T1 at 5f4c83d).
- At the next layout change, the notch query in `flow/3_place.tcl` (an `lmap` whose `expr` calls `continue`) becomes a plain loop over the blockages; it stays now, because any change to a layout source re-heads the committed views.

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

An earlier release is built from a clone or worktree at its own commit, because its views' first line names the last
commit of their sources and sign-off's `rebuilt` check compares them byte for byte. An export without history does
not serve. For example, `git worktree add /tmp/attr_interp-1.1 8a7ef7d`, then `make -k signoff THREADS=8` in that
folder (release 1.1's commit builds release 1.0 first and then its ECO). The locked files now hold release 3.0's
outline limit and release 2.0's verification benches. Beside them, `signoff run --only lock` fails at 3aed42b on 10
of the 65 locked files (the limits file and the benches that came after it) and at 8a7ef7d on the folded testbench
and cases, while a checkout away from them reads lock N/A, as in run Y. Releases 1.0, 1.1 and 2.0 passed lock
against the locked files of their time (runs X, Z and R).

Runs are named by letter throughout the documents. The release history (`doc/history.rst`) lists every run with its
commit and record, and keeps the earlier releases' figures, pictures and the RTL freeze.
