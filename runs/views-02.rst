views-02: the cause of the shift model's miss at SS
====================================================

Run views-01 left the shift-mode timing model at SS failing its check on the
late arcs of ``apb_ready`` from ``pclk`` (3.30 ps rise, 3.69 ps fall,
optimistic, against 2.0 ps allowed), and named the model's load index as the
cause. This run looked for the cause on the layout of signoff-03, with that
run's extraction, and tried a second model writer.

Rebuild and check
-----------------

``make -j3 check-liberty`` rebuilt the five timing models and the port timing
sessions from a changed view script (it gained the probe step below). The five
models came out byte-identical to the committed ones in ``views/``. The check
gave the same result as in views-01:

::

  check_liberty: PASS, build/pnr/views/vaf_func_SS.lib
  check_liberty: PASS, build/pnr/views/vaf_func_TT.lib
  check_liberty: PASS, build/pnr/views/vaf_func_FF.lib
  check_liberty: build/pnr/views/vaf_shift_SS.lib: 1188 ports, 4608 arcs, pessimism in ps: early -1.49 to +8.57,
    hold +6.04 to +28.43, late -3.69 to +4.36, setup +5.61 to +29.19; 2733 sign-off port slacks within 0.001 ps
    2 arcs lie outside 2.0 ps optimistic to 30.0 ps pessimistic, such as late fall apb_ready pclk -3.69 ps,
    late rise apb_ready pclk -3.30 ps
  check_liberty: FAIL: 1 problems in build/pnr/views/vaf_shift_SS.lib
  check_liberty: PASS, build/pnr/views/vaf_shift_FF.lib

Probe of the path
-----------------

``make probe-port-path`` (``PROBE_PORT=apb_ready``, ``PROBE_CLOCK=pclk``,
``PROBE_MODEL=shift_SS``) times the worst late path to the port in the session
that writes the models and in the open timer's session, which reproduces
sign-off's port slacks, both under the Liberty check's model conditions (the
mode's constraints without derates, uncertainty or port delays).
``scripts/path_probe_compare.py`` sets them side by side:

::

  apb_ready from u_apb.ready$_DFF_P_/QN: arrival 193.817 ps (model writer) against 196.608 ps (timer)
  pin                                        slew w   slew t     arr w     arr t
  u_apb.ready$_DFF_P_/QN                     20.722   20.718   133.540   133.513
  _073720_/A                                 20.728   20.725   133.714   133.686
  _073720_/Y                                 16.205   27.810   147.541   147.513
  output4485/A                               16.206   27.811   147.610   147.582
  output4485/Y                               66.247   66.362   192.546   195.338
  apb_ready                                  66.318   66.433   193.817   196.608
  input _073720_/B: slew rise 0.461 against 91.507, fall 0.462 against 67.873
  path_probe_compare: 6 points, 4 side inputs whose slews differ, arrival differs by -2.791 ps

``_073720_`` is the NOR2 that drives the port buffer. Its input B comes from
the APB reset logic, which shift mode holds constant through ``presetn``,
``test_mode`` and ``scan_en``; neither session finds a path through it. The
model writer's session gives that input no slew (0.5 ps). The open timer gives
it the 91.5 ps slew of its driver and takes the larger input slew for the NOR2's
output, 27.8 ps against 16.2 ps, which makes the port buffer 2.8 ps slower. The
rest of the 3.30 ps rise miss is the model itself: the writer's timer reads
193.817 ps with 10.21 fF on the driver (the 10 fF load and the block's own wire
to the pin), and the model's table replaces the driver's delay at that load by
its delay at the table's load, so that at 10 fF it gives 193.31 ps and leaves
the block's wire out. The table's linear interpolation
between its 5.76 and 46.08 fF points, named as the cause in views-01, is under
0.1 ps here, since the driver's delay is close to linear in its load.

At FF the same path differs by 1.145 ps (input B: 0.5 ps against 47.9 ps), which
is why the shift model at FF passes. The functional mode holds none of these
inputs.

``scripts/path_probe_compare.py`` given a log without a probe fails:
``path_probe_compare: FAIL: /tmp/exp/empty.log holds no probe of a path``.

Second writer
-------------

The open timer's own model writer was tried in place of the router's, in a
session set up as the port timing's (the same libraries, layout, extraction and
the model constraints ``vaf_shift_model.sdc``). It was a trial outside make,
and its model is not kept. With a generator line added, the Liberty check
failed it more widely: 1,352 arcs that the layout times were missing (the early
arcs of the APB read data, for example), and 57 arcs lay outside the bound, up
to 2.81 ps optimistic (``axi_arid[1]``). It serves worse than the router's, so
the router's writer stays.

Result
------

The miss stands: the shift model at SS is 3.30 ps (rise) and 3.69 ps (fall)
optimistic on ``apb_ready`` against the timer that reproduces sign-off, and the
bound stays at 2 ps. The difference is the two timers' treatment of the slew on
an input that the mode holds constant, which no option of the model writer
changes; a GPU timed flat with the sign-off timer sees the later figure. The
port had 5.85 ns of setup slack in shift mode at signoff-03.
