Release 4.1: the vertex store's writes against setup's reads (runs U2, F1 to F3, G and O)
======================================================================================

Release 4.1 repairs the vertex store of release 4.0, whose writes still lost to setup's reads when blocks carry many
vertices. With records whose corners are drawn from the whole block, every tile started late, and at V (K + 2) =
1024 two blocks did not fit in the vertex ring together. The outline, macros, pins and grid are release 3.0's.

The tests on release 4.0's RTL (run U2)
---------------------------------------

The tests were written from the specification by an engineer who did not change the RTL. Run U2 plays them on
release 4.0's RTL (72c4f85) with the testbench files of 263e460, in Verilator at 4 threads: ``make -f
tb/extra_benches.mk sustained`` and ``sustained-sweep``. Every result beat matches the model, and every lost cycle
falls before the first beat of a tile:

::

    bench: window lane_throughput 0.936
    BENCH FAIL lane_throughput: 558 cycles of the window without a beat, 558 of them before the first beat of a tile
    bench: window lane_throughput 0.871
    BENCH FAIL lane_throughput: 1218 cycles of the window without a beat, 1218 of them before the first beat of a tile

.. list-table::
   :header-rows: 1

   * - run (20 tiles, 16 in the window)
     - release 4.0's RTL (U2)
     - release 4.1 (RTL of 04f4e30 and 49f3ef9)
   * - ``sustained_k2_random`` (K = 2, T = 128, V = 192)
     - 0.936, 40 cycles before most tiles
     - 1.000
   * - ``sustained_k14_random`` (K = 14, T = 18, V = 48)
     - 0.954, 24 to 26 cycles before each tile
     - 1.000
   * - ``sustained_k2_random_full`` (K = 2, T = 128, V = 256)
     - 0.871, 76 to 100 cycles before each tile
     - 1.000
   * - sweep at K = 2, 4, 6, 8, 10, 12, 14, 16 (V = 256, 170, 128, 102, 85, 73, 64, 56)
     - 0.868, 0.987, 0.835, 1.000, 0.974, 0.994, 0.862, 1.000
     - 1.000 at every K

The nine older sustained runs pass on both RTLs.

The repair
----------

Prints in the vertex store during the K = 2, V = 256 run of the first fixed RTL showed two causes. The store took a
group only while no half was held, and a half was held whenever setup read its bank in the write cycle, so every
collision cost the decoder a cycle, also for groups to the other bank pair. Each bank now has a write queue of four
halves: a group waits only while a queue of its pair is full, and a record until every queue is empty, so a block's
vertices are written before its first record counts. In the probes that followed, the decoder waited 0 to 5 cycles
a run of 20 blocks on a full queue and 0 to 2.5 cycles a block for the queues to empty ahead of the first record.

With the queues in place, the K = 2, V = 256 run still lost 10 cycles a tile. The ring's room test allowed 509 groups
in use from the oldest unreleased block, one short of the register's lag in a 9-bit pointer, so two blocks of 256
groups never fitted together, and the last groups of the next block waited for setup's release of the current one.
The pointers now carry a lap bit and the limits stand at 510 groups and 254 records, two writes short of full. A
limit of 511 groups fails all four ring-turnover runs. The fault ``vertex_ring_written_past_oldest`` moves to 512.

A queue of two halves a bank lost 20 cycles on a K = 2, V = 256 probe (0.998), so the queues have four.

The first layouts (runs F1 and F2)
----------------------------------

Run F1 is ``make -k signoff THREADS=8`` on the sources of 04f4e30. Sign-off failed only ``rebuilt``, since release
4.1's views did not exist yet, and one own script failed: the copy check reported six copies whose scan enable came
from another inverter than their register's. Repair had put an inverter pair on the scan enable tree, and the check
followed only buffers. It now follows inverters too and compares the root with the count of inversions (73dabb1),
and a new self-test that inverts one copy's scan enable fails.

Run F2 is the layout alone (``make final THREADS=8``) with the queue entries loaded only for a half that waits
(e0b9b9c), and ``signoff run --only slack,power`` on it. The saving in register power (0.08 mW) was smaller than the
rise in logic power (0.18 mW) of that layout, and its admission path missed by 11.5 ps at SS, because the placer drew
three of its cells 27 um west of the coverage pins:

::

    fail output_setup/func/SS: -0.011472 ns (at least 0), cov_data[14] to cov_ready; 1 of 276 endpoints miss

That path does not pass the vertex store, and the saving lay below the spread between layouts, so the change was
taken back (49f3ef9). The sources of 49f3ef9 equal those of 04f4e30 in the RTL.

Run F3 is ``make -k signoff THREADS=8`` at 15db240 (sources of 49f3ef9) in the main build. Its flow summary and
synthesis equal run F1's (72,578 cells, 14,099.0 um2 of cells). Sign-off failed only ``rebuilt``, and the views of
release 4.1 were committed from it (962961d). ``make equiv-copies`` on its databases ended without an answer (657 s,
exit 2, 152 compare points on copies without a partner), and ``make stage-spread-broadcast`` read 168.2 ps.

Sign-off of release 4.1 (runs G and O)
--------------------------------------

