route-07: release 1.4's base layout with the port buffers held at their pins
===========================================================================

Run views-04 found that the tree stage's repair of route-06 had moved 24
output buffers 6 to 17 um away from their pins, which left the SS timing
models up to 3.04 ps optimistic on those outputs' clock-to-output arcs.
Placement now locks every port's buffer (1,180 of them) once it is legalized,
and the final stage sets them PLACED again before writing the database and the
DEF. Nothing else changed: the same netlist, floorplan, pins, grid, spares,
tree settings and repair margins (setup 37 ps, hold 8 ps) as route-06. The run
took 4 min 27 s on 8 threads from placement to the merged GDS.

::

  port buffers locked beside their pins: 1180
  port buffers unlocked: 1180
  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
  routing faults left: 0

Port buffers
------------

Manhattan distance from each output's buffer to its pin, from the DEFs:

::

  route-06, placed   at most 5.73 um, 0 over 6 um
  route-06, routed   at most 16.99 um, 24 over 6 um (scan_out[5] 16.99, scan_out[14] 16.41, setup_data[20] 10.93)
  route-07, placed   at most 5.73 um, 0 over 6 um
  route-07, routed   at most 5.73 um, 0 over 6 um (scan_out[5] 2.15, scan_out[14] 2.31, setup_data[20] 3.15)

The locked buffers were not resized either: every output buffer is still the
BUFx3 that ``buffer_ports`` chose, where route-06's repair had turned some into
BUFx2 or hold cells.

Figures
-------

.. list-table:: The flow's and the own checks' figures (router's parasitics)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - route-06
     - route-07
   * - setup at SS (ps)
     - +37.9
     - +36.4
   * - hold at FF (ps)
     - +8.1
     - +8.1
   * - gcell edges over the adjusted capacity after global routing (all with free tracks)
     - 22
     - 13
   * - cells, area with macros (um2)
     - 80,759, 15,037.7
     - 81,101, 15,054.5
   * - registers' clock at SS after routing (ps)
     - 222.3 to 249.3
     - 223.2 to 250.2
   * - own skew with macro pins, SS / FF (ps)
     - 57.8 / 37.9
     - 61.8 / 40.4
   * - counters against the registers near them, SS / FF (ps)
     - -1.8 / +1.6
     - -1.8 / +1.9
   * - scan chains on clk
     - 1,031 to 1,032 flops
     - 1,031 to 1,032 flops
   * - spare check, largest distance
     - 22.85 um
     - 22.78 um
   * - utilization, floorplan / routed (own)
     - 47.31% / 55.29%
     - 47.31% / 55.35%

``make checks checks-final`` passed on route-07 (scan, four-state control,
statistics timing, SLVT, utilization, clock skew, pin map, spares). Sign-off's
extraction (``signoff run --only parasitics``, PASS 3 of 3, 591 s) read setup
+45.1 ps at func SS and hold +6.2 ps at FF, both at the macros' write data.
