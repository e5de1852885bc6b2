Release 2.0, run R
==================

Run R is ``make -k signoff THREADS=8`` at 3aed42b from an empty build folder in a clean checkout beside the locked
limits, 02:09 to 03:05 UTC on 2026-12-22. Its layout equals run V2's (``make views`` at 9ac3341) byte for byte in
the final DEF, and the views that it built equal the committed ones. The release notes (``doc/release-2.0.rst``)
give what it means for the integrator; this record keeps short excerpts of the reports, as the run printed them.
The picture of its routed layout is ``doc/images/attr_interp_2.0_routed.jpg``, and that of its spare cells
``doc/images/attr_interp_spares.jpg``.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  grid         7 of 7 items passed, 563 s
   PASS  crossings    7 of 7 items passed, 638 s
   PASS  lvs          7 of 7 items passed, 820 s
   PASS  electrical   13 of 13 items passed, 916 s
   PASS  parasitics   3 of 3 items passed, 919 s
   PASS  slack        36 of 36 items passed, 931 s
   PASS  corners      11 of 11 items passed, 936 s
   PASS  macros       11 of 11 items passed, 1108 s
   PASS  power        4 of 4 items passed, 1407 s
   PASS  equiv        6 of 6 items passed, 1440 s
   PASS  routing      6 of 6 items passed, 1700 s
   PASS  ir           2 of 2 items passed, 1942 s
   PASS  exceptions   3 of 3 items passed, 1987 s
   PASS  constrained  19 of 19 items passed, 1988 s
   PASS  clocks       16 of 16 items passed, 1988 s
   PASS  sdc          23 of 23 items passed, 1989 s
   PASS  gatesim      24 of 24 items passed, 1998 s
   PASS  rtl          7 of 7 items passed, 2438 s
   PASS  drc          3 of 3 items passed, 2449 s
   PASS  mutants      2 of 2 items passed, 2455 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        12 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN attr_interp (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

``goals`` item by item, from the run's ``report.json``:

.. code-block:: text

   bench_lane_throughput            pass  1 (at least 1)
   bench_quad_latency_min           pass  9 (at least 9)
   bench_quad_latency_max           pass  9 (at most 9)
   bench_decode_words_per_cycle     pass  4 (at least 4)
   bench_setup_cycles_per_plane     pass  2 (at most 2)
   die_area_um2                     pass  46713 (at most 46714)
   standard_cell_power_mw           fail  30.328 (at most 26.244)
   workload_ns/min                  pass  9263.2 (at least 9263.2)
   workload_ns/max                  pass  9263.2 (at most 9263.2)
   hold_slack_func_FF_ns            pass  0.007949 (at least 0.006)
   hold_slack_shift_FF_ns           pass  0.007949 (at least 0.006)
   setup_slack_func_SS_ns           pass  0.006115 (at least 0.0013)
   setup_slack_shift_SS_ns          pass  0.092754 (at least 0)

The failing goal is on the pending list (``signoff/pending``) with its attempts; that makes the verdict OPEN.

Selected figures from ``report.json``:

.. code-block:: text

   power_mw                     77.3427
   macro_power_mw               47.0151
   clock_power_mw               4.94307
   sequential_power_mw          12.6453
   combinational_power_mw       12.7393
   leakage_power_mw             1.00762
   workload_ns                  9263.16
   setup_slack_func_SS_ns       0.006115
   hold_slack_func_FF_ns        0.007949
   hold_slack_shift_FF_ns       0.007949
   setup_slack_shift_SS_ns      0.092754
   synth_cells                  69307
   placed_cells                 80307
   cell_area_um2                13517.2
   die_area_um2                 46713.3
   ir_drop_pct                  1.13171
   clock_skew_ns                0.042453
   wire_length_um               493506
   router_violations            0
   lines_percent                99.8425
   branches_percent             99.6528
   mutants_percent              96.6667
   control_mutants_percent      100

Project scripts on the same database
------------------------------------

.. code-block:: text

   spread 31.4 ps, limit 136.3 ps (15% of 909 ps): PASS
   SLVT share 10.0% of all cells, limit 25%
   SCAN PASS 16 chains
   XCHECK PASS
   PASS all rules
   COPIES PASS 55 copies with the cell, clock, data and scan enable of their registers
   COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 309 s
   PASS the abstract equals release 1.0's below its first line
   spares: 62 groups, 1178 cells and 62 tie cells
   PASS spare wiring: every input on its group's tie net, every output open
   PASS spare windows: all 5021 windows of 33.7 x 35.6 um with half their area in rows hold the set
   PASS spares
   PASS floor internal:func:SS:setup: 15.0 ps, at least 10 ps
   PASS floor ports:func:SS:setup: 6.1 ps, at least 1.3 ps
   PASS floor internal:shift:SS:setup: 92.8 ps, at least 0 ps
   PASS floor ports:shift:SS:setup: 838.0 ps, at least 0 ps
   PASS floor internal:func:FF:hold: 7.9 ps, at least 6 ps
   PASS floor ports:func:FF:hold: 15.5 ps, at least 6 ps
   PASS floor internal:shift:FF:hold: 7.9 ps, at least 6 ps
   PASS floor ports:shift:FF:hold: 15.5 ps, at least 6 ps
   registers: 12.645 mW, of which 5.758 mW internal power at their clock pins and 6.888 mW for their data (internal, output nets, leakage)
   equivalence chain of the final netlist: EQUIVALENT verdicts: 3

Power by group (``make power-breakdown``, the head of its table):

.. code-block:: text

   group                                            cells  internal switching  leakage    total  share
   registers                                        18251    10.952     1.686    0.008   12.645  41.7%
   added: clock tree buffers                         1020     1.568     2.584    0.004    4.156  13.7%
   logic: u_setup_pipe                              21234     1.776     2.282    0.036    4.095  13.5%
   logic: u_interp_ctrl                              5151     0.802     0.816    0.006    1.624   5.4%
   added: setup repair buffers                       2701     0.218     1.168    0.013    1.400   4.6%
   added: hold buffers                               5768     0.573     0.282    0.001    0.856   2.8%
   logic: u_out_buffer                               3700     0.163     0.505    0.000    0.668   2.2%
   clock gates                                        187     0.351     0.312    0.001    0.663   2.2%
   logic: top level, other                           3084     0.234     0.360    0.012    0.606   2.0%
   added: logic rebuilt by setup repair              1922     0.187     0.286    0.006    0.479   1.6%
   logic: u_attr_decoder                             5594     0.173     0.213    0.006    0.392   1.3%
   standard cells                                                                        30.328 100.0%

Outside ``make signoff``, on run R's databases: ``make stage-spread-broadcast`` reads 201.0 ps against 136.3 ps
(FAIL, on the pending list) and ``make stage-spread`` on the placed database 136.2 ps (PASS).
