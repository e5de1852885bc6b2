Build, test and sign-off
========================

``attr_interp`` is built by make from its own checkout and the installed tools. The flow takes the RTL through
synthesis, floorplan, placement, clock tree and routing to GDS and the hand-off views, and the ``signoff`` command
judges the result. Every result goes to ``build/``, which is never committed.

Tools
-----

The project needs synthesis, the router, the simulator and the equivalence checker of ``tools/`` (its README gives
their versions and which step each runs), the open tools OpenROAD, Verilator, Yosys with ABC and KLayout, Python 3
with pytest, rumur for ``make model``, and the ``signoff`` command, which is the project's sign-off. Only a
``signoff`` run that ends in SIGNOFF PASS counts as signed off.

Test and sign-off
-----------------

``bash .ci/run`` is the test command. It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks, the flow through placement with its checks, equivalence of the placed netlist, sign-off's early checks, the
stream checker's self-tests and the mutants of the configuration check, the table-wait, sustained-stream and
abort-resend benches with their self-tests, the ring-turnover runs, the sustained sweep over every even K, the spare
check on the placed layout with its self-test, the four-state netlist check on the placed netlist, and the
comparisons of release 4.2's abstract and timing models. The extra
benches also run inside sign-off's coverage and mutant checks.

``make -k signoff`` builds the whole flow to GDS from the sources, the abstract and timing models, runs ``signoff``
with ``--record``, and then the project's own scripts on the final database: stage spread, SLVT share, scan shift,
reset check, final floorplan check, copy check, equivalence chain, abstract against release 3.0's, pins against
release 2.0's, timing models against release 4.0's and the budgets, spare cells, slack by kind of path, the power
breakdown and the four-state netlist checks. At release 1.1's commit it also made the ECO and its sign-off.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``bash .ci/run``
     - the test command (above)
   * - ``make``
     - synthesis, floorplan, placement, reports and the floorplan check (``make flow-ci``)
   * - ``make -k signoff``
     - the whole flow, the views, the ``signoff`` run and the project's own scripts (above)
   * - ``make -f tb/bench.mk bench``
     - the twelve testbench runs in Verilator (``bench-fourstate`` in four states, ``xcheck`` the reset check)
   * - ``make -f tb/extra_benches.mk extra-benches``
     - the extra benches alone in Verilator, which sign-off's configuration lists, each also under a target of its
       own (for example ``tag-reuse`` for case ``tag_reuse`` on the main testbench, ``reset-edges``, ``config-race``,
       ``table-wait``, ``sustained`` for the sustained cases on the main testbench, ``abort-resend``,
       ``ring-turnover`` for large blocks that fill a vertex buffer);
       ``table-wait-selftest``, ``sustained-selftest`` and ``abort-resend-selftest`` show those benches failing on
       shifted expectations. ``sustained-sweep``, which sign-off does not list, generates three sustained cases
       for every even K, with the largest V and T that the stream limits allow, whose records take random corners
       from the whole block, from one class of the vertex index modulo 2 and from one class modulo 4, and runs the
       main testbench on each
   * - ``make netlist-xcheck``, ``netlist-xcheck-strict``, ``netlist-xcheck-selftest``, ``netlist-benches``
     - the final netlist (``XCHECK_NETLIST``) in four states from an all-unknown start: no unknown result bit on a
       valid beat, the same with strict flop models, the check failing on planted copies, and the extra benches on
       the netlist. All run in ``make signoff`` only, except ``netlist-xcheck`` on the placed netlist, which CI runs.
       Sign-off's ``faults`` check, also in ``make signoff`` only, plants the faults of ``tests/faults/`` that its
       configuration lists.
   * - ``make model``
     - the rumur models of the residency protocol (outside CI)
   * - ``make equiv``, ``make early``
     - equivalence of the placed netlist with the RTL, and sign-off's early checks on it
   * - ``make stage-spread``
     - stage spread of the interpolator on the placed database
   * - ``make stage-spread-broadcast``
     - the same estimate after the broadcast copies, which fails (136.6 ps in run K, an open item)
   * - ``make check-spares-selftest``, ``make abstract-check-selftest``
     - the spare check without one group and the abstract check with one pin moved, each of which must fail
   * - ``make -f tb/bench.mk workload-vcd``, ``make picture-spares``
     - the ports of the workload run as a VCD for power trials, and the picture of the spare cells
   * - ``make checker-selftest``, ``make config-mutants``
     - the stream checker failing on three contract breaks, and the configuration check's three mutants, each of
       which must be killed
   * - ``make compare-abstract``, ``make compare-liberty``, ``make pin-table``, ``make liberty-table``
     - the built abstract's pins against release 1.0's (which release 2.0 keeps) on names, directions, layers, sides
       and order; the built timing models against release 4.1's arc by arc and against the interface budgets at each
       corner; the table of every pin's centre in both (``doc/pins-3.0.rst``, whose pins release 4.2 keeps) and the
       models' table by port group (``doc/liberty-4.2.rst``). ``compare-abstract-selftest`` and ``compare-liberty-selftest`` show each comparison
       failing on damaged copies.
   * - ``make region-density``, ``make heatmaps``
     - density of the L core, each arm and the band above the coefficient macros, and pictures of placement density
       and global-route congestion, of the placed DEF or of ``DENSITY_DEF``
   * - ``make views``
     - the hand-off views (GDS, LEF, Liberty for three corners, netlist, SPEF, SDC) from the final database
   * - ``make model-table``
     - the timing models beside sign-off's timing of the same boundary paths, after a sign-off run
   * - ``make check-floorplan-final-selftest``
     - the floorplan check on a copy of the final DEF with shapes in the notch, which must fail
   * - ``make equiv-final``, ``make check-copies``
     - equivalence of the final netlist in links from the placed one, and the structural check of the broadcast
       copies (both also in ``make signoff``)
   * - ``make equiv-copies``
     - equivalence of the link that adds the broadcast copies, which ends without an answer
   * - ``make equiv-copies-abc``
     - the same link in ABC by register correspondence, from the all-zero state (also in ``make signoff``;
       ``equiv-copies-abc-selftest`` shows it failing)
   * - ``make eco-src``, ``make eco-synth``, ``make eco-bench``
     - for a change after release, put as patches into ``eco/``: the patched copy of the sources in
       ``build/eco/src``, its synthesis and its testbench runs
   * - ``make eco-layout``, ``make eco-gds``, ``make eco-report``, ``make eco-signoff``
     - that change as an ECO on the release's final database, its GDS, both modes' slack before and after, and its
       sign-off (release 1.1 was made so)
   * - ``make eco-views``, ``make eco-lef-check``, ``make eco-picture``
     - the ECO's views, its abstract against release 1.0's (``eco-lef-check-selftest`` shows the check failing), and
       its new cells on the final layout

