signoff-08: recorded whole run of release 1.2's ECO layout
==========================================================

``signoff run signoff/vaf.toml -j 8 --record`` on commit ``45ff8ab``: the ECO
layout of eco-03 (``make eco-final`` on release 1.1's layout rebuilt from commit
56a2dd6), the whole RTL synthesized again as ``files.synth``, ``[frozen]`` with
release 1.1's routed DEF as the start, the ECO goals, and the timing models
rebuilt from the ECO layout and committed. It took about 48 minutes and wrote
``runs/signoff.csv``.

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  frozen       5 of 5 items passed
  PASS  macros       11 of 11 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vaf: 30 passed; not applicable: antenna, levels, faults, record

Against signoff-06 the frozen check is now judged (ports, placement, pins, pin
order and outline: 0 changes each), and the goals check has three more items:

::

  cells_added    853 (at most 1200)
  cells_moved    0 (at most 0)
  cells_removed  0 (at most 0)
  ir_drop_pct    1.1113 (at most 1.6)

Equivalence of the ECO layout's netlist with the RTL (equiv, 6 of 6) is the
proof that the ECO made the function of the resynthesized RTL.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, func, SS
     - ``u_statistics.setup_increment``
     - ``u_statistics.count[63]`` (carry of ``IA_PRIMITIVES``)
     - +9.6
   * - setup to an output, func, SS
     - ``u_index_test.u_input_slice.spare_valid``
     - ``idx_ready``
     - +106.2
   * - setup, shift, SS
     - ``u_apb.response_rdata[13]``
     - ``u_apb.apb_rdata[13]``
     - +782.1
   * - hold, func and shift, FF
     - ``u_fetch_gen.stage2_sum[86]``
     - ``u_fetch_gen.stage3_line_a[38]`` (scan input)
     - +1.8
   * - hold at an output, FF
     - ``u_prim_assembly.g_entry[61].stored[20]``
     - ``scan_out[8]``
     - +44.1

