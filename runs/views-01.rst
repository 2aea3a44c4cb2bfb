views-01: hand-off views of signoff-03's layout and their checks
================================================================

``make views`` built every hand-off view from the layout of signoff-03, with that
run's extraction for the SPEF and the timing models, and ``make check-views``
and ``make check-views-bad-inputs`` checked them. The LEF abstract and the five
timing models are committed in ``views/``. A rebuild from a clean checkout gave
byte-identical ones, and the release run's ``rebuilt`` check compares them.

::

  views: VDD pin with 61 straps on M8, M9
  views: VSS pin with 51 straps on M8, M9
  views: abstract with 1188 signal pins, obstructions on M1, M2, M3, M4, M5, M6, M7
  views: netlists without and with the 20 physical cell masters
  views: func constraints, 488 driver lines left out of the model's
  virus activity: 1310.830 to 4183.470 ns, build/pnr/views/activity/virus.saif

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - LEF
     - ``check_lef.py`` against the routed DEF
     - pass, 1,188 pins (232 west, 590 east, 36 south, 330 north)
   * - Liberty, func SS, TT, FF
     - ``check_liberty.py``: arcs against the timer on sign-off's parasitics,
       2.0 ps optimistic to 30 ps pessimistic allowed
     - pass (SS: setup +5.1 to +27.6 ps, hold +6.1 to +28.4 ps pessimistic)
   * - Liberty, shift SS
     - as above
     - **fail**: late arc of ``apb_ready`` from ``pclk`` 3.30 ps optimistic
   * - Liberty, shift FF
     - as above
     - pass
   * - netlist
     - equivalence with the RTL
     - pass (EQUIVALENT, exit 0)
   * - SPEF SS, TT, FF
     - ``check_spef.py``: names against the netlist view and the DEF
     - pass
   * - SDC
     - ``check_sdc_view.py``: byte equality with what sign-off read
     - pass
   * - drop maps
     - ``check_ir_maps.py``: map maxima against sign-off's IR figures
     - pass

Each check was run on a view made faulty on purpose (``flow/view_cases.py``).
Every case failed as it must except ``lib_arc_changed``, which lowers the first
setup value of ``idx_valid`` by 40 ps: the Liberty check passed it, so it does
not look at that table entry, and an error in a model's table away from the
point that the check reads goes unseen. ``lib_arc_missing``, which moves an arc
to the other clock, failed with 2,374 problems.

Open: the shift-mode model at SS is 3.3 ps optimistic on one output arc. Every
output path has at least 5.67 ns of setup slack in shift mode at sign-off, but
the cause was not found in this first run (see the rerun below). The activity window of the view (1,310.8 to 4,183.5 ns) comes
from the simulator's own run of the virus test and differs by under 10 ns from
the window that sign-off's run reported (1,311.2 to 4,193.1 ns).

Rerun with arcs per edge
------------------------

The Liberty check then compared rise and fall separately, and the port timing
session wrote both edges. On the same views the functional models and the shift
model at FF passed again. The shift model at SS failed on both late arcs of
``apb_ready`` (3.30 ps rise, 3.69 ps fall, optimistic). Its output tables index
the load at 5.76 and 46.08 fF, so the 10 fF load is interpolated across a wide
step, which is the cause. (Run views-02 later found this cause wrong: the interpolation adds
under 0.1 ps, and the miss comes from the slew of an input that shift mode holds
constant.) The bound stays at 2 ps and the miss stays open. The
``lib_arc_changed`` case now fails as it must:

::

  1 arcs lie outside 2.0 ps optimistic to 30.0 ps pessimistic, such as setup rise idx_valid clk -10.81 ps
  check_liberty: FAIL: 1 problems in .../lib_arc_changed.lib
