views-04: the SS timing models' miss in signoff-14
==================================================

The release run signoff-14 passed the sign-off command, but its Liberty check
failed both SS timing models, and ``make signoff`` stopped there:

::

  check_liberty: build/pnr/views/vaf_func_SS.lib: 1188 ports, 4612 arcs, pessimism in ps: early +0.38 to +6.78,
    hold +9.20 to +30.57, late -3.04 to +3.55, setup +7.94 to +39.62; 2415 sign-off port slacks within 0.001 ps
    25 arcs lie outside 2.0 ps optimistic to 30.0 ps pessimistic, such as late rise scan_out[14] clk -3.04 ps,
    late rise scan_out[5] clk -3.03 ps, late rise setup_data[20] clk -2.78 ps, setup rise idx_mask[2] clk +38.72 ps,
    setup rise idx_mask[1] clk +39.62 ps

The shift model at SS failed on the same arcs; TT and FF passed. Release 1.3's
models had been within 1.59 ps optimistic and 29.19 ps pessimistic. This run
found two separate causes on signoff-14's layout (route-06, with signoff-14's
extraction), one in the check and one in the layout, and mended each.

Setup and hold arcs: the writer's derates
-----------------------------------------

The session that writes the models was given the model's constraints
(``vaf_func_model.sdc``: the mode's constraints without input drivers, so with
its derates and uncertainty) and timed ``idx_mask[1]`` with an input delay of
zero. Its worst setup path ends at
``u_index_test.u_input_slice.spare_data[129]``:

::

  data arrival, late, derated 1.05                     253.595 ps
  clock at the register, early, derated 0.95            196.764 ps
  library setup time                                    24.276 ps
  setup at the port: 253.595 + 24.276 - 196.764  =       81.107 ps
  the model's setup rise at zero slews                   81.11 ps

The same session with the check's constraints (no derates) reads 241.520 ps,
207.120 ps and 58.68 ps. The model's hold fall of ``idx_mask[1]`` (149.68 ps)
is likewise the derated figure, late clock times 1.05 and early data times
0.95. The writer thus puts the mode's derates (5% on cells and wires, 10% on
the register file macros) into the setup and hold arcs, while the check's
reference had left the derates out, on the belief that the model does too. The
check therefore counted the derate as pessimism, and it grew with the tree:
the registers' clock arrives 25.6 ps later at SS than in release 1.3, and the
input paths carry hold cells of up to 119 ps.

The clock-to-output arcs carry no derate: ``scan_out[14]`` has a late rise of
341.25 ps in the model, 344.29 ps in the open timer without derates and
361.53 ps in the writer's session with them, and an early rise of 323.20 ps
against 326.76 ps without derates (310.4 ps with them).

This is what an integrating level needs: its own derates apply to the model's
delay arcs, as to any cell, while the block's internal paths reach it only
through the check arcs, which must hold the block's variation. The models stay
as written. The check's session (``flow/port_timing.tcl``, model step) now
keeps the mode's derates while it times the inputs' setup and hold and takes
them off (``unset_timing_derate``) before it times the outputs; the probe of an
output path in both sessions takes them off as well. The bounds are unchanged:
2.0 ps optimistic and 30.0 ps pessimistic.

The new reference was tried on signoff-14's own models and extraction, outside
``make``:

::

  check_liberty: .../vaf_func_SS.lib: 1188 ports, 4612 arcs, pessimism in ps: early +0.38 to +6.78,
    hold -0.06 to +14.81, late -3.04 to +3.55, setup -0.11 to +18.33; 2415 sign-off port slacks within 0.001 ps
    19 arcs lie outside 2.0 ps optimistic to 30.0 ps pessimistic, such as late rise scan_out[14] clk -3.04 ps, ...
  check_liberty: .../vaf_shift_SS.lib: ... hold -0.06 to +14.81, late -3.04 to +3.92, setup -0.11 to +18.33; ...

What pessimism is left on setup and hold (up to 18.3 ps) is the spread that the
writer's timer puts between early and late wires and pin loads (the clock
port's net reads 10.37 fF early and 10.98 fF late), which sign-off's timer does
not have. The late arcs still failed, as expected.

Late arcs: output buffers moved inland
--------------------------------------

The three worst late arcs lead to outputs whose buffers sat far from their pins:

::

  release 1.3 (signoff-11)   700 outputs, buffer to pin at most 5.08 um, 0 over 6 um
  route-06, placed           700 outputs, at most 5.73 um, 0 over 6 um
  route-06, routed           700 outputs, at most 16.99 um, 24 over 6 um
    scan_out[5]    output5008  16.99 um      scan_out[14]   output5002  16.41 um
    setup_data[24] output5029  11.05 um      setup_data[20] output5025  10.93 um

