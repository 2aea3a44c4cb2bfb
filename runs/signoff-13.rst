signoff-13: recorded whole run of release 1.4's base layout
===========================================================

``signoff run signoff/vaf.toml -j 8 --record`` on commit ``2f71a90``: the
layout of route-06 (release 1.3's RTL through the main flow, frozen outline and
pins, spare cells, port buffers kept), with the timing models and the spare
list rebuilt from it and committed. The configuration has no ``[frozen]`` and
no ECO goals; its goals are the locked die area and bench figures, setup and
hold slack, and the drop. It took 46 min 10 s and wrote ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      8 of 8 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

::

  die_area_um2   28467 (at least 28466, at most 28468)
  setup_slack_ns 0.043841 (at least 0.04)
  hold_slack_ns  0.006365 (at least 0.005)
  ir_drop_pct    1.121 (at most 1.6)

The rebuilt check compared the committed abstract, the five timing models, the
spare list and the grid's feed points with the ones built from this layout.
Equivalence of the layout's netlist with the RTL (6 of 6) holds with the 1,346
spare cells in it, whose outputs are open.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 (signoff-10)
     - Release 1.4 (signoff-13)
   * - setup, func, SS
     - +44.6 ps, ``stage2_sum[6]`` to ``stage3_line_a[33]``
     - +43.8 ps, ``u_convert`` lane 2 component 3 ``norm_period[0]`` to
       ``launch_data[382]``
   * - setup, shift, SS
     - +778.3 ps, ``response_rdata[13]`` to ``apb_rdata[13]``
     - +797.2 ps, ``response_error`` to ``apb_slverr``
   * - hold, func and shift, FF
     - +6.6 ps, ``beat_data[153]`` to line buffer macro 2's ``wdata_in[25]``
     - +6.4 ps, ``beat_data[254]`` to line buffer macro 7's write data

The worst setup path moved from the fetch generator's address sum to the
converter's output register. The worst hold path is again a line buffer
register into a macro's write data, which the extraction comparison had found
1.9 ps worse with sign-off's parasitics than with the router's.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (release 1.3)
     - signoff-13 (release 1.4)
   * - synthesized cells, logic cells, registers
     - 67,368, 67,208, 15,560
     - 67,368, 67,208, 15,560
   * - layout cells without taps and fill; spares apart
     - 74,890; no spares
     - 75,272; and 1,346 spares (1,120 gates, 57 flops, 169 tie cells,
       139.6 um2)
   * - utilization, floorplan / routed (own)
     - 47.02% / 54.58%
     - 47.31% / 55.29%
   * - setup slack, func, SS / TT / FF (ps)
     - +44.6 / +179.1 / +238.4
     - +43.8 / +183.8 / +236.8
   * - hold slack, func, SS / TT / FF (ps)
     - +22.3 / +11.6 / +6.6
     - +18.7 / +12.5 / +6.4
   * - setup slack, shift, SS / TT / FF (ps)
     - +778.3 / +830.8 / +857.7
     - +797.2 / +842.9 / +867.8
   * - hold slack, shift, SS / TT / FF (ps)
     - +22.3 / +11.6 / +6.6
     - +18.7 / +12.5 / +6.4
   * - clock skew of ``clk`` (ps, sign-off)
     - 27.8
     - 25.3
   * - clock skew with macro pins, own, SS / FF (ps)
     - 69.1 / 42.1 (bounds 72 / 45)
     - 57.8 / 37.9 (bounds 72 / 45)
   * - counters' clock against the registers within 25 um, own, SS / FF (ps)
     - -1.7 / -4.1 (window 10)
     - -1.8 / +1.6 (window 10)
   * - port registers, farthest from the mean, SS (ps)
     - 12.7
     - 11.2
   * - clock slew at registers, TT (ps)
     - 31.7
     - 33.8
   * - mean ``clk`` latency at SS / TT / FF (ps)
     - 212.0 / 156.5 / 126.5
     - 237.6 / 176.8 / 143.2
   * - power, virus window (mW)
     - 54.3 (clock 5.39)
     - 55.0 (clock 6.21; the 57 spare flops 0.075, almost all at their clock
       pins, and the spare gates 0.001)
   * - wire length (um)
     - 587,004
     - 574,439
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

