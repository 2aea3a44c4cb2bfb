signoff-16: release run of release 1.4
======================================

``make signoff SIGNOFF_FLAGS=--release`` on commit ``c1a1407``, from a depth-one
clone (``git clone --depth 1``, one commit of history) in the folder beside the
lock, with ``build/`` an empty folder. It started at 12:55:34 and ended after
1 h 58 min 34 s with exit status 0. The build took synthesis, the layout,
sign-off's extraction, the timing models, the whole run, the own checks and
the views from the committed files alone.

The layout is byte for byte that of the recorded run signoff-15 (route-07): the
DEF's SHA-256 is
``9b005e2629285d23c3d3df4ed3e9981fc9d5635b724584ebc92e707ab5d7f75b`` in both.
The figures of the run equal signoff-15's (record 21 of 21): setup +52.4 ps,
hold +6.4 ps, skew 27.1 ps, 55.05 mW, drop 1.121%.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      8 of 8 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks of the release run (``make checks checks-final`` and the drop at
clock cells and macros):

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK scan_shift_placed_clk_chain_spread_pct 0.10 5.0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK PASS statistics timing: read latency of 3 edges and the write rule on all three counters
  CHECK slvt_share_pct 7.1 35.0 PASS
  CHECK utilization_floorplan_pct 47.31 47.0+-1.0 PASS
  release_1_2_directed: fails as it must, 20 errors
  release_1_2_random: fails as it must, 10 errors
  strip_odd_clear_on_first: fails as it must, 12 errors
  strip_odd_clear_on_first_random: fails as it must, 14 errors
  boundaries_without_strip_odd: fails as it must, 7 errors
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK scan_shift_final_clk_chain_spread_pct 0.10 5.0 PASS
  CHECK statistics_clock_window_SS_ps 2.3 10 PASS
  CHECK clock_skew_SS_ps 58.2 72 PASS
  CHECK statistics_clock_window_FF_ps 1.3 10 PASS
  CHECK clock_skew_FF_ps 35.8 45 PASS
  CHECK slvt_share_pct 2.4 35.0 PASS
  pin map: doc/pin_map.rst matches the 1188 pins of build/pnr/final.def
  CHECK PASS spares: every planned spare at every stage, 3 stages, largest distance 22.75 um on route against 25.0 um
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)

The bench cases that must fail took release 1.2's index test from the scripted
reversal of the parity fix, so none of them needed the history. The output
buffer check (``make check-port-buffers``) came after this commit and is not
in this run; on the same DEF it passes (run views-04).

The views (``make views check-views``), all passing:

::

  check_lef: PASS, build/pnr/views/vaf.lef matches build/pnr/final.def
  compare_abstract: PASS, build/pnr/views/vaf.lef keeps the floorplan of views/vaf.lef: 1188 signal pins compared,
    7 bump sites checked (monitor at 83.918, 40.340), 2 openings on 9 layers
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
  netlist view: EQUIVALENT (exit 0) to the synthesized netlist, which is EQUIVALENT (exit 0) to the RTL
  check_spef: PASS, every name agrees with build/pnr/views/vaf.v and every routed net has parasitics
  check_sdc_view: PASS, build/pnr/views/sdc holds exactly these files, byte for byte
  check_ir_maps: VDD worst 1.075 % (7.53 mV), VSS worst 1.121 % (7.85 mV); report 1.1213 % (7.849 mV)
  check_ir_maps: PASS, the maps' worst drops are sign-off's figures

The Liberty check compares the inputs' setup and hold with the derated timing
and the outputs without derates (run views-04). Its figures equal those of
views-04 on route-07 with signoff-15's extraction.

``make check-bad-inputs`` and ``make check-views-bad-inputs`` are not part of
``make signoff``. They ran in the main checkout on route-07 (the same DEF) with
signoff-15's run: 18 faulty-input cases (``output_buffer_moved`` among them,
added after this commit) and 12 faulty views failed as they must.

Release 1.4 is signed off by this run.
