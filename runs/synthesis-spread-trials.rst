Synthesis trials for the placed stage spread
============================================

After the setup margins at placement (``placed-spread-trials.rst``), we tried whether synthesis could build the
long stages of the interpolator faster, so that the spread before the clock tree (160.2 ps placed, 138.7 ps
after the broadcast copies, against 136.3 ps) would come within the limit. Synthesis itself rates cycles 4 and
5 as the worst stages of the interpolator, 74 to 81 ps short of the clock, while cycle 1 keeps 206 ps.

Runs
----

Each trial changed one or two lines of the synthesis script of commit a04432a and ran synthesis, floorplan,
placement and the broadcast copies at four threads, with the RTL of ed550d2 and the flow as it stands. No
trial was committed. The trials were:

* T1: synthesis rebuilds the hand-written carry-save rows and adders of the lanes and the setup pipe as its
  own adder trees.
* T2: a maximum delay of 869 ps (40 ps under the period) for synthesis alone on the paths into cycle 4's and
  cycle 5's capture registers (``s5_broadcast``, the lanes' ``s6_`` registers).
* T3: T1 and T2 together.
* T4: the ``cov_data`` to ``cov_ready`` port path taken out of synthesis's timing, since synthesis rates it
  45 ps short of the clock and the layout closes it.
* T5: synthesis aimed at speed in place of its balanced default (synthesis only).

Synthesis figures are its own estimate with the late derate of the script, before layout. A negative figure
is a miss. The placed figures come from the stage spread script and the flow's placed timing report.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - synthesis slack, cycle 1 / 4 / 5 (ps)
     - placed, cycle 1 / 4 / 5 (ps)
     - placed spread (ps)
     - spread after copies (ps)
     - placed func worst slack (ps)
   * - flow (netlist C)
     - 69,535
     - +206 / -81 / -74
     - 733.7 / 893.9 / 890.2
     - 160.2
     - 138.7
     - -16.6 (CI)
   * - T1
     - 69,724
     - +167 / -57 / -50
     - 692.0 / 869.9 / 891.5
     - 199.5
     - 194.1
     - +13.1
   * - T2
     - 69,561
     - +201 / -44 / -79
     - 711.5 / 850.3 / 886.4
     - 185.4
     - 168.1
     - -25.0
   * - T3
     - 69,700
     - not reported
     - 698.8 / 842.5 / 885.8
     - 186.9
     - 187.6
     - +14.8
   * - T4
     - 68,516
     - not reported
     - not placed
     -
     -
     -
   * - T5
     - 69,176
     - +117 / -82 / -53
     - not placed
     -
     -
     -

T2's cycle 4 and 5 figures are taken against the full period, so that they compare with the other rows.

What we learned
---------------

Cycle 5 stays at 886 to 892 ps in every placed netlist. Its worst path starts at ``s5_quad_x``. After the
copies of the flow's netlist, 167 ps of it go into the pixel select logic that synthesis shares between the
lanes (one of its gates drives 59 inputs in synthesis), and the rest into three rows of full adders and the
low 18-bit addition. Asking synthesis for 40 ps more on that stage (T2) gained nothing there, and its estimate
stayed 78 ps short, so this stage is at what synthesis can build from the present RTL. Cycle 4 did respond,
by 44 to 51 ps at placement (T2, T3), but only 6 to 7 ps of that were left after the copies.

Every netlist change also moved the short stage. Cycle 1's worst path runs through single-strength cells with
slews over 100 ps, which no repair touches because the stage keeps 175 ps or more, and it came out 22 to 42 ps
faster in T1 to T3 than in the flow's netlist. Cycle 8 is nearly as short (701 to 776 ps). So the spread grew
in every trial, from 138.7 ps after the copies to 168.1 ps at best.

T4 showed how synthesis paces the whole block. Without the port path, a path of the setup pipe was out of
reach by 157 ps, and synthesis then allows every other path to miss by as much (the log lines stand in
``tools/logs/``). With the port path in, it rates the clock 45 ps short, and its layout estimate puts cycle 5
at -30 ps. T5 made cycle 7 worse (-112 ps against -80 ps). Neither was placed.

Result
------

With the two earlier attempts (the RTL rebalance that took the spread from 244 ps to 160.2 ps, and setup
margins at placement), this is the third well-founded attempt at the placed spread, and it missed too. The
best figure stays that of the flow, 138.7 ps after the broadcast copies, and the cause is the short cycle 1 and
cycle 8 against a cycle 5 that synthesis cannot shorten from this RTL. Most of the 167 ps at the head of
cycle 5 is the broadcast register and the select gates themselves, not the decode of ``s5_quad_x``, so
registering one-hot selects in cycle 4 would gain little. Taking the select out of cycle 5 would change the
table method of the plan (odd multiples broadcast in cycle 4, selected in each lane in cycle 5), and cycle 1
may still move by some 40 ps with any new netlist. We did not try an RTL change after freeze. The miss stays
listed (``stage_spread_placed``). The routed spread, which the specification judges, is 73.0 ps and passes,
and the flow stays as it was.

T1 and T3 placed with positive functional slack (+13.1 and +14.8 ps) where the flow's netlist reads -16.6 ps.
None of the trials was routed, so we don't know what they would do to routed timing, and none was
signed off.
