Release 1.1
===========

Release 1.1 of ``attr_interp`` is commit 8a7ef7d. It is release 1.0 (commit e00e2fe) with one functional change in
the packet parser, made as an ECO on release 1.0's routed database: a configuration packet whose K is outside 1
to 16, or whose delta width code is 3, is popped as one beat and leaves the configuration in force. Before it,
such a packet was loaded, and one bad write corrupted every later tile until the next good configuration or a
reset. The specification's section on the parameter stream and the interface document give the outcome, with
examples.

A ``make -k signoff`` at 8a7ef7d from an empty build folder in a clean checkout (run Y in the release history) built
release 1.0 from the RTL and then the ECO on its final database, and ended in SIGNOFF PASS for both
configurations, with every own script passing on each database. Sign-off's ``--release`` run on the ECO's configuration in the same build (run Z) ended in SIGNOFF PASS,
with 31 checks passed, its lock and record checks included. The record of the ECO, with its
cones and its figures before and after, is ``runs/eco-1.1.rst``.

What changed for the integrator
-------------------------------

- Pins, pin order, outline, obstructions, the clock tree, the scan chains and the grid are release 1.0's. The
  ECO's abstract equals ``views/attr_interp.lef`` below its first line, so the chip keeps that abstract.
- The timing models of release 1.1 are ``views/attr_interp-1.1_slow.lib``, ``_typical.lib`` and ``_fast.lib``.
  The boundary paths do not pass the new cells, and the models were written from the ECO's final layout.
- The stream contract changes in one point that the fabric side must follow: after a fabric reset alone it
  sends a valid configuration packet ahead of the first block, dropped blocks included. A configuration packet
  accepted just before such a reset may or may not be loaded. Release 1.0 does the same, where its specification
  said that such beats were discarded. After a core reset K = 1 with 8-bit deltas is in force until a valid packet.
- Latency, throughput, ports and register widths do not change.

These are the SHA-256 prefixes of the files that run Y built. Its ``make signoff`` builds only the abstract and the
timing models of ``make eco-views``, and the GDS and netlist are the final database's, which ``make eco-views``
copies:

.. code-block:: text

   69b750f643c5 attr_interp.lef (the ECO's, equal to views/attr_interp.lef below its first line)
   70d7cb3bd7b3 attr_interp-1.1_slow.lib
   f64731dfd775 attr_interp-1.1_typical.lib
   077cdeb26fa9 attr_interp-1.1_fast.lib
   1543b8608876 attr_interp.v (the ECO's final netlist, build/eco/pnr/6_final.v)
   3c581d4ea6ea attr_interp.gds (build/eco/pnr/6_final.gds, which holds its write date)

How the ECO was made
--------------------

The RTL, model and testbench changes are patches in ``eco/``, which the build applies to a copy of release
1.0's sources, so that ``make signoff-1.0`` still builds and signs off release 1.0 as before. The patched copy
is synthesized with release 1.0's script, and the fan-in cones of the seven register inputs that the change
reaches are copied into release 1.0's final database, cut at nets that a proof shows equal to the new netlist's.
13 cells were added and 9 removed, and no cell of release 1.0 moved. The ECO's own sign-off configuration holds
release 1.0's ports, pins, pin order, outline, clock tree, placement and the grid's M8 and M9 against its final
DEF. The change could not have been made in metal only, because release 1.0 has no spare cells
(``runs/eco-1.1.rst``, Metal only).

Before the patch was written, the change and its specification text were reviewed apart from their writing.
The review turned the first draft's rule (the configuration optional and kept after every reset) into the one
above, and each of its findings stands in the design review with its covering test.

Known limitations
-----------------

Release 1.0's limitations stand, except that the RTL no longer reads past the decoder's history: K over 16 is
never loaded now.

- Hold keeps +2.4 ps at FF inside the block (a scan path), less than the 4 to 6 ps that flat timing of a block
  inside a chip can take. ``cov_data`` to ``cov_ready`` keeps +1.3 ps at SS.
- The fakerams have only a typical view, so their delays carry a 10% derate and their power is an estimate.
- Our equivalence chain of release 1.0's final netlist proves its copy link only from the all-zero state, and
  was not run on the ECO's final netlist, which sign-off's ``equiv`` and ``rtl`` checks compare with the patched
  synthesis and RTL.
- The stage spread estimate after the broadcast copies reads 137.1 ps against 136.3 ps on the database that both
  releases share. The routed figure passes.
- Sign-off's RTL check rests part of the registers' next states on random runs, as for release 1.0.
- The ECO's changed registers are those that eco/eco.mk names and that random simulation against release 1.0's
  final netlist shows to differ (65,536 patterns). A change that no pattern reaches outside that list would not be
  patched. Sign-off's ``equiv`` check on the final netlist stands behind it.
- The race of a configuration packet against a fabric reset has no directed run, a configuration packet inside a
  dropped block is not among the checker's self-tests, and a stalled decoder is only approximated by a full FIFO
  in ``test=invalid_config``. The ECO's testbench plays that run in place of ``test=random_mix,seed=12``. Its
  four-state and skewed-synchronizer runs were played on the patched copy by hand, outside ``make signoff``
  (``runs/eco-1.1.rst``, Testbench runs outside sign-off).