Run G is ``make -k signoff THREADS=8`` at a177491 from an empty build folder in a clean checkout beside the locked
limits. Run O is ``signoff run signoff/attr_interp.toml --release`` at abb4826, the release commit, on run G's build. The
commits from a177491 to abb4826 add the flow document's and ``tools/README.rst``'s rows for release 4.1 and run G's
record (``runs/signoff.csv``), and change no source of the layout or test.

Run G ran from 14:40:57 to 15:11:25 (30 min 28 s). Its final DEF equals run F3's byte for byte (``cmp``), and of
sign-off's 104 figures only the RTL simulation time differs from run F3's. The views that it wrote equal the
committed ones (``rebuilt``, 4 of 4). It ended in SIGNOFF PASS with 30 checks, and ``make -k signoff`` exited 0, so
every own script passed, the netlist benches with the three new sustained cases among them. The lines below are
copied from its output.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 408 s
    PASS  slack        36 of 36 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 512 s
    PASS  ir           2 of 2 items passed, 890 s
    PASS  mutants      2 of 2 items passed, 1194 s
            note: survivor 23 (all): rtl/setup_pipe.v:529: bit 1 of a constant inverted in 'port_1_role == 2'd2', in the logic of u_setup_pipe.round_robin (Yosys's $eq, pin B, bit 1 of 2)
            note: survivor 105 (control): rtl/setup_pipe.v:1469: '~flight_front_0' stuck at 0 in 'record_flight[0] & ~flight_front_0', in the logic of u_setup_pipe.back_busy
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       9 of 9 items passed, 72 s
    SIGNOFF PASS attr_interp: 30 passed; not applicable: frozen, antenna, levels, record
    spread 71.1 ps, limit 136.3 ps (15% of 909 ps): PASS
    SLVT share 9.2% of all cells, limit 25%
    SCAN PASS 16 chains
    COPIES PASS 38 copies with the cell, clock, data and scan enable of their registers
    COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 123 s
    PASS the abstract equals release 3.0's below its first line
    PASS budgets: every check keeps its margin in the new model, the least +12.5 ps (cov_* through setup on clk, cov_data[12] to cov_ready)
    PASS floor internal:func:SS:setup: 14.9 ps, at least 10 ps
    PASS floor ports:func:SS:setup: 12.9 ps, at least 1.3 ps
    PASS floor internal:func:FF:hold: 10.1 ps, at least 6 ps
    netlist benches: pass

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run H)
     - release 4.1 (run G)
   * - setup, func, SS; register and macro paths
     - +13.4 ps; +16.1 ps
     - +12.9 ps; +14.9 ps
   * - hold at FF; shift setup at SS
     - +10.6 ps; +58.7 ps
     - +10.1 ps; +84.3 ps
   * - workload run: cycles, ``workload_ns``
     - 10,553; 9,593.131
     - 10,499; 9,544.045
   * - standard-cell power, total, leakage
     - 30.637, 77.65, 1.01 mW
     - 30.959, 77.99, 1.00 mW
   * - cells synthesized, placed; scan flops
     - 69,928, 80,349; 18,456
     - 72,571, 82,694; 19,502
   * - static drop on VDD, routed stage spread, SLVT share
     - 1.55%, 29.7 ps, 10.4%
     - 1.58%, 71.1 ps, 9.2%

Run O ran from 15:13:56 to 15:34:28 (20 min 32 s), in the clean clone of run G brought to abb4826. Its mutant check
judges by the main testbench alone, as a release does, and again finds the triangle credit that an abort leaves
taken (``setup_pipe.v:955``) surviving there, as in release 4.0's run J.

::

    PASS  coverage     3 of 3 items passed, 118 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 1162 s
            note: survivor 2 (all): rtl/setup_pipe.v:955: 'position_valid & ~position_finish & ~position_front' stuck at 1, in the logic of u_setup_pipe.position_kept
            note: survivor 23 (all): rtl/setup_pipe.v:529: bit 1 of a constant inverted in 'port_1_role == 2'd2', in the logic of u_setup_pipe.round_robin (Yosys's $eq, pin B, bit 1 of 2)
            note: survivor 105 (control): rtl/setup_pipe.v:1469: '~flight_front_0' stuck at 0 in 'record_flight[0] & ~flight_front_0', in the logic of u_setup_pipe.back_busy
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       9 of 9 items passed, 53 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS attr_interp: 31 passed; not applicable: frozen, antenna, levels

What was not run or stays open
------------------------------

- Records that name only vertices of one bank pair leave that pair's banks too few free cycles for the decoder. A
  probe with the sweep's generator, drawing only even vertices at K = 2, gave 0.864 at V = 256 and 0.961 at V = 192,
  and 1.000 at K = 6, V = 128, where every vertex spans all four banks. The probe's cases are not committed, and no
  committed run covers the case.
- A limit of the triangle ring one record higher (255) passes the sustained runs with the largest blocks, because
  setup reads a block's records long before it releases the block. No run holds that limit at its boundary.
- The sweep is not in sign-off's list and ran on the RTL only, not on the netlist.
- Sign-off's mutant check leaves the round-robin pointer of the vertex ports (``setup_pipe.v:529``) and the first
  flight term of ``back_busy`` (``setup_pipe.v:1469``) surviving, as in release 4.0.
- The stage spread estimate after the broadcast copies and the copy link stay in ``signoff/pending``.
