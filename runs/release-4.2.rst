Release 4.2: records on one bank pair (runs A2, U3, B2 to B4, F4, G2 and O2)
===========================================================================

Release 4.2 repairs the vertex store of release 4.1 for sustained streams whose records name only vertices of one
bank pair. At K = 2 a vertex is one group, so even vertices lie in banks 0 and 1 and odd ones in banks 2 and 3, and
such records made setup read one pair in three of every four cycles while the decoder had to write half of the next
block into the same pair. Every tile then started late. The outline, macros, pins and grid are release 3.0's.

The cause (run A2)
------------------

Run A2 is a set of probes on release 4.1's RTL (64ca4b1) with the main testbench and cases from the sustained
generator whose corners are drawn from one class of the vertex index, 20 tiles each. With even corners at V = 256
it gave 0.864, with odd corners at V = 192 0.961, every lost cycle before the first beat of a tile. Prints in the
vertex store and residency showed the decoder's order of work per block: 256 groups, throttled to the free cycles of
the busy pair (one in four), then 128 records. The groups of block n + 1 cannot start before setup releases block
n - 1, and the records of block n still occupy the decoder at the start of tile n, so the busy pair's free cycles
in that time pass unused. With V = 2T the pair has no cycle to spare, so that loss is never made up.

A deeper write queue does not mend it unless records may pass queued halves, and then it needs the whole record
phase in flops. Probes with records counted only once the queues were empty gave, for the V = 256 case, 0.864 at
four halves a bank, 0.898 at 16, 0.935 at 32 and 0.999 at 64 (64 halves of 72 bits in each of four banks, about
18,000 flops). A fixed remap of vertices to banks only moves the case to another class of corners.

The repair
----------

The four banks now form two vertex buffers of 1024 words, one a bank pair, and the triangle RAM two buffers of 128
records. Tile blocks take the two buffers in turn, and a header waits while both hold blocks that setup has not
released (04c8188). Setup then always reads the pair that the decoder does not write, so a group is written in the
cycle it arrives and the write queues, the ring pointers with their lap bits and the room tests are gone. Setup's
port choice predicts banks with the new slot map (bank {s[9], s[0]} for slot s). An immediate assertion in the
vertex store fails any simulation in which a group write meets a setup read on its pair. It fired in the first
cycles of a sustained K = 2 run on a copy whose blocks all take buffer 0 (16a4891).

The first version also let residency take a header when an entry was free and give the block its pages later. The
tile table's rules are part of the locked testbench's checks, whose page hand-over check then failed, and probes
showed the two buffers alone give 1.000 on both cases, so residency stayed as in release 4.1 (16a4891).

With both reads of a block on one pair, setup's two ports meet on a bank more often (port 1 waited 2,266 times in the
workload run against 1,923), and the workload run takes 10,503 cycles instead of 10,499. A copy of release 4.1's RTL
whose ports conflict on the slot's parity alone also takes 10,503 cycles, which places those four cycles there.

The tests on release 4.1's RTL (run U3)
---------------------------------------

The tests were written from the specification by an engineer who did not change the RTL. Run U3 plays them on
release 4.1's RTL (64ca4b1), in Verilator at 4 threads. The two new sustained cases have 20 tiles of 128 four-quad
triangles at K = 2 and use the testbench's standard window of 16 tiles. The sweep adds, at every even K and at the
largest V and T, a case with corners from one class modulo 2 and one modulo 4.

.. list-table::
   :header-rows: 1

   * - run
     - release 4.1's RTL (U3)
     - release 4.2 (RTL of 48cfd97)
   * - ``sustained_k2_even`` (K = 2, T = 128, V = 256, corners from the even vertices)
     - 0.864: 8,192 beats in 9,482 cycles, all 1,290 lost cycles before the first beat of a tile
     - 1.000: 8,192 beats in 8,192 cycles
   * - ``sustained_k2_odd`` (K = 2, T = 128, V = 192, corners from the odd vertices)
     - 0.961: 8,192 beats in 8,522 cycles, all 330 lost cycles before the first beat of a tile
     - 1.000: 8,192 beats in 8,192 cycles
   * - sweep, 24 cases (8 on the whole block, 16 on one class of corners)
     - 22 of 24; the two cases at K = 2 with corners of index 1 modulo 2 and of index 1 modulo 4 give 0.864
     - 24 of 24 at 1.000

