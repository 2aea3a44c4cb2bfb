signoff-03: recorded whole run on the revised grid
==================================================

``signoff run signoff/vaf.toml --record -j 8`` on commit ``0b24950``: the
locked limits with drivers and shift-mode budgets for every port, power and IR
over the virus window, and the layout rebuilt from the floorplan on the grid
revision of ir-03 (``make gds``, netlist ``a44d7153`` of 66,707 cells, the
same as signoff-02's). It took 35 minutes and wrote ``runs/signoff.csv``.

::

  PASS  rebuilt      1 of 1 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 108 (control): rtl/vaf_line_buffer.sv:96: u_fetch_gen.line_touch_valid[0] stuck at 1 ...
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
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
     - ``u_convert.g_lane[2].g_component[0].u_component.norm_period[0]``
     - ``u_convert.launch_data[286]``
     - +27.2
   * - setup to an output, func, SS
     - ``u_core_reset_sync.stage2``
     - ``idx_ready``
     - +74.6
   * - setup, shift, SS
     - ``u_apb.response_rdata[13]``
     - ``u_apb.apb_rdata[13]``
     - +783.9
   * - hold, func and shift, FF
     - ``u_line_buffer.beat_data[251]``
     - ``u_line_buffer.g_macro[7].u_ram.u_macro/wdata_in[59]``
     - +5.8
   * - hold at an output, FF
     - ``u_apb.apb_rdata[16]``
     - ``apb_rdata[16]``
     - +46.0
   * - setup from ``launch_ready``, func, SS
     - ``launch_ready``
     - ``u_convert.u_sideband_second_gate.u_icg/ENA``
     - +159.2
   * - hold from ``launch_ready``, func, FF
     - ``launch_ready``
     - ``u_convert.out_valid``
     - +9.7

The ``launch_ready`` rows are the worst entries with that start in sign-off's
endpoint lists (``timing/func/CORNER/sta.tsv``). A session of the timer on
sign-off's parasitics with ``report_checks -from launch_ready``, one corner at a
time, gave the same two figures.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02 (earlier grid, whole-run power)
     - signoff-03
   * - setup slack, func, SS (ps)
     - +48.4
     - +27.2
   * - hold slack, FF (ps)
     - +6.7
     - +5.8
   * - clock skew of ``clk`` (ps)
     - 25.9
     - 25.5
   * - port registers, farthest from the mean, SS (ps)
     - 10.7
     - 12.0
   * - clock slew at registers, TT (ps)
     - 31.8
     - 33.5
   * - power (mW)
     - 49.9 (whole run)
     - 54.0 (virus window)
   * - VDD drop, at virus power / at 1.25 times (%)
     - 1.68 / 2.10
     - 1.32 / 1.65
   * - VSS drop, at virus power / at 1.25 times (%)
     - 1.44 / 1.81
     - 1.54 / 1.92
   * - wire length (um)
     - not kept
     - 573,445
   * - router violations
     - 0
     - 0

The setup slack moved from +48.4 to +27.2 ps on the same netlist. The stage
rebuilt its placement, tree and routing, and the converter's normalisation path
into the launch register is the worst one in both layouts, within the spread
that a new placement draws (route-03 gave +28.2 ps on the earlier grid).

Own checks on this layout (``make checks checks-final`` and
``scripts/ir_clock_macro.py`` on this run's voltages):

::

  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK clock_skew_SS_ps 68.1 80.0 PASS
  CHECK clock_skew_FF_ps 42.3 80.0 PASS
  CHECK slvt_share_pct 1.8 35.0 PASS
  CHECK utilization_floorplan_pct 47.02 47.0+-1.0 PASS
  FIGURE utilization_route_pct 54.14
  VDD clock buffer: 1244, worst 1.321% (9.24 mV) at clock_macro_buffer_u_line_buffer.g_macro[3].u_ram.u_macro, ok
  VDD macro: 10, worst 1.230% (8.61 mV) at u_line_buffer.g_macro[7].u_ram.u_macro, ok
  VSS clock buffer: 1244, worst 1.535% (10.75 mV) at clock_macro_buffer_u_line_buffer.g_macro[2].u_ram.u_macro, ok
  VSS macro: 10, worst 1.269% (8.88 mV) at u_line_buffer.g_macro[2].u_ram.u_macro, ok
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.6% (11.20 mV)

The own skew check measures the spread of every register and macro clock pin
(68.1 ps at SS), and sign-off's figure (25.5 ps) is that of the registers.

Open after this run: mutant survivor 108 (a control mutant in the line buffer's
touch logic) survived every bench run, and the check passed at 19 of 20 control
mutants caught. Run mutants-01 adds the test that catches it.
