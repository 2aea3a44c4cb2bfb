route-08: release 1.5's layout, the main flow on the mended RTL
===============================================================

Release 1.5 mends four RTL defects of release 1.4 (run record bench-01) and the
placement stage's stop on unconstrained endpoints, so the block went through
the main flow again, from synthesis to the merged GDS, with no ECO stage.
Nothing else changed: the frozen outline, pins and grid, the spare cells, the
tree settings and the repair margins (setup 37 ps, hold 8 ps) are route-07's.
A build took about 2 minutes on 8 threads (synthesis on 4).

Placement check
---------------

Placement now reads ``check_setup -verbose -unconstrained_endpoints -no_clock
-loops``, which lists every unconstrained pin under its count line, and stops
unless nothing is left once the spare flops' pins and a count equal to them are
taken out. Without ``-verbose`` the report held only the count line, which the
old pattern cleared whatever the count. On the real constraints the verbose
report is empty, so the spare flops' tied pins are no endpoints and the stage
passes::

  unconstrained spare flop pins left out of the check: 0

The faulty-input case ``place_unconstrained_port`` (``make check-bad-inputs``)
runs the stage on the constraints without the output budget of ``idx_ready``.
Release 1.4's script placed that design and exited 0. The mended one stops::

  Warning: There is 1 unconstrained endpoint.
    idx_ready
  Error: place.tcl, 86 placement leaves untimed endpoints, unclocked registers or loops

Builds
------

The first build (commit 1778b7c) carried only the fetch generator's and the
reorder buffer's mends. Its final setup slack at SS was +31.8 ps on the index
test's input register (``u_input_slice.out_data`` to ``spare_data``), the same
path family as route-07's, and hold at FF +6.0 ps. It was not kept. The second
build, route-08 (commit ce15aa5, the RTL of release 1.5), also carries the
primitive assembly and index test mends. Its worst SS path moved to the
converter (``u_extract.head[1]`` to ``u_convert...word[14]``) at +37.6 ps, and
the index test's input register is no longer among the worst. The new token
logic and the admission's token beats did not reach the worst paths at
placement or after routing.

.. list-table:: The flow's figures at the end of each build (router's parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - route-07
     - first build
     - route-08
   * - synthesis: cells, logic cells
     - 67,368, 67,208
     - 67,290, 67,147
     - 68,143, 67,721
   * - synthesis: slack before buffering, ideal clocks (ps)
     - -102.6
     - -61.4
     - -45.4
   * - setup at SS (ps)
     - +42.1
     - +31.8
     - +37.6
   * - hold at FF (ps)
     - +8.0
     - +6.0
     - +7.9
   * - cells, area with macros (um2)
     - 80,874, 15,034.9
     - 80,859, 15,094.5
     - 81,263, 15,059.3
   * - SLVT cells in the layout
     - 1,861
     - 1,777
     - 1,953
   * - registers' clock at SS after routing (ps)
     - 222.3 to 250.1
     - 239.8 to 263.0
     - 234.1 to 263.1
   * - gcell edges over capacity after global routing
     - 13
     - not kept
     - 33, 5 after the repair's incremental routing
   * - routing faults left
     - 0
     - 0
     - 0
   * - outputs' buffer to pin, farthest
     - 5.73 um
     -
     - 5.24 um (``axi_araddr[23]``)

Sign-off's extraction and timer on route-08, before the recorded run (``signoff
run --only parasitics,corners,slack,electrical``), read setup +45.1 ps at SS
and hold +6.1 ps at FF, above the goals of +40 and +5 ps, with 7.5 ps more
setup and 1.8 ps less hold than the router's figures. The output buffers stayed
at their pins (``make check-port-buffers``).

Not done
--------

- The extraction comparison of the repair margins (``make correlation``) was
  not repeated on this layout; the margins are route-06's.
- The 33 edges over capacity after global routing were not examined on the
  congestion map. Each has free tracks, and detailed routing left no fault.
