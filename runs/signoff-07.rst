signoff-07: release run of release 1.1
======================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``56a2dd6`` with an
empty ``build/``, started Thu Dec 24 06:17:52 UTC 2026 and ended after 2 h 33 min with exit status 0. It
rebuilt synthesis, the layout, sign-off's extraction, the timing models, the whole
sign-off run, the own checks and the views with their checks. The DEF came out
byte for byte equal to signoff-06's (SHA-256 04db0c13fdc8d19d...).

::

  PASS  rebuilt      7 of 7 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       21 of 21 items passed
  N/A   lock         (no lock folder beside the clone, so nothing was compared)
  SIGNOFF PASS vaf: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every other check passed with the figures of signoff-06 (setup +45.7 ps, hold
+5.9 ps, 54.081 mW, drop 1.1109%). The clone lay outside the folder that holds the
testbench lock, so the lock check had nothing to compare. ``signoff run --only
lock`` on a clone of the same commit beside that folder passed 3 of 3 items, and
continuous integration compares the lock on every landing.

Own checks and view checks of the run, all passed:

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK clock_skew_SS_ps 69.1 80.0 PASS
  CHECK clock_skew_FF_ps 42.1 80.0 PASS
  CHECK slvt_share_pct 1.6 35.0 PASS
  CHECK utilization_floorplan_pct 47.02 47.0+-1.0 PASS
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)
  check_lef: PASS
  compare_abstract: PASS, 1188 signal pins compared, 7 bump sites checked
  check_liberty: PASS for func SS, TT, FF and shift SS, FF
  equivalence of the netlist view with the RTL: no difference was found
  check_spef: PASS
  check_sdc_view: PASS
  check_ir_maps: PASS

The faulty-view cases (``make check-views-bad-inputs`` and
``check-netlist-view-bad-input``) were run on the working build of the same
layout: all 12 fail as they must, the new moved-pin and moved-pad cases of the
abstract comparison included.
