Release 1.0 sign-off
====================

Release 1.0 is commit e00e2fe. We checked it out clean into a folder of its own, linked its ``build`` to an
empty folder, and ran ``make -k signoff THREADS=8`` there (run V). It started at 16:33 and ended at 17:43,
with a ``--release`` run of sign-off on the same build beside it for most of that time. The RTL is that of
226ba88, as in run S.

Sign-off
--------

The whole run ended in SIGNOFF PASS, and every own script of ``make signoff`` passed on the same database:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        36 of 36 items passed, 1323 s
   PASS  clocks       16 of 16 items passed, 2868 s
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attr_interp: 29 passed; not applicable: frozen, antenna, levels, faults, record

   spread 76.8 ps, limit 136.3 ps (15% of 909 ps): PASS
   SLVT share 9.2% of all cells, limit 25%
   SCAN PASS 16 chains
   xcheck: 5 quads accepted, 4 beats seen, 0 unknown on the core side, 0 on the fabric side
   PASS all rules
   COPIES PASS 27 copies with the cell, clock, data and scan enable of their registers
   COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 299 s

After the run, ``make check-floorplan-final-selftest`` in the same build put a cell, a wire segment, a via, a
patch and a grid strap into the notch of a copy of the final DEF, and the check failed on them as it must
(``FAIL notch_empty: 5 shapes inside``, ``FAIL 1 rules``).

The stage spread script on run V's database after the broadcast copies (``3_broadcast.odb``, run by hand with
the settings of ``make stage-spread-broadcast``) reads as on run S, whose database it equals, and still fails
(``signoff/pending``):

.. code-block:: text

   3      s4_            152.9     756.1  u_interp_ctrl.file_entry[0].planes[96]$_DFF_P_/QN -> u_interp_ctrl.s4_inverted[1]$_DFF_P_/D
   5      s6_             15.9     893.1  u_interp_ctrl.s5_broadcast[367]$_DFF_P_/QN -> u_lane_4.s6_low_carry$_DFF_P_/D
   spread 137.1 ps, limit 136.3 ps (15% of 909 ps): FAIL

The equivalence job proved both of its links of the final netlist (EQUIVALENT, mode strict), and the placed
netlist against the RTL (mode replace). ``runs/signoff.csv`` is the record this run wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - run S (b3deff5)
     - run V (e00e2fe)
   * - setup, func SS
     - +0.3 ps (``cov_ready``)
     - +1.3 ps (``cov_ready``), register paths +13.2 ps
   * - setup, shift SS
     - +107.0 ps
     - +108.4 ps
   * - hold, FF
     - +4.9 ps
     - +2.4 ps
   * - worst slew
     - 0.297 ns
     - 0.284 ns
   * - clock skew, port skew (``clk``, SS)
     - 39.8 ps, 10.2 ps
     - 41.4 ps, 12.1 ps
   * - IR drop
     - 1.15% (8.06 mV)
     - 1.15% (8.04 mV)
   * - power on the workload
     - 78.2 mW
     - 78.3 mW
   * - cell area, placed cells
     - 13,905.7 um2, 85,841
     - 13,907.1 um2, 85,518
   * - routed stage spread
     - 47.0 ps
     - 76.8 ps
   * - SLVT share
     - 6.8%
     - 9.2%

Rebuild
-------

Every netlist and DEF of run V equals run T's byte for byte (run T built the stages from the tree onward from
run S's placed database, with the same sources). The synthesized netlist and the placed DEF also equal run S's.

.. code-block:: text

   7d7500464b9e build/synth/attr_interp.v
   35e70b99a2d0 build/pnr/3_place.def
   1db75e86b3b0 build/pnr/3_broadcast.v
   6f14c93e0f8c build/pnr/4_cts.def
   76ff62bd6b8b build/pnr/5_route.def
   76ff62bd6b8b build/pnr/5_eco.def
   0fdc4b610429 build/pnr/6_final.def
   f617eb2ab659 build/pnr/6_final.v

The routed ECO changed nothing on this layout: its repair round on ``cov_ready`` was undone for too little
gain, and the SLVT step found no LVT cell within 3 ps of a miss. Its DEF is therefore the routed one.

Views
-----

``make views`` in the same build wrote the views. The abstract and the three models equal the committed ones in
``views/`` byte for byte. SHA-256 prefixes:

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

Release bars
------------

``signoff run signoff/attr_interp.toml --release`` on run V's build (run X), with its own output folder, ended
in SIGNOFF PASS with every release bar met. Beside the checks of run V it compares the main figures with the
record that run V wrote:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        36 of 36 items passed, 1538 s
   PASS  mutants      2 of 2 items passed, 3691 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attr_interp: 30 passed; not applicable: frozen, antenna, levels, faults

Its notes say what the checks left out or estimated. Among them are the fakerams' typical-only views, which
make the paths and power through them estimates. The RTL check also rests 950 of 55,626 compare points on
20,000 random cycles (``u_attr_decoder.history``) rather than a proof.

Not checked here: the views other than the abstract and the models have no committed copy to compare with, and
the release run reads the same layout and parasitics as run V, so it is no second build.
