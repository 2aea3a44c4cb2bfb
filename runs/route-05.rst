route-05: the layout of release 1.1
===================================

This run took the same netlist from the floorplan to the merged GDS with the
grid of run ir-04: the row-end pairs drawn as one stripe of both nets, a second
pair at every row end, and north of the last bump row an M6 pair between the
regular pairs (stopped at the macros' pin edges) and an M7 strap of each net
between the regular straps. Everything else is release 1.0.1's flow. Two builds
in separate folders (``PNR_DIR``, six threads) gave byte-identical DEFs.

::

  north of the bump rows: 8 M6 pairs, 51 M7 straps
  [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.
  nets routed again: 150
  routing faults left: 0

Clock tree
----------

The placement and the tree came out nearly as before. ``scripts/clock_moves.py``
against release 1.0.1's DEF finds 2 of the 1,449 clock cells moved, each by one
site (0.054 um), and none resized, added or removed:

::

  moved u_prim_assembly.g_entry[36].u_entry_gate.u_icg: (129.654, 17.280) to (129.708, 17.280), 0.054 um
  moved clkbuf_1_0__f__016136_: (51.786, 77.760) to (51.840, 77.760), 0.054 um

The tree's own report before repair is the same as release 1.0.1's (skew of
``clk`` 22.6 ps at SS and 22.1 ps at FF). The new straps take routing tracks
north of the bump rows, so clock and signal wires there take other tracks.

.. list-table:: The flow's figures at the end of the run
   :header-rows: 1

   * - Figure
     - release 1.0.1 (route-04)
     - route-05
   * - skew of ``clk`` at SS / FF, flow, extracted (ps)
     - 26.5 / 20.5
     - 28.6 / 22.5
   * - setup at SS, functional paths (ps)
     - +22.0
     - +37.3
   * - hold at FF (ps)
     - +8.1
     - +8.1
   * - gcell edges over the adjusted capacity after global routing (all with free tracks)
     - 13
     - 26
   * - cells, area with macros (um2)
     - 78,277, 14,730.7
     - 78,282, 14,745.4

Sign-off's timing and drop of this layout, before the whole run: ``signoff run
--only slack,electrical`` passed 36 of 36 items with +45.7 ps setup and +5.95 ps
hold, and ``--only power,ir`` gave 54.081 mW, VDD 1.08% and VSS 1.11%. The own
check at 1.2% passed, with its worst at the clock buffers of line buffer macros 3
(VDD 1.080%) and 2 (VSS 1.111%).
