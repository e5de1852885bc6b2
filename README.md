# attr_interp

`attr_interp` is the compressed parameter-buffer attribute decoder and interpolator of a mobile GPU shader core, on
ASAP7 at 1.1 GHz. It takes per-tile parameter blocks from the memory fabric on a 128-bit stream, rebuilds FP32
vertex attributes at four words per cycle, computes a plane equation for every triangle and component, and
evaluates the planes at the pixel centres of each quad that the rasterizer sends. Every quad of a resident tile
leaves on the 256-bit fragment output 9 core cycles after it was accepted. The block is one flat level with eight
interpolator lanes and seven SRAM macros, in an L-shaped outline around the shader core's tile color buffer.

<img src="doc/images/attr_interp_4.1_routed.jpg" alt="Release 4.1 routed layout" width="480">

Release 4.1's routed database from run G (233.712 x 179.82 um, supply straps hidden). The vertex banks line the
north edge of the west arm, the triangle store and the parameter pins are on the west edge, the two coefficient
macros stand on the south edge west of the notch, and the interpolator fills the south arm up to the fragment pins
on the east edge. The empty northeast quarter is the shader core's tile color buffer.

## Status

**Release 4.1 is commit abb4826 and is signed off.** Run G (`make -k signoff THREADS=8` at a177491 from an empty build
folder in a clean checkout beside the locked limits, 30 min 28 s) built it from the RTL and ended in SIGNOFF PASS with
30 checks passed, and every own script of `make signoff` passed on the same database. The commits from a177491 to
abb4826 add two documents' rows and run G's record and change no source of the layout or test, so run G's database is
release 4.1's. Run O (`signoff run --release` at abb4826 on run G's build, 20 min 32 s) ended in SIGNOFF PASS with 31
checks passed, record (21 of 21) and faults (9 of 9) among them. Record `runs/release-4.1.rst`. Release 4.1 repairs
release 4.0's vertex store: setup's reads no longer hold up the decoder's writes, and two blocks of half the vertex
ring fit in it together, so sustained streams whose records draw their corners from the whole block keep one beat a
cycle. CI passed 12 of 12 steps at 4fc2807 (run C20) and at b82a588 (run C21), each from a clean clone beside the
locked files with an empty home folder, lock passing.

