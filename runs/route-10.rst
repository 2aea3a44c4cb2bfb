route-10: release 1.6's layout, with the window's read kept inside the slots
===========================================================================

route-09's RTL passed its recorded run (signoff-22), but the equivalence proof
of continuous integration, which proves the placed netlist equal to the RTL,
was still searching after 13 minutes on a clean clone of the release commit
(0913d92), where release 1.5's whole run had taken 8. The reference synthesis
had warned that the read of ``free_slot`` at line 471 of the index test can
pass the end of the vector, where simulation gives X and a netlist any value
(excerpt in ``tools/logs/window_read_equivalence.txt``).

The window's candidate read ``free_slot[oldest_slot[j]]`` with a 6-bit slot
number. Only entries below the window's count are used and they always hold
live slots, but an entry above the count holds any number, and the reference
leaves the read free there. The release run that had started on 0913d92 and
the integration run were stopped. Each entry now compares its slot number
with every slot (commit cf9acde), so a number past the last slot reads 0. A
placed netlist of this RTL was proved equivalent in a run of 1 min 31 s with
synthesis and placement, and a copy that pads the vector to 64 entries
instead was proved as fast; the compare form was kept. The twelve testbench
runs print the same lines as on route-09's RTL, and all eleven bench cases
fail as they must.

The main flow then built route-10 from synthesis to GDS, with everything else
as in route-09. Synthesis maps the compare form more slowly before buffering
(-273.9 ps at ideal clocks, from the input slice through the window's
candidates to its next entries), but repair closed it: the worst SS path after
routing is that same family at +40.9 ps.

.. list-table:: The flow's figures (router's parasitics unless named)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-09
     - route-10
   * - synthesis: cells, logic cells, area (um2)
     - 67,960, 67,794, 12,769.8
     - 68,510, 68,201, 12,812.6
   * - synthesis: slack before buffering, ideal clocks (ps)
     - -64.0
     - -273.9
   * - utilization at the floorplan / after routing (own)
     - 47.54% / 55.47%
     - 47.69% / 55.61%
   * - setup at SS (ps)
     - +37.4, fetch generator
     - +40.9, index test window count
   * - hold at FF (ps)
     - +8.0
     - +8.1
   * - own skew with macro pins, SS / FF (ps)
     - 64.8 / 44.4
     - 54.1 / 38.0
   * - counters' clock against the registers near them, SS / FF (ps)
     - -1.3 / +1.6
     - -2.8 / -3.1
   * - cells, area with macros (um2)
     - 81,016, 15,085.4
     - 81,949, 15,123.2
   * - SLVT cells in the layout
     - 2,306
     - 3,760
   * - registers' clock at SS after routing (ps)
     - 234.6 to 260.6
     - 205.5 to 239.5
   * - macro clock pins at SS after routing (ps)
     - 209.3 to 238.4
     - 199.5 to 215.9
   * - gcell edges over capacity after global routing
     - 45
     - 43
   * - routing faults left
     - 0
     - 0
   * - spare distance, farthest
     - 22.70 um
     - 22.92 um
   * - outputs' buffer to pin, farthest
     - 5.78 um
     - 5.21 um

Every own check passed on route-10 (``make checks checks-final``); the scan
chains are route-09's (9 of 1,035 flops and 6 of 1,034 on ``clk``, 90 on
``pclk``).

Not done
--------

- The extraction comparison of the repair margins was not repeated; the
  margins are route-06's.
- The 43 edges over capacity after global routing were not examined on the
  congestion map. Detailed routing left no fault.
- The padded form was not laid out, and the compare form's slower synthesis
  was left to repair.