Repository layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - folder
     - contents
   * - ``doc/``
     - specification, interface, microarchitecture, floorplan, integration notes, release notes, release history,
       this flow, design review and protocol model
   * - ``rtl/``
     - hand-written Verilog, one module per file, with the SRAM, clock gate and synchronizer wrappers
   * - ``tb/``
     - self-checking top-level testbench, its make include, the stream checker's self-tests and the configuration
       check's mutants (``tb/checks.mk``, ``tb/mutants/``), the extra benches (``tb/extra_benches.mk``), and the
       four-state netlist check (``tb/netlist_xcheck.mk``)
   * - ``model/``
     - bit-exact reference model, case generator, model tests, rumur models of the residency protocol
   * - ``tests/``
     - generated cases of the main testbench (``tests/cases/``) and of the extra benches (``tests/extra_cases/``,
       ``make -f model/cases.mk extra-cases``), unit testbenches (``tests/unit/``) and the faults that sign-off
       plants (``tests/faults/``)
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``
   * - ``flow/``
     - OpenROAD scripts by stage, and those of the ECO in ``flow/eco/``
   * - ``scripts/``
     - floorplan and scan check, stage spread, copy fold, copy check and copy link in ABC, views, model table,
       abstract and timing model comparisons, cell report, density by region, heat maps and layout picture
   * - ``eco/``
     - the functional ECO flow on a released layout (make include and design file), with no patch in it since
       release 1.1's were folded into the sources
   * - ``signoff/``
     - sign-off configuration of the sources with release 4.2's goals, that of a functional ECO, locked limits and
       the pending list
   * - ``views/``
     - the LEF abstract and slow, typical and fast timing models of release 1.0 (``attr_interp.lef``,
       ``attr_interp_*.lib``), the timing models of release 1.1 (``attr_interp-1.1_*.lib``; its abstract is release
       1.0's), the abstract and models of release 2.0 (``attr_interp-2.0*``), those of release 3.0
       (``attr_interp-3.0*``), those of release 4.0 (``attr_interp-4.0*``), those of release 4.1
       (``attr_interp-4.1*``) and those of release 4.2 (``attr_interp-4.2*``, ``make views``)
   * - ``runs/``
     - table of runs and a record of each run that decided something
   * - ``tools/``
     - how synthesis, the router, the simulator and the equivalence checker are called, and their versions
