Release 1.0
===========

Release 1.0 of ``attr_interp`` is commit e00e2fe. It is the frozen RTL of commit 226ba88 on the
layout that the flow of e00e2fe builds, and its sign-off run is a ``make -k signoff`` at that commit from an
empty build folder in a clean checkout (run V in the release history), which ended in SIGNOFF PASS with every own script
passing. Sign-off's ``--release`` run on the same build (run X) also ended in SIGNOFF PASS, its record check
included. ``make views`` in the same build folder wrote the hand-off views. The record of both runs is
``runs/release-1.0.rst``.

What the integrator takes
-------------------------

The views and how each is built are in the integration notes (Views). The abstract and the three timing models
are committed in ``views/`` and equal the ones that run V built, which its ``rebuilt`` check confirmed. The other
views are rebuilt from the committed files. These are the SHA-256 prefixes of the files that run V built:

.. code-block:: text

   ca4f0f4ae52b attr_interp.gds
   f8afcca305b9 attr_interp.lef
   e13e05a3d458 attr_interp_slow.lib
   161554fec86e attr_interp_typical.lib
   f690f17e65b6 attr_interp_fast.lib
   f617eb2ab659 attr_interp.v
   3dc9501d8e64 attr_interp.spef
   dcbae0acca89 attr_interp_func.sdc
   0c20c9a49d99 attr_interp_shift.sdc

Changes since the previous sign-off
-----------------------------------

The previous sign-off (run S, commit b3deff5) had the same RTL and the same placed database. Since then:

- The flow reads output budgets as sign-off does. Its timer had counted an output's capture edge from the other
  side of the reference register's arrival, and read ``cov_data`` to ``cov_ready`` 40 ps worse than sign-off.
  The stages after the tree now align those budgets, and the routed ECO holds port paths to the same margin as
  register paths (port path record in ``runs/``).
- The locked limits bound the die area to the 246.456 x 189.54 um box (46,713.3 um2).
- CI runs sign-off's coverage check.
- The copy link of the final netlist's equivalence chain is proven in ABC from the all-zero state.
- The floorplan check reads patches, and its self-test on the final DEF puts every kind of shape into the notch.
- The abstract and the timing models are committed and held against rebuilt ones.

Known limitations
-----------------

- Hold keeps +2.4 ps at FF inside the block (a scan path), less than the 4 to 6 ps that flat timing of a block
  inside a chip can take. A flat run of the shader core must check it.
- ``cov_data`` to ``cov_ready`` keeps +1.3 ps at SS. It is a chain of eight SLVT cells between two 365 ps budgets,
  and the routed ECO could not widen it.
- The fakerams have only a typical view, so their delays carry a 10% derate on both sides, and their power and
  the greatest ``clk`` insertion delay of the models are estimates.
- The copy link of our equivalence chain is proven only from the all-zero power-up state. A copy has no reset,
  and that the lanes never read a copy before its first load is argued, not proven.
- The stage spread estimate after the broadcast copies reads 137.1 ps against 136.3 ps. The placed and the routed
  figures pass, and the specification judges the routed one.
- Sign-off's RTL check proves 17,295 of 18,245 registers' next states and rests the other 950 on 64 random runs
  of 20,000 cycles.
- The RTL reads past the end of the decoder's history for a component count over 16, which the stream contract
  rules out.
