CI steps with coverage
======================

Since RTL freeze, CI must also run sign-off's coverage check. We added ``coverage`` to the ``--only`` list of
the ``signoff-function`` step, so one sign-off run judges lock, design, bench, coverage and mutants. Then we
ran ``.ci/run`` at commit e3bc0be, with that one change to ``.ci/run``, in a clean clone with an empty home
folder and 8 threads. Every step passed, in 15 min 10 s in all, which is inside the 20 minutes that CI aims at.

Step times
----------

The earlier times are those of the CI run at 65f61ae in the run table, before coverage was added.

.. list-table::
   :header-rows: 1

   * - step of ``.ci/run``
     - what it does
     - at 65f61ae (s)
     - at e3bc0be (s)
   * - ``model-tests``
     - the reference model's tests and generated cases
     - 21
     - 21
   * - ``signoff-function``
     - sign-off's lock, design, bench, coverage and mutant checks (coverage only at e3bc0be)
     - 293
     - 293
   * - ``flow``
     - synthesis, floorplan, placement, reports and the floorplan check (``make flow-ci``)
     - 104
     - 104
   * - ``floorplan-check-selftest``
     - the floorplan check on a damaged copy of the placed DEF
     - 9
     - 13
   * - ``equivalence``
     - equivalence of the placed netlist with the RTL
     - 34
     - 53
   * - ``early``
     - sign-off's early checks on the placed DEF
     - 248
     - 425
   * - total
     -
     - 709
     - 909

The whole run took 910 s, the extra second being the package check at the start. Other jobs shared the machine
during this run (load average 7 to 9 on 15 cores), and the netlist has changed since 65f61ae. Neither the
``equivalence`` nor the ``early`` step runs anything that the change to ``.ci/run`` touches, and ``early``
spends its time in sign-off's own timing of both modes at every corner.

Coverage
--------

Coverage did not lengthen its step. Sign-off runs its checks side by side, and the step lasts as long as
mutants do:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 290 s

The report gives 99.84% of lines (1,267 of 1,269) and 99.65% of branches (572 of 574), against 90% for each.
The misses are the ``default`` item of the case in ``rtl/packet_parser.v`` (line 245) and one arm of the
``position_slot`` select in ``rtl/setup_pipe.v`` (line 301). The RTL is hand-written, so sign-off holds it to
lines and branches and reports no toggle figure. Mutants caught 29 of 30 and 20 of 20, as before.

The bench is built more than once in this run, inside sign-off. The bench check builds it in
``bench/``, and the mutant check builds the same bench again in ``mutants/bench0/`` (about 25 s). Coverage
does not reuse either, because it needs a build with line coverage (``coverage/line0/``) and a build of the RTL
alone (``coverage/alone/``). These builds overlap the mutant runs, and the project cannot share them without
changing sign-off, so we left them as they are. Coverage alone, as its own run in the same clone, took 64 s.
A separate CI step would have cost about that much, while in the shared step it adds no wall time that
we could measure.

Release
-------

CI ran again on a clean clone of d5e912e, the commit that records release 1.0, with an empty home folder and
nothing else on the machine but one short job. All six steps passed in 693 s (model tests 15, function checks
258, flow 81, floorplan self-test 10, equivalence 41, early 288), with the same placed figures.

Not checked
-----------

Only one whole CI run was made, while other jobs were using the machine, and its times are not those of an
idle one. The lock check had nothing to compare in the clone (N/A), as in the earlier CI runs. The placed
figures equal those of the cycle 1 rebalance (func WNS -13.9 ps, shift worst slack +123.4 ps).

Release 1.1's checks
--------------------

CI also builds release 1.1's patched copy and runs its function checks. We ran ``.ci/run`` at a7cd45b in a
clean clone with an empty home folder and 8 threads, with a sign-off run of the ECO beside it for most of the
time. All nine steps passed in 12 min 6 s:

.. list-table::
   :header-rows: 1

   * - step of ``.ci/run``
     - what it does
     - at a7cd45b (s)
   * - ``model-tests``
     - the reference model's tests
     - 13
   * - ``signoff-function``
     - sign-off's lock, design, bench, coverage and mutant checks
     - 222
   * - ``flow``
     - synthesis, floorplan, placement, reports and the floorplan check
     - 69
   * - ``floorplan-check-selftest``
     - the floorplan check on a damaged copy of the placed DEF
     - 8
   * - ``equivalence``
     - equivalence of the placed netlist with the RTL
     - 31
   * - ``early``
     - sign-off's early checks on the placed DEF
     - 257
   * - ``eco-src``
     - release 1.1's patched copy of the sources and its cases
     - 3
   * - ``eco-function``
     - sign-off's lock, design and bench checks of the ECO's configuration on that copy
     - 28
   * - ``eco-checks``
     - the patched copy's model tests, the stream checker's self-tests and the mutants of the configuration
       check
     - 95

