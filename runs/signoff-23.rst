signoff-23: recorded whole run of route-10
==========================================

``signoff run signoff/vaf.toml -j 8 --record`` on commit ``51ceaf6``: the
layout of route-10 (release 1.6's RTL, whose index test releases the earliest
allocated slot from a window of the eight oldest live slots, read by compare,
through the main flow on the frozen outline, pins and grid, with route-08's
spare cells, output buffers and macro lead), with its timing models and spare
list rebuilt and committed. The configuration is signoff-20's. It took 48 min,
10 more than signoff-22, most of them in the constraint audit of the
functional mode at SS, and wrote ``runs/signoff.csv``. The recorded run before
it, signoff-22 on route-09, passed, but route-09 was not released (run record
route-10).

::

  PASS  lock         3 of 3 items passed
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    5 of 5 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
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
  goals setup_slack_ns   0.047618 (at least 0.04)
  goals hold_slack_ns    0.005721 (at least 0.005)
  goals ir_drop_pct      1.1376 (at most 1.6)
  goals bench_miss_vertices_per_cycle 1, bench_hit_triangles_per_cycle 1, bench_hit_latency_cycles 9

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5 (signoff-20, route-08)
     - Release 1.6 (signoff-23, route-10)
   * - setup, func, SS
     - +46.2 ps, ``u_fetch_gen.stage2_carry[46]`` to ``stage3_line_a[67]``
     - +47.6 ps, ``u_fetch_gen.stage2_carry[40]`` to ``stage3_line_a[67]``
   * - setup, shift, SS
     - +786.5 ps, ``response_rdata[14]`` to ``apb_rdata[14]``
     - +796.2 ps, ``response_rdata[4]`` to ``apb_rdata[4]``
   * - hold, func and shift, FF
     - +5.3 ps, ``beat_line[0]`` to line buffer macro 4's ``waddr_in[0]``
     - +5.7 ps, ``axi_rvalid`` to ``u_line_buffer.beat_valid``

The router's extraction had read +40.9 ps setup at SS and +8.1 ps hold at FF
(route-10), so sign-off read setup 6.7 ps better and hold 2.4 ps worse. Hold
meets its goal by 0.7 ps. The index test's window, whose paths were the
router's worst at SS, is not sign-off's worst path.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-20 (release 1.5)
     - signoff-23 (release 1.6)
   * - synthesized cells, logic cells, registers
     - 68,143, 67,721, 15,587
     - 68,510, 68,201, 15,609
   * - placed cells (sign-off), cell area without macros (um2)
     - 77,105, 12,281.9
     - 77,808, 12,287.4
   * - utilization, floorplan / routed (own)
     - 47.56% / 55.59%
     - 47.69% / 55.61%
   * - setup slack, func, SS / TT / FF (ps)
     - +46.2 / +204.6 / +253.3
     - +47.6 / +206.0 / +251.1
   * - hold slack, func, SS / TT / FF (ps)
     - +21.0 / +12.9 / +5.3
     - +18.3 / +11.8 / +5.7
   * - setup slack, shift, SS / TT / FF (ps)
     - +786.5 / +836.8 / +863.4
     - +796.2 / +842.1 / +867.4
   * - clock skew of ``clk`` (ps, sign-off)
     - 25.0
     - 33.0
   * - clock skew with macro pins, own, SS / FF (ps)
     - 60.3 / 39.7
     - 54.1 / 38.0
   * - counters' clock against the registers within 25 um, own, SS / FF (ps)
     - -2.5 / -0.0
     - -2.8 / -3.1
   * - port registers, farthest from the mean, SS (ps)
     - 14.7
     - 12.2
   * - clock slew at registers, TT (ps)
     - 37.0
     - 30.0
   * - mean ``clk`` latency at SS / TT / FF (ps)
     - 246.4 / 184.0 / 149.3
     - 222.8 / 164.5 / 132.5
   * - mean ``pclk`` latency at SS / TT / FF (ps)
     - 102.9 / 76.6 / 61.7
     - 137.2 / 102.0 / 82.0
   * - power, virus window (mW)
     - 54.81 (clock 5.75, register file macros 30.25)
     - 55.02 (clock 5.85, register file macros 30.25)
   * - wire length (um)
     - 569,168
     - 575,847
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 99.84% / 99.57%
     - 99.84% / 99.58%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The own figures come from ``make checks checks-final`` on route-10 before
this run. The scan chains are 9 ``clk`` chains of 1,035 flops and 6 of 1,034
(0.10%, bound 5%) and the ``pclk`` chain of 90; the 57 spare flops are on no
chain.

.. list-table:: Static drop, virus window (% of 0.7 V; at 1.25 times virus power in brackets)
   :header-rows: 1

   * - Where
     - signoff-20, VDD
     - signoff-23, VDD
     - signoff-20, VSS
     - signoff-23, VSS
   * - every cell (sign-off)
     - 1.080 (1.35)
     - 1.087 (1.36)
     - 1.131 (1.41)
     - 1.138 (1.42)
   * - clock buffers (own)
     - 1.080 (1.35)
     - 1.087 (1.36)
     - 1.131 (1.41)
     - 1.138 (1.42)
   * - clock gates (own)
     - 0.973 (1.22)
     - 0.985 (1.23)
     - 1.029 (1.29)
     - 0.988 (1.24)
   * - macros (own)
     - 1.024 (1.28)
     - 1.035 (1.29)
     - 1.114 (1.39)
     - 1.112 (1.39)
   * - within one bump pitch of the monitor (own)
     - 0.864
     - 0.866
     - 0.793
     - 0.796

The own rows come from ``scripts/ir_clock_macro.py`` on this run's voltages
(limit 1.2% at virus power). The worst cells are again the macro clock buffers
of line buffer macros 3 (VDD) and 2 (VSS), at the north edge.

Not checked here
----------------

The hand-off views and their checks, and the project's own checks, are run by
``make signoff`` in the release run. On this layout the own checks ran before
this run and passed, and the Liberty check passed on the committed models.
