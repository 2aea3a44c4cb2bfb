route-06: the base layout of release 1.4
========================================

This run takes release 1.3's netlist (67,368 cells, 15,560 registers) through
the main flow from the floorplan to the merged GDS, on the frozen outline and
with the frozen signal pins, with the power grid of release 1.1 and the spare
cells of the plan (section Spare cells). It ran on 8 threads, the flow's
default, and took under 5 minutes from the floorplan to the final DEF. Every
stage is deterministic at that thread count: the build in a separate folder and
the build of ``make`` in ``build/pnr`` gave byte-identical DEFs, and so did the
routed repair stage with changed margins.

::

  outline: cells 10048.4 um2, macros 2715.3 um2, frozen core 213.52 x 126.36 um (26979.9 um2), die 217.836 x 130.680 um, utilization 47.3%
  pins: 1188 placed from views/vaf.lef
  scan swap: 15560 flops replaced by scan flops
  spares: 28 clusters and the APB flop, 1177 spare cells besides the tie cells
  [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

Signal pins
-----------

The first two builds placed the pins from the netlist, as every build since
release 1.0.1 had done, within the same regions. With release 1.3's netlist
1,170 of the 1,188 pins came out elsewhere, and the abstract written from the
second build failed its comparison with the committed one. Releases 1.2 and
1.3 had kept release 1.1's pins under ``[frozen]``, so this had not shown
before. The floorplan now places each signal pin on the layer and at the shape
that the committed abstract gives it, and the floorplan check holds them there:
it found the 1,170 moved pins in the second build's placed DEF and fails on
``clk`` moved one M7 pitch.

Port buffers
------------

The third build (frozen pins) passed every check of the whole sign-off run but
one: in signoff-12 the electrical check found ``rst_n`` driving logic with no
buffer between. The tree stage's setup repair had moved two loads of the port
buffer, the reset synchronizer's first stage and one gate, onto the port's own
net. Placement now marks every buffered port net do-not-touch after
``buffer_ports``, and route-06 is that build. ``rst_n`` again drives its buffer
alone, and ``signoff run --only parasitics,slack,electrical`` passed on it
before the whole run.

Clock tree
----------

The first build kept release 1.1's tree settings (``-max_skew 50`` and a macro
lead of 70 ps). The tree builder spent skew on setup, and the registers came
out spread over 50.1 ps at SS after routing (205.1 to 255.2 ps), with the
macros' clock pins at 143.8 to 163.1 ps. The spread with the macro pins was
thus about 111 ps against the own bound of 72 ps. The latest registers were
primitive assembly entries behind their clock gates. A build without spare
cells from the same placement gave a spread of 39.9 ps at the tree stage
(206.5 to 246.5 ps), so the spares were not the cause.

The tree is now held to ``-max_skew 20`` and the macros lead by 30 ps. In the
second build the tree builder reported 14.4 ps against 27.0 ps before, and a
bound of 12 ps gave the same tree as 20. In route-06 it reported 18.1 ps. Release 1.1's macros had sat 11 to
40 ps ahead of its registers.

.. list-table:: Clock arrivals after routing, router's extraction (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - first build
     - second build (pins from the netlist)
     - route-06
   * - registers at SS
     - 205.1 to 255.2
     - 209.2 to 238.8
     - 222.3 to 249.3
   * - macro clock pins at SS
     - 143.8 to 163.1
     - 194.5 to 214.5
     - 204.9 to 238.3
   * - registers at FF
     - 118.5 to 147.0
     - 123.4 to 141.0
     - 135.0 to 155.2
   * - own skew with macro pins, SS / FF
     - not run
     - 59.7 / 34.1
     - 57.8 / 37.9
   * - counters against the registers within 25 um, SS / FF
     - not run
     - +1.4 / +2.2
     - -1.8 / +1.6