(Manhattan distance from the buffer's origin to the pin, from the DEFs.)
``output5002`` stood at (200.664, 2.16) beside its pin after placement, and at
(208.116, 9.18), resized from BUFx3 to BUFx2, after the tree stage, with only
filler cells left around the pin. The tree stage's repair moves cells after new
logic, along late paths and off sagging supply rails; the port nets were
do-not-touch, but not their buffers' places. The wire from the buffer to the
pin (5.64 ps derated, 5.37 ps without, on ``scan_out[14]``) is the block's own
wire that the model's clock-to-output table leaves out, which the 2 ps bound
allows for only where the buffer stands beside its pin.

Placement now locks each output's buffer after legalization, so that later
repair neither moves nor sizes it, and the final stage sets the 700 buffers
PLACED again before it writes the database and DEF. A first build locked the
input buffers too, which kept them from becoming hold delay cells; route-07
locks the outputs alone (run record route-07).

Result on the first build
-------------------------

``make -j5 views-models`` and ``make -j5 check-liberty``, both with
``SIGNOFF_DIR=build/signoff/parasitics`` (sign-off's extraction of the build),
rebuilt the five models of route-07's first build (every port buffer locked)
and checked them with the new reference. All five passed: SS late arcs
-0.94 to +4.23 ps, setup -0.05 to +19.40 ps, hold -0.16 to +12.09 ps; FF late
arcs -0.39 to +2.10 ps. That build was not kept (run record route-07).

Result on route-07
------------------

The same two make calls on route-07 (output buffers locked, input buffers
free), with sign-off's extraction of it (``signoff run --only parasitics``,
PASS 3 of 3, 626 s):

::

  check_liberty: build/pnr/views/vaf_func_SS.lib: 1188 ports, 4612 arcs, pessimism in ps: early +0.19 to +6.34,
    hold -0.10 to +14.28, late -0.86 to +3.57, setup -0.10 to +17.04; 2378 sign-off port slacks within 0.001 ps
  check_liberty: build/pnr/views/vaf_func_TT.lib: ... early +0.15 to +4.55, hold -0.05 to +10.67, late -0.59 to +2.88,
    setup -0.13 to +11.34; 2709 sign-off port slacks within 0.001 ps
  check_liberty: build/pnr/views/vaf_func_FF.lib: ... early +0.10 to +3.30, hold -0.07 to +8.61, late -0.43 to +2.16,
    setup -0.09 to +8.17; 2707 sign-off port slacks within 0.001 ps
  check_liberty: build/pnr/views/vaf_shift_SS.lib: ... early +0.19 to +7.09, hold -0.41 to +14.28, late -0.86 to +4.34,
    setup -0.10 to +17.04; 2707 sign-off port slacks within 0.001 ps
  check_liberty: build/pnr/views/vaf_shift_FF.lib: ... early +0.10 to +3.79, hold -0.07 to +8.61, late -0.43 to +2.16,
    setup -0.09 to +8.17; 2704 sign-off port slacks within 0.001 ps
  (each followed by check_liberty: PASS)

No late arc is more than 0.86 ps optimistic (release 1.3's models: 1.59 ps),
and setup and hold lie within 0.41 ps optimistic and 17.1 ps pessimistic of the
derated timing. The five models and the spare list (the spares' places moved by
a few sites in the new legalization) are committed from this build; the LEF
came out byte-identical to the committed one.

Probe and faulty views
----------------------

``make probe-port-path PROBE_PORT='scan_out[14]' PROBE_CLOCK=clk
PROBE_MODEL=func_SS`` timed that output's worst late path in the writer's
session and in the open timer, both without the derates, on route-07 with
signoff-15's extraction:

::

  scan_out[14] from u_convert.launch_index[23]$_DFF_P_/QN: arrival 330.190 ps (model writer) against 330.189 ps (timer)
  output5002/Y                               41.257   41.280   328.623   328.622
  scan_out[14]                               41.443   41.456   330.190   330.189
  path_probe_compare: 4 points, 1 side inputs whose slews differ, arrival differs by +0.001 ps

The buffer-to-pin wire now costs 1.57 ps, against 5.4 ps on route-06.

``make check-views-bad-inputs`` on route-07 with signoff-15's run: all twelve
faulty views failed as they must, among them ``lib_arc_changed`` (the setup of
``idx_valid`` lowered by 40 ps, now 39.79 ps optimistic against the derated
reference) and ``lib_arc_missing``. The SS functional model that this make
call rebuilt from signoff-15's extraction was byte-identical to the committed
one.

A guard
-------

``make check-port-buffers`` (``scripts/check_port_buffers.py``, in ``make
checks-final``) reads the routed DEF and fails where an output's net holds
anything but one cell besides the pin, or where that cell lies more than 8 um
from the pin. It was added after the release commit c1a1407, so the release
run signoff-16 did not run it. On route-07's DEF, byte-identical to the release
run's, it passes (700 outputs, farthest 5.73 um at ``axi_araddr[24]``). It
fails on route-06's routed DEF (12 outputs over 8 um, farthest 16.99 um at
``scan_out[5]``) and on the case ``output_buffer_moved`` of ``make
check-bad-inputs``, which moves the first output's buffer 12 um east.
