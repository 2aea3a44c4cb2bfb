route-09: release 1.6's layout, the main flow on the mended index test
=====================================================================

Release 1.6 changes only the index test's release logic (run record bench-02),
so the block went through the main flow again, from synthesis to the merged
GDS, with no ECO stage, on the frozen outline, pins and grid, with the same
spare cells, repair margins (setup 37 ps, hold 8 ps) and macro lead (25 ps)
as route-08. A build took about 3 to 4 minutes on 8 threads.

Builds
------

Three RTL versions were laid out; only the third was kept.

The first (commit af564d7) chose the release from a pair order, one flop for
each pair of slots, written when either slot was allocated. Its enables came
from the beat's acceptance and so from the tag compare, and synthesis
estimated -157.6 ps at ideal clocks, on the order flops and on the input slice
(route-08's RTL: -45.4 ps). Repair closed it: sign-off's extraction and timer
(``signoff run --only parasitics,corners,slack,electrical``) read setup
+43.1 ps and hold +6.6 ps. It was stopped before its models were built.

The second (commit 187774e) wrote each slot's pairs while it waited at the
head of the FIFO, which took the acceptance out of them (synthesis -29.9 ps).
Sign-off's partial run read setup +45.9 ps and hold +5.95 ps, and the bench,
coverage and mutants passed. But the own utilization check failed on its
floorplan, where the 276 order flops and their enables had added about
130 um2::

  floorplan: 68829 cells 10247.3 um2, 10 macros 2715.3 um2, taps and other physical cells 120.5 um2, core 26979.9 um2
  CHECK utilization_floorplan_pct 48.05 47.0+-1.0 FAIL

The third (commit 093be37, route-09) keeps only the eight oldest live slots
in a window of registers and gives the same release in every testbench run.
Its netlist is smaller than release 1.5's, and the floorplan reads 47.54%::

  floorplan: 67960 cells 10109.6 um2, 10 macros 2715.3 um2, taps and other physical cells 120.5 um2, core 26979.9 um2
  CHECK utilization_floorplan_pct 47.54 47.0+-1.0 PASS

Its worst path at synthesis is the ``idx_valid`` input to the input slice's
enables before buffering (-64.0 ps), the same family as route-08's, and the
window's paths did not reach the worst paths after placement or routing. The
worst SS path after routing is in the fetch generator's line address sum at
+37.4 ps, and the worst FF hold path a converter register's scan input at
+8.0 ps. Sign-off's partial run on route-09 read setup +44.4 ps at SS and hold
+5.9 ps at FF, and its own skew with macro pins passed closer to its FF bound
than route-08's::

  late arrivals 128.8 to 168.2 ps, early arrivals 123.9 to 158.6 ps
  earliest u_line_buffer.g_macro[7].u_ram.u_macro/wclk, latest u_line_buffer.address_value[2]$_DFFE_PP_/CLK
  CHECK clock_skew_SS_ps 64.8 72 PASS
  CHECK clock_skew_FF_ps 44.4 45 PASS

.. list-table:: The flow's figures at the end of each build (router's parasitics unless named)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - route-08
     - pair order at allocation
     - pair order at the head
     - route-09
   * - synthesis: cells, logic cells
     - 68,143, 67,721
     - 68,956, 68,799
     - 68,829, 68,524
     - 67,960, 67,794
   * - synthesis: slack before buffering, ideal clocks (ps)
     - -45.4
     - -157.6
     - -29.9
     - -64.0
   * - utilization at the floorplan (own check, 47.0 +- 1.0)
     - 47.56%
     - not run
     - 48.05% (fails)
     - 47.54%
   * - setup at SS (ps)
     - +41.3
     - +37.8
     - +38.1
     - +37.4
   * - hold at FF (ps)
     - +8.1
     - +8.0
     - +7.9
     - +8.0
   * - sign-off's setup / hold (ps)
     - +46.2 / +5.3 (signoff-20)
     - +43.1 / +6.6
     - +45.9 / +5.95
     - +44.4 / +5.9
   * - own skew with macro pins, SS / FF (ps)
     - 60.3 / 39.7
     - not run
     - not run
     - 64.8 / 44.4
   * - cells, area with macros (um2)
     - 81,246, 15,117.7
     - 82,068, 15,224.3
     - 82,119, 15,228.0
     - 81,016, 15,085.4
   * - SLVT cells in the layout
     - 1,792
     - 1,941
     - 2,750
     - 2,306
   * - registers' clock at SS after routing (ps)
     - 236.7 to 262.8
     - 242.9 to 270.9
     - 238.4 to 259.5
     - 234.6 to 260.6
   * - macro clock pins at SS after routing (ps)
     - 215.4 to 238.8
     - 217.9 to 256.6
     - 203.1 to 247.0
     - 209.3 to 238.4
   * - gcell edges over capacity after global routing
     - 26
     - 24
     - not read
     - 45
   * - routing faults left
     - 0
     - 0
     - 0
     - 0
   * - outputs' buffer to pin, farthest
     - 5.24 um
     - not run
     - not run
     - 5.78 um

Not done
--------

- The extraction comparison of the repair margins was not repeated; the
  margins are route-06's.
- The 45 edges over capacity after global routing were not examined on the
  congestion map. Detailed routing left no fault.
- The own skew at FF is 0.6 ps inside its bound. No other macro lead was
  tried on this layout.
