Release 4.1
===========

Release 4.1 of ``attr_interp`` is commit abb4826: release 4.0's block with the vertex store's writes repaired,
laid out anew in release 3.0's outline. Each vertex bank now has a write queue of four halves, so setup's reads no
longer hold up the decoder, and the write pointers carry a lap bit, so that the vertex ring holds two blocks of half
its size and the triangle ring two blocks of 128 records. A sustained stream of four-quad triangles whose records
draw their corners from the whole block keeps one beat a cycle across tile changes at every even K. The outline,
macros, pins, supplies, grid, constraints, clocks, the 9-cycle latency and the eight lanes are release 4.0's, and the
abstract equals release 3.0's below its first line. **Release 4.1 is signed off.**

One ``make -k signoff THREADS=8`` at a177491 from an empty build folder in a clean checkout beside the locked limits
(run G in the release history) built release 4.1 from the RTL, wrote its views, which equal the committed ones
(``rebuilt``, 4 of 4), and ended in **SIGNOFF PASS** with 30 checks passed, and every own script of ``make signoff``
passed on the same database. The commits from a177491 to abb4826 add documents and run G's record
(``runs/signoff.csv``), and no source of the layout or test. ``signoff run --release`` at abb4826 on run G's
build (run O) ended in SIGNOFF PASS with 31 checks passed, record (21 of 21) and faults (9 of 9) among them. Excerpts are in
``runs/release-4.1.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 4.0 (run H)
     - release 4.1 (run G)
   * - sustained four-quad streams with records on corners drawn from the whole block (``sustained_k2_random``,
       ``sustained_k14_random``, ``sustained_k2_random_full``), lane throughput over the window
     - 1.0 (specification, Latency and throughput)
     - 0.936, 0.954, 0.871 (run U2)
     - **1.000** on each
   * - the same at every even K with V and T at their largest (``make -f tb/extra_benches.mk sustained-sweep``)
     - 1.0
     - 0.868, 0.987, 0.835, 1.000, 0.974, 0.994, 0.862, 1.000 at K = 2 to 16 (run U2)
     - **1.000** at every K (run F3's sources)
   * - ``lane_throughput``, ``setup_cycles_per_plane``, latency, decode rate on the workload run
     - at least 1.0, at most 2.0, 9 cycles, at least 4.0 words a cycle
     - 1.000, 2.000, 9, 4.00
     - 1.000, 2.000, 9, 4.00
   * - setup, func, SS (sign-off's figure, ports included)
     - at least +1.3 ps
     - +13.4 ps
     - +12.9 ps (``cov_data[12]`` to ``cov_ready``)
   * - setup of register and macro paths, func, SS (``make slack-classes``)
     - at least +10 ps
     - +16.1 ps
     - +14.9 ps
   * - hold at FF, func and shift; setup, shift, SS
     - at least +6 ps; not negative
     - +10.6 ps; +58.7 ps
     - +10.1 ps; +84.3 ps
   * - ``workload_ns``
     - at most release 4.0's
     - 9,593.131 (10,553 cycles)
     - 9,544.045 (10,499 cycles)
   * - standard-cell power, total power, leakage on the workload run (recorded)
     -
     - 30.637, 77.65, 1.01 mW
     - 30.959, 77.99, 1.00 mW
   * - cells: synthesized, placed (recorded)
     -
     - 69,928, 80,349
     - 72,571, 82,694
   * - static IR drop on each rail (locked limit)
     - at most 3%
     - 1.55% (10.86 mV)
     - 1.58% (11.06 mV)
   * - routed stage spread, SLVT share
     - at most 136.3 ps, at most 25%
     - 29.7 ps, 10.4%
     - 71.1 ps, 9.2%
   * - coverage of lines and branches; mutants in all and in control logic
     - 90%; 85% of 30 and 70% of 20
     - 99.85%, 99.69%; 29 of 30, 19 of 20
     - 99.85%, 99.68%; 29 of 30, 19 of 20 (28 of 30 by the main testbench alone, run O)

The workload run takes 54 cycles fewer than on release 4.0, because the decoder no longer waits for setup's reads.
Its standard-cell power is 1.1% higher, from the queues' flops (19,502 scan flops against 18,456) and the same work in 0.5% less time: the
standard-cell energy of the run rises by 0.5%.

What changed
------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - vertex store (``rtl/vertex_store.v``)
     - a write queue of four halves for each bank in place of the held group; a group waits only while a queue of
       its pair is full, and a record until every queue is empty. The vertex and triangle write pointers carry a lap
       bit, and the rings fill to two writes short of full.
   * - testbench
     - sustained cases with records on corners drawn from the whole block at K = 2 (V = 192 and 256) and K = 14
       (V = 48), also on the final netlist; a sweep over every even K on generated cases
   * - copy check (``scripts/check_copies.py``)
     - follows inverters as well as buffers up the scan enable tree, with a self-test that inverts one copy's scan
       enable

The reasons and the runs are in ``runs/release-4.1.rst`` and the design review (Large blocks against setup's reads).

What changes for the integrator
-------------------------------

Nothing at the pins: the abstract ``views/attr_interp-4.1.lef`` equals release 3.0's below its first line. The timing
models are new (``views/attr_interp-4.1_slow.lib``, ``_typical.lib``, ``_fast.lib``), and "Timing models of release
4.1 against release 4.0" (``make liberty-table``) sets them beside release 4.0's. Every corner keeps every interface
budget at release 4.1's mean clock arrivals (``clk`` 243.5, 179.5 and 142.8 ps at SS, TT and FF), the least margin
being +12.5 ps at SS on ``cov_data[12]`` to ``cov_ready``.

Known limitations
-----------------

- Records that name only vertices of one bank pair (at K = 2, only even vertices) make setup read that pair's banks
  in three of every four cycles, and the decoder then cannot write the next block in time. Probes gave lane
  throughput 0.864 at K = 2, V = 256 and 0.961 at V = 192 (design review, L3). No committed run covers it.
- Sign-off's mutant check leaves the round-robin pointer of the vertex ports and one term of the back block's
  release in setup surviving, as in release 4.0; the README gives each with what it changes.
- A limit of the triangle ring one record higher than the design's passes every bench, because setup has read the
  oldest block's records long before it releases the block. The vertex ring's limit is held by the ring-turnover
  runs, which fail one group above it.
- The stage spread estimate after the broadcast copies reads 168.2 ps against 136.3 ps (``signoff/pending``); the
  routed figure passes at 71.1 ps.
- Our equivalence chain proves the copy link only from the all-zero state, and ``make equiv-copies`` ends without an
  answer (``signoff/pending``).

How to build it
---------------

::

    git clone REPO attr_interp && cd attr_interp && git checkout abb4826
    make -k signoff THREADS=8
