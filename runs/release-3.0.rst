Release 3.0 sign-off (runs K and M)
===================================

Run K is ``make -k signoff THREADS=8`` at b66197b, from an empty build folder in a clean checkout beside the locked
limits, from 19:02 to 19:32 (29 min 28 s): synthesis, layout to GDS, the views, one whole ``signoff`` run with
``--record`` and the project's own scripts. Its final DEF equals that of the main build at 490dfde and of run L3
byte for byte. Run M is ``signoff run signoff/attr_interp.toml --release`` on run K's build from a checkout of
9e05508, which commits the record that run K wrote. Both ended in SIGNOFF PASS. The lines below are copied from
the two runs' output.

Sign-off, run K
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  crossings    7 of 7 items passed, 372 s
    PASS  macros       11 of 11 items passed, 374 s
    PASS  lvs          7 of 7 items passed, 414 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  electrical   13 of 13 items passed, 420 s
    PASS  slack        36 of 36 items passed, 424 s
    PASS  corners      11 of 11 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 526 s
    PASS  routing      6 of 6 items passed, 660 s
    PASS  power        4 of 4 items passed, 694 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  gatesim      24 of 24 items passed, 952 s
    PASS  rtl          7 of 7 items passed, 957 s
    PASS  constrained  19 of 19 items passed, 1043 s
    PASS  exceptions   3 of 3 items passed, 1044 s
    PASS  clocks       16 of 16 items passed, 1044 s
    PASS  sdc          23 of 23 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1205 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       5 of 5 items passed, 47 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attr_interp: 30 passed; not applicable: frozen, antenna, levels, record

Goals, run K (``report.json``)
------------------------------

::

    bench_lane_throughput            pass 1 (at least 1)
    bench_quad_latency_min           pass 9 (at least 9)
    bench_quad_latency_max           pass 9 (at most 9)
    bench_decode_words_per_cycle     pass 4 (at least 4)
    bench_setup_cycles_per_plane     pass 2 (at most 2)
    die_area_um2                     pass 42026 (at most 42042)
    standard_cell_power_mw           pass 30.272 (at most 30.63)
    workload_ns/min                  pass 9263.2 (at least 9263.2)
    workload_ns/max                  pass 9263.2 (at most 9263.2)
    hold_slack_func_FF_ns            pass 0.009584 (at least 0.006)
    hold_slack_shift_FF_ns           pass 0.009584 (at least 0.006)
    setup_slack_func_SS_ns           pass 0.016083 (at least 0.0013)
    setup_slack_shift_SS_ns          pass 0.053656 (at least 0)
    note: power_mw = 77.28, with no bound
    note: leakage_power_mw = 1.0098, with no bound
    note: placed_cells = 78734, with no bound

Own scripts, run K
------------------

::

    spread 105.2 ps, limit 136.3 ps (15% of 909 ps): PASS
    SLVT share 10.6% of all cells, limit 25%
    SCAN PASS 16 chains
    PASS all rules
    COPIES PASS 58 copies with the cell, clock, data and scan enable of their registers
    netlist benches: pass
    COPY LINK PASS: ABC proved the folded and broadcast netlists equivalent, 146 s
    PASS the abstract equals release 3.0's below its first line
    PASS sides: every signal pin stays on its side of the outline
    PASS order: 460 pins keep their order along each side
    PASS budgets: every check keeps its margin in the new model, the least +13.6 ps (cov_* through setup on clk, cov_data[
    PASS budgets: every check keeps its margin in the new model, the least +42.3 ps (scan_* input hold on fabric_clk, scan
    PASS budgets: every check keeps its margin in the new model, the least +26.6 ps (scan_* input hold on fabric_clk, scan
    spares: 54 groups, 1026 cells and 54 tie cells
    PASS spare windows: all 4296 windows of 33.7 x 35.6 um with half their area in rows hold the set
    PASS floor internal:func:SS:setup: 16.3 ps, at least 10 ps
    PASS floor ports:func:SS:setup: 16.1 ps, at least 1.3 ps
    PASS floor internal:shift:SS:setup: 53.7 ps, at least 0 ps
    PASS floor ports:shift:SS:setup: 837.1 ps, at least 0 ps
    PASS floor internal:func:FF:hold: 9.6 ps, at least 6 ps
    PASS floor ports:func:FF:hold: 18.8 ps, at least 6 ps
    PASS floor internal:shift:FF:hold: 9.6 ps, at least 6 ps
    PASS floor ports:shift:FF:hold: 18.8 ps, at least 6 ps
    standard cells                                                                        30.272 100.0%
    registers: 12.609 mW, of which 5.738 mW internal power at their clock pins and 6.871 mW for their data (internal, outp
    netlist check: pass
    netlist check: pass

The equivalence chain's three jobs (placed netlist against the RTL, folded against placed, final against
broadcast) each ended equivalent with exit status 0. The four-state netlist self-test's FAIL lines in the same log are the planted copies failing, as they must, and
``make netlist-xcheck-selftest`` passed. ``make netlist-benches`` played the twelve extra-bench runs on the final
netlist, each passing in 1.0 to 2.8 s.

Release run, run M
------------------

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       5 of 5 items passed, 57 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS attr_interp: 31 passed; not applicable: frozen, antenna, levels

Pictures
--------

``doc/images/attr_interp_3.0_routed.jpg`` (run K) and ``doc/images/attr_interp_2.0_routed.jpg`` (run R) are drawn by
``scripts/layout_picture.tcl`` at the same 0.25 um a pixel, so the two boxes compare at sight: 1,006 by 791 pixels
against 1,061 by 833.

What was not run
----------------

``make equiv-copies`` and ``make stage-spread-broadcast`` are not part of ``make signoff``. Both were run on the main
build at 490dfde, whose databases equal run K's. The first ended without an answer (no relation found when its
search stopped at 578 s, exit 2), and the second reads 136.6 ps against 136.3 ps (both in ``signoff/pending``).
