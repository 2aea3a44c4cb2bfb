signoff-20: recorded whole run of route-08
==========================================

``signoff run signoff/vaf.toml -j 8 --record`` on commit ``b84e0b5``: the
layout of route-08 (release 1.5's RTL through the main flow on the frozen
outline, pins and grid, with the spare cells, the output buffers held at their
pins and the macros clocked 25 ps ahead of the registers), with its timing
models and spare list rebuilt and committed. The configuration is signoff-15's:
no ``[frozen]``, no ECO goals; the goals are the locked die area and bench
figures, setup and hold slack, and the drop. It took 35 min 18 s and wrote
``runs/signoff.csv``.

Three recorded runs came before it and were stopped:

- signoff-17 (commit 735b051, route-08's second build) was stopped after its
  first thirteen checks had passed, when the own skew check read 45.5 ps at FF
  against 45 (route-08).
- signoff-18 (commit a7a8e98, route-08) failed ``gatesim``: the hits run on both
  netlists with seeds 2 and 3 measured all-hit triangles of 12 to 19 cycles.
  The beat had a miss that was launched after its first triangles, so the
  check, not the design, was wrong (run record bench-01). It was stopped after
  34 checks, with every other check passed.
- signoff-19 (commit 9de1d2f) failed ``gatesim`` once more, on the synthesized
  netlist with seed 3: the corrected check demanded triangles measured after
  the raise in the first round, where a miss left none. It was stopped after 28
  checks, with every other check passed.

The layout of all three runs is route-08's, and only the testbench changed
between signoff-18 and signoff-20.

::

  PASS  lock         3 of 3 items passed
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

::

  goals die_area_um2     28467 (at least 28466, at most 28468)
  goals setup_slack_ns   0.046236 (at least 0.04)
  goals hold_slack_ns    0.00528 (at least 0.005)
  goals ir_drop_pct      1.1314 (at most 1.6)
  goals bench_miss_vertices_per_cycle 1, bench_hit_triangles_per_cycle 1, bench_hit_latency_cycles 9

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (signoff-15, route-07)
     - Release 1.5 (signoff-20, route-08)
   * - setup, func, SS
     - +52.4 ps, ``u_convert`` lane 2 component 1 ``norm_period[2]`` to
       ``launch_data[318]``
     - +46.2 ps, ``u_fetch_gen.stage2_carry[46]`` to ``stage3_line_a[67]``
   * - setup, shift, SS
     - +794.6 ps, ``response_error`` to ``apb_slverr``
     - +786.5 ps, ``response_rdata[14]`` to ``apb_rdata[14]``
   * - hold, func and shift, FF
     - +6.4 ps, ``beat_data[86]`` to line buffer macro 5's ``wdata_in[22]``
     - +5.3 ps, ``beat_line[0]`` to line buffer macro 4's ``waddr_in[0]``

The router's extraction had read +41.3 ps setup at SS and +8.1 ps hold at FF
(route-08), so sign-off read setup 4.9 ps better and hold 2.8 ps worse. The
hold difference lies outside the 1.9 ps that route-06's comparison gave, and
the worst hold path ends at a macro whose clock the lower lead now brings
later. Hold meets its goal by 0.3 ps.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15 (release 1.4)
     - signoff-20 (release 1.5)
   * - synthesized cells, logic cells, registers
     - 67,368, 67,208, 15,560
     - 68,143, 67,721, 15,587
   * - placed cells (sign-off), cell area without macros (um2)
     - 76,733, 12,199.1
     - 77,105, 12,281.9
   * - utilization, floorplan / routed (own)
     - 47.31% / 55.28%
     - 47.56% / 55.59%
   * - setup slack, func, SS / TT / FF (ps)
     - +52.4 / +190.6 / +242.0
     - +46.2 / +204.6 / +253.3
   * - hold slack, func, SS / TT / FF (ps)
     - +18.4 / +12.5 / +6.4
     - +21.0 / +12.9 / +5.3
   * - setup slack, shift, SS / TT / FF (ps)
     - +794.6 / +841.2 / +866.7
     - +786.5 / +836.8 / +863.4
   * - clock skew of ``clk`` (ps, sign-off)
     - 27.1
     - 25.0
   * - clock skew with macro pins, own, SS / FF (ps)
     - 58.2 / 35.8
     - 60.3 / 39.7
   * - counters' clock against the registers within 25 um, own, SS / FF (ps)
     - -2.3 / +1.3
     - -2.5 / -0.0
   * - port registers, farthest from the mean, SS (ps)
     - 12.5
     - 14.7
   * - clock slew at registers, TT (ps)
     - 32.3
     - 37.0
   * - mean ``clk`` latency at SS / TT / FF (ps)
     - 237.0 / 176.1 / 142.5
     - 246.4 / 184.0 / 149.3
   * - mean ``pclk`` latency at SS / TT / FF (ps)
     - 138.3 / 102.8 / 82.5
     - 102.9 / 76.6 / 61.7
   * - power, virus window (mW)
     - 55.05 (clock 6.20)
     - 54.81 (clock 5.75, register file macros 30.25)
   * - wire length (um)
     - 574,753
     - 569,168
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 99.84% / 99.56%
     - 99.84% / 99.57%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The counters' window figures are ``make check-clock-skew``'s offsets of the
counters' mean clock arrival from the registers near them. The scan chains
are 13 ``clk`` chains of 1,033 flops and 2 of 1,034 (0.10%, bound 5%) and the
``pclk`` chain of 90; the 57 spare flops are on no chain (``make
check-scan-final``).

.. list-table:: Static drop, virus window (% of 0.7 V; at 1.25 times virus power in brackets)
   :header-rows: 1

   * - Where
     - signoff-15, VDD
     - signoff-20, VDD
     - signoff-15, VSS
     - signoff-20, VSS
   * - every cell (sign-off)
     - 1.075 (1.34)
     - 1.080 (1.35)
     - 1.121 (1.40)
     - 1.131 (1.41)
   * - clock buffers (own)
     - 1.075 (1.34)
     - 1.080 (1.35)
     - 1.121 (1.40)
     - 1.131 (1.41)
   * - clock gates (own)
     - 1.001 (1.25)
     - 0.973 (1.22)
     -
     - 1.029 (1.29)
   * - macros (own)
     -
     - 1.024 (1.28)
     -
     - 1.114 (1.39)
   * - within one bump pitch of the monitor (own)
     - 0.87
     - 0.864
     - 0.80
     - 0.793

The own rows come from ``scripts/ir_clock_macro.py`` on this run's voltages
(limit 1.2% at virus power); empty cells were not carried over from
signoff-15's record. The worst cells are the macro clock buffers of line buffer
macros 3 (VDD) and 2 (VSS), at the north edge.

Not checked here
----------------

The hand-off views and their checks, and the project's own checks, are run by
``make signoff`` in the release run (signoff-21). On this layout the own checks
ran before this run (``make checks checks-final``) and passed, and the Liberty
check passed on the committed models.
