Whole flow and sign-off from an empty build folder
==================================================

The signed-off layout of run S was built in steps over several commits, the last stages again after the ECO
fix. To show that the committed files alone rebuild it, we ran ``make -k signoff BUILD=build/fresh THREADS=8``
at commit 8beb329 from an empty folder. It took 43 min 18 s: synthesis, layout and the GDS about 6 minutes,
the sign-off run 36 minutes and the project's own checks the rest.

Result
------

The rebuilt files equal those of run S byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits, both builds
   * - synthesized netlist
     - 8fdfd3ff4fed
   * - placed DEF
     - 0809cf807997
   * - DEF after the broadcast copies
     - d1f16b1a2f4c
   * - DEF after the clock trees
     - 5e57327d4dad
   * - routed DEF
     - 1a7f980a1bfa
   * - final DEF
     - 562472f8ac97
   * - final netlist
     - 8b997799bda5

The sign-off run wrote the same ``runs/signoff.csv``, and every check and script passed:

.. code-block:: text

   figures: ... synth_cells=69528 ... cell_area_um2=13823 ... power_mw=78.096 period_ns=0.909
            setup_slack_ns=0.014222 hold_slack_ns=0.00446 ...
   SIGNOFF PASS attr_interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   spread 73.0 ps, limit 136.3 ps (15% of 909 ps): PASS
   SLVT share 9.4% of all cells, limit 25%
   SCAN PASS 16 chains
   XCHECK PASS
   PASS all rules
   COPIES PASS 58 copies with the cell, clock, data and scan enable of their registers

Both links of ``make equiv-final`` proved equal, as in ``equivalence-final-chain.rst``. The link that adds
the copies (``make equiv-copies``) is not part of ``make signoff`` and was not run here. The hand-off views
were not rebuilt.
