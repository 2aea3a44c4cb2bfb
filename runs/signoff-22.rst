signoff-22: recorded whole run of route-09
==========================================

``signoff run signoff/vaf.toml -j 8 --record`` on commit ``91ed4f3``: the
layout of route-09 (release 1.6's RTL, whose index test releases the earliest
allocated slot from a window of the eight oldest live slots, through the main
flow on the frozen outline, pins and grid, with route-08's spare cells, output
buffers and macro lead), with its timing models and spare list rebuilt and
committed. The configuration is signoff-20's. It took 38 min and wrote
``runs/signoff.csv``.

route-09 was not released. The release run on commit 0913d92 was stopped
during its model build, when continuous integration's equivalence proof of the
placed netlist was still searching after 13 minutes on an out-of-range read in
the index test's window (run record route-10). The mended RTL was laid out
again as route-10, and its recorded run is signoff-23.

::

  PASS  lock         3 of 3 items passed
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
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

  goals die_area_um2     28467 (at least 28466, at most 28468)
  goals setup_slack_ns   0.044365 (at least 0.04)
  goals hold_slack_ns    0.005902 (at least 0.005)
  goals ir_drop_pct      1.1226 (at most 1.6)
  goals bench_miss_vertices_per_cycle 1, bench_hit_triangles_per_cycle 1, bench_hit_latency_cycles 9

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5 (signoff-20, route-08)
     - Release 1.6 (signoff-22, route-09)
   * - setup, func, SS
     - +46.2 ps, ``u_fetch_gen.stage2_carry[46]`` to ``stage3_line_a[67]``
     - +44.4 ps, ``u_fetch_gen.stage2_carry[6]`` to ``stage3_line_a[33]``
   * - setup, shift, SS
     - +786.5 ps, ``response_rdata[14]`` to ``apb_rdata[14]``
     - +758.3 ps, ``u_apb.request`` to ``u_request_sync.stage1``
   * - hold, func and shift, FF
     - +5.3 ps, ``beat_line[0]`` to line buffer macro 4's ``waddr_in[0]``
     - +5.9 ps, ``beat_data[226]`` to line buffer macro 7's ``wdata_in[34]``

The router's extraction had read +37.4 ps setup at SS and +8.0 ps hold at FF
(route-09), so sign-off read setup 7.0 ps better and hold 2.1 ps worse, as on
route-08. Hold meets its goal by 0.9 ps. The index test's new window reaches
none of the worst paths.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-20 (release 1.5)
     - signoff-22 (release 1.6)
   * - synthesized cells, logic cells, registers
     - 68,143, 67,721, 15,587
     - 67,960, 67,794, 15,609
   * - placed cells (sign-off), cell area without macros (um2)
     - 77,105, 12,281.9
     - 76,875, 12,249.6
   * - utilization, floorplan / routed (own)
     - 47.56% / 55.59%
     - 47.54% / 55.47%
   * - setup slack, func, SS / TT / FF (ps)
     - +46.2 / +204.6 / +253.3
     - +44.4 / +195.9 / +246.3
   * - hold slack, func, SS / TT / FF (ps)
     - +21.0 / +12.9 / +5.3
     - +19.8 / +13.1 / +5.9
   * - setup slack, shift, SS / TT / FF (ps)
     - +786.5 / +836.8 / +863.4
     - +758.3 / +818.1 / +850.7
   * - clock skew of ``clk`` (ps, sign-off)
     - 25.0
     - 28.3
   * - clock skew with macro pins, own, SS / FF (ps)
     - 60.3 / 39.7
     - 64.8 / 44.4
   * - counters' clock against the registers within 25 um, own, SS / FF (ps)
     - -2.5 / -0.0
     - -1.3 / +1.6
   * - port registers, farthest from the mean, SS (ps)
     - 14.7
     - 13.6
   * - clock slew at registers, TT (ps)
     - 37.0
     - 33.7
   * - mean ``clk`` latency at SS / TT / FF (ps)
     - 246.4 / 184.0 / 149.3
     - 242.9 / 181.1 / 146.8
   * - mean ``pclk`` latency at SS / TT / FF (ps)
     - 102.9 / 76.6 / 61.7
     - 135.7 / 101.0 / 81.3
   * - power, virus window (mW)
     - 54.81 (clock 5.75, register file macros 30.25)
     - 54.96 (clock 5.69, register file macros 30.22)
   * - wire length (um)
     - 569,168
     - 584,626
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 99.84% / 99.57%
     - 99.84% / 99.58%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The own figures come from ``make checks checks-final`` on route-09 before
this run. The scan chains are 9 ``clk`` chains of 1,035 flops and 6 of 1,034
(0.10%, bound 5%) and the ``pclk`` chain of 90; the 57 spare flops are on no
chain. The own skew at FF is 0.6 ps inside its bound of 45 ps.

.. list-table:: Static drop, virus window (% of 0.7 V; at 1.25 times virus power in brackets)
   :header-rows: 1

   * - Where
     - signoff-20, VDD
     - signoff-22, VDD
     - signoff-20, VSS
     - signoff-22, VSS
   * - every cell (sign-off)
     - 1.080 (1.35)
     - 1.065 (1.33)
     - 1.131 (1.41)
     - 1.123 (1.40)
   * - clock buffers (own)
     - 1.080 (1.35)
     - 1.065 (1.33)
     - 1.131 (1.41)
     - 1.123 (1.40)
   * - clock gates (own)
     - 0.973 (1.22)
     - 0.993 (1.24)
     - 1.029 (1.29)
     - 1.039 (1.30)
   * - macros (own)
     - 1.024 (1.28)
     - 1.026 (1.28)
     - 1.114 (1.39)
     - 1.111 (1.39)
   * - within one bump pitch of the monitor (own)
     - 0.864
     - 0.872
     - 0.793
     - 0.799

The own rows come from ``scripts/ir_clock_macro.py`` on this run's voltages
(limit 1.2% at virus power). The worst cells are again the macro clock buffers
of line buffer macros 3 (VDD) and 2 (VSS), at the north edge.

Not checked here
----------------

The hand-off views and their checks were not run on this layout, since its
release run was stopped. The own checks ran before this run and passed, and
the Liberty check passed on the committed models.
