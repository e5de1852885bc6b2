Hand-off of release 3.0 (runs T1, N and P)
===========================================

The hand-off adds one specified behaviour and its test, and confirms release 3.0 by sign-off at the hand-off commit
040bdb8. No RTL, constraint or layout source changed after b66197b, so release 3.0's database is run K's.

The tile-table wait (run T1)
----------------------------

The specification (Resets) and the interface page (A header against a full table) now say what a block that the
parser drops does at a full tile table after a fabric reset. ``tb/table_wait_tb.sv`` was written from those pages
without the RTL under test. Each run fills the table with four complete one-page or multi-page blocks, keeps the
rasterizer inside the two oldest tiles without releasing them, resets the fabric alone and resends, then releases
one tile and later the rest. Every port is checked in every cycle and every result beat against the model.

Run T1 is ``make -f tb/extra_benches.mk table-wait table-wait-selftest THREADS=4`` on the working tree whose bench
files were then committed as 5f4c83d:

::

    table-wait +test=cut_header: pass in 42 ms
    table-wait +test=cut_pages: pass in 47 ms
    table-wait +test=cut_rush: pass in 38 ms
    table-wait +test=no_header: pass in 50 ms
    table-wait: 4 passed, 0 failed
    table-wait +selftest=latency: fails as it must
    table-wait +selftest=resend_depth: fails as it must
    table-wait +selftest=rise_limit: fails as it must

The bench measured these cycle counts on the RTL, and the final netlist gave the same ones:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cut_header``
     - ``cut_pages``
     - ``cut_rush``
     - ``no_header``
   * - beats of the resend taken before ``param_ready`` stays low
     - 8
     - 8
     - 8
     - no stall
   * - core cycles from the release quad's acceptance to ``param_ready`` rising
     - 14
     - 20
     - 14
     - 13
   * - core cycles from the release to the cut block's header taken again at the port
     - 94
     - 333
     - 94
     -
   * - cut tile's quads refused before the first is accepted
     -
     -
     - 86
     -

The fault planted for it, ``abort_lost_behind_full_table`` (``tests/faults/``), lets the flush close the open block
only when the parser's item register is free. It fails ``cut_header``, ``cut_pages`` and ``cut_rush`` with
"param_ready high while the resend waits behind the cut header"; ``no_header`` has no waiting header and passes.
Sign-off's ``faults`` check passed 6 of 6 on the working tree before the commit. The same fault also fails the
main testbench's ``fabric_reset`` run and runs of every other extra bench, so it is not unique to this test.

Sign-off at the hand-off commit (runs N and P)
----------------------------------------------

Run N is ``make -k signoff THREADS=8`` at 040bdb8 from an empty build folder, in a clean checkout beside the locked
limits, from 22:06:57 to 22:34:41 (27 min 44 s). Its final DEF equals run K's byte for byte (``cmp``), the views that
it wrote equal the committed ones (``rebuilt``, 4 of 4), and the 19 figures that ``--record`` wrote to
``runs/signoff.csv`` equal run K's, so the file is unchanged. Run P is ``signoff run signoff/attr_interp.toml
--release`` on run N's build in the same checkout. The lines below are copied from the two runs' output.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 327 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 599 s
    PASS  ir           2 of 2 items passed, 795 s
    PASS  gatesim      24 of 24 items passed, 871 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       6 of 6 items passed, 51 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attr_interp: 30 passed; not applicable: frozen, antenna, levels, record

Run P, from 22:35:39 to 22:56:43 (21 min 4 s), passed every check of run N and the record::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       6 of 6 items passed, 70 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS attr_interp: 31 passed; not applicable: frozen, antenna, levels

Of the 104 figures in sign-off's report, run N's equal run K's except the time of the RTL simulation (0.9 against
1.2 s). Among the item texts only the folders named, the new fault and nothing else differ.

Every own script of ``make signoff`` passed in run N, with run K's figures where a figure is given:

.. list-table::
   :header-rows: 1

   * - script
     - run N
   * - ``make stage-spread-final``, ``make slvt-share``
     - 105.2 ps against 136.3 ps; 10.6% against 25%
   * - ``make scan-shift``, reset check, ``make check-floorplan-final``
     - 16 of 16 chains, no wrong or unknown bit; pass; 64.3% routed, every rule
   * - ``make check-copies``, ``make equiv-final``, ``make equiv-copies-abc``
     - 58 copies; every link but the copy link proven; copy link proven in ABC from the all-zero state in 126 s
   * - ``make abstract-check``, ``make compare-abstract``, ``make compare-liberty``
     - equal below the first line; 460 pins kept; 972 arcs with the same tables, least budget margin +13.6 ps at SS,
       +43.4 ps at TT and +28.2 ps at FF
   * - ``make check-spares``, ``make slack-classes``
     - 4,296 windows hold the set; every floor kept (register and macro paths +16.3 ps at SS)
   * - ``make netlist-xcheck``, ``netlist-xcheck-strict``, ``netlist-xcheck-selftest``, ``netlist-benches``
     - pass; pass; each planted copy and the wrong beat fail as they must; 16 of 16 runs, the four table-wait runs
       included

The margins of ``make compare-liberty`` at TT and FF differ from run K's (+42.3 and +26.6 ps), because run N holds
the models at release 3.0's own clock arrivals (commit e76d972) where run K used release 1.0's, moved.

What was not run
----------------

- ``make equiv-copies`` was not run again; on release 3.0's databases it ends without an answer (pending,
  ``equiv_final``).
- ``make model`` (the rumur models) and the run of the main testbench that sign-off does not play
  (``+test=fp_special +case=tag_reuse +fabric_resets=4``) were not run.
- Sign-off's mutant check still leaves mutant 23 alive (``rtl/setup_pipe.v``, the round-robin pointer after a grant
  on the second vertex port). Our reading: the mutant only changes which of the three component streams is asked
  first after port 1 has served stream 0, so the streams' data and order are kept and only the cycle of some
  vertex reads moves (after stream 2 the mutant's pointer reads 3, which the choice treats as 0, as the design
  does). The mutant put into a copy of the sources and played by the main testbench's twelve runs in Verilator
  passes all twelve with every result beat correct and setup at 2.000 cycles a plane. It only makes some runs
  longer: the workload run by 2 cycles (10,192 against 10,190), the reset runs by 4 to 32 cycles. The
  specification fixes setup's rate but no arbitration order, so no test written from it kills the mutant, and
  none was added. Sign-off's ``workload_ns`` goal (equal to release 2.0's) would fail on it, but the mutant check
  judges the benches' verdicts only.
