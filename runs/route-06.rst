route-06: the base layout of release 1.4
========================================

This run takes release 1.3's netlist (67,368 cells, 15,560 registers) through
the main flow from the floorplan to the merged GDS, on the frozen outline, with
the power grid of release 1.1 and the spare cells of the plan (section Spare
cells). It ran on 8 threads and took 4 min 25 s from the floorplan to the
final DEF. Every stage is deterministic at that thread count: a second build
in another folder and a build of the routed repair stage with new margins
gave byte-identical databases.

::

  outline: cells 10048.4 um2, macros 2715.3 um2, frozen core 213.52 x 126.36 um (26979.9 um2), die 217.836 x 130.680 um, utilization 47.3%
  scan swap: 15560 flops replaced by scan flops
  spares: 28 clusters and the APB flop, 1177 spare cells besides the tie cells
  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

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

The tree is now held to ``-max_skew 20`` and the macros lead by 30 ps. The
tree builder reported 14.4 ps against 27.0 ps before. Release 1.1's macros
had sat 11 to 40 ps ahead of its registers. A bound of 12 ps gave the same
tree as 20.

.. list-table:: Clock arrivals after routing, router's extraction (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - first build
     - route-06
     - release 1.1 (route-05)
   * - registers at SS
     - 205.1 to 255.2
     - 209.2 to 238.8
     - 208.9 to 231.5 (tree stage)
   * - macro clock pins at SS
     - 143.8 to 163.1
     - 194.5 to 214.5
     - 176.3 to 204.9 (tree stage)
   * - registers at FF
     - 118.5 to 147.0
     - 123.4 to 141.0
     - 120.4 to 142.5 (tree stage)
   * - own skew with macro pins, SS / FF
     - not run
     - 59.7 / 34.1
     - 
   * - counters against the registers within 25 um, SS / FF
     - not run
     - +1.4 / +2.2
     - 

The own figures are ``make check-clock-skew`` with the router's parasitics.
The counters' clock gate is a plain cell of the netlist here, and the tree
builder placed it and balanced its 113 registers with the rest.

Scan chains and spare cells
---------------------------

The 15 chains on ``clk`` hold 1,031 or 1,032 flops each and the chain on
``pclk`` holds 90, so the ``clk`` chains differ by 0.1%. The 57 spare flops
are on tree nets and on no chain. ``make check-spares`` reads the placed, the
tree stage's and the routed DEF:

::

  spares: route: 169 tie nets with 3 to 16 loads; 57 spare flops, 0 on the bare clock port net, 57 on tree nets, 0 on a scan chain
  spares: route: 28 of 28 clusters complete; 74706 logic cells, the farthest 22.99 um from a complete cluster: _072510_ (INVx1_ASAP7_75t_L) at (68.45, 102.47), nearest c22
  CHECK PASS spares: every planned spare at every stage, 3 stages, largest distance 22.99 um on route against 25.0 um

The check failed as it must on the routed DEF with channel cluster c25 removed
(48 cells missing, and a cell 31.40 um from the nearest complete cluster), and
on the placed DEF with a tie net given 17 loads.

Extraction against sign-off
---------------------------

``make correlation`` timed the twenty worst setup paths at SS and hold paths at
FF of the routed layout with the router's parasitics and with sign-off's
(``signoff run --only parasitics``). Sign-off read setup 4.4 to 12.9 ps better
(most paths 5 to 8 ps) and hold 0.1 to 1.1 ps worse, against 10.8 to 20.2 ps
and up to 1.1 ps on release 1.2's layout. The routed repair therefore holds
setup to 36 ps and hold to 8 ps. The layout did not change: setup was already
above 36 ps, and the hold repair gave the same database.

::

  correlation setup SS router    48.9 sign-off    56.8 difference   +7.9 ps u_fetch_gen.stage2_sum[49]$_DFF_P_/QN -> u_fetch_gen.stage3_line_a[67]$_DFF_P_/D
  correlation setup SS router    49.7 sign-off    54.4 difference   +4.7 ps u_fetch_gen.stage2_sum[130]$_DFF_P_/QN -> u_fetch_gen.stage3_line_a[135]$_DFF_P_/D
  correlation hold FF router     8.0 sign-off     8.4 difference   +0.3 ps u_prim_assembly.g_entry[28].stored[7]$_DFF_P_/QN -> u_prim_assembly.g_entry[28].stored[1]$_DFF_P_/SI
  correlation hold FF router     8.1 sign-off     7.0 difference   -1.1 ps u_prim_assembly.g_entry[1].stored[26]$_DFF_P_/QN -> u_line_buffer.line_epoch[348]$_DFFE_PP_/SI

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
     - +48.9
   * - hold at FF (ps)
     - +8.1
     - +8.0
   * - gcell edges over the adjusted capacity after global routing (all with free tracks)
     - 26
     - 10
   * - cells, area with macros (um2)
     - 78,282, 14,745.4
     - 80,850, 15,055.4
   * - utilization, floorplan / placement / routed
     - 47.0% / 54% / 55%
     - 47.3% / 54% / 56%
