signoff-15: recorded whole run of route-07
==========================================

``signoff run signoff/vaf.toml -j 8 --record`` on commit ``6914f36``: the
layout of route-07 (release 1.3's RTL through the main flow on the frozen
outline, pins and grid, with the spare cells and the output buffers locked
beside their pins), with the timing models and the spare list rebuilt from it
and committed. The configuration is signoff-13's: no ``[frozen]``, no ECO
goals; the goals are the locked die area and bench figures, setup and hold
slack, and the drop. It took 57 min 30 s (continuous integration ran on the
same machine for its first 14 minutes) and wrote ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      8 of 8 items passed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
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
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

::

  goals die_area_um2     28467 (at least 28466, at most 28468)
  goals setup_slack_ns   0.052374 (at least 0.04)
  goals hold_slack_ns    0.006376 (at least 0.005)
  goals ir_drop_pct      1.1213 (at most 1.6)
  electrical port_buffers  0 ports meet logic with no buffer or pad between

The rebuilt check compared the committed abstract, the five timing models, the
spare list and the grid's feed points with the ones built from this layout.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 (signoff-10)
     - signoff-13 (route-06)
     - Release 1.4 (signoff-15, route-07)
   * - setup, func, SS
     - +44.6 ps, ``stage2_sum[6]`` to ``stage3_line_a[33]``
     - +43.8 ps, ``u_convert`` lane 2 component 3 ``norm_period[0]`` to
       ``launch_data[382]``
     - +52.4 ps, ``u_convert`` lane 2 component 1 ``norm_period[2]`` to
       ``launch_data[318]``
   * - setup, shift, SS
     - +778.3 ps, ``response_rdata[13]`` to ``apb_rdata[13]``
     - +797.2 ps, ``response_error`` to ``apb_slverr``
     - +794.6 ps, ``response_error`` to ``apb_slverr``
   * - hold, func and shift, FF
     - +6.6 ps, ``beat_data[153]`` to line buffer macro 2's ``wdata_in[25]``
     - +6.4 ps, ``beat_data[254]`` to line buffer macro 7's write data
     - +6.4 ps, ``beat_data[86]`` to line buffer macro 5's ``wdata_in[22]``

The router's extraction had read +42.1 ps setup at SS and +8.0 ps hold at FF
(route-07), so sign-off read setup 10.3 ps better and hold 1.6 ps worse, within
the spread that route-06's comparison gave (3.3 to 14.6 ps and up to 1.9 ps).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (release 1.3)
     - signoff-13 (route-06)
     - signoff-15 (release 1.4)
   * - synthesized cells, logic cells, registers
     - 67,368, 67,208, 15,560
     - 67,368, 67,208, 15,560
     - 67,368, 67,208, 15,560
   * - layout cells without taps, fill and macros; spares apart
     - 74,890; no spares
     - 75,272; 1,346 spares
     - 75,387; 1,346 spares (1,120 gates, 57 flops, 169 tie cells)
   * - utilization, floorplan / routed (own)
     - 47.02% / 54.58%
     - 47.31% / 55.29%
     - 47.31% / 55.28%
   * - setup slack, func, SS / TT / FF (ps)
     - +44.6 / +179.1 / +238.4
     - +43.8 / +183.8 / +236.8
     - +52.4 / +190.6 / +242.0
   * - hold slack, func, SS / TT / FF (ps)
     - +22.3 / +11.6 / +6.6
     - +18.7 / +12.5 / +6.4
     - +18.4 / +12.5 / +6.4
   * - setup slack, shift, SS / TT / FF (ps)
     - +778.3 / +830.8 / +857.7
     - +797.2 / +842.9 / +867.8
     - +794.6 / +841.2 / +866.7
   * - hold slack, shift, SS / TT / FF (ps)
     - +22.3 / +11.6 / +6.6
     - +18.7 / +12.5 / +6.4
     - +18.4 / +12.5 / +6.4
   * - clock skew of ``clk`` (ps, sign-off)
     - 27.8
     - 25.3
     - 27.1
   * - clock skew with macro pins, own, SS / FF (ps)
     - 69.1 / 42.1 (bounds 72 / 45)
     - 57.8 / 37.9
     - 58.2 / 35.8
   * - counters' clock against the registers within 25 um, own, SS / FF (ps)
     - -1.7 / -4.1 (window 10)
     - -1.8 / +1.6
     - -2.3 / +1.3
   * - port registers, farthest from the mean, SS (ps)
     - 12.7
     - 11.2
     - 12.5
   * - clock slew at registers, TT (ps)
     - 31.7
     - 33.8
     - 32.3
   * - mean ``clk`` latency at SS / TT / FF (ps)
     - 212.0 / 156.5 / 126.5
     - 237.6 / 176.8 / 143.2
     - 237.0 / 176.1 / 142.5
   * - mean ``pclk`` latency at SS / TT / FF (ps)
     - not listed
     - 138.4 / 102.9 / 82.7
     - 138.3 / 102.8 / 82.5
   * - power, virus window (mW)
     - 54.3 (clock 5.39)
     - 55.0 (clock 6.21; spare flops 0.075, spare gates 0.001)
     - 55.05 (clock 6.20; spare flops 0.075, spare gates 0.001; the 676
       SLVT output buffers 0.51, 0.010 of it leakage)
   * - wire length (um)
     - 587,004
     - 574,439
     - 574,753
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0