Sign-off's lock check reads N/A in CI, because a clean clone has no locked limits beside it to compare with.
It passes in the working tree for both configurations.

At f513655, which adds the records of release 1.1, ``.ci/run`` passed all nine steps again in a clean clone with
an empty home folder, in 17 min 6 s beside sign-off's ``--release`` run of the ECO (run Z).

Release 2.0
-----------

From the fold on, the release 1.1 ECO's three steps left CI, and one step runs the stream checker's self-tests
and the configuration check's mutants on the sources. ``.ci/run`` at 3aed42b (run C3), in a clean clone with an
empty home folder and 8 threads, beside release 2.0's sign-off run: 7 of 7 steps in 15 min 25 s. From e3466e5 on a
last step checks the spare cells of the placed layout and shows that check failing without one group; at e3466e5
(run C5) 8 of 8 steps passed in 12 min 12 s, with the machine otherwise idle (model tests 14 s, sign-off's function
checks 228 s, flow 71 s, floorplan self-test 8 s, equivalence 35 s, early 253 s, configuration checks 90 s, spares
33 s). Those clones stood away from the locked files, so sign-off's lock check read N/A there; it passed beside them
in runs B and R. At 49e3004 (run C6), from a clean clone beside the locked files, 8 of 8 steps passed in 12 min 16
s, and lock passed in both the function step and the early step. At 57d79d3 (run C7), the same way: 8 of 8 steps in 13 min 16 s, lock
passed in both.

.. list-table::
   :header-rows: 1

   * - step of ``.ci/run``
     - what it does
     - at 3aed42b (s)
   * - ``model-tests``
     - the reference model's tests and generated cases
     - 15
   * - ``signoff-function``
     - sign-off's lock (against the locked testbench, models and cases), design, bench, coverage and mutant checks
     - 290
   * - ``flow``
     - synthesis, floorplan with release 1.0's pins, placement with the spare cells, reports and the floorplan
       check (``make flow-ci``)
     - 114
   * - ``floorplan-check-selftest``
     - the floorplan check on a damaged copy of the placed DEF
     - 12
   * - ``equivalence``
     - equivalence of the placed netlist with the RTL
     - 51
   * - ``early``
     - sign-off's early checks on the placed DEF
     - 338
   * - ``config-checks``
     - the stream checker's three self-tests and the configuration check's three mutants
     - 105