The spare flops' figure is their own power from sign-off's per-instance
report. The clock wires and leaf buffers that reach them are shared with
logic flops and are not counted apart. The mean ``clk`` latency rose by 25.6 ps
at SS because the tree was built anew on release 1.3's netlist with a 20 ps
skew bound (route-06). Release 1.3's latency was release 1.1's tree.

.. list-table:: Scan chains (flops), as the own scan check read them from the routed netlist
   :header-rows: 1

   * - Chain
     - Release 1.3
     - Release 1.4
   * - 0
     - 1,060
     - 1,031
   * - 1, 2
     - 1,062
     - 1,031 and 1,032
   * - 3 to 14
     - 1,023 to 1,024
     - 1,031 or 1,032
   * - 15 (``pclk``)
     - 90
     - 90

The ``clk`` chains of release 1.4 differ by one flop (0.10%, bound 5%), so a
``clk`` chain loads in 10.32 us at the 10 ns shift clock, against 10.62 us.
The 57 spare flops are on no chain.

.. list-table:: Static drop, virus window (% of 0.7 V; at 1.25 times virus power in brackets)
   :header-rows: 1

   * - Where
     - signoff-10, VDD
     - signoff-13, VDD
     - signoff-10, VSS
     - signoff-13, VSS
   * - every cell (sign-off)
     - 1.080 (1.35)
     - 1.074 (1.34)
     - 1.111 (1.39)
     - 1.121 (1.40)
   * - clock buffers
     - 1.080 (1.35)
     - 1.074 (1.34)
     - 1.111 (1.39)
     - 1.121 (1.40)
   * - clock gates
     - 1.008 (1.26)
     - 0.990 (1.24)
     - 1.035 (1.29)
     - 1.014 (1.27)
   * - macros
     - 1.015 (1.27)
     - 1.026 (1.28)
     - 1.104 (1.38)
     - 1.110 (1.39)

The worst cells are again the clock buffers of line buffer macros 3 (VDD) and
2 (VSS), at the same places. The class figures come from
``scripts/ir_clock_macro.py --limit-pct 1.2`` on this run's voltages, which
passed ("every clock buffer, clock gate and macro within 1.2%").

Own checks on this layout (``make checks checks-final``):

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK scan_shift_placed_clk_chain_spread_pct 0.10 5.0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK PASS statistics timing: read latency of 3 edges and the write rule on all three counters
  CHECK slvt_share_pct 7.1 35.0 PASS        (synthesized netlist)
  CHECK utilization_floorplan_pct 47.31 47.0+-1.0 PASS
  FIGURE utilization_place_pct 53.44
  release_1_2_directed: fails as it must, 20 errors
  release_1_2_random: fails as it must, 10 errors
  strip_odd_clear_on_first: fails as it must, 12 errors
  strip_odd_clear_on_first_random: fails as it must, 14 errors
  boundaries_without_strip_odd: fails as it must, 7 errors
  chains hold 15560 of 15560 registers, 57 spare flops off the chains left out
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK scan_shift_final_clk_chain_spread_pct 0.10 5.0 PASS
  CHECK statistics_clock_window_SS_ps 1.8 10 PASS
  CHECK clock_skew_SS_ps 57.8 72 PASS
  CHECK statistics_clock_window_FF_ps 1.6 10 PASS
  CHECK clock_skew_FF_ps 37.9 45 PASS
  CHECK slvt_share_pct 1.3 35.0 PASS        (routed netlist)
  FIGURE utilization_route_pct 55.29
  CHECK PASS spares: every planned spare at every stage, 3 stages, largest distance 22.85 um on route against 25.0 um

Release 1.2's index test in the bench cases is now made by reversing the
parity fix in a script (case ``strip_odd_kept_at_last``), and it equals the file
at commit 910b8d3 byte for byte. The own skew figures use the router's
parasitics, as in release 1.3.

What failed on the way
----------------------

Three layouts came before route-06 (run record route-06): the first spread the
registers' clock over 50 ps and the skew with macro pins over 100 ps, the first
two placed the signal pins from the netlist and moved 1,170 of them, and the
third failed the whole run signoff-12 on ``rst_n``, whose buffer the tree
stage's setup repair had bypassed. A sign-off preview of the second build was
stopped when its abstract failed the comparison.
