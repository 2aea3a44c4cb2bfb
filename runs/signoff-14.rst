signoff-14: release run of release 1.4
======================================

``make signoff SIGNOFF_FLAGS=--release`` on commit ``d5b847e``, from a depth-one
clone (``git clone --depth 1``, one commit of history) in the folder beside the
lock, with ``build/`` an empty folder. It started at 08:11:59 and ended after
2 h 16 min with exit status 2, because a view check failed (below). The build took
synthesis, the layout, sign-off's extraction, the timing models, the whole
run, the own checks and the views from the committed files alone.

The layout is byte for byte that of the recorded run signoff-13: the DEF's
SHA-256 is ``6ed1fa43214fc536f8f7a2378abd3d06a5c6dc260c256c4624a7240c1a61a1ca``
in both.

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
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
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

Own checks of the release run (``make checks checks-final``, the drop at clock
cells and macros, and the views):

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK scan_shift_placed_clk_chain_spread_pct 0.10 5.0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK PASS statistics timing: read latency of 3 edges and the write rule on all three counters
  CHECK slvt_share_pct 7.1 35.0 PASS
  CHECK utilization_floorplan_pct 47.31 47.0+-1.0 PASS
  FIGURE utilization_place_pct 53.44
  release_1_2_directed: fails as it must, 20 errors
  release_1_2_random: fails as it must, 10 errors
  strip_odd_clear_on_first: fails as it must, 12 errors
  strip_odd_clear_on_first_random: fails as it must, 14 errors
  boundaries_without_strip_odd: fails as it must, 7 errors
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK scan_shift_final_clk_chain_spread_pct 0.10 5.0 PASS
  CHECK statistics_clock_window_SS_ps 1.8 10 PASS
  CHECK clock_skew_SS_ps 57.8 72 PASS
  CHECK statistics_clock_window_FF_ps 1.6 10 PASS
  CHECK clock_skew_FF_ps 37.9 45 PASS
  CHECK slvt_share_pct 1.3 35.0 PASS
  FIGURE utilization_route_pct 55.29
  pin map: doc/pin_map.rst matches the 1188 pins of build/pnr/final.def
  CHECK PASS spares: every planned spare at every stage, 3 stages, largest distance 22.85 um on route against 25.0 um
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)
  check_lef: PASS, build/pnr/views/vaf.lef matches build/pnr/final.def
  compare_abstract: PASS, build/pnr/views/vaf.lef keeps the floorplan of views/vaf.lef: 1188 signal pins compared, 7 bump sites checked (monitor at 83.918, 40.340), 2 openings on 9 layers

The bench cases that must fail took release 1.2's index test from the scripted
reversal of the parity fix, so none of them needed the history.

The view checks (``make check-views``) stopped at the timing model check. The
LEF check and the abstract comparison passed, and so did the TT and FF models.
Both SS models failed the check's bounds (late arcs at most 2 ps optimistic,
setup arcs at most 30 ps pessimistic against the open timer's port timing):

::

  check_liberty: build/pnr/views/vaf_func_SS.lib: 1188 ports, 4612 arcs, pessimism in ps: early +0.38 to +6.78, hold +9.20 to +30.57, late -3.04 to +3.55, setup +7.94 to +39.62; 2415 sign-off port slacks within 0.001 ps
    25 arcs lie outside 2.0 ps optimistic to 30.0 ps pessimistic, such as late rise scan_out[14] clk -3.04 ps, late rise scan_out[5] clk -3.03 ps, late rise setup_data[20] clk -2.78 ps, setup rise idx_mask[2] clk +38.72 ps, setup rise idx_mask[1] clk +39.62 ps
  check_liberty: FAIL: 1 problems in build/pnr/views/vaf_func_SS.lib
  check_liberty: FAIL: 1 problems in build/pnr/views/vaf_shift_SS.lib

Because ``check-liberty`` failed, ``make`` did not run the netlist view, SPEF,
SDC and drop map checks of this run. The cause was not examined before this
record was written: release 1.3's models were within 1.59 ps, and the new
tree's latency is 25.6 ps later at SS. Release 1.4 is therefore not signed off
by this run, although the sign-off command passed. Run views-04 later found two
causes, the check's reference without the derates that the model writer puts
into setup and hold arcs, and output buffers that the tree stage's repair had
moved away from their pins; route-07 is the layout built after that.

``make check-bad-inputs`` is not part of ``make signoff``. It ran in the main
checkout on the same layout (the same DEF), and all 17 faulty-input cases
failed as they must, among them ``floorplan_outline``,
``floorplan_pin_moved``, ``scan_balance``, ``spares_cluster`` and
``spares_tie_fanout``.