The own figures are ``make check-clock-skew`` with the router's parasitics.
The counters' clock gate is a plain cell of the netlist here, and the tree
builder placed it and balanced its 113 registers with the rest.

Scan chains and spare cells
---------------------------

The 15 chains on ``clk`` hold 1,031 or 1,032 flops each and the chain on
``pclk`` holds 90, so the ``clk`` chains differ by 0.10%. The 57 spare flops
are on tree nets and on no chain. ``make check-spares`` reads the placed, the
tree stage's and the routed DEF:

::

  spares: route: 169 tie nets with 3 to 16 loads; 57 spare flops, 0 on the bare clock port net, 57 on tree nets, 0 on a scan chain
  spares: route: 28 of 28 clusters complete; 74615 logic cells, the farthest 22.85 um from a complete cluster: u_fetch_gen.stage3_line_b\[115\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) at (67.74, 101.66), nearest c22
  CHECK PASS spares: every planned spare at every stage, 3 stages, largest distance 22.85 um on route against 25.0 um

The check failed as it must on the second build's routed DEF with channel
cluster c25 removed (48 cells missing, and a cell 31.40 um from the nearest
complete cluster), and on its placed DEF with a tie net given 17 loads.

Extraction against sign-off
---------------------------

``make correlation`` timed the twenty worst setup paths at SS and hold paths at
FF of the routed layout with the router's parasitics and with sign-off's
(``signoff run --only parasitics``). On route-06 sign-off read setup 3.3 to
14.6 ps better and hold 0.2 ps better to 1.9 ps worse, the worst at index input
ports. On the third build it had read 3.8 to 15.0 ps and up to 1.9 ps (at the
line buffer macros' write data), on the second 4.4 to 12.9 ps and up to 1.1 ps,
and on release 1.2's layout 10.8 to 20.2 ps and up to 1.1 ps. The routed repair
therefore holds setup to 37 ps (40 less 3.3, rounded up) and hold to 8 ps
(5 plus 1.9, with about 1 ps to spare, since sign-off's worst can lie outside
the twenty: on the third build it read +6.0 ps where the twenty gave +6.3).
Sign-off's slack on route-06 was +43.8 ps setup and +6.4 ps hold.

::

  correlation setup SS router    38.3 sign-off    43.7 difference   +5.4 ps u_convert.g_lane[2].g_component[3].u_component.norm_period[0]$_DFF_P_/QN -> u_convert.launch_data[382]$_DFF_P_/D
  correlation setup SS router    39.9 sign-off    43.9 difference   +3.9 ps u_convert.g_lane[1].g_component[3].u_component.norm_period[1]$_DFF_P_/QN -> u_convert.launch_data[254]$_DFF_P_/D
  correlation hold FF router     7.5 sign-off     5.6 difference   -1.9 ps idx_index[108] -> u_index_test.u_input_slice.spare_data[108]$_DFFE_PP_/D
  correlation hold FF router     7.8 sign-off     6.6 difference   -1.1 ps idx_index[29] -> u_index_test.u_input_slice.spare_data[29]$_DFFE_PP_/D

The flow's own summary, timed with both corners loaded, gives +8.1 ps as its
worst hold at FF, while the one-corner comparison reads +7.5 ps on
``idx_index[108]`` with the router's parasitics. The routed repair works from
the former, so it left that path at its margin.

Figures
-------

.. list-table:: The flow's figures at the end of the run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release 1.1 (route-05)
     - route-06
   * - setup at SS, functional paths (ps)
     - +37.3
     - +37.9
   * - hold at FF (ps)
     - +8.1
     - +8.1
   * - gcell edges over the adjusted capacity after global routing (all with free tracks)
     - 26
     - 22
   * - cells, area with macros (um2)
     - 78,282, 14,745.4
     - 80,759 (1,346 of them spares), 15,037.7
   * - utilization, floorplan / placement / routed (flow's report)
     - 47.0% / 54% / 55%
     - 47.3% / 54% / 56%
