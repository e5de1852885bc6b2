Shift mode timing at placement
==============================

In the shift mode ``scan_en`` is held at 1 by case analysis, so the test enable of all 187 clock gates is
high and every gated register must still see ``clk`` or ``fabric_clk``. OpenSTA passes no clock edge through
an integrated clock gate whose enable is held at 1. We read the placed DEF of netlist A with both SDC files
in OpenROAD to see what that costs.

.. list-table::
   :header-rows: 1

   * - timer
     - mode
     - unconstrained endpoints
     - registers without a clock
   * - OpenSTA (OpenROAD)
     - func
     - 0
     - 0
   * - OpenSTA (OpenROAD)
     - shift
     - 29,558
     - 0
   * - layout tool
     - func
     - 0
     - 0
   * - layout tool
     - shift
     - 0
     - 0

The layout tool's timer carries the clock through the gates in both modes, with ideal clocks and also with
propagated ones, so the flow's reports time the shift mode in full: 37,802 endpoints against 37,804 in the
functional mode. OpenSTA would have left the shift paths of every gated register untimed while reporting a
clean slack, so ``flow/report.tcl`` now fails when either count above is not zero, whichever timer runs it.

On netlist A after the timing repair the shift mode shows a worst setup slack of +132.1 ps, which is the
909 ps bound on the clock crossings. The shift paths from QN to SI have over 4.7 ns of slack at 200 MHz, and
hold is met by 8.4 ps with ideal clocks. The clock tree, and with it the hold of the shift paths, is still to
come. Sign-off times both modes itself.