With the extra benches and the four-state netlist check (release 2.0's verification), ``.ci/run`` at 15b8d49 (run C8)
in a clean clone beside the locked files with an empty home folder passed 9 of 9 steps in 14 min 5 s, lock passing
in the function and early steps. The extra benches run inside sign-off's coverage and mutant checks, which made the
function step 324 s. Sign-off's ``faults`` check, ``netlist-benches`` and the netlist checks of the final netlist
need a routed layout and run only in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step of ``.ci/run``
     - what it does
     - at 15b8d49 (s)
   * - ``model-tests``
     - the reference model's tests, the contract check's self-tests and generated cases
     - 28
   * - ``signoff-function``
     - sign-off's lock, design, bench, coverage and mutant checks, with the twelve runs of the three extra benches
     - 324
   * - ``flow``
     - synthesis through placement, reports and the floorplan check (``make flow-ci``)
     - 70
   * - ``floorplan-check-selftest``
     - the floorplan check on a damaged copy of the placed DEF
     - 9
   * - ``equivalence``
     - equivalence of the placed netlist with the RTL
     - 29
   * - ``early``
     - sign-off's early checks on the placed DEF
     - 251
   * - ``config-checks``
     - the stream checker's three self-tests and the configuration check's three mutants
     - 93
   * - ``spares``
     - the spare check on the placed DEF and its self-test
     - 29
   * - ``netlist-xcheck``
     - the four-state netlist check on the placed netlist (no broadcast copies yet)
     - 11

Release 3.0 adds the step ``view-comparisons``: the committed abstract and timing models of release 3.0 against
release 1.0's pins and release 2.0's models, and both comparisons failing on damaged copies. ``.ci/run`` at 9e05508
(run C10), from a clean clone beside the locked files with an empty home folder, passed 10 of 10 steps in 7 min 29 s,
with lock passing in both sign-off steps.

.. list-table::
   :header-rows: 1

   * - step
     - seconds in run C10
   * - ``model-tests``
     - 9
   * - ``signoff-function``
     - 178
   * - ``flow``
     - 41
   * - ``floorplan-check-selftest``
     - 5
   * - ``equivalence``
     - 20
   * - ``early``
     - 132
   * - ``config-checks``
     - 39
   * - ``spares``
     - 12
   * - ``netlist-xcheck``
     - 4
   * - ``view-comparisons``
     - 7

The hand-off adds the step ``table-wait``: the tile-table wait bench's four runs on the RTL and its self-test, in
which three shifted expectations must fail. ``.ci/run`` at fe35b78 (run C14), from a clean clone beside the locked
files with an empty home folder, passed 11 of 11 steps in 7 min 45 s, with lock passing in both sign-off steps.

.. list-table::
   :header-rows: 1

   * - step
     - seconds in run C14
   * - ``model-tests``
     - 8
   * - ``signoff-function``
     - 180
   * - ``flow``
     - 42
   * - ``floorplan-check-selftest``
     - 5
   * - ``equivalence``
     - 19
   * - ``early``
     - 140
   * - ``config-checks``
     - 39
   * - ``table-wait``
     - 7
   * - ``spares``
     - 12
   * - ``netlist-xcheck``
     - 6
   * - ``view-comparisons``
     - 6

Release 4.0 adds the sustained-stream and abort-resend benches with their self-tests and the vertex-ring runs in one
step, ``sustained-and-resend``, and the view comparisons now read release 4.0's committed views. ``.ci/run`` at
6d1ba39 (run C17), from a clean clone beside the locked files with an empty home folder, passed 12 of 12 steps in 8
min 30 s, with lock passing in both sign-off steps.

.. list-table::
   :header-rows: 1

   * - step
     - seconds in run C17
   * - ``model-tests``
     - 14
   * - ``signoff-function``
     - 224
   * - ``flow``
     - 40
   * - ``floorplan-check-selftest``
     - 5
   * - ``equivalence``
     - 16
   * - ``early``
     - 123
   * - ``config-checks``
     - 40
   * - ``table-wait``
     - 8
   * - ``sustained-and-resend``
     - 19
   * - ``spares``
     - 11
   * - ``netlist-xcheck``
     - 5
   * - ``view-comparisons``
     - 5

Release 4.1 adds the three sustained cases with corners from the whole block to the ``sustained`` runs and the
sustained sweep over every even K to the ``sustained-and-resend`` step, and the view comparisons now read release
4.1's committed views. ``.ci/run`` at 4fc2807 (run C20), from a clean clone beside the locked files with an empty
home folder, passed 12 of 12 steps in 10 min 31 s, with lock passing in both sign-off steps.

.. list-table::
   :header-rows: 1

   * - step
     - seconds in run C20
   * - ``model-tests``
     - 19
   * - ``signoff-function``
     - 283
   * - ``flow``
     - 47
   * - ``floorplan-check-selftest``
     - 6
   * - ``equivalence``
     - 21
   * - ``early``
     - 137
   * - ``config-checks``
     - 46
   * - ``table-wait``
     - 7
   * - ``sustained-and-resend``
     - 39
   * - ``spares``
     - 13
   * - ``netlist-xcheck``
     - 7
   * - ``view-comparisons``
     - 6

Run C21, ``.ci/run`` at b82a588 in the same way, passed 12 of 12 steps in 11 min 7 s.

Run C23, ``.ci/run`` at 086c7c7 in the same way, passed 12 of 12 steps in 24 min 53 s, above the 20 minutes that
CI aims at. Release 4.2's sign-off run (run O2) shared the machine's cores with it the whole time. Its longest steps
were ``signoff-function`` (545 s), ``early`` (363 s) and ``sustained-and-resend`` (145 s, with the sweep's 24
cases). The commits after 086c7c7 change comments and documents only.

Run C24, ``.ci/run`` at 81c64ca with nothing else running, passed 12 of 12 steps in 22 min 41 s, still above the
20 minutes that CI aims at. Its longest steps were ``signoff-function`` (509 s) and ``early``; the sustained sweep's
24 cases add about 45 s to release 4.1's CI. The commit after 81c64ca changes the README only.
