Release 3.0
===========

Release 3.0 of ``attr_interp`` is commit b66197b: release 2.0's design laid out in a bounding box 10% smaller, the
233.712 x 179.82 um L that the chip's next floorplan allows (at most 42,042 um2). The RTL, the constraints, the
synthesis, the clocks, the 9-cycle latency, the eight lanes, full scan and the spare cells are release 2.0's, and
so are the pins' names, edges, layers and order. The macros and every pin moved with the outline (floorplan
document, Outline, Macros and Pins). **Release 3.0 is signed off.**

One ``make -k signoff THREADS=8`` at b66197b from an empty build folder in a clean checkout beside the locked limits
(run K in the release history) built release 3.0 from the RTL, wrote its views, which equal the committed ones (``rebuilt``,
4 of 4), and ended in **SIGNOFF PASS** with 30 checks passed, lock, goals (13 of 13) and faults (5 of 5) included.
Every own script of ``make signoff`` passed on the same database. Excerpts of both runs' reports are in
``runs/release-3.0.rst``. ``runs/signoff.csv`` is the record that this run
wrote; release 2.0's is kept as ``runs/release-2.0-signoff.csv``. ``signoff run --release`` on run K's build, from a
checkout of 9e05508 (the commit of that record) beside the locked limits (run M), ended in SIGNOFF PASS with 31
checks passed, record (21 of 21) included.

Release 2.0's goal of 15% less standard-cell power than its baseline was missed after three attempts and belongs
to release 2.0's configuration, which stays at its commit with its OPEN verdict. Release 3.0 does not claim it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target of release 3.0
     - goal
     - release 2.0 (run R)
     - release 3.0 (run K)
   * - ``die_area_um2`` (locked limit)
     - at most 42,042 um2
     - 46,713.3 (246.456 x 189.54 um)
     - **42,026.1** (233.712 x 179.82 um)
   * - standard-cell power on the workload (``power_mw - macro_power_mw``)
     - at most 30.63 mW, 1% over release 2.0's
     - 30.328 mW
     - **30.272 mW**
   * - ``workload_ns``
     - equal to release 2.0's 9,263.164
     - 9,263.164
     - 9,263.164
   * - setup, func, SS (sign-off's figure, ports included)
     - at least +1.3 ps
     - +6.1 ps (``scan_out[11]``)
     - +16.1 ps (``cov_data[16]`` to ``cov_ready``)
   * - setup of register and macro paths, func, SS (``make slack-classes``)
     - at least +10 ps
     - +15.0 ps
     - +16.3 ps (``u_product_0.s2_subtract`` to ``s3_sum[73]``)
   * - hold at FF, func and shift
     - at least +6 ps
     - +7.9 ps
     - +9.6 ps (``assembly[2].x[1]`` to ``x[4]`` SI)
   * - setup, shift, SS
     - not negative
     - +92.8 ps
     - +53.7 ps
   * - total power, leakage (recorded)
     -
     - 77.34 mW, not recorded apart
     - 77.28 mW, leakage 1.01 mW
   * - cells placed, sign-off's count (recorded)
     -
     - 80,307
     - 78,734
   * - cell area, wire length
     -
     - 13,517.2 um2, 493,506 um
     - 13,366.7 um2, 483,543 um
   * - utilization of the L core: floorplan, placed, routed
     - 55% to 75% at placement and after routing
     - 58.2% after routing (of 34,098 um2)
     - 60.9%, 62.1%, 64.3% (of 30,631 um2)
   * - static IR drop on each rail (locked limit)
     - at most 3%
     - 1.13%
     - 1.57% (10.96 mV)
   * - routed stage spread, SLVT share
     - at most 136.3 ps, at most 25%
     - 31.4 ps, 10.0%
     - 105.2 ps, 10.6%
   * - latency, lane throughput, decode rate, setup rate
     - locked limits
     - 9, 1.000, 4.00, 2.000
     - 9, 1.000, 4.00, 2.000

Every figure is sign-off's, or our scripts' on run K's database (``make slack-classes``, ``make stage-spread-final``,
``make slvt-share``, ``make check-floorplan-final``). The placed utilization is ``make check-floorplan`` on the placed
database of the main build at 490dfde, whose final DEF equals run K's.

