signoff-06: recorded whole run of release 1.1's layout
======================================================

``signoff run signoff/vaf.toml --record -j 8`` on commit ``49f9497``: the layout of
route-05 (grid of ir-04, built by ``make gds``), the timing models rebuilt from
it and committed, and the drop goal of release 1.1 in the configuration. It took
50 minutes and wrote ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, func, SS
     - ``u_fetch_gen.stage2_sum[6]``
     - ``u_fetch_gen.stage3_line_a[33]``
     - +45.7
   * - setup to an output, func, SS
     - ``u_index_test.u_input_slice.spare_valid``
     - ``idx_ready``
     - +89.6
   * - setup, shift, SS
     - ``u_apb.response_rdata[13]``
     - ``u_apb.apb_rdata[13]``
     - +783.8
   * - hold, func and shift, FF
     - ``idx_index[21]``
     - ``u_index_test.u_input_slice.spare_data[21]``
     - +5.9
   * - hold at an output, FF
     - ``u_apb.apb_rdata[16]``
     - ``apb_rdata[16]``
     - +45.9

A session of the timer on this run's parasitics, one corner at a time, with
``find_timing_paths -from launch_ready``, gave +161.4 ps of setup at SS (to
``u_convert.u_sideband_second_gate.u_icg/ENA``) and +9.9 ps of hold at FF (to
``u_convert.out_valid``), against +159.2 ps and +9.7 ps in signoff-03.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03 (release 1.0.1)
     - signoff-06 (release 1.1)
   * - setup slack, func, SS (ps)
     - +27.2
     - +45.7
   * - hold slack, FF (ps)
     - +5.8
     - +5.9
   * - clock skew of ``clk`` (ps)
     - 25.5
     - 27.8
   * - port registers, farthest from the mean, SS (ps)
     - 12.0
     - 13.0
   * - clock slew at registers, TT (ps)
     - 33.5
     - 31.7
   * - mean ``clk`` latency at SS / TT / FF (ps)
     - 210.0 / 155.2 / 125.5
     - 211.8 / 156.4 / 126.3
   * - power, virus window (mW)
     - 54.0
     - 54.1
   * - wire length (um)
     - 573,445
     - 575,579
   * - router violations
     - 0
     - 0

.. list-table:: Static drop, virus window (% of 0.7 V; at 1.25 times virus power in brackets)
   :header-rows: 1

   * - Where
     - signoff-03, VDD
     - signoff-06, VDD
     - signoff-03, VSS
     - signoff-06, VSS
   * - every cell (sign-off)
     - 1.321 (1.65)
     - 1.080 (1.35)
     - 1.535 (1.92)
     - 1.111 (1.39)
   * - clock buffers
     - 1.321 (1.65)
     - 1.080 (1.35)
     - 1.535 (1.92)
     - 1.111 (1.39)
   * - clock gates
     - 1.133 (1.42)
     - 1.007 (1.26)
     - 1.247 (1.56)
     - 1.034 (1.29)
   * - macros
     - 1.230 (1.54)
     - 1.015 (1.27)
     - 1.269 (1.59)
     - 1.103 (1.38)
   * - within one bump pitch (50 um) of the monitor, every cell
     - 0.926 (1.16)
     - 0.857 (1.07)
     - 0.794 (0.99)
     - 0.788 (0.99)

The class figures come from ``scripts/ir_clock_macro.py --limit-pct 1.2`` on each
run's voltages (signoff-03's from ir-03). The drop goal of 1.6% passed at
1.1109%, and the own check at 1.2% passed with 0.09 points to spare on VSS.
Release 1.1's targets at 1.25 times virus power, 1.5% at clock cells and macros
and 2.0% at every cell, are met with 1.39%.

Own checks on this layout (``make checks checks-final``):

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK clock_skew_SS_ps 69.1 80.0 PASS
  CHECK clock_skew_FF_ps 42.1 80.0 PASS
  CHECK slvt_share_pct 1.6 35.0 PASS
  CHECK utilization_floorplan_pct 47.02 47.0+-1.0 PASS
  FIGURE utilization_route_pct 54.19
  pin map: doc/pin_map.rst matches the 1188 pins of build/pnr/final.def

The setup slack rose by 18.5 ps, because the worst path moved from the
converter to the fetch generator in the new routing, and hold and skew stayed
within 2.3 ps of release 1.0.1's. Power rose by 0.1 mW with the new clock and
signal wiring.

View checks on this layout (``make views check-views`` with this run's folder), all passed:

::

  check_lef: PASS, build/pnr/views/vaf.lef matches build/pnr/final.def
  compare_abstract: PASS, build/pnr/views/vaf.lef keeps the floorplan of build/pnr/views/work/release_1.0.1.lef: 1188 signal pins compared, 7 bump sites checked (monitor at 83.918, 40.340), 2 openings on 9 layers
  check_liberty: PASS, build/pnr/views/vaf_func_SS.lib
  check_liberty: PASS, build/pnr/views/vaf_func_TT.lib
  check_liberty: PASS, build/pnr/views/vaf_func_FF.lib
  check_liberty: PASS, build/pnr/views/vaf_shift_SS.lib
  check_liberty: PASS, build/pnr/views/vaf_shift_FF.lib
  check_spef: PASS, every name agrees with build/pnr/views/vaf.v and every routed net has parasitics
  check_sdc_view: PASS, build/pnr/views/sdc holds exactly these files, byte for byte
  check_ir_maps: PASS, the maps' worst drops are sign-off's figures
  netlist view against the RTL: no difference was found

The Liberty check's worst late arc is 1.60 ps optimistic (func and shift at SS),
within its 2 ps bound, and every early arc is pessimistic by 0.20 to 8.58 ps. The
faulty-view cases were not run here. They run in the release run.