The worst setup path is new: the 32-bit ripple carry of a counter, which the
patch's synthesis gave -8.7 ps at ideal clocks and repair brought to +9.6 ps at
sign-off. The worst hold path is one of release 1.1's registers, which had more
than signoff-06's worst of +5.9 ps there and now has +1.8 ps. The ECO changed
no cell on it, only loads on clock tree nets; which change moved its clocks was
not traced. Both pass, neither with much margin.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-06 (release 1.1)
     - signoff-08 (release 1.2)
   * - cells added by the ECO, their area
     - 
     - 853 cells, 109.64 um2 (600 of the patch, 4 leaf buffers, 249 from
       repair, 198 of them hold buffers)
   * - start cells moved, resized, removed
     - 
     - 0, 0, 0
   * - nets routed again
     - 
     - 1,883 (sign-off's count of nets whose routing differs); the flow
       routed 955 nets with a new pin (133 of them routed before) and 287
       after its routed repair
   * - synthesized cells, registers
     - 66,707, 15,447
     - 67,628, 15,554
   * - placed cells, cell area without macros (um2)
     - 74,141, 11,909.7
     - 74,994, 12,019.3
   * - setup slack, func, SS / TT / FF (ps)
     - +45.7 / +179.9 / +236.4
     - +9.6 / +184.1 / +242.4
   * - hold slack, func, SS / TT / FF (ps)
     - +22.3 / +11.5 / +5.9
     - +22.4 / +8.6 / +1.8
   * - setup slack, shift, SS / TT / FF (ps)
     - +783.8 / +834.4 / +860.3
     - +782.1 / +833.3 / +859.5
   * - hold slack, shift, SS / TT / FF (ps)
     - +22.3 / +11.5 / +5.9
     - +22.4 / +8.6 / +1.8
   * - clock skew of ``clk`` (ps, sign-off)
     - 27.8
     - 37.2
   * - clock skew with macro pins, own, SS / FF (ps)
     - 69.1 / 42.1
     - 77.5 / 46.6
   * - port registers, farthest from the mean, SS (ps)
     - 13.0
     - 16.1
   * - clock slew at registers, TT (ps)
     - 31.7
     - 33.4, at a counter register
   * - mean ``clk`` latency at SS / TT / FF (ps)
     - 211.8 / 156.4 / 126.3
     - 212.8 / 157.1 / 126.9
   * - power, virus window (mW)
     - 54.1 (clock 5.32)
     - 54.3 (clock 5.39)
   * - wire length (um)
     - 575,579
     - 587,830
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

The own skew check with macro pins (``make check-clock-skew``, limit 80 ps)
now reads 77.5 ps at SS, between the earliest macro clock pin
(``u_line_buffer.g_macro[1].u_ram.u_macro/wclk``) and the latest register
(``u_fetch_gen.rob_write_data[8]``), a start register behind a tree net that
the counters' clock gate now also loads. It passes with 2.5 ps to spare.

.. list-table:: Scan chains (flops), as the own scan check read them from the routed netlist
   :header-rows: 1

   * - Chain
     - Release 1.1
     - Release 1.2
   * - 0
     - 1,023
     - 1,055
   * - 1
     - 1,024
     - 1,056
   * - 2
     - 1,024
     - 1,057
   * - 3
     - 1,024
     - 1,030
   * - 4
     - 1,024
     - 1,026
   * - 5
     - 1,023
     - 1,025
   * - 6 to 9, 11 to 14
     - 1,024
     - 1,024
   * - 10
     - 1,023
     - 1,023
   * - 15 (``pclk``)
     - 90
     - 90

The 107 new flops joined chains 0 to 5, whose strips hold or border the
counters and the event registers. The longest chain grew by 3.2%, so a ``clk``
chain now loads in 10.57 us at the 10 ns shift clock.

.. list-table:: Static drop, virus window (% of 0.7 V; at 1.25 times virus power in brackets)
   :header-rows: 1

   * - Where
     - signoff-06, VDD
     - signoff-08, VDD
     - signoff-06, VSS
     - signoff-08, VSS
   * - every cell (sign-off)
     - 1.080 (1.35)
     - 1.080 (1.35)
     - 1.111 (1.39)
     - 1.111 (1.39)
   * - clock buffers
     - 1.080 (1.35)
     - 1.080 (1.35)
     - 1.111 (1.39)
     - 1.111 (1.39)
   * - clock gates
     - 1.007 (1.26)
     - 1.007 (1.26)
     - 1.034 (1.29)
     - 1.035 (1.29)
   * - macros
     - 1.015 (1.27)
     - 1.015 (1.27)
     - 1.103 (1.38)
     - 1.104 (1.38)
   * - within one bump pitch (50 um) of the monitor, every cell
     - 0.857 (1.07)
     - 0.859 (1.07)
     - 0.788 (0.99)
     - 0.795 (0.99)

The class figures come from ``scripts/ir_clock_macro.py --limit-pct 1.2`` on
each run's voltages, and the check passed on signoff-08 ("every clock buffer,
clock gate and macro within 1.2%"). The worst drops stay at the line buffer
macros' clock buffers on the north edge, which the ECO did not touch. The drop
goal of 1.6% passed at 1.1113%.

Own checks on this layout (``make checks checks-final``):

::

  CHECK scan_shift_placed_failing_chains 0 0 PASS
  CHECK control_x_unknown_edges 0 0 PASS
  CHECK PASS statistics timing: read latency of 3 edges and the write rule on all three counters
  CHECK slvt_share_pct 8.8 35.0 PASS        (synthesized netlist)
  CHECK utilization_floorplan_pct 47.02 47.0+-1.0 PASS
  FIGURE utilization_place_pct 54.59
  CHECK scan_shift_final_failing_chains 0 0 PASS
  CHECK clock_skew_SS_ps 77.5 80.0 PASS
  CHECK clock_skew_FF_ps 46.6 80.0 PASS
  CHECK slvt_share_pct 2.1 35.0 PASS        (routed netlist)
  FIGURE utilization_route_pct 54.61
  pin map: doc/pin_map.rst matches the 1188 pins of build/eco/final/final.def

The placed scan check reads the ECO's placed database and the floorplan
checks the start's floorplan, which the ECO keeps.

View checks on this layout (``make views check-views`` with this run's folder;
check-spef, check-sdc-view and check-ir-view were run by name after
check-netlist-view had stopped the list):

::

  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)
  check_lef: PASS, build/eco/final/views/vaf.lef matches build/eco/final/final.def
  compare_abstract: PASS, build/eco/final/views/vaf.lef keeps the floorplan of build/eco/final/views/work/release_1.0.1.lef: 1188 signal pins compared, 7 bump sites checked (monitor at 83.918, 40.340), 2 openings on 9 layers
  check_liberty: PASS, build/eco/final/views/vaf_func_SS.lib
  check_liberty: PASS, build/eco/final/views/vaf_func_TT.lib
  check_liberty: PASS, build/eco/final/views/vaf_func_FF.lib
  check_liberty: PASS, build/eco/final/views/vaf_shift_SS.lib
  check_liberty: PASS, build/eco/final/views/vaf_shift_FF.lib
  check_spef: PASS, every name agrees with build/eco/final/views/vaf.v and every routed net has parasitics
  check_sdc_view: PASS, build/eco/final/views/sdc holds exactly these files, byte for byte
  check_ir_maps: PASS, the maps' worst drops are sign-off's figures
  netlist view against the RTL: FAILED, no answer (see below)

The Liberty check's worst late arc is 1.59 ps optimistic (shift at SS), within
its 2 ps bound, and every early arc is pessimistic by 0.20 to 8.58 ps; setup
and hold checks are 2.97 to 27.76 ps pessimistic. The timing models rebuilt
from this run's parasitics equal the committed ones byte for byte.

The own equivalence proof of the netlist view against the RTL
(``make check-netlist-view``), which passed on every earlier release, ended
without an answer after 20 minutes: the equivalence tool found no relation
between the registers and left the ``apb_rdata`` compare points undecided.
Its search is guided by the stages of the whole design's synthesis, and the
ECO's cells come from the patch's own synthesis, so the counters' adders and
the response flops' new read logic have no stage to match. Sign-off's own
equivalence check of the same layout against the resynthesized netlist passed
(equiv, 6 of 6), and its rtl check proves that netlist equal to the RTL.
Three other proofs were tried on this view. Against the RTL without the stages
as guide, the tool again found no answer (7 minutes); against the RTL with the
stages and both resets named, the search had not ended after 21 minutes and was
stopped. Against the resynthesized netlist, with no stages, it found the view
equivalent in about three minutes. The view check now proves the view in two
steps: the resynthesized netlist against the RTL, guided by its stages (about
three minutes, equivalent), and the view against that netlist (equivalent).
The release run runs both.

The faulty-input cases (``make check-bad-inputs check-views-bad-inputs
check-netlist-view-bad-input``) all failed as they must, 23 of them. The
netlist case with one gate changed was run again against the two-step check,
and the tool found the changed view not equivalent.

What failed on the way is in the record of eco-01 to eco-03: a first version
that named a leaf net as its buffer, which broke sign-off's netlist reader, and
eco-02, whose added synthesis margin moved the counters' clock feed and lost
139.9 ps.