Own scripts of run K: routed stage spread 105.2 ps, SLVT 10.6% of the cells, scan shift through 16 of 16 chains,
the four-state reset check, the final floorplan and chain check (every rule, 18,254 scan flops), 58 broadcast copies
checked, the equivalence chain of the final netlist (its copy link in ABC, 146 s), the abstract equal to the
committed one, the pin comparison with release 2.0's, the timing models against release 2.0's and the interface
budgets at three corners, 54 spare groups with the whole set in every window, the slack floors, the power
breakdown, the four-state netlist checks and their self-test, and the twelve extra-bench runs on the final netlist.

What changed and why
--------------------

The floorplan record (``runs/floorplan-3.0.rst``) gives the runs. Placement starts at 60.9% of the L core in place
of 54%, so its target density rose from 0.62 to 0.68, which three targets showed to be the one without global-route
overflow. In the first full layout, timing repair at placement took out the port buffer of ``cov_valid``, so the nets
between the interface ports and their buffers are now kept from repair. The next layout overflowed in four router
cells at the notch corner, where the setup pipe's results turn east into the south arm through a band of 2.6 um
above the coefficient macros, and half-density blockages there during global placement cured it.

Power breakdown on the workload (``make power-breakdown``, run K): registers 12.61 mW (41.7%, of it 5.74 mW at
their clock pins), 1,102 clock tree buffers 4.26 mW (14.1%) and 187 clock gates 0.71 mW, the setup pipe's logic 4.15
mW, 4,536 hold buffers in 364 um2 at 0.74 mW, against 5,768 in 474 um2 at 0.86 mW in release 2.0. The wires are
2.0% shorter than release 2.0's, and the clock trees have 82 more buffers.

What changes for the integrator
-------------------------------

The integration notes (sections Outline and the notch, Pins, Clocks and Supplies) give the new abstract, the outline
and notch, every pin's coordinate, the clock arrivals per corner and the drop. Names, directions, layers, sides and order of the pins, and the
interface budgets, are unchanged. ``doc/liberty-3.0.rst`` (``make liberty-table``) sets each timing model beside release 2.0's
by port group and for the clock pins. At SS the ``clk`` tree's least insertion delay rose from 206.8 to 229.4 ps,
the latest late clock-to-output of ``param_ready`` from 409.0 to 459.0 ps, and the worst setup of ``cov_*`` fell from
242.6 to 228.2 ps; every corner keeps every interface budget, the least margin being +13.6 ps at SS
(``cov_data[14]`` to ``cov_ready``).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``views/attr_interp-3.0.lef``, headed with ``make views`` and commit 490dfde
   * - timing models
     - ``views/attr_interp-3.0_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - GDS, netlist, SPEF, SDC
     - built by ``make views`` into ``build/views/``

Known limitations
-----------------

- The stage spread estimate after the broadcast copies reads 136.6 ps against 136.3 ps (``make
  stage-spread-broadcast`` on run K's database, 201.0 ps in release 2.0); the routed figure, which the specification
  judges, passes at 105.2 ps. Listed in ``signoff/pending``.
- The routed stage spread rose from release 2.0's 31.4 ps to 105.2 ps, within its bound; cycle 1 keeps 128.1 ps of
  slack where cycle 8 keeps 22.8 ps.
- The drop rose to 1.57%, above the 1.26% that scaling release 2.0's 1.13% by the core areas gives, so the chip's
  grid has 1.43% of the 3% left, against 1.87% with release 2.0. The drop is an estimate where it rests on the
  fakerams' typical-only power.
- Our equivalence chain proves the copy link only from the all-zero state. ``make equiv-copies`` on release 3.0's
  databases (the main build at 490dfde, equal to run K's) ends without an answer: no relation found when its search
  stopped at 578 s, exit 2 (``equiv_final`` in ``signoff/pending``). Sign-off's ``equiv`` and ``rtl`` checks pass.
- Release 2.0's verification weaknesses stand unchanged (``runs/verification-2.0.rst``), since the RTL and the
  testbench are the same.

How to build it
---------------

::

    git clone REPO attr_interp && cd attr_interp && git checkout b66197b
    make -k signoff THREADS=8

Beside the locked limits its lock check passes. Releases 1.0, 1.1 and 2.0 are built at their own commits as the
README says.
