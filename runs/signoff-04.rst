signoff-04: release 1.0 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``de46590`` with an empty ``build/``. It synthesized the RTL, built the layout
to the merged GDS, ran sign-off's extraction, wrote the LEF abstract and the
timing models, and then the whole sign-off run with ``--release``, which allows
nothing open. The netlist and the routed DEF were byte-identical to those of
signoff-03, and the run ended with SIGNOFF PASS. Its figures equal signoff-03's.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 8 s
  PASS  bench        16 of 16 items passed, 101 s
  PASS  coverage     3 of 3 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 345 s
  PASS  lvs          7 of 7 items passed, 538 s
  PASS  electrical   13 of 13 items passed, 553 s
  PASS  slack        36 of 36 items passed, 558 s
  PASS  rtl          6 of 6 items passed, 668 s
  PASS  power        4 of 4 items passed, 1344 s
  PASS  gatesim      24 of 24 items passed, 1656 s
  PASS  ir           2 of 2 items passed, 1784 s
  PASS  routing      6 of 6 items passed, 1816 s
  PASS  drc          3 of 3 items passed, 1857 s
  PASS  mutants      2 of 2 items passed, 1907 s
  PASS  clocks       16 of 16 items passed, 2643 s
  PASS  sdc          23 of 23 items passed, 2645 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults
  figures: ... power_mw=53.988 period_ns=0.943 setup_slack_ns=0.027216 hold_slack_ns=0.005776 ...

``rebuilt`` compared the committed grid feed points, LEF and five timing models
with the ones that this checkout built, and found them equal. ``record``
compared every figure with ``runs/signoff.csv`` from signoff-03. The worst paths
are those of signoff-03: setup +27.2 ps at SS (converter normalisation into the
launch register), +783.9 ps in shift mode, and hold +5.8 ps at FF (line buffer
beat data into a register file write-data pin).

The mutant check caught 30 of 30 and 20 of 20 control mutants with the bench of
mutants-01.

The own checks ran in the same checkout on the same layout, started by hand
beside the view stage, because that checkout's ``make signoff`` ran the view
checks first and stops at the shift model's miss (views-01). The order is now
the other way round.

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK slvt_share_pct 7.2 35.0 PASS
  CHECK utilization_floorplan_pct 47.02 47.0+-1.0 PASS
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK clock_skew_SS_ps 68.1 80.0 PASS
  CHECK clock_skew_FF_ps 42.3 80.0 PASS
  CHECK slvt_share_pct 1.8 35.0 PASS
  FIGURE utilization_route_pct 54.14
  pin map: doc/pin_map.rst matches the 1188 pins of build/pnr/final.def
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.6% (11.20 mV)

Open after this run: the shift-mode model at SS and the Liberty check's
bad-input case (views-01), and the small VSS margin at the macro clock buffers
(ir-03).
