Port path: the flow's timer against sign-off
==============================================

After the routed ECO of run S, the flow read ``cov_data`` to ``cov_ready`` at -40.4 ps, where sign-off read
+0.3 ps at SS. The records put that down to the clock being derated on both ends, but no report showed it, and
the ECO's last step left every port path out because of it. We reported the path term by term in both timers on
the same database and the same parasitics, found the term that differs and changed how the flow reads its
output budgets. No budget moved.

Same path, same parasitics
--------------------------

Both reports are on run S's final layout (built at b3deff5) with sign-off's SS parasitics
(``parasitics/SS.spef``) and ``constraints/func.sdc`` at one corner. Sign-off's side is its own timer in a
session like its timing run, on its database of the same layout. The data part agrees to 0.1 ps in every cell,
and so do the input delay, uncertainty and output delay:

.. code-block:: text

   term                                       flow's timer          sign-off
   reference register                         u_setup_pipe.word_    u_interp_ctrl.file_entry[5].
                                              queue[0].word_slot[3] planes[25]
                                              .entry[10]
   launch: clock arrival at the reference     283.5 (late)          286.3 (late)
   input external delay                       365.0                 365.0
   cov_data[13] to cov_ready (8 cells)        148.8                 148.7
   data arrival                               797.3                 800.0
   capture: clock edge                        909.0                 909.0
   capture: clock arrival at the reference    243.2 (early)         286.3 (late)
   clock uncertainty                          -30.0                 -30.0
   clock reconvergence pessimism              0.0                   0.0
   output external delay                      -365.0                -365.0
   data required                              757.2                 800.3
   slack                                      -40.1                 +0.3

The term that differs is the reference register's clock arrival at the capture edge. Sign-off's timer takes the
arrival on the check's own side at both edges: the late one in setup (286.3 ps at launch and capture) and the
early one in hold (242.6 ps at both). The flow's timer takes the other side at an output's capture edge, the
early arrival in setup and the late one in hold, and credits no reconvergence pessimism for it, although the
whole clock path is common. Its own log says so once the derates are read ("min has the early and max the late
derates, so skew holds their difference too, without CRPR"). The 40.3 ps are the 5% derates on both sides of a
263 ps clock path. The same reports show the other port paths:

.. code-block:: text

   worst path, SS                  flow's timer   sign-off   difference
   to outputs, setup (cov_ready)         -40.1       +0.3        40.4
   to outputs, hold (cov_ready)          +30.8      +71.1        40.3
   from inputs, setup                    +14.6      +16.9         2.3
   from inputs, hold                     +29.2      +28.6         0.6

Paths from inputs agree, because both timers take the launch edge's arrival from the check's side. What remains
there is the reference register, which the two timers pick from the registers nearest the mean arrival in
slightly different ways (2.8 ps apart in late arrival).

Change
------

The stages after the tree record each output delay that the constraints set against a reference pin, and once
parasitics are in place (``align_output_budgets`` in ``flow/corners.tcl``) they move it by that pin's spread
between early and late arrival: down by the slow scene's spread for ``-max``, up by the fast scene's spread for
``-min``. That is exactly sign-off's reading at the corner whose spread is taken. At the other corner the flow
reads output setup at FF optimistic, and output hold at SS pessimistic, by the difference of the two spreads
(40.3 against 22.3 ps on run S's layout, so 18 ps). Sign-off's output setup at FF kept over 60 ps on run S.
The constraints are unchanged, and sign-off reads them as before. The routed ECO's last step, which swaps LVT
cells within 3 ps of a miss to SLVT, now takes port paths too.

On run S's database with the flow's own extraction, the change moves the flow's reading of the path from
-40.4 to -0.2 ps (sign-off +0.3 ps):

.. code-block:: text

   output budget clk -max against u_setup_pipe.word_queue[0].word_slot[3].entry[10]$_DFF_P_/CLK: 324.8 ps, moved -40.2 ps
   output budget clk -min against u_setup_pipe.word_queue[0].word_slot[3].entry[10]$_DFF_P_/CLK: 22.3 ps, moved +22.3 ps
   before slow setup -40.36 hold 14.54
   after  slow setup  -0.19 hold 14.54

On the layout built with the change
-----------------------------------

The stages from the tree onward ran again with the change (``make final gds``, commit fff839e, from run S's
placed database, which the change does not touch), and the whole sign-off run on that layout passed (29 checks,
run T in the release history). The flow and sign-off now read the path within 0.5 ps of each other:

.. code-block:: text

   routed ECO, flow's timer (5_eco.log)
   output budget clk -max against u_setup_pipe.word_queue[0].word_slot[3].entry[10]$_DFF_P_/CLK: 324.7 ps, moved -40.3 ps
   routed, slow  setup      0.8 ps  hold     12.2 ps
        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.809 |       -2.6 |      1 | cov_ready
   cells swapped to SLVT on the last misses: 0

   sign-off, func SS (timing/func/SS/setup.rpt), reference register u_lane_2.s8_normalized[11]
                    0.0306    0.0002    0.2850 ^ u_lane_2.s8_normalized[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.3650    0.6500 v input external delay
                                        0.7978   data arrival time
                    0.0306    0.0002    1.1940 ^ u_lane_2.s8_normalized[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.3650    0.7990   output external delay
                                        0.0013   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run S, flow
     - run S, sign-off
     - run T, flow
     - run T, sign-off
   * - ``cov_data`` to ``cov_ready``
     - -40.4
     - +0.3
     - +0.8
     - +1.3
   * - worst register path
     - +1.3
     - +5.9
     - +7.4
     - +13.2
   * - worst hold, FF
     - +4.8
     - +4.9
     - +3.0
     - +2.4

The flow's figures in that table come from its own extraction of each final database, with the budgets
aligned. The repair after the tree no longer spends effort on a path that it read 40 ps short, and the routed ECO now
holds ``cov_ready`` to the same 3 ps margin as the register paths. It could not reach that margin there: the
path is a 148.7 ps chain of eight SLVT cells between two 365 ps budgets, its repair round changed nothing, and
the SLVT step found no LVT cell on it. The path keeps +1.3 ps at SS in sign-off.

Not checked: the two timers still pick different reference registers, which moves paths between a register and a
port by up to about 3 ps, and the flow's timer credits no reconvergence pessimism on register paths either, which
keeps it on the safe side there. The hold figure at FF fell from +4.9 to +2.4 ps (a scan path into
``u_setup_pipe.word_queue[2].word_slot[2].entry[12]``), which the routed ECO pads only to its 3 ps margin in its
own reading.
