route-08: release 1.5's layout, the main flow on the mended RTL
===============================================================

Release 1.5 mends four RTL defects of release 1.4 (run record bench-01) and the
placement stage's stop on unconstrained endpoints, so the block went through
the main flow again, from synthesis to the merged GDS, with no ECO stage. The
frozen outline, pins and grid, the spare cells and the repair margins (setup
37 ps, hold 8 ps) are route-07's. The tree stage clocks the macros 25 ps ahead
of the registers at SS, where route-07 took 30 (section Builds).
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
build (commit ce15aa5, the RTL of release 1.5) also carries the primitive
assembly and index test mends. Its worst SS path moved to the converter at
+37.6 ps, and sign-off's extraction and timer (``signoff run --only
parasitics,corners,slack,electrical``) read setup +45.1 ps at SS and hold
+6.1 ps at FF. Its timing models passed their check, and its recorded run
(signoff-17) was started. But the own skew check with the macro clock pins read
45.5 ps at FF against its bound of 45 (63.6 ps at SS against 72)::

  late arrivals 127.4 to 168.4 ps, early arrivals 122.9 to 161.0 ps
  earliest u_line_buffer.g_macro[0].u_ram.u_macro/wclk, latest u_extract.g_line[0].word[4]$_DFF_P_/CLK
  CHECK clock_skew_FF_ps 45.5 45 FAIL

The earliest sink was a line buffer macro's clock pin, which the tree stage
clocks ahead of the registers by ``macro_lead`` (30 ps at SS) so that the
macros' inputs have hold margin, and the registers alone spread over 41 ps at
FF. route-08 lowers the lead to 25 ps and changes nothing else, so the macros
are clocked about 3 ps later at FF. The recorded run signoff-17 was stopped
after its first thirteen checks had passed.

::

  late arrivals 134.3 to 169.2 ps, early arrivals 129.5 to 158.9 ps
  earliest u_line_buffer.g_macro[4].u_ram.u_macro/wclk, latest u_line_buffer.beat_data[239]$_DFF_P_/CLK
  CHECK clock_skew_SS_ps 60.3 72 PASS
  CHECK clock_skew_FF_ps 39.7 45 PASS

The new primitive assembly and index test logic did not reach the worst paths
at placement or after routing. The worst hold path at FF is again a line
buffer macro's write data, at +8.1 ps.

.. list-table:: The flow's figures at the end of each build (router's parasitics)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - route-07
     - first build
     - second build
     - route-08
   * - synthesis: cells, logic cells
     - 67,368, 67,208
     - 67,290, 67,147
     - 68,143, 67,721
     - 68,143, 67,721
   * - synthesis: slack before buffering, ideal clocks (ps)
     - -102.6
     - -61.4
     - -45.4
     - -45.4
   * - setup at SS (ps)
     - +42.1
     - +31.8
     - +37.6
     - +41.3
   * - hold at FF (ps)
     - +8.0
     - +6.0
     - +7.9
     - +8.1
   * - own skew with macro pins, SS / FF (ps)
     - 58.2 / 35.8
     - not run
     - 63.6 / 45.5
     - 60.3 / 39.7
   * - cells, area with macros (um2)
     - 80,874, 15,034.9
     - 80,859, 15,094.5
     - 81,263, 15,059.3
     - 81,246, 15,117.7
   * - SLVT cells in the layout
     - 1,861
     - 1,777
     - 1,953
     - 1,792
   * - registers' clock at SS after routing (ps)
     - 222.3 to 250.1
     - 239.8 to 263.0
     - 234.1 to 263.1
     - 236.7 to 262.8
   * - macro clock pins at SS after routing (ps)
     -
     -
     - 213.5 to 236.0
     - 215.4 to 238.8
   * - gcell edges over capacity after global routing
     - 13
     - not kept
     - 33
     - 26
   * - routing faults left
     - 0
     - 0
     - 0
     - 0
   * - outputs' buffer to pin, farthest
     - 5.73 um
     -
     - 5.24 um
     - 5.24 um (``axi_araddr[23]``)

Not done
--------

- The extraction comparison of the repair margins (``make correlation``) was
  not repeated on this layout; the margins are route-06's.
- The 26 edges over capacity after global routing were not examined on the
  congestion map. Each has free tracks, and detailed routing left no fault.
- Only one other lead was tried (25 ps); its hold margin at the macros' inputs
  rests on the routed repair, which held hold at FF to +8.1 ps.
