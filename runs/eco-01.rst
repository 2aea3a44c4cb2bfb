eco-01 to eco-03: first builds of the statistics ECO
=====================================================

These runs add the pipeline statistics patch to release 1.1's layout with
``make eco-start eco-patch eco-final`` (six threads). They are the first three
builds of the ECO stages. eco-03 had a partial sign-off run (frozen, equiv and
slack pass). None has had a whole sign-off run, and release 1.2 is not signed
off.

Start
-----

``make eco-start`` rebuilt release 1.1 from commit 56a2dd6 in its own folder in
5 min 55 s. Its final DEF has the SHA-256 of signoff-06's
(04db0c13fdc8d19d...), which the rule checks. The ECO starts from the routed
database of that build before fill.

Patch
-----

``make eco-patch`` synthesized ``vaf_statistics_patch`` alone: 600 cells
(107 flops, 1 clock gate, 492 logic cells, no buffers), 78.3 um2, -8.7 ps at
ideal clocks on the ripple carry from ``setup_increment`` to ``count[63]``.
The whole design's synthesis grew from 66,707 to 67,628 cells, which includes
changes to unrelated logic, so the patch's count is the size of the new logic.

eco-01
------

::

  nets with a new pin: 955, of them routed before: 133
  clock gate, routed: counters at 205.8 ps against 211.5 ps at the neighbours (SS)
  routed repair: 287 nets routed again
  cells added: 853, 109.64 um2; start cells moved 0, removed 0; routing faults 0

.. list-table:: Before and after, the router's extraction
   :header-rows: 1

   * - Figure
     - Start (route-05)
     - eco-01
   * - SS setup, func
     - +37.3 ps
     - -4.7 ps (1 endpoint, ``setup_increment`` to ``count[63]``)
   * - SS hold
     - +22.4 ps
     - +22.5 ps
   * - FF setup
     - +233.4 ps
     - +238.0 ps
   * - FF hold
     - +8.1 ps
     - +1.6 ps (``u_fetch_gen.stage2_sum[86]`` to ``stage3_line_a[38]/SI``)
   * - Core clock skew at SS (registers)
     - 28.6 ps
     - 36.5 ps
   * - Cells (with macros)
     - 78,282
     - 79,135
   * - Area
     - 14,745 um2
     - 14,855.1 um2

The 853 added cells are the 600 of the patch, 4 clock leaf buffers and 249
repair cells (198 of them hold buffers). The counters' gate is fed from
``clknet_3_1__f_clk`` and drives four BUFx12f leaves of 24 counters each. The
gate and the leaves were upsized from the patch's ICGx2 to reach the counters
in time. The event flops joined the leaf nets of their nearest start
registers.

.. list-table:: Scan chains, flops before and after
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 14
     - 15 (``pclk``)
   * - Start
     - 1,023
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,023
     - 1,023 or 1,024, unchanged
     - 90
   * - eco-01
     - 1,055
     - 1,056
     - 1,057
     - 1,030
     - 1,026
     - 1,025
     - unchanged
     - 90

No start cell moved, was resized or was removed, by the flow's own comparison of
the two DEFs. Of the 384,338 start fillers, 379,951 kept their name and place.

eco-02: synthesis margin
------------------------

The carry chain misses because layout adds wire to a path that synthesis had
already left 8.7 ps short. eco-02 synthesized the patch with 50 ps more setup
uncertainty (603 cells, +1.5 ps at ideal clocks). The changed placement made
the feed choice take a later net: the counters' clock arrived at 247.9 ps
against 213.2 ps at their neighbours, and SS setup fell to -139.9 ps over 15
endpoints, with skew 47.9 ps. The margin was taken out again. The feed is
chosen from placement-time estimates of the gate's input wire, and these two
runs show that the choice is not robust to a change of the patch's placement.

eco-03: names
-------------

A trial sign-off of eco-01 (equiv and frozen) stopped at the netlist reader:
each clock leaf buffer and its output net had the same name
(``eco_statistics_clock_leaf_0``), which a Verilog netlist cannot hold. The
nets are now ``eco_statistics_clock_leaf_net_N``. eco-03 is eco-01 with that
change and gave the same figures.

Partial sign-off of eco-03
--------------------------

``signoff run --only frozen,equiv,slack,clocks,goals`` ran on a copy of
eco-03's DEF and netlist, with a configuration outside the repository: the
committed one with ``files.synth`` set to the new RTL's synthesized netlist,
``files.def`` to eco-03's, a ``[frozen]`` section whose start is the rebuilt
release 1.1 DEF with ports, placement, pins, pin order and outline kept, and
goals on ``cells_added`` (at most 1,200), ``cells_moved`` and ``cells_removed``
(0 each). It was stopped in ``clocks`` to land, so the goals and the clock
checks have no verdict.

::

  PASS  frozen       5 of 5 items passed, 305 s
  PASS  equiv        6 of 6 items passed, 503 s
        note: compared only with scan_en = 0
  PASS  slack        36 of 36 items passed, 507 s

.. list-table:: Sign-off slack, worst over each mode and corner
   :header-rows: 1

   * - Check
     - release 1.1 (signoff-06)
     - eco-03
   * - func SS setup
     - +45.7 ps
     - +9.6 ps
   * - func FF hold
     - +5.9 ps
     - +1.8 ps (``u_fetch_gen.stage3_line_a[38]``, a start path)
   * - shift SS setup
     - +783.8 ps
     - +782.1 ps

Sign-off's extraction sees the counters' carry path as met, where the router's
read -4.7 ps. The frozen check found no start cell moved or removed and the
ports, pins, pin order and outline unchanged, and needed no exception for fill,
since the fillers that new cells displaced are not counted. Equivalence proves
the ECO layout's netlist equal to the synthesized netlist of the new RTL.

Open
----

- The counters' carry path has +9.6 ps at sign-off and -4.7 ps by the router's
  extraction, which the flow's repair works from. More margin needs a carry
  structure in the RTL that does not ripple through 32 bits, or margin in the
  patch's synthesis together with a feed choice made after routing.
- FF hold on one start path fell from +8.1 to +1.6 ps (+1.8 ps at sign-off,
  against +5.9 ps in release 1.1), because an event flop joined a start leaf.
  It is met, but below the flow's 8 ps repair margin.
- Sign-off's skew rises from 28.6 to 36.5 ps at SS by the router's figures. The
  own skew check with macro pins, the scan shift check, the four-state check,
  the drop checks and a whole sign-off run have not been run on these layouts.
- The ``[frozen]`` section and the ECO goals are not yet in the sign-off
  configuration, because the configuration still describes release 1.1's
  layout.
