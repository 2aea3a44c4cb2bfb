signoff-24: release run of release 1.6
======================================

``make signoff SIGNOFF_FLAGS=--release`` on commit ``80eb33f``, from a depth-one
clone (``git clone --depth 1``, one commit of history) in the folder beside the
lock, with ``build/`` an empty folder. It started at 08:33:15 and ended after
1 h 38 min 39 s with exit status 0. The build took synthesis, the layout,
sign-off's extraction, the timing models, the whole run, the own checks and
the views from the committed files alone.

The layout is byte for byte that of the recorded run signoff-23 (route-10): the
DEF's SHA-256 is
``49b694a090559cf89a3acfab6674ed0f9652efe7af3ee712e80e3f60e76952cb`` in both.
The figures of the run equal signoff-23's (record 21 of 21): setup +47.6 ps,
hold +5.7 ps, 55.02 mW, drop 1.138%.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      8 of 8 items passed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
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
  CHECK slvt_share_pct 9.7 35.0 PASS
  CHECK utilization_floorplan_pct 47.69 47.0+-1.0 PASS
  release_1_2_directed: fails as it must, 20 errors
  release_1_2_random: fails as it must, 10 errors
  strip_odd_clear_on_first: fails as it must, 12 errors
  strip_odd_clear_on_first_random: fails as it must, 12 errors
  boundaries_without_strip_odd: fails as it must, 7 errors
  count_read_per_group: fails as it must, 21 errors
  format_read_at_lookup: fails as it must: Assertion failed in vaf_tb.dut.u_line_buffer.g_check[5]
  token_alone_after_one_cycle: fails as it must, 14 errors
  hits_wait_for_reserve: fails as it must, 18 errors
  admission_without_token_beats: fails as it must, 6 errors
  release_by_ring_walk: fails as it must, 5 errors
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK scan_shift_final_clk_chain_spread_pct 0.10 5.0 PASS
  CHECK statistics_clock_window_SS_ps 2.8 10 PASS
  CHECK clock_skew_SS_ps 54.1 72 PASS
  CHECK statistics_clock_window_FF_ps 3.1 10 PASS
  CHECK clock_skew_FF_ps 38.0 45 PASS
  CHECK slvt_share_pct 4.8 35.0 PASS
  pin map: doc/pin_map.rst matches the 1188 pins of build/pnr/final.def
  CHECK PASS spares: every planned spare at every stage, 3 stages, largest distance 22.92 um on route against 25.0 um
  CHECK output_buffer_distance_um 5.21 8.0 PASS
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)

View checks (``make views check-views``):

::

  check_lef: PASS, build/pnr/views/vaf.lef matches build/pnr/final.def
  compare_abstract: PASS, build/pnr/views/vaf.lef keeps the floorplan of views/vaf.lef: 1188 signal pins compared, 7 bump sites checked
  check_liberty: PASS, build/pnr/views/vaf_func_SS.lib (and TT, FF, shift SS, shift FF)
  check_spef: PASS, every name agrees with build/pnr/views/vaf.v and every routed net has parasitics
  check_sdc_view: PASS, build/pnr/views/sdc holds exactly these files, byte for byte
  check_ir_maps: PASS, the maps' worst drops are sign-off's figures

The netlist view was proved equivalent in two steps (the synthesized netlist
against the RTL, the view against that netlist); the equivalence checker found
no difference in either.

``make check-bad-inputs`` and ``make check-views-bad-inputs`` are not part of
``make signoff``. ``make check-bad-inputs`` was run on route-10 in the main
checkout: 19 faulty inputs, each failing or stopping as it must. In the release
clone after the run, ``make check-views-bad-inputs`` (11 faulty views) and
``make check-netlist-view-bad-input`` (one gate changed in the netlist view)
failed as they must. The netlist case ended with the equivalence checker's
verdict INCONCLUSIVE (exit 2), reporting a difference of a tag register under
a guessed register pairing, where a clean NOT-EQUIVALENT would be plainer;
the case's check takes any failure.
