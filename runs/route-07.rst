route-07: release 1.4's base layout with the output buffers held at their pins
=============================================================================

Run views-04 found that the tree stage's repair of route-06 had moved 24
output buffers 6 to 17 um away from their pins, which left the SS timing
models up to 3.04 ps optimistic on those outputs' clock-to-output arcs.
Placement now locks each output's buffer once it is legalized, and the final
stage sets them PLACED again before writing the database and the DEF. Nothing
else changed: the same netlist, floorplan, pins, grid, spares, tree settings
and repair margins (setup 37 ps, hold 8 ps) as route-06. Each build took about
4 minutes on 8 threads from placement to the merged GDS.

First build: every port buffer locked
-------------------------------------

The first build (commit 7865a6a) locked all 1,180 port buffers. Its outputs
stayed beside their pins, and its five timing models were rebuilt and passed
the Liberty check (run views-04 has the figures of this build). But a locked
cell is also left unsized by repair: the input buffers stayed the 478 SLVT
BUFx3 that ``buffer_ports`` had chosen, where route-06's hold repair had turned
458 of them into HB1xp67 delay cells. The inputs' paths thus got faster, the
models' input hold times came out 36.8 ps longer than release 1.3's on average
at SS (26.8 ps in route-06, most of it the later tree), and the layout had
1,971 SLVT cells against route-06's 963. Its recorded sign-off run was stopped
after its first seven checks had passed (lock, rebuilt, size, structure,
design, bench, placement), and only the output buffers are locked since commit
b5d87a9.

::

                          routed: outputs' buffer to pin    input port buffers
  route-06                 at most 16.99 um, 24 over 6 um    456 HB1xp67, 18 BUFx2 (LVT)
  first build              at most 5.73 um, 0 over 6 um      478 BUFx3 SLVT
  route-07                 at most 5.73 um, 0 over 6 um      456 HB1xp67 LVT, 1 HB1xp67 SLVT, 18 BUFx2, ...

(Manhattan distance from each output buffer's origin to its pin, from the
DEFs; route-06 after placement was at most 5.73 um as well.) ``scan_out[14]``,
``scan_out[5]`` and ``setup_data[20]`` have their buffers 2.31, 2.15 and
3.15 um from their pins. The 700 output buffers keep the size that placement
gave them: 676 SLVT BUFx3 and 24 LVT BUFx2, where route-06's repair had
downsized most to LVT BUFx2.

::

  output buffers locked beside their pins: 700
  output buffers unlocked: 700
  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
  routing faults left: 0

Figures
-------

.. list-table:: The flow's figures at the end of each build (router's parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - route-06
     - first build
     - route-07
   * - setup at SS (ps)
     - +37.9
     - +36.4
     - +42.1
   * - hold at FF (ps)
     - +8.1
     - +8.1
     - +8.0
   * - cells, area with macros (um2)
     - 80,759, 15,037.7
     - 81,101, 15,054.5
     - 80,874, 15,034.9
   * - SLVT cells in the layout
     - 963
     - 1,971
     - 1,861 (676 of them output buffers)
   * - registers' clock at SS after routing (ps)
     - 222.3 to 249.3
     - 223.2 to 250.2
     - 222.3 to 250.1