Versions of the two cases with 14 tiles and a window over tiles 5 to 14 gave 0.869 and 0.963 on release 4.1's RTL.
The committed cases have 20 tiles, so that the testbench measures them in its standard window without new options.

The layouts (runs B2 to B4 and F4)
---------------------------------

Run B2 is ``make final THREADS=8`` on the first version (residency giving pages after the header) and
``signoff run --only slack,electrical,power`` and ``--only clocks`` on it: setup +14.4 ps, hold +7.7 ps at FF,
77.339 mW in all, and the mean clock arrivals that the timing models' comparison used until run G2.

Run F4 is ``make -k signoff THREADS=8`` in the main build on the sources of 16a4891. Sign-off failed ``slack`` on one
port path, and the run was stopped:

::

    fail output_setup/func/SS: -0.016445 ns (at least 0), cov_data[22] to cov_ready; 1 of 276 endpoints miss

The comparators of the tag with residency's admission registers stood at x = 69 um, next to those registers, and
54 um west of the coverage pins at x = 123 um. The placement script now holds the 25 admission registers in rows
beside the pins during global placement and legalizes them with the rest (ac4e70e). In run B3 the cone sat at x =
123 to 124 um, and sign-off's ``slack`` passed at +1.1 ps on ``cov_data[12]`` to ``cov_ready``, below the goal of
+1.3 ps. That path took 148 ps of its 149 ps through five gates of the triangle compare, and trying every drive of
each cell on it in the router only lost slack. The compare is now written by nibble (48cfd97), and the router's
view of the worst setup path rose from +0.6 to +16.9 ps (run B4, whose layout is run G2's).

Sign-off of release 4.2 (runs G2 and O2)
----------------------------------------

Run G2 is ``make -k signoff THREADS=8`` at 4e0dc0f from an empty build folder in a clean checkout beside the
locked limits. It ran from 22:07 to 23:11 (3,863 s, longer than run G because other jobs shared the machine). The
views that it wrote equal the committed ones (``rebuilt``, 4 of 4), so its layout is run B4's. It ended in SIGNOFF
PASS with 30 checks, and ``make -k signoff`` exited 0, so every own script passed, the netlist benches with the two
new sustained cases among them. The lines below are copied from its output.

::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  lock         3 of 3 items passed, 5 s
    PASS  bench        16 of 16 items passed, 685 s
    PASS  slack        36 of 36 items passed, 1051 s
    PASS  gatesim      24 of 24 items passed, 1894 s
    PASS  mutants      2 of 2 items passed, 2492 s
            note: survivor 23 (all): rtl/setup_pipe.v:530: bit 1 of a constant inverted in 'port_1_role == 2'd2', in the logic of u_setup_pipe.round_robin (Yosys's $eq, pin B, bit 1 of 2)
            note: survivor 100 (control): rtl/vertex_store.v:203: bit 6 of a constant inverted in 'if (core_reset) begin', in the logic of u_vertex_store.group_row (Yosys's $mux, pin A, bit 6 of 8)
            note: survivor 106 (control): rtl/setup_pipe.v:1470: '~flight_front_0' stuck at 0 in 'record_flight[0] & ~flight_front_0', in the logic of u_setup_pipe.back_busy
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       9 of 9 items passed, 182 s
    SIGNOFF PASS attr_interp: 30 passed; not applicable: frozen, antenna, levels, record
    spread 27.8 ps, limit 136.3 ps (15% of 909 ps): PASS
    SLVT share 10.1% of all cells, limit 25%
    SCAN PASS 16 chains
    COPIES PASS 54 copies with the cell, clock, data and scan enable of their registers
    COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 285 s
    PASS the abstract equals release 3.0's below its first line
    PASS floor internal:func:SS:setup: 14.2 ps, at least 10 ps
    PASS floor ports:func:SS:setup: 13.8 ps, at least 1.3 ps
    PASS floor internal:func:FF:hold: 8.6 ps, at least 6 ps
    netlist benches: pass

The model comparison inside run G2 used run B2's clock arrivals (least margin +16.4 ps at SS). Repeated afterwards
on run G2's build with run G2's own arrivals (024e27a), it gave +11.2 ps at SS (``cov_data[20]``), +41.7 ps at TT and
+26.6 ps at FF, every budget kept.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1 (run G)
     - release 4.2 (run G2)
   * - setup, func, SS; register and macro paths
     - +12.9 ps; +14.9 ps
     - +13.8 ps; +14.2 ps
   * - hold at FF; shift setup at SS
     - +10.1 ps; +84.3 ps
     - +8.6 ps; +109.1 ps
   * - workload run: cycles, ``workload_ns``
     - 10,499; 9,544.045
     - 10,503; 9,547.681
   * - standard-cell power, total, leakage
     - 30.959, 77.99, 1.00 mW
     - 30.080, 77.06, 1.01 mW
   * - cells synthesized, placed; scan flops
     - 72,571, 82,694; 19,502
     - 69,479, 78,897; 18,237
   * - static drop on VDD, routed stage spread, SLVT share
     - 1.58%, 71.1 ps, 9.2%
     - 1.64%, 27.8 ps, 10.1%

Without the write queues, release 4.2 has 1,265 scan flops fewer than release 4.1, and its standard-cell power on
the workload is 2.8% lower. Hold at FF lost 1.5 ps and stays above its 6 ps floor.

Run O2 is ``signoff run signoff/attr_interp.toml --release`` at b2b6071, the release commit, on run G2's build, in
a clean clone. The commits from 4e0dc0f to b2b6071 add the integration notes, the model comparison's arrivals of run
G2 and run G2's record (``runs/signoff.csv``), and change no source of the layout or test.

Run O2 ran from 23:29 to 00:16 (2,784 s), beside CI run C23. Its mutant check judges by the main testbench alone,
as a release does, and finds the triangle credit that an abort leaves taken (``setup_pipe.v:956``) surviving there
too, as in release 4.1's run O.

::

    PASS  slack        36 of 36 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 2625 s
            note: survivor 2 (all): rtl/setup_pipe.v:956: 'position_valid & ~position_finish & ~position_front' stuck at 1, in the logic of u_setup_pipe.position_kept
            note: survivor 23 (all): rtl/setup_pipe.v:530: bit 1 of a constant inverted in 'port_1_role == 2'd2', in the logic of u_setup_pipe.round_robin (Yosys's $eq, pin B, bit 1 of 2)
            note: survivor 100 (control): rtl/vertex_store.v:203: bit 6 of a constant inverted in 'if (core_reset) begin', in the logic of u_vertex_store.group_row (Yosys's $mux, pin A, bit 6 of 8)
            note: survivor 106 (control): rtl/setup_pipe.v:1470: '~flight_front_0' stuck at 0 in 'record_flight[0] & ~flight_front_0', in the logic of u_setup_pipe.back_busy
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       9 of 9 items passed, 121 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS attr_interp: 31 passed; not applicable: frozen, antenna, levels

What was not run or stays open
------------------------------

- At K = 2 the two read ports of setup now share one bank pair, and the workload run takes four cycles more than on
  release 4.1. No specified figure moves.
- The sweep is not in sign-off's list and runs on the RTL only, not on the netlist.
- The stage spread estimate after the broadcast copies and the copy link stay in ``signoff/pending``.
- Sign-off's mutant check leaves three mutants surviving (run G2). The round-robin pointer of the vertex ports
  (``setup_pipe.v:530``) and the first flight term of ``back_busy`` (``setup_pipe.v:1470``) survive as in release 4.1.
  The third (``vertex_store.v:203``) changes the reset value of the open block's group row, which every header clears
  before the block's first group, so no stream can tell it apart. That is reasoning, not a proof.