The spare flops' and output buffers' figures are their own power from
sign-off's per-instance report (``power/instances.tsv``), at TT in the virus
window. The clock wires and leaf buffers that reach the spare flops are shared
with logic flops and are not counted apart.

The scan chains are those of signoff-13: 15 ``clk`` chains of 1,031 or 1,032
flops (0.10%, bound 5%) and the ``pclk`` chain of 90, against release 1.3's
1,023 to 1,062; the 57 spare flops are on no chain (``make check-scan-final``).

.. list-table:: Static drop, virus window (% of 0.7 V; at 1.25 times virus power in brackets)
   :header-rows: 1

   * - Where
     - signoff-10, VDD
     - signoff-15, VDD
     - signoff-10, VSS
     - signoff-15, VSS
   * - every cell (sign-off)
     - 1.080 (1.35)
     - 1.075 (1.34)
     - 1.111 (1.39)
     - 1.121 (1.40)
   * - clock buffers
     - 1.080 (1.35)
     - 1.075 (1.34)
     - 1.111 (1.39)
     - 1.121 (1.40)
   * - clock gates
     - 1.008 (1.26)
     - 1.001 (1.25)
     - 1.035 (1.29)
     - 1.016 (1.27)
   * - macros
     - 1.015 (1.27)
     - 1.028 (1.29)
     - 1.104 (1.38)
     - 1.111 (1.39)

The worst cells are again the clock buffers of line buffer macros 3 (VDD) and
2 (VSS). The class figures come from ``scripts/ir_clock_macro.py --limit-pct
1.2`` on this run's voltages, which passed ("every clock buffer, clock gate and
macro within 1.2% (8.40 mV)"); within 50 um of the monitor the worst cell reads
0.87% on VDD and 0.80% on VSS.

Own checks on this layout (``make checks checks-final``, on route-07 before
this run): scan shift on the placed and routed netlists (16 chains, 0
failing), four-state control outputs (0 unknown edges), statistics timing,
SLVT share (7.1% of the synthesized netlist, 2.4% of the layout's), utilization,
clock skew with macro pins and the counters' window (above), pin map and the
spare check (every planned spare at placement, tree and routing, largest
distance 22.75 um against 25 um). The five timing models passed the Liberty
check against this layout with sign-off's extraction (run views-04).

What failed on the way
----------------------

- signoff-14, the release run of route-06, failed the Liberty check on its SS
  models (views-04 has the causes).
- route-07's first build locked the input buffers too, which kept them from
  becoming hold delay cells; its recorded run was stopped after seven passed
  checks (route-07).