Every figure in the two tables below comes from run G at a177491, except the cycle counts of the workload run and the
sustained sweep, which are the simulator's (`make -f tb/bench.mk bench` and `make -f tb/extra_benches.mk
sustained-sweep` on the RTL of 49f3ef9, the sweep also in CI run C20 at 4fc2807), and release 4.0's figures on the new
sustained cases, which are run U2's (release 4.0's RTL with the testbench of 263e460).

| target (specification) | release 4.1 | run |
|---|---|---|
| core clock 1.1 GHz (909 ps): setup at SS, 5% OCV, 30 ps uncertainty, ports included | +12.9 ps (`cov_data[12]` to `cov_ready`); register and macro paths +14.9 ps against their +10 ps floor | G, `slack`; `make slack-classes` |
| hold at FF, `func` and `shift`, not negative | +10.1 ps in both modes | G, `slack` |
| scan shift at 200 MHz | setup +84.3 ps at SS | G, `slack` |
| interface budgets of the timing models at SS, TT and FF | least margin +12.5 ps (SS, `cov_data[12]` to `cov_ready`) | G, `make compare-liberty` |
| latency 9 core cycles on every quad | `quad_latency_min` 9, `quad_latency_max` 9 | G, `bench`, `goals` |
| lane throughput, at least 1.0, on a window in which setup has no lead | 1.000 | G, `bench`, `goals` |
| setup, at most 2.0 cycles per plane, over every pair of triangles, block starts included | 2.000 | G, `bench`, `goals` |
| decoder, at least 4.0 words per cycle | 4.00 | G, `bench`, `goals` |
| one beat a cycle on sustained four-quad streams at even K, across tile changes | **every window without a lost cycle**: K = 16 and K = 2, after a fabric reset, with records on corners from the whole block at K = 2 (V = 192, 256) and K = 14 (V = 48), and at every even K with the largest blocks (release 4.0: 0.871 to 0.954 on the new cases, 0.835 to 1.000 in the sweep) | G, `coverage` (extra benches); sweep in CI runs C20 at 4fc2807 and C21 at b82a588; U2 |
| a resent block's values after an abort | every result of the 13 abort-resend runs is the resent copy's | G, `coverage` (extra benches) |
| lanes: 8 planned, 6 to 12 accepted | 8 (`u_lane_0` to `u_lane_7`) | G, synthesized netlist |
| cells: about 50,000 planned, corrected to about 69,200 (microarchitecture document, Size) | 72,571 after synthesis (72,239 without buffers and ties, which sign-off's `size` check counts), 82,694 placed | G, `size`, `placement` |
| seven macros: five 256x64 (16.72 x 42 um), two 256x128 (16.72 x 84 um) | seven fakerams, 6,320.2 um2, inside the die without overlap | G, `macros` |
| routed stage spread, at most 15% of the period (136.3 ps) | 71.1 ps | G, `make stage-spread-final` |
| SLVT share, at most 25% of cells | 9.2% | G, `make slvt-share` |
| static IR drop, at most 3% per rail | 1.58% on VDD (11.06 mV); an estimate on the fakerams' typical-only power | G, `ir` |
| signals on M1 to M7, grid tied to the chip's M8 and M9 | no net above M7, supply pins on M8 and M9 | G, `routing`; `make check-floorplan-final` |
| outline: an L, 1.3:1, tile color buffer in the northeast quarter, die at most 42,042 um2 | release 3.0's 233.712 x 179.82 um (1.2997:1), 42,026.1 um2; abstract equal to release 3.0's | G, `goals`; `make abstract-check` |
| utilization: 54% at the start | release 3.0's outline (specification, Outline): 66.7% of a 30,631 um2 L core after routing | G, `make check-floorplan-final` |
| full scan, 16 chains | 16 of 16 chains shift, 19,502 scan flops | G, `make scan-shift`; `make check-floorplan-final` |
| coverage 90% of lines and branches; mutants 85% of 30 and 70% of 20 | 99.85% and 99.68%; 29 of 30 and 19 of 20 with the extra benches; 28 of 30 and 19 of 20 by the main testbench alone, which binds at a release | G, `coverage`, `mutants`; O |
| DRC | no marker beyond the 57,667 stock markers, on the 87 of 432 windows that the deck ran on | G, `drc` |
| LVS | pass, with metal traced to the cells' pins, since ASAP7 has no LVS deck | G, `lvs` |
| clock-domain crossings | pass (7 of 7) | G, `crossings` |
| equivalence | final netlist proved equal to the synthesized one, and to the RTL except 930 of 19,529 registers' next states, which rest on 64 random runs of 20,000 cycles; compared with `scan_en` at 0 | G, `equiv`, `rtl` |

| goal of release 4.1 | bound | run G |
|---|---|---|
| setup, `func`, SS, ports included; register and macro paths | at least +1.3 ps; at least +10 ps | +12.9 ps; +14.9 ps |
| hold at FF, `func` and `shift`; setup, `shift`, SS | at least +6 ps; not negative | +10.1 ps; +84.3 ps |
| `workload_ns` | at most release 4.0's 9,593.131 ns | 9,544.045 ns (10,499 cycles; release 4.0 10,553) |
| standard-cell power, total power, leakage on the workload run | recorded | 30.959 mW (release 4.0 30.637), 77.99 mW, 1.00 mW |
| placed cells | recorded | 82,694 (release 4.0 80,349) |

The queues add 1,046 scan flops (19,502 against 18,456), so standard-cell power rises by 1.1%, while the same
workload ends 0.5% sooner: its standard-cell energy rises by 0.5%.

## Closed and open

Closed in release 4.1:

- The vertex store keeps the decoder at close to one group a cycle while setup reads the banks: each bank has a
  write queue of four halves, and a group waits only while a queue of its pair is full (04f4e30). The write
  pointers carry a lap bit, so two blocks of V (K + 2) = 1024 or of T = 128 fit in the rings together. Sustained
  runs with records on corners from the whole block at K = 2 (V = 192, 256) and K = 14 (V = 48) give one beat a cycle
  (extra benches in run G at a177491, netlist benches in run G); on release 4.0's RTL of 72c4f85 they give 0.936,
  0.871 and 0.954 (run U2). The sweep over every even K with the largest blocks gives 1.000 at every K on the RTL of
  49f3ef9, and six of eight K fail on release 4.0's RTL (run U2).
- The README's releases table gives release 4.0's verdict (5fccd3e), and the interface page's table of decoder
  writes against setup reads gives the outcome with the write queues (41e3474).
- The copy check follows inverter pairs on the scan enable tree, which repair put there on the new layout, with a
  self-test that inverts one copy's scan enable (73dabb1, run G).

Open, none of them a sign-off item; the first two stand in `signoff/pending`:

- The stage spread estimate after the broadcast copies reads 168.2 ps against 136.3 ps (`make stage-spread-broadcast` on run F3's database at 15db240, equal to run G's at a177491); the routed figure passes at 71.1 ps.
- Our equivalence chain proves the copy link only from the all-zero state (ABC, 123 s in run G), and `make equiv-copies` ends without an answer (657 s, exit 2, on run F3's databases at 15db240, which equal run G's).
- Records that name only vertices of one bank pair (at K = 2, only even vertices) leave that pair's banks too few free cycles for the decoder: probes on the RTL of 49f3ef9 gave 0.864 at K = 2, V = 256 and 0.961 at V = 192 (design review, L3). No committed run covers that case.
- A limit of the triangle ring one record higher than the design's passes every bench (probe on the RTL of 04f4e30), because setup has read a block's records long before it releases the block; the vertex ring's limit is held by the ring-turnover runs.
- Sign-off's mutant check leaves one of 30 mutants surviving in the whole design and one of 20 in the control logic (run G at a177491); by the main testbench alone, which binds at a release, a second one of the 30 survives (run O at abb4826): a triangle credit that an abort leaves taken (`rtl/setup_pipe.v:955`), which only the sustained runs after a fabric reset kill. The round-robin pointer of the vertex ports (`rtl/setup_pipe.v:529`, a survivor since release 3.0) changes only run lengths, which no specified figure fixes. The control survivor (`rtl/setup_pipe.v:1469`) drops the back block's record read in its first cycle of flight from the test that releases that block's ring space; a block becomes the back block one cycle after its take, by when its last record read is in its second cycle, so the term reads 0 in every run that was probed (eleven runs of the RTL at 79a8ee9, over 200 releases of a back block). That is reasoning and probing, not a proof, and the vertex-ring runs written to catch it pass on it.
- The sustained runs after a fabric reset catch a triangle credit that an abort leaves taken only for the reset positions that they use; other positions let that fault pass (a sweep of reset positions on the RTL at 4bdb735, `runs/release-4.0.rst`).
- At K = 1 a block's first triangle reads three new vertices, whose position reads take longer than a strip triangle's (setup's unit bench read 2.013 cycles a plane on strips at 6946a2b and 2.000 at b71fae1); four-quad triangles at K = 1 are bounded by their quads, so no beat is lost, and no committed run measures setup's own rate at K = 1.
- The table-wait bench bounds its own waits where the interface gives none: 7 to 16 beats read ahead of a waiting header, and 100 core cycles from a release to `param_ready` rising (13 to 20 measured in run T1 at 5f4c83d).
- Release 2.0's verification weaknesses stand where release 4.1's tests do not reach them (release history, Release 2.0).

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
