views-03: held inputs' slews in the model writer
=================================================

Run views-02 found why the shift-mode timing model at SS missed its check on
``apb_ready`` from ``pclk`` (3.30 ps rise and 3.69 ps fall optimistic, 2.0 ps
allowed): the NOR2 before the port buffer has its other input held constant in
shift mode. The model writer's timer leaves that input's arc out of the gate's
late output slew (16.2 ps), while the open timer, which reproduces sign-off's
port slacks, merges the held net's 91.5 ps into it (27.8 ps). This run is the
third attempt at the miss, after the router's writer alone (views-01) and the
open timer's writer (views-02): the router's writer is given the open timer's
slews where a held input sets them, late and early.

Layout
------

The checkout was new and ``build/`` empty, so ``make gds`` rebuilt the layout
from commit 191bad4, and ``signoff run signoff/vaf.toml --only parasitics``
(PASS, 3 of 3) extracted it. The rebuilt LEF abstract was byte-identical to the
committed one. The timing models of that commit's scripts were not rebuilt
first; the models below replace them.

The held step
-------------

``flow/port_timing.tcl`` has a new step, ``PORT_STEP=held``, in the open
timer's session. Under the model's constraints (``vaf_MODE_model.sdc``, the
mode's constraints without input drivers, which the writer also reads) it finds
every cell that has an input at a constant value and an output that is not, and
reads the late and early rise and fall slews of those outputs. It then sets the
held inputs' late slews to zero and their early slews to 1 ns, which takes
their arcs out of the late slew (the largest of a cell's arcs) and the early
one (the smallest), and reads them again. An output whose late slew falls, or
whose early slew rises, by more than 0.1 ps is listed with that side's slews as
they stand (``build/pnr/views/work/held_MODE_CORNER.tsv``):

::

  port timing: held inputs, 4 late and 0 early of 16296 outputs of 15666 cells     (func SS, TT and FF)
  port timing: held inputs, 800 late and 206 early of 17384 outputs of 16754 cells (shift SS)
  port timing: held inputs, 880 late and 179 early of 17384 outputs of 16754 cells (shift FF)

The model step of ``flow/views.tcl`` reads the list and sets each slew with
``set_assigned_transition`` (``-max`` or ``-min``) before it writes the model.
The probe's writer session does the same.

Trials
------

- The held inputs' own slews set in the writer's session: its timer then read
  94.1 ps at the NOR2's input B and still 16.5 ps at its output, since it leaves
  that arc out whatever the slew. Not kept.
- Every output of a cell with a held input set where the two timers' slews
  differed by more than 0.1 ps: that set 3,525 slews at 2,068 outputs, more
  than half of them at scan flops, where the two timers differ for reasons other
  than a held input, and as often the other way. Not kept; the held step's
  second timing isolates the held inputs' effect within the open timer.
- Late slews only (commit b616020): the shift model at SS passed with late arcs
  -1.66 to +4.22 ps, but its early arcs reached -1.49 ps (``setup_valid``, early
  fall). A timing in the open timer with the held inputs' early slews at 1 ns
  showed that 206 outputs' early slews at shift SS were set by a held input (up
  to 21.9 ps), so the early side was added.

Result
------

``make probe-port-path`` (shift SS, ``apb_ready``, ``pclk``), with late slews
set:

::

  apb_ready from u_apb.ready$_DFF_P_/QN: arrival 196.637 ps (model writer) against 196.608 ps (timer)
  _073720_/Y                                 27.810   27.810   147.541   147.513
  path_probe_compare: 6 points, 2 side inputs whose slews differ, arrival differs by +0.029 ps

``make -j5 check-liberty SIGNOFF_DIR=build/signoff/parasitics`` checked the five
rebuilt models, with late and early slews set, against the open timer's port
timing and against sign-off's port paths of that extraction run:

::

  check_liberty: build/pnr/views/vaf_func_SS.lib: 1188 ports, 4612 arcs, pessimism in ps: early +0.20 to +2.03,
    hold +6.04 to +28.38, late -1.66 to +4.23, setup +5.09 to +29.19; 2407 sign-off port slacks within 0.001 ps
  check_liberty: PASS, build/pnr/views/vaf_func_SS.lib
  check_liberty: build/pnr/views/vaf_func_TT.lib: 1188 ports, 4612 arcs, pessimism in ps: early +0.25 to +1.36,
    hold +4.42 to +20.70, late -1.16 to +2.30, setup +3.70 to +20.89; 2734 sign-off port slacks within 0.001 ps
  check_liberty: PASS, build/pnr/views/vaf_func_TT.lib
  check_liberty: build/pnr/views/vaf_func_FF.lib: 1188 ports, 4612 arcs, pessimism in ps: early +0.20 to +0.96,
    hold +3.52 to +16.34, late -0.67 to +1.64, setup +2.97 to +16.60; 2733 sign-off port slacks within 0.001 ps
  check_liberty: PASS, build/pnr/views/vaf_func_FF.lib
  check_liberty: build/pnr/views/vaf_shift_SS.lib: 1188 ports, 4608 arcs, pessimism in ps: early +0.20 to +8.57,
    hold +6.04 to +28.43, late -1.66 to +4.22, setup +5.85 to +29.19; 2733 sign-off port slacks within 0.001 ps
  check_liberty: PASS, build/pnr/views/vaf_shift_SS.lib
  check_liberty: build/pnr/views/vaf_shift_FF.lib: 1188 ports, 4608 arcs, pessimism in ps: early +0.20 to +4.49,
    hold +3.52 to +16.34, late -0.67 to +1.63, setup +3.42 to +16.60; 2731 sign-off port slacks within 0.001 ps
  check_liberty: PASS, build/pnr/views/vaf_shift_FF.lib

All five models pass, with the bound kept at 2 ps optimistic. The shift model
at SS, which missed by 3.69 ps, now has its worst late arc at 1.66 ps
optimistic (``axi_arid[1]`` from ``clk``, late rise), the same as the
functional model at SS, and no early arc is optimistic in any model. The
worst arcs were listed by scratch copies of the check, outside the repository,
with the bound lowered to 1 ps (five arcs shown) and to 0.5 ps (every arc
shown); the committed check was not changed. ``apb_ready`` is not among the
arcs more than 0.5 ps optimistic in the shift model at SS. The functional
models changed only by four outputs' late slews; setting the early side left
them byte-identical.

Each model was built twice from the same inputs, before and after changes to
comments in the two scripts, and came out byte-identical; they are committed in
``views/``.

Bad inputs
----------

The writer's reading of the list was given two faulty lists in the probe's
session, and stopped on both:

::

  Error: views.tcl, 254 held slews: no pin _999999_/Y in the layout
  Error: views.tcl, 254 held slews: unparsed line in /tmp/heldbad/held_side.tsv: middle	_073720_/Y	1	1

The held step's own guard, which stops when no input of a live cell is held,
was given the functional constraints without their case analysis, and did not
stop: 23 cells with inputs tied in the netlist remained (0 of their 653 outputs
listed). That guard has not been seen to fail.
