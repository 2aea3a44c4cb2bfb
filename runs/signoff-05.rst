signoff-05: release 1.0.1 from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``05f4fde`` with an empty ``build/``. It synthesized the RTL, built the layout
to the merged GDS, ran sign-off's extraction, wrote the LEF abstract and the
timing models (with the held inputs' slews of views-03), ran the whole sign-off
with ``--release``, which allows nothing open, and then the own checks, the
remaining views and every view check. The layout scripts are those of release
1.0 (commit ``de46590``); between the two, only the view scripts, the view
checks and the documents changed. The run ended with SIGNOFF PASS, and its
figures equal signoff-03's.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 9 s
  PASS  bench        16 of 16 items passed, 151 s
  PASS  coverage     3 of 3 items passed, 281 s
  PASS  equiv        6 of 6 items passed, 348 s
  PASS  slack        36 of 36 items passed, 510 s
  PASS  lvs          7 of 7 items passed, 516 s
  PASS  power        4 of 4 items passed, 1391 s
  PASS  gatesim      24 of 24 items passed, 1473 s
  PASS  ir           2 of 2 items passed, 1673 s
  PASS  drc          3 of 3 items passed, 1718 s
  PASS  mutants      2 of 2 items passed, 1748 s
  PASS  clocks       16 of 16 items passed, 2416 s
  PASS  sdc          23 of 23 items passed, 2418 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults
  figures: ... power_mw=53.988 period_ns=0.943 setup_slack_ns=0.027216 hold_slack_ns=0.005776 ...

``rebuilt`` found the committed LEF and the five timing models equal to the
ones that this checkout built. ``record`` compared every figure with
``runs/signoff.csv`` from signoff-03. Sign-off's report lists the inputs it
read by SHA-256; for later comparison, the routed DEF was ``2948085c74559eaa...``
and the synthesized netlist ``b04cc6aa9ddedc3e...``. No earlier run recorded
these, so the byte-for-byte identity with signoff-03's layout that signoff-04
showed is not shown again here; the equal figures are the evidence.

Own checks, in the same run:

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK slvt_share_pct 7.2 35.0 PASS
  CHECK utilization_floorplan_pct 47.02 47.0+-1.0 PASS
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK clock_skew_SS_ps 68.1 80.0 PASS
  CHECK clock_skew_FF_ps 42.3 80.0 PASS
  CHECK slvt_share_pct 1.8 35.0 PASS
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.6% (11.20 mV)

View checks (``make views check-views``, the last step of ``make signoff``):

::

  check_lef: PASS, build/pnr/views/vaf.lef matches build/pnr/final.def
  check_liberty: build/pnr/views/vaf_func_SS.lib: ... early +0.20 to +2.03, hold +6.04 to +28.38, late -1.66 to +4.23, setup +5.09 to +29.19
  check_liberty: PASS, build/pnr/views/vaf_func_SS.lib
  check_liberty: build/pnr/views/vaf_func_TT.lib: ... early +0.25 to +1.36, hold +4.42 to +20.70, late -1.16 to +2.30, setup +3.70 to +20.89
  check_liberty: PASS, build/pnr/views/vaf_func_TT.lib
  check_liberty: build/pnr/views/vaf_func_FF.lib: ... early +0.20 to +0.96, hold +3.52 to +16.34, late -0.67 to +1.64, setup +2.97 to +16.60
  check_liberty: PASS, build/pnr/views/vaf_func_FF.lib
  check_liberty: build/pnr/views/vaf_shift_SS.lib: ... early +0.20 to +8.57, hold +6.04 to +28.43, late -1.66 to +4.22, setup +5.85 to +29.19
  check_liberty: PASS, build/pnr/views/vaf_shift_SS.lib
  check_liberty: build/pnr/views/vaf_shift_FF.lib: ... early +0.20 to +4.49, hold +3.52 to +16.34, late -0.67 to +1.63, setup +3.42 to +16.60
  check_liberty: PASS, build/pnr/views/vaf_shift_FF.lib
  Verdict: EQUIVALENT (exit 0)                      (routed netlist view against the RTL, scan_en = 0)
  check_spef: PASS, every name agrees with build/pnr/views/vaf.v and every routed net has parasitics
  check_sdc_view: PASS, build/pnr/views/sdc holds exactly these files, byte for byte
  check_ir_maps: PASS, the maps' worst drops are sign-off's figures

Each view check was then given a faulty view in the same checkout
(``make check-views-bad-inputs check-netlist-view-bad-input``) and failed on
every one: ``lef_pin_moved``, ``lef_supply_layer_missing``,
``lef_opening_closed``, ``lib_arc_changed``, ``lib_arc_missing``,
``spef_net_renamed``, ``spef_net_dropped``, ``sdc_changed``,
``ir_worst_changed`` and ``netlist_gate_changed``.

Open after this run: the small VSS margin at the macro clock buffers (ir-03),
and the figures that rest on the register files' typical views and assumed
3 mW, which are estimates.
