Release 4.0: setup's block starts and the aborted block's planes (runs Q, U1, D1 to D3, H and J)
=================================================================================================

Release 4.0 repairs two defects of release 3.0's RTL that were found at its ports after its hand-off, and measures
the rate figures where a loss at a block start shows. Setup started each block's first plane late, so a sustained
stream of four-quad triangles lost cycles at every tile change, and a quad of a block sent again after a fabric
reset could read the discarded copy's planes from the interpolator's register file. The outline, macros, pins and
grid are release 3.0's.

Release 3.0 on this machine (run Q)
-----------------------------------

Run Q is ``make -k signoff THREADS=8`` at 292bc5a (release 3.0's hand-off record) in the main checkout from an empty
build folder, before any change. It ended in SIGNOFF PASS with 30 checks, and every own script passed, so the flow
and the tools reproduce release 3.0 here.

The tests on release 3.0's RTL (run U1)
---------------------------------------

The tests were written from the specification and the interface page by an engineer who did not change the RTL.
Run U1 plays them with the testbench files of 33ce2c1 and the RTL of 292bc5a, on Verilator (``make -f tb/bench.mk
bench``, ``make -f tb/extra_benches.mk sustained abort-resend``, 3 threads). Every run that the repairs are for
fails, and every other run passes:

::

    +test=workload                   FAIL     171 ms  exit 0, see build/bench/verilator/test_workload.log
        BENCH FAIL lane_throughput: 30 cycles of the window without a beat, 30 of them before the first beat of a tile
        BENCH FAIL setup_cycles_per_plane: 34 cycles between the first quads of tag 6 triangle 0 and the triangle before it, over the 32 of two cycles a plane
        FIGURE lane_throughput 0.996
        FIGURE setup_cycles_per_plane 2.125
    bench: 11 passed, 1 failed
    sustained: 1 passed, 3 failed
    abort-resend: 0 passed, 13 failed

.. list-table::
   :header-rows: 1

   * - run
     - release 3.0's RTL (U1)
     - release 4.0 (run H)
   * - ``test=workload``: ``lane_throughput``, ``setup_cycles_per_plane``
     - 0.996, 2.125 (fails)
     - 1.000, 2.000
   * - ``sustained_k16`` (own vertices): window
     - 8,192 beats in 8,222 cycles, 0.996
     - 1.000
   * - ``sustained_k16_shared``
     - 1.000 (passes)
     - 1.000
   * - ``sustained_k2`` (shared corners)
     - 0.989, 90 cycles without a beat, all before a tile's first beat
     - 1.000
   * - ``sustained_k2_own`` (three new vertices per triangle)
     - 0.972, 240 cycles without a beat, 20 cycles across each block start
     - 1.000
   * - ``abort_resend_tb``, 13 runs
     - every run fails, for example ``quad 2 of triangle 2 (cov 03d0215f) beat 0: slot 0 pixel 0 is 3ec63fae,
       expected 3f32b615, the discarded copy's result``
     - 13 pass

The sustained runs after a fabric reset and the early-release run of the back block were added later and were not
played on release 3.0's RTL.

The repairs
-----------

Setup's fetch side took the next block only once the previous block's reads had all finished. The last triangle's
component words stream out only as the compute side drains the word queues, and the next block then needed about 12
cycles more to bring its first words to the queue heads. The fetch side now holds two blocks: it takes the next
block once the current one has requested all its records, every record, decoded triangle, port read, stream address
and pushed triangle carries the number of its block's context, and take and release are separate signals to
residency and the vertex store. An abort removes only the newest block's items and recounts the credits that older
items still hold.

That repair left the case of three new vertices per triangle at K = 2, where every block start still took 20
cycles. Tracing it showed that the vertex store took a decoder group only when both banks of its pair were free of
setup's reads in the same cycle, which with 1.5 slot reads a cycle was too rare, so the next block's vertices and
records arrived late. The vertex store now accepts a group whenever the ring has room and writes each half in the
first cycle its own bank is free, in order.

The interpolator's register file was cleared by a release and a core reset only. An abort now clears it in the abort
cycle and the next, because a quad of the aborted block accepted in the abort cycle updates the file one cycle later.
The other units were read for state of an aborted block that outlives the abort (residency, coefficient store,
vertex store, parser, decoder, output buffer, setup), and none keeps any.

The first layouts (runs D1 and D2)
----------------------------------

Run D1 is ``make -k signoff THREADS=8`` in the main checkout at 13a6e9b, before the vertex store's change. Its
layout missed by 0.3 ps on ``cov_data[12]`` to ``cov_ready`` at SS, and three own checks failed for reasons that
the later commits mend:

- The register file fault's patch no longer applied to the changed ``interp_ctrl.v``; it was rewritten, and two new
  faults hold the abort's drop.
- In the four-state netlist run of ``config_race_tb +test=race``, ``param_ready`` and ``cov_ready`` went unknown at
  151 ns. Setup's three context bits per component stream had no reset, and a trial's fabric reset aborted while
  those streams had never been used (one-component blocks). The RTL masks the unknown, but the gates that
  ``walk_kill`` feeds do not, so the stream's ``remaining`` count went unknown and then the clock gates behind it.
  In silicon the value is harmless, because the idle stream keeps ``remaining`` at 0 whatever it is, but the bits
  now reset with the core (af25d6a), and the run passes.
- The copy check compared each copy's scan enable net with its register's, and placement's repair had put five of
  the 37 copies one buffer away from their registers on the same scan enable tree. The check now compares the
  roots of the buffer chains (457058f).

Run D2 is the layout alone (``make final THREADS=8``) at 294a5cd, with the vertex store's change, and ``signoff run
--only slack,electrical`` on it: setup +10.0 ps on the same port path, every floor met.

Run D3 is ``make -k signoff THREADS=8`` in the main checkout at 93b6a7a (sources of af25d6a). Sign-off failed only
``rebuilt``, because the views of release 4.0 were not committed yet; they were committed from it (1b19e4c). The
copy check failed before its change and passes on the same database after it.

Sign-off of release 4.0 (runs H and J)
--------------------------------------

Run H is ``make -k signoff THREADS=8`` at 8e575ed from an empty build folder in a clean checkout beside the locked
limits. Run J is ``signoff run signoff/attr_interp.toml --release`` at a8e4d26, the release commit, on run H's
build, so that the tests added after 8e575ed are judged too.

Run H ran from 08:25:46 to 08:54:39 (28 min 53 s). Its final DEF equals run D3's byte for byte (``cmp``), and the
views that it wrote equal the committed ones (``rebuilt``, 4 of 4). It ended in SIGNOFF PASS with 30 checks, and
``make -k signoff`` exited 0, so every own script passed. The lines below are copied from its output.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 523 s
    PASS  slack        36 of 36 items passed, 566 s
    PASS  coverage     3 of 3 items passed, 709 s
    PASS  ir           2 of 2 items passed, 869 s
    PASS  mutants      2 of 2 items passed, 1178 s
            note: survivor 24 (all): rtl/setup_pipe.v:529: bit 1 of a constant inverted in 'port_1_role == 2'd2', in the logic of u_setup_pipe.round_robin
            note: survivor 105 (control): rtl/setup_pipe.v:1469: '~flight_front_0' stuck at 0 in 'record_flight[0] & ~flight_front_0', in the logic of u_setup_pipe.back_busy
    PASS  goals        10 of 10 items passed, 0 s
            note: workload_ns = 9593.1, with no bound
    PASS  faults       8 of 8 items passed, 59 s
    SIGNOFF PASS attr_interp: 30 passed; not applicable: frozen, antenna, levels, record
    spread 29.7 ps, limit 136.3 ps (15% of 909 ps): PASS
    SLVT share 10.4% of all cells, limit 25%
    SCAN PASS 16 chains
    COPIES PASS 37 copies with the cell, clock, data and scan enable of their registers
    COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 114 s
    PASS the abstract equals release 3.0's below its first line
    PASS budgets: every check keeps its margin in the new model, the least +11.3 ps (cov_* through setup on clk, cov_data[15] to cov_ready)
    PASS floor internal:func:SS:setup: 16.1 ps, at least 10 ps
    PASS floor ports:func:SS:setup: 13.4 ps, at least 1.3 ps
    PASS floor internal:func:FF:hold: 10.6 ps, at least 6 ps
    netlist benches: pass

Its netlist benches ran 38 runs, those of the extra benches at 8e575ed. The commits after 8e575ed up to a8e4d26
add the vertex-ring runs and their fault, documents and run H's record, and change no source of the layout. At
79a8ee9, whose tests are a8e4d26's, on run H's build,
``make netlist-benches`` with only the four vertex-ring runs passed 4 of 4 on the final netlist.

Run J ran from 08:56:38 to 09:14:56 (18 min 18 s), in a clean clone at a8e4d26 whose build folder is run H's. Its
mutant check judges by the main testbench alone, as a release does, and finds the triangle credit that an abort
leaves taken (``setup_pipe.v:955``) surviving there; the sustained runs after a fabric reset, which are extra
benches, kill it in run H.

::

    PASS  coverage     3 of 3 items passed, 168 s
    PASS  slack        36 of 36 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 1036 s
            note: survivor 2 (all): rtl/setup_pipe.v:955: 'position_valid & ~position_finish & ~position_front' stuck at 1, in the logic of u_setup_pipe.position_kept
            note: survivor 24 (all): rtl/setup_pipe.v:529: bit 1 of a constant inverted in 'port_1_role == 2'd2', in the logic of u_setup_pipe.round_robin
            note: survivor 105 (control): rtl/setup_pipe.v:1469: '~flight_front_0' stuck at 0 in 'record_flight[0] & ~flight_front_0', in the logic of u_setup_pipe.back_busy
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 44 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS attr_interp: 31 passed; not applicable: frozen, antenna, levels

What was not run or stays open
------------------------------

- Sign-off's mutant check leaves one survivor of 30 in the whole design and one of 20 in the control logic (run
  H). The round-robin pointer of the vertex ports (``setup_pipe.v:529``, as in release 3.0) changes only how long
  runs take, and no specified figure fixes the arbitration order. The control survivor (``setup_pipe.v:1469``)
  leaves the back block's record read in its first cycle of flight out of the test that releases the block's ring
  space. A block becomes the back block in the cycle after its take, and the take waits for the registered count
  of requested records, so by then its last record read is in its second cycle of flight. A counter of that term
  read 0 in eleven runs with over 200 releases of a back block, and the four vertex-ring runs, written to catch an
  early release while the decoder waits for ring space, pass on the mutant. That is reasoning and probing, and no
  proof was run. The vertex-ring runs do catch a fault that lets the decoder write two rows past its ring limit
  (``vertex_ring_past_oldest``), which the main testbench's workload and random runs and a long sustained run let
  through.
- The sustained runs after a fabric reset catch the fault of a triangle credit left taken by an abort only for the
  reset positions that they use (two per case at K = 2); other positions left that fault passing in a sweep.
- At K = 1 a block's first triangle reads three new vertices, whose position reads take two cycles more than a
  strip triangle's. Four-quad triangles at K = 1 are bounded by their quads (four cycles a triangle), so no beat is
  lost, and no run measures setup's own rate at K = 1.
- Empty blocks (T = 0) still wait until setup's pipeline is empty before the next block is taken, as in release
  3.0.
- The stage spread estimate after the broadcast copies reads 180.5 ps against 136.3 ps (``make
  stage-spread-broadcast`` on run D3's database, equal to run H's); the routed figure passes.
