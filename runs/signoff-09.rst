signoff-09: release run of release 1.2
======================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``910b8d3``
beside the folder of the testbench lock, with an empty ``build/``, started Thu
Dec 24 19:53:07 UTC 2026 and ended at 22:30:28 UTC, after 2 h 37 min, with exit status 0. It rebuilt the whole synthesis,
release 1.1's layout from commit 56a2dd6 (its DEF checked against signoff-06's
SHA-256), the patch's synthesis and the ECO, the GDS, sign-off's extraction and
the timing models, the whole sign-off run, the own checks and the views with
their checks. The ECO's DEF came out byte for byte equal to signoff-08's
(SHA-256 9644f7057ab6013c...).

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vaf: 31 passed; not applicable: antenna, levels, faults

Every other check passed as in signoff-08, and the figures equal signoff-08's
(setup +9.6 ps, hold +1.8 ps, 54.305 mW, drop 1.1113%, 853 cells added, 0
moved, 0 removed). The clone lay beside the folder of the testbench lock, so the
lock check compared it.

Own checks and view checks of the run:

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK PASS statistics timing: read latency of 3 edges and the write rule on all three counters
  CHECK slvt_share_pct 8.8 35.0 PASS
  CHECK utilization_floorplan_pct 47.02 47.0+-1.0 PASS
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK clock_skew_SS_ps 77.5 80.0 PASS
  CHECK clock_skew_FF_ps 46.6 80.0 PASS
  CHECK slvt_share_pct 2.1 35.0 PASS
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)
  check_lef: PASS
  compare_abstract: PASS, 1188 signal pins compared, 7 bump sites checked
  check_liberty: PASS for func SS, TT, FF and shift SS, FF (worst late arc 1.59 ps optimistic, shift SS)
  netlist view: the synthesized netlist against the RTL EQUIVALENT, the view against that netlist EQUIVALENT
  check_spef: PASS
  check_sdc_view: PASS
  check_ir_maps: PASS

The views that this run built equal the committed abstract and timing models
byte for byte. The faulty-input cases were run on the working build of the same
layout (signoff-08), where all 23 fail as they must.

A first release run on commit ``b19d188`` failed after 1 h 32 min: the ECO's
layout does not depend on the whole synthesis, so ``make signoff`` ran sign-off
without ``build/synth/vaf.v``, and size, equiv, gatesim and record failed on the
missing file (SIGNOFF FAIL). ``make signoff`` now builds the synthesis first
(commit 8a38320), and this run is the second.
