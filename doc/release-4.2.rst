Release 4.2
===========

Release 4.2 of ``attr_interp`` is commit b2b6071: release 4.1's block with two vertex buffers in place of the vertex
ring, laid out anew in release 3.0's outline. The four vertex banks form two buffers of 1024 words, one a bank pair,
and the triangle RAM two buffers of 128 records. Tile blocks take the buffers in turn, so setup reads one pair while
the decoder fills the other, whichever vertices the records name. A sustained stream of four-quad triangles keeps one
beat a cycle across tile changes also when every record names vertices of one bank pair. The outline, macros, pins,
supplies, grid, constraints, clocks, the 9-cycle latency and the eight lanes are release 4.1's, and the abstract
equals release 3.0's below its first line. **Release 4.2 is signed off.**

One ``make -k signoff THREADS=8`` at 4e0dc0f from an empty build folder in a clean checkout beside the locked limits
(run G2 in the release history) built release 4.2 from the RTL, wrote its views, which equal the committed ones
(``rebuilt``, 4 of 4), and ended in **SIGNOFF PASS** with 30 checks passed, and every own script of ``make signoff``
passed on the same database. The commits from 4e0dc0f to b2b6071 add the integration notes, the model comparison's
clock arrivals and run G2's record (``runs/signoff.csv``), and no source of the layout or test. ``signoff run
--release`` at b2b6071 on run G2's build (run O2) ended in SIGNOFF PASS with 31 checks passed, record (21 of 21) and faults (9 of 9) among them (2,784 s). Excerpts are in ``runs/release-4.2.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 4.1 (run G)
     - release 4.2 (run G2)
   * - sustained four-quad streams at K = 2 whose records name only even vertices (``sustained_k2_even``, V = 256)
       or only odd ones (``sustained_k2_odd``, V = 192), lane throughput over the window
     - 1.0 (specification, Latency and throughput)
     - 0.864, 0.961 (run U3)
     - **1.000** on each
   * - the sweep at every even K with V and T at their largest, on corners from the whole block and from one class
       modulo 2 and modulo 4 (``make -f tb/extra_benches.mk sustained-sweep``)
     - 1.0
     - 22 of 24; 0.864 on the two cases at K = 2 with odd corners (run U3)
     - **1.000** on all 24 (RTL of 48cfd97)
   * - sustained streams with corners from the whole block, after a fabric reset, at K = 16 and K = 2
     - 1.0
     - 1.000
     - 1.000
   * - ``lane_throughput``, ``setup_cycles_per_plane``, latency, decode rate on the workload run
     - at least 1.0, at most 2.0, 9 cycles, at least 4.0 words a cycle
     - 1.000, 2.000, 9, 4.00
     - 1.000, 2.000, 9, 4.00
   * - setup, func, SS (sign-off's figure, ports included)
     - at least +1.3 ps
     - +12.9 ps
     - +13.8 ps (``cov_data[20]`` to ``u_interp_ctrl.s1_lookup_single``)
   * - setup of register and macro paths, func, SS (``make slack-classes``)
     - at least +10 ps
     - +14.9 ps
     - +14.2 ps
   * - hold at FF, func and shift; setup, shift, SS
     - at least +6 ps; not negative
     - +10.1 ps; +84.3 ps
     - +8.6 ps; +109.1 ps
   * - ``workload_ns``
     - at most release 4.0's 9,593.131
     - 9,544.045 (10,499 cycles)
     - 9,547.681 (10,503 cycles)
   * - standard-cell power, total power, leakage on the workload run (recorded)
     -
     - 30.959, 77.99, 1.00 mW
     - 30.080, 77.06, 1.01 mW
   * - cells: synthesized, placed (recorded)
     -
     - 72,571, 82,694
     - 69,479, 78,897
   * - static IR drop on each rail (locked limit)
     - at most 3%
     - 1.58% (11.06 mV)
     - 1.64% (11.47 mV)
   * - routed stage spread, SLVT share
     - at most 136.3 ps, at most 25%
     - 71.1 ps, 9.2%
     - 27.8 ps, 10.1%
   * - coverage of lines and branches; mutants in all and in control logic
     - 90%; 85% of 30 and 70% of 20
     - 99.85%, 99.68%; 29 of 30, 19 of 20
     - 99.85%, 99.68%; 29 of 30, 18 of 20 (28 of 30 and 18 of 20 by the main testbench alone)

The workload run takes four cycles more than on release 4.1. Both read ports of setup now fall on one bank pair, so
port 1 waits more often. The write queues are gone, so release 4.2 has 1,265 scan flops fewer, and its standard-cell
power on the workload is 2.8% lower.

What changed
------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - vertex store (``rtl/vertex_store.v``)
     - two vertex buffers, one a bank pair, and two triangle buffers, taken in turn by the tile blocks; a header
       waits while both hold blocks that setup has not released; a group is written in the cycle it arrives; no
       write queues, ring pointers or room tests; an assertion that a group write never meets a setup read on its pair
   * - setup (``rtl/setup_pipe.v``)
     - its port choice predicts banks with the new slot map
   * - admission (``rtl/interp_ctrl.v``)
     - the triangle compare is written by nibble, which keeps the path from ``cov_data`` to ``cov_ready`` shallow
   * - placement (``flow/3_place.tcl``)
     - residency's admission registers are held beside the coverage pins during global placement
   * - testbench
     - sustained cases with records on even and on odd vertices at K = 2, also on the final netlist; the sweep adds
       corners from one class of the vertex index modulo 2 and modulo 4 at every even K; the sign-off fault
       ``vertex_buffer_taken_while_held`` replaces the ring fault

The reasons and the runs are in ``runs/release-4.2.rst`` and the design review (Large blocks against setup's reads).

What changes for the integrator
-------------------------------

Nothing at the pins: the abstract ``views/attr_interp-4.2.lef`` equals release 3.0's below its first line. The timing
models are new (``views/attr_interp-4.2_slow.lib``, ``_typical.lib``, ``_fast.lib``), and "Timing models of release
4.2 against release 4.1" (``make liberty-table``) sets them beside release 4.1's. Every corner keeps every interface
budget at release 4.2's mean clock arrivals (``clk`` 253.2, 185.7 and 147.5 ps at SS, TT and FF, run G2), the least
margin being +11.2 ps at SS on ``cov_data[20]``. A tile header can now also wait while setup still reads the older
block of the vertex buffer that the new block will fill (specification, Residency and admission).

Known limitations
-----------------

- Sign-off's mutant check leaves the round-robin pointer of the vertex ports, one term of the back block's release in
  setup, and the reset value of the vertex store's group row surviving; the README gives each with what it changes.
- The stage spread estimate after the broadcast copies reads 211.7 ps against 136.3 ps (``signoff/pending``); the
  routed figure passes at 27.8 ps.
- Our equivalence chain proves the copy link only from the all-zero state, and ``make equiv-copies`` ends without an
  answer (``signoff/pending``).
- The sweep runs on the RTL only, not on the netlist.

How to build it
---------------

::

    git clone REPO attr_interp && cd attr_interp && git checkout b2b6071
    make -k signoff THREADS=8
