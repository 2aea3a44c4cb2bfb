======================
vaf integration notes
======================

``vaf`` is the vertex attribute fetch and post-transform cache of one geometry
engine. The GPU places eight copies of it as a hard macro, one in each engine.
The block is a flat ASAP7 layout of 217.836 x 130.680 um with its signal pins on
the die edge, signal wiring on M1 to M7 and its own power grid on M8 and M9,
which the GPU feeds from bumps directly above it. It runs on two asynchronous
clocks, ``clk`` at 943 ps (1.06 GHz) for the core and ``pclk`` at 10 ns for the
APB4 configuration port. What is seen at the ports and registers is specified
in the vaf interface specification. This document gives what the GPU level
needs to place, connect, time, test and power the copies.

Figures from layout and sign-off name the sign-off run that made them (run
record signoff-23, release 1.6; release 1.5's came from signoff-20, release 1.4's from signoff-15, release
1.3's from signoff-10, release
1.2's from signoff-08 and release 1.1's from signoff-06). Figures marked (estimate) rest on the
register file macros, whose timing view is typical-only and whose power is an
assumed 3 mW each.

Hand-off views
==============

``make views`` builds every view from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Use at the GPU level
   * - LEF abstract
     - outline, signal pins, the obstruction of M1 to M7, the VDD and VSS
       pins of the M8 and M9 grid, the monitor keep-out and its sense-line
       opening
   * - Liberty, one per corner (SS, TT, FF)
     - timing model of the functional mode for placement and timing of the
       GPU with the block as a cell
   * - Liberty, shift mode (SS, FF)
     - timing model of scan shift, for setup at SS and hold at FF of scan
       chains joined between copies
   * - Routed netlist
     - flat timing and gate-level simulation
   * - SPEF, one per corner
     - parasitics of the routed netlist for flat timing
   * - SDC, one per mode (``func``, ``shift``)
     - the constraints that the block was signed off with
   * - GDS
     - merged layout for the GPU's GDS merge, DRC and LVS. The register file
       macros are empty cells in it, because the kit has no layout for them.

The Liberty models hold no driver on the inputs, because the GPU brings its
own. Their setup and hold arcs carry the block's on-chip variation derates on
its own paths (5% on cells and wires, 10% on the register file macros), and
their clock-to-output and clock tree arcs carry none, so the GPU level applies
its own derates to those, as to any cell. The ``shift`` mode can also be timed
flat from the routed netlist, its SPEF and the ``shift`` SDC. Each model was
checked port by port against the open timer that reproduces sign-off's port
slacks on the routed layout, with the derates on the inputs' checks and none
on the outputs (``make check-views``; figures from release 1.6's layout,
route-10): no late arc lies more than 1.40 ps below flat timing, every early
arc is 0.05 to 1.27 ps earlier than flat timing, and setup and hold checks lie
within 0.34 ps optimistic and 11.63 ps pessimistic of it. The
models take the slews that sign-off's timer gives gates with an input that the
mode holds constant (in the ``shift`` mode, the last gate before
``apb_ready``), so they agree with flat timing there. Each output's buffer
stands within 5.21 um of its pin, since the models leave that wire out of the
clock-to-output arc.

Changes in release 1.6
======================

Release 1.6 mends one defect of release 1.5's index test and was laid out
again by the main flow, from synthesis to GDS, on the frozen outline, signal
pins and power grid, with the same spare cell mix and grid. The ports,
registers and slot protocol are release 1.5's.

For the driver team
-------------------

- All-miss draws now run at one vertex a cycle whatever draws came before. In
  releases 1.0 to 1.5, after fan draws at ``SLOTS`` 24 and ``RELEASE_AHEAD``
  20, later fans fell to 0.71 to 0.85 vertex a cycle, and lists and strips
  after them stayed slow until a core reset.
- Slots are now released in the order in which misses took them, passing over
  slots that primitive assembly still holds. Which indices hit after a
  release, and the slot numbers, were never predictable from the ports and
  still are not.

For integration
---------------

- The abstract is unchanged (the LEF equals the committed one byte for byte),
  so the GPU's floorplan, grid and bumps need no change. Every cell was placed
  anew, so test patterns must be generated again from the new routed netlist,
  and the copies must be timed with the new models. The block's clock tree
  reaches its registers about 24 ps earlier than in release 1.5 at SS, so
  outputs come on average 25 ps earlier there; the largest change is at
  ``setup_data[18]``, 152.4 ps earlier at SS. The largest rise of a setup
  requirement is at ``idx_index[78]``, by 103.9 ps to 47.9 ps at SS. Every
  port meets its budget in sign-off (signoff-23).

.. list-table:: Largest changes of the timing models from release 1.5 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Output later (late arc)
     - Output later (early arc)
     - Hold, largest change
     - Setup, largest change
   * - ``func`` SS
     - -152.4 ``setup_data[18]``, mean -24.5
     - -147.2 ``setup_data[18]``, mean -24.8
     - -59.0 ``idx_index[93]``, mean -11.4
     - +103.9 ``idx_index[78]``, mean +0.3
   * - ``func`` TT
     - -110.2 ``setup_data[18]``, mean -20.1
     - -106.6 ``setup_data[18]``, mean -20.5
     - -42.5 ``ret_valid``, mean -10.2
     - +70.2 ``idx_index[78]``, mean +2.3
   * - ``func`` FF
     - -85.2 ``setup_data[18]``, mean -16.3
     - -82.0 ``setup_data[18]``, mean -16.8
     - -34.9 ``ret_valid``, mean -9.5
     - +49.2 ``idx_index[78]``, mean +2.9
   * - ``shift`` SS
     - -152.4 ``setup_data[18]``, mean -24.8
     - -147.2 ``setup_data[18]``, mean -24.8
     - -59.0 ``idx_index[93]``, mean -11.4
     - +103.9 ``idx_index[78]``, mean +0.3
   * - ``shift`` FF
     - -85.2 ``setup_data[18]``, mean -16.5
     - -82.0 ``setup_data[18]``, mean -16.9
     - -34.9 ``ret_valid``, mean -9.5
     - +49.2 ``idx_index[78]``, mean +2.9

``scripts/compare_models.py`` gives these from the committed models of both
releases (release 1.5's from commit 79e860d), at zero slew and 10 fF. Every arc
of release 1.5's models is still there.

Changes in release 1.5
======================

Release 1.5 mends four defects of release 1.4's RTL and was laid out again by
the main flow, from synthesis to GDS, on the frozen outline, signal pins and
power grid, with the same spare cell mix and grid. The ports and registers are
release 1.4's. What is seen at the ports changes as below; the interface
specification states each rule.

For the driver team
-------------------

- A write of ``ATTR_COUNT`` while ``STATUS.busy`` reads 1 no longer splits a
  vertex in flight between the old and the new count: each vertex is launched
  whole with one of them. Releases 1.0 to 1.4 could launch a vertex with the
  groups of the old count and the zeros of the new one. Drivers that write
  ``ATTR_COUNT`` only while ``STATUS.busy`` reads 0, as the specification asks,
  were never affected.
- A write of ``DESC_FORMAT`` while vertices are in flight leaves only that
  attribute's data undefined, as specified. Releases 1.0 to 1.4 could read a
  line that the vertex did not hold after a change from a reserved type, which
  stops a simulation of the RTL on the block's own assertion. With the
  assertions left out, the same traffic showed no fault at the ports.
- All-miss strips and fans now run at one vertex a cycle, like lists. In
  releases 1.0 to 1.4 they ran at 0.8.
- All-hit triangles now leave within nine cycles of their beat also while
  ``RELEASE_AHEAD`` is raised. In releases 1.0 to 1.4 they could take 10 to 20
  cycles, and more at ``SLOTS`` 48.

For integration
---------------

- Release tokens now wait in the block for a triangle to ride on, for up to
  about seven cycles, where releases 1.0 to 1.4 sent a token alone after one
  cycle. In strips and fans the setup port carries one beat per triangle. A
  token, and so its credit, can therefore come back some cycles later than
  before. The slot protocol is unchanged.
- An index beat with no miss no longer waits for released slots, so a hit
  index can find its slot released between beats and miss. Slot numbers and
  hits after a release were never predictable from the ports.
- The abstract is unchanged (the LEF equals the committed one byte for byte),
  so the GPU's floorplan, grid and bumps need no change. Every cell was placed
  anew, so test patterns must be generated again from the new routed netlist,
  and the copies must be timed with the new models. The largest change is at
  ``setup_data[18]``, whose output comes 139.1 ps later at SS (515.4 ps) and
  still meets its budget with +234.4 ps in sign-off. Every port meets its
  budget in sign-off (signoff-20).

.. list-table:: Largest changes of the timing models from release 1.4 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Output later (late arc)
     - Output later (early arc)
     - Hold, largest change
     - Setup, largest change
   * - ``func`` SS
     - +139.1 ``setup_data[18]``, mean +13.3
     - +131.6 ``setup_data[18]``, mean +14.6
     - +53.3 ``idx_index[120]``, mean +1.4
     - -72.6 ``launch_ready``, mean +3.1
   * - ``func`` TT
     - +96.6 ``setup_data[18]``, mean +11.9
     - +92.2 ``setup_data[18]``, mean +12.6
     - -37.3 ``apb_wdata[21]``, mean +1.6
     - -46.9 ``launch_ready``, mean +1.4
   * - ``func`` FF
     - +72.9 ``setup_data[18]``, mean +10.3
     - +69.5 ``setup_data[18]``, mean +10.7
     - -29.4 ``apb_wdata[21]``, mean +1.8
     - -39.2 ``launch_ready``, mean +0.6
   * - ``shift`` SS
     - +139.1 ``setup_data[18]``, mean +13.4
     - +131.6 ``setup_data[18]``, mean +14.6
     - +53.3 ``idx_index[120]``, mean +1.4
     - -72.6 ``launch_ready``, mean +3.1
   * - ``shift`` FF
     - +72.9 ``setup_data[18]``, mean +10.4
     - +69.5 ``setup_data[18]``, mean +10.7
     - -29.4 ``apb_wdata[21]``, mean +1.8
     - -39.2 ``launch_ready``, mean +0.6

``scripts/compare_models.py`` gives these from the committed models of both
releases (release 1.4's from commit c1a1407), at zero slew and 10 fF. Every arc
of release 1.4's models is still there.

Changes in release 1.4
======================

Release 1.4 is a new base layout of release 1.3's design, signed off by the
release run signoff-16 (commit c1a1407). The RTL, ports, registers and their
functions are release 1.3's. The block went through the whole flow again, from
synthesis to GDS, on the frozen outline, signal pins and power grid, and its
layout now holds spare cells, so that a later fix can be made in metal alone.

For integration
---------------

- The abstract is unchanged: the LEF written from the new layout equals the
  committed one, release 1.0.1's, byte for byte. The outline, signal pins,
  bump sites, monitor keep-out and its opening are where they were, and the
  GPU's floorplan, grid and bumps need no change.
- The clock tree was built anew. Its mean latency from ``clk`` to the
  registers is now 237.0 ps at SS against 212.0 ps in release 1.3, so input
  hold needs about 27 ps more on average at SS (table below). Outputs come on
  average about 8 ps later at SS: the later tree is partly made up by the
  output buffers, which now stand beside their pins and keep the BUFx3 (676
  SLVT, 24 LVT BUFx2) that placement gave them. The largest changes are at
  ``setup_data[26]``, whose output is 74.7 ps later at SS (441.2 ps), and at
  ``setup_ready``, whose hold is 76.2 ps longer (154.5 ps), because the
  counters' event register is now placed near that port. Every port meets its
  budget in sign-off (signoff-15), and the GPU level must time the copies with
  the new models.
- The timing models' setup and hold arcs carry the block's derates and their
  clock-to-output arcs none, as in every release; release 1.4's Liberty check
  is the first to compare them that way (run views-04).
- Every cell was placed anew, so test patterns must be generated again from the
  new routed netlist. The 15 ``clk`` chains now hold 1,031 or 1,032 flops and
  load in 10.32 us (Scan).
- Setup slack at SS is +52.4 ps and hold at FF +6.4 ps (Timing). Power in
  the virus window is 55.0 mW and the drop is VDD 1.08% and VSS 1.12%
  (Power).

.. list-table:: Largest changes of the timing models from release 1.3 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Output later (late arc)
     - Output later (early arc)
     - Hold longer
     - Setup shorter
   * - ``func`` SS
     - +74.7 ``setup_data[26]``, mean +8.3
     - +77.5 ``setup_data[26]``, mean +8.0
     - +76.2 ``setup_ready``, mean +27.5
     - -70.2 ``scan_in[15]``, mean -22.6
   * - ``func`` TT
     - +53.1 ``setup_data[26]``, mean +8.2
     - +54.1 ``setup_data[26]``, mean +8.2
     - +58.1 ``setup_ready``, mean +21.8
     - -50.8 ``scan_in[15]``, mean -18.1
   * - ``func`` FF
     - +38.9 ``setup_data[26]``, mean +7.7
     - +39.5 ``setup_data[26]``, mean +8.0
     - +51.5 ``setup_ready``, mean +19.1
     - -41.1 ``scan_in[15]``, mean -15.5
   * - ``shift`` SS
     - +74.7 ``setup_data[26]``, mean +8.2
     - +77.5 ``setup_data[26]``, mean +7.9
     - +75.5 ``setup_ready``, mean +27.5
     - -70.2 ``scan_in[15]``, mean -22.5
   * - ``shift`` FF
     - +38.9 ``setup_data[26]``, mean +7.7
     - +39.5 ``setup_data[26]``, mean +8.0
     - +51.2 ``setup_ready``, mean +19.1
     - -41.1 ``scan_in[15]``, mean -15.4

``scripts/compare_models.py`` gives these from the committed models of both
releases (release 1.3's from commit fe659f2), at zero slew and 10 fF; the
largest change in each column is read from its full list (``--top``). Every
arc of release 1.3's models is still there.

Spare cells
-----------

The layout holds 28 clusters of spare cells for fixes in metal alone, about
30 um apart over the standard cell rows and one at the north end of each
channel between the line buffer pairs, and one spare flop on ``pclk`` beside
the APB registers. Each cluster holds 40 gates (inverters, buffers, 2-input
NAND and NOR, AND-OR, OR-AND, XOR, XNOR and two hold delay cells) and two
scan flops on ``clk``, with their inputs tied low through tie cells of the
cluster and their outputs open. The spare flops are clocked by the tree and
stay off the scan chains. Every logic cell lies within 25 um of a cluster
(22.75 um at most). ``views/vaf_spares.csv`` lists every spare cell with
its place and cluster, and ``doc/spares.png`` shows them.

A later release that uses spares changes only the wiring layers of the block,
so the GPU level takes a new GDS, netlist, parasitics and timing models of the
same abstract. The spares add 1,346 cells (139.6 um2) and draw 0.08 mW in the
virus window, most of it in the clocks of the 57 spare flops.

Changes in release 1.3
======================

Release 1.3 corrects the strip winding of a draw that continues after
``idx_last`` and restores the timing margins that release 1.2's counters took.
It is again a functional ECO on release 1.1's routed layout: release 1.1's
cells, pins, outline, grid, bump sites and monitor keep-out stay where they
were. The ports, registers and their functions are those of release 1.2.

Erratum for releases 1.0 to 1.2
-------------------------------

Beats that follow an ``idx_last`` beat without ``idx_first`` continue the draw's
topology without a tag clear, and their primitives are counted afresh (interface
specification, sections Draws and Triangles). Releases 1.0 to 1.2 counted the
vertices afresh but kept the strip parity of the closed draw.

- Affected: strip draws in which a beat without ``idx_first`` follows an
  ``idx_last`` beat, when the strip had formed an odd number of triangles
  since its ``idx_first`` beat or its last restart, counted over every beat
  before the continuation, earlier continuations included.
- What setup receives: every triangle of the continuation with vertices A and
  B exchanged, up to the next restart or ``idx_first``. The slots and their
  vertices are right, and the triangles are the right ones with their winding
  reversed, so face culling keeps the back faces and drops the front faces.
  No error is reported anywhere. Lists, fans, strips that start with
  ``idx_first`` and continuations of an even triangle count are not affected.
- Workaround until release 1.3: set ``idx_restart`` on the first active lane
  after every ``idx_last`` beat that is followed by a beat without
  ``idx_first``. A restart clears the parity and costs nothing. Starting the
  continuation with ``idx_first`` also works, but clears the tags, so its
  vertices are fetched again.

For integration
---------------

- The outline, signal pins, bump sites, monitor keep-out and the LEF abstract
  are release 1.1's: the LEF written from the ECO layout equals the committed
  one byte for byte. The GPU's floorplan, grid and bumps need no change.
- The ECO added 749 cells (101.0 um2) and moved, resized or removed none of
  release 1.1's (signoff-10, goals and frozen checks). The strip fix is two of
  them, at the D pin of ``u_index_test.strip_odd``.
- The timing models were written again, each corner's in a session of its
  own. Every arc is still there, and on average arcs moved by under 0.4 ps.
  The largest change is on ``setup_data[18]``, whose output register no
  longer drives the counters' event register directly, so that output is up
  to 34.5 ps earlier at SS; every port still meets its budget in sign-off.
- The 113 new flops, the six new all-ones flags among them, joined scan chains
  0 to 2, which now hold 1,060 to 1,062 flops (see Scan). Test patterns must be
  generated again from the new routed netlist; a ``clk`` chain now loads in
  10.62 us.
- Setup slack at SS is +44.6 ps and hold at FF +6.6 ps (Timing). The clock skew
  at the registers is back at release 1.1's 27.8 ps, power in the virus window
  is 54.3 mW, and the drop figures are unchanged (Power).

.. list-table:: Largest changes of the timing models from release 1.2 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Output later or earlier (late arc)
     - Output earlier (early arc)
     - Hold longer or shorter
     - Setup shorter
   * - ``func`` SS
     - -34.5 ``setup_data[18]``
     - -34.6 ``setup_data[18]``
     - +14.2 ``launch_ready``
     - -11.2 ``setup_ready``
   * - ``func`` TT
     - -22.2 ``setup_data[18]``
     - -22.2 ``setup_data[18]``
     - +10.1 ``launch_ready``
     - -7.5 ``idx_mask[2]``
   * - ``func`` FF
     - -15.5 ``setup_data[18]``
     - -15.6 ``setup_data[18]``
     - +8.2 ``launch_ready``
     - -5.5 ``idx_mask[2]``
   * - ``shift`` SS
     - -34.5 ``setup_data[18]``
     - -34.6 ``setup_data[18]``
     - +14.2 ``launch_ready``
     - -11.2 ``setup_ready``
   * - ``shift`` FF
     - -15.5 ``setup_data[18]``
     - -15.6 ``setup_data[18]``
     - +8.2 ``launch_ready``
     - -5.5 ``idx_mask[2]``

``scripts/compare_models.py`` gives these from the committed models of both
releases (release 1.2's from commit 910b8d3), at zero slew and 10 fF.

Changes in release 1.2
======================

Release 1.2 adds three 32-bit counters for the graphics APIs' pipeline
statistics queries. They were added as a functional ECO on release 1.1's
routed layout: release 1.1's cells, pins, outline, grid, bump sites and
monitor keep-out stay where they were, and the new cells sit in free sites
between them. The ports and their functions are those of release 1.1.

For the driver team
-------------------

.. list-table:: New registers
   :header-rows: 1
   :widths: 12 22 10 56

   * - Address
     - Name
     - Access
     - Counts
   * - 0x01C
     - ``IA_VERTICES``
     - RW
     - active lanes (``idx_mask`` bits) of every beat transferred on the
       index port, 0 to 4 a beat
   * - 0x020
     - ``IA_PRIMITIVES``
     - RW
     - triangles transferred on the setup port (beats with
       ``setup_data[18]`` set)
   * - 0x024
     - ``VS_INVOCATIONS``
     - RW
     - vertices launched (transfers with ``launch_last``)

The interface specification, section Pipeline statistics, defines them. In
short:

- Each counter wraps from 0xFFFF_FFFF to 0. A write sets the strobed bytes
  and never sets ``apb_slverr``; software clears a counter by writing 0.
- A read includes every transfer made at least three core edges before the
  edge that performs the access. A write replaces the count: a transfer two
  edges before it is lost, and transfers from one edge before it on are
  added to the written value.
- A core reset (``rst_n``) clears the counters; an APB reset (``presetn``)
  alone leaves them.
- ``IA_VERTICES`` minus ``VS_INVOCATIONS`` is the number of lanes served
  without a launch (the hits), exact once ``STATUS.busy`` reads 0 with the
  index source idle, with the counters read after that ``STATUS`` read.
- ``IA_PRIMITIVES`` is final for a draw only once setup has taken its end of
  draw, since ``STATUS.busy`` can read 0 while triangles still wait for
  ``setup_ready``.
- ``IA_VERTICES`` can rise by four a cycle and so come round in about 1.01 s
  at 1.06 GHz. A driver that keeps 64-bit counts samples each counter at
  least every 0.9 s.
- The map outside the registers is now 0x028 to 0x0FF and 0x200 to 0xFFF.
  Those addresses set ``apb_slverr`` as before. Software that relied on
  0x01C to 0x024 setting ``apb_slverr`` must change.

For integration
---------------

- The outline, signal pins, bump sites, monitor keep-out and the LEF abstract
  are release 1.1's: the LEF written from the ECO layout equals the committed
  one byte for byte, and ``make check-abstract`` still finds the floorplan of
  release 1.0.1 (commit 05f4fde). The GPU's floorplan, grid and bumps need no
  change.
- The ECO added 853 cells (109.6 um2) and moved, resized or removed none of
  release 1.1's (signoff-08, goals and frozen checks). Equivalence of the
  layout's netlist with the new RTL is part of sign-off.
- The timing models were written again. Every arc is still there, and on
  average arcs moved by under 0.4 ps. The largest changes are on
  ``setup_data[18]``, whose output register now also feeds the counters'
  setup event register, and on ``idx_mask``, whose input nets now also feed the
  index event register; every port still meets its budget in sign-off.
- The 107 new flops joined scan chains 0 to 5, which now hold 1,025 to 1,057
  flops (see Scan). Test patterns must be generated again from the new routed
  netlist; a ``clk`` chain now loads in 10.57 us.
- Setup slack at SS is now +9.6 ps, on a counter's carry, and hold at FF
  +1.8 ps, on a register of release 1.1 (Timing). The clock skew at the
  registers rose from 27.8 to 37.2 ps, and power in the virus window from 54.1
  to 54.3 mW; the drop figures are unchanged (Power).

.. list-table:: Largest changes of the timing models from release 1.1 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Output later (late arc)
     - Output earlier (early arc)
     - Hold longer or shorter
     - Setup longer
   * - ``func`` SS
     - +33.7 ``setup_data[18]``
     - +32.7 ``setup_data[18]`` (later)
     - -17.0 ``launch_ready``
     - +12.2 ``setup_ready``
   * - ``func`` TT
     - +21.7 ``setup_data[18]``
     - +21.1 ``setup_data[18]`` (later)
     - +16.3 ``idx_mask[0]``
     - +8.2 ``idx_mask[3]``
   * - ``func`` FF
     - +15.2 ``setup_data[18]``
     - +14.8 ``setup_data[18]`` (later)
     - +17.1 ``idx_mask[0]``
     - +6.8 ``idx_mask[3]``
   * - ``shift`` SS
     - +33.7 ``setup_data[18]``
     - +32.7 ``setup_data[18]`` (later)
     - -17.0 ``launch_ready``
     - +12.2 ``setup_ready``
   * - ``shift`` FF
     - +15.2 ``setup_data[18]``
     - +14.8 ``setup_data[18]`` (later)
     - +17.1 ``idx_mask[0]``
     - +6.8 ``idx_mask[3]``

``scripts/compare_models.py`` gives these from the committed models of both
releases (release 1.1's from commit 56a2dd6), at zero slew and 10 fF.

Changes in release 1.1
======================

Release 1.1 lowers the block's own static drop at the north edge, with the
RTL, outline, signal pins, bump sites and monitor keep-out of release 1.0.1.
Inside the block the row ends beside the macros got their missing VSS straps
and a second M5 pair, and north of the last bump row M6 and M7 got a strap of
each net between the regular ones (runs ir-04 and route-05). The clock tree and
the routing were built again on that grid.

- The LEF abstract is unchanged, its M8 and M9 supply pins included, so the
  GPU's floorplan, grid and bumps need no change. ``make check-abstract``
  compares it with release 1.0.1's (commit 05f4fde): the size, the 1,188
  signal pins, the own-rail metal under each of the 7 supply pads and the
  monitor's openings are the same.
- The timing models were written again from the new routing. Every arc is still
  there. At zero slew and 10 fF the arcs moved as the table gives, by under
  2.1 ps on average.
- The block's drop fell from 1.65% to 1.35% on VDD and from 1.92% to 1.39% on
  VSS at 1.25 times virus power, which leaves the GPU level more, as the Power
  section gives.

.. list-table:: Largest changes of the timing models from release 1.0.1 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Output later (late arc)
     - Output earlier (early arc)
     - Setup longer
     - Hold longer
   * - ``func`` SS
     - +25.0 ``setup_valid``
     - -12.6 ``setup_data[26]``
     - +18.7 ``idx_index[9]``
     - +18.2 ``axi_rid[5]``
   * - ``func`` TT
     - +16.6 ``setup_valid``
     - -8.5 ``setup_data[7]``
     - +13.4 ``idx_index[9]``
     - +12.3 ``apb_wdata[17]``
   * - ``func`` FF
     - +11.5 ``setup_valid``
     - -6.1 ``setup_data[7]``
     - +10.6 ``idx_index[9]``
     - +9.1 ``apb_wdata[17]``
   * - ``shift`` SS
     - +55.2 ``idx_ready``
     - -12.6 ``setup_data[26]``
     - +18.7 ``idx_index[9]``
     - +18.2 ``axi_rid[5]``
   * - ``shift`` FF
     - +26.0 ``idx_ready``
     - -6.1 ``setup_data[7]``
     - +10.6 ``idx_index[9]``
     - +9.1 ``apb_wdata[17]``

``scripts/compare_models.py`` gives these from the committed models of both
releases. Every port still meets its budget in sign-off (signoff-06).

Pins
====

Every signal pin lies on the die edge, on M4 or M6 on the west and east edges
and on M5 or M7 on the north and south edges. The table gives each port or bus,
with its side, layers and the range of its pin centres along the edge, in um
from the south-west corner of an upright copy (y on the west and east edges, x
on the north and south edges). In a mirrored copy the west and east sides swap,
and a north or south pin at x moves to 217.836 - x.

.. include:: pin_map.rst

A few pins carry no function:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - State
   * - ``apb_addr[1:0]``, ``apb_prot[2:0]``, ``axi_rresp[0]``
     - inputs that the block does not read
   * - ``axi_araddr[5:0]``, ``setup_data[31:27]``
     - always 0
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - always 1, 5 and 1 (two 32-byte INCR beats)

The unread inputs may be tied to either level. The signals of the AXI read
address channel that the block has no port for (lock, cache, protection,
quality, region) are tied at the GPU level.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - south edge
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``pclk``
     - west edge, among the APB pins
     - 10 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

The two clocks have no phase relation, and every path between them ends on a
two-flop synchronizer or on data that the four-phase APB handshake holds
still. These paths lie inside the block. Flat timing at the GPU level must
bound them to one core period without a hold check, as the block's SDC does.
Uncertainty is 30 ps for setup and 8 ps for hold on both clocks, with a 5%
on-chip variation derate on cells and wires and 10% on the register file
macros.

The block's clock tree is balanced inside the block. In signoff-23 its mean
latency from the ``clk`` pin to the registers was 222.8 ps at SS, 164.5 ps at
TT and 132.5 ps at FF, and 137.2 ps, 102.0 ps and 82.0 ps from ``pclk``. The
skew of ``clk`` at the registers was 33.0 ps, and the port registers lay
within 12.2 ps of the mean.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous and active low. Each pin passes through a two-flop synchronizer of
its own domain, so a domain enters and leaves reset on a clock edge, and every
flop of the domain has a synchronous reset. Both clocks must therefore run
while their resets are asserted.

At power-up the GPU asserts both resets with both clocks running, holds each
for at least its minimum length, and may release them in either order. The
domain's reset rises after the second edge that samples its pin low and falls
after the second edge that samples it high, and the domain runs from the next
edge on. An APB access that starts while the core is in reset waits with
``apb_ready`` low until the core has left reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 22 62

   * - Pin
     - Low for at least
     - Reason
   * - ``rst_n``
     - 34 ``clk`` cycles
     - three ``pclk`` periods and two ``clk`` cycles, so that a request that
       the APB side holds at power-up is withdrawn before the core leaves
       reset
   * - ``presetn``
     - 3 ``pclk`` cycles
     - the two-flop synchronizer and one cycle for a metastable first sample

``rst_n`` is also the reset of the AXI read, shader launch, setup and slot
return links. The L2 port, shader launch and setup logic of the engine must
drop every outstanding read, launch, token and credit with it: no R beat for a
read issued before the reset, and no ``ret_valid`` credit for a token sent
before it, may reach the block after the reset. Each reset alone and both
together are described in the interface specification, section Resets.

Each handshake output is ANDed with its domain's synchronized reset after its
port register, so no transfer completes on an edge that resets the logic
behind it. While a domain is in reset its outputs are:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Output
     - While its domain is in reset
   * - ``idx_ready``, ``axi_arvalid``, ``axi_rready``, ``launch_valid``,
       ``setup_valid``
     - 0 (core reset)
   * - ``axi_araddr[39:6]``, ``axi_arid``, ``launch_data``, ``launch_slot``,
       ``launch_index``, ``launch_group``, ``launch_last``,
       ``setup_data[26:0]``
     - hold their last value, undefined after power-up, and qualified by
       their valid
   * - ``axi_araddr[5:0]``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
       ``setup_data[31:27]``
     - their constant values
   * - ``apb_ready``
     - 0 (APB reset), and low for an access that waits on a core reset
   * - ``apb_rdata``, ``apb_slverr``
     - 0 from the edge after ``apb_ready`` falls (APB reset)
   * - ``scan_out``
     - the inverted output of the last flop of each chain, in every mode

In ``test_mode`` the synchronizers are bypassed and each domain's reset
follows its pin directly.

Timing
======

The GPU times each copy with the Liberty model of each corner, or flat with the
routed netlist and the SPEF of that corner. Sign-off timed setup and hold at
all three corners. The specification sets the core clock target at SS and asks
for hold at FF as well.

.. list-table:: Corners
   :header-rows: 1
   :widths: 10 30 28 32

   * - Corner
     - Kit's operating conditions
     - Process, supply, temperature
     - Use
   * - SS
     - ``PVT_0P63V_100C``
     - slow, 0.63 V, 100 C
     - setup and hold
   * - TT
     - ``PVT_0P7V_25C``
     - typical, 0.7 V, 25 C
     - hold, clock slew, power and IR drop
   * - FF
     - ``PVT_0P77V_0C``
     - fast, 0.77 V, 0 C
     - hold

The kit's corner names are those of the ASAP7 NLDM libraries (``SS``, ``TT``
and ``FF`` in their file names). The register file macros (``fakeregfile_128x64``
and ``fakeregfile_64x64``) have a typical view only, which every corner reads
with the 10% derate, so paths into or out of them are estimates at SS and FF.

Every port is timed against a budget outside the block, counted from the mean
clock arrival at the block's registers. The GPU must therefore clock the
partner registers of each port at the same time as the block's registers, with
the block's insertion delay above taken into account. The minimum delay outside
is 0 on every port. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output loaded with 10 fF in sign-off.

.. list-table:: Port budgets outside the block (ps)
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``idx_*`` inputs, ``idx_ready``
     - ``clk``
     - 470
     - 4,000
   * - ``axi_arready``, ``axi_r*`` inputs
     - ``clk``
     - 470
     - 4,000
   * - ``axi_ar*`` outputs, ``axi_rready``
     - ``clk``
     - 510
     - 4,000
   * - ``launch_*``, ``launch_ready``
     - ``clk``
     - 380
     - 4,000
   * - ``setup_*``, ``setup_ready``
     - ``clk``
     - 380
     - 4,000
   * - ``ret_valid``
     - ``clk``
     - 425
     - 4,000
   * - ``apb_*``
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470
     - 4,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 470
     - 4,000
   * - ``rst_n``, ``presetn``
     - none
     - 943 to the synchronizers, no hold
     - held at 1
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

Every port is registered at the edge except the ready inputs of the three
output links (``axi_arready``, ``launch_ready``, ``setup_ready``), which load
their output registers in the cycle they arrive. ``launch_ready`` goes
furthest, through the converter's three stages. No output depends on an input
in the same cycle.

.. list-table:: Block figures, signoff-23
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Worst setup slack, ``func``, SS
     - +47.6 ps, in the fetch generator's address stage
   * - Worst hold slack, ``func``, FF
     - +5.7 ps, from ``axi_rvalid`` to its input register
   * - ``clk`` skew at the registers
     - 33.0 ps
   * - Port registers, farthest from the mean arrival
     - 12.2 ps
   * - Clock slew at the registers, TT
     - 30.0 ps

Scan
====

Every flop is on one of 16 scan chains. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``pclk``. Each chain's ``scan_in`` and ``scan_out`` pins lie side by
side on the south edge, the ``clk`` chains from west to east in the order of
the strips they run through and chain 15 at the west end. The chain lengths
below are those of release 1.6's layout (route-10), whose placement stage
stitched every flop anew. The 57 spare flops are on no chain.

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 15 20 35

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``clk``
     - 1,035
     - inverted
   * - 0, 2, 5, 7, 10, 12
     - ``clk``
     - 1,034
     - not inverted
   * - 15
     - ``pclk``
     - 90
     - not inverted

The chains hold 15,609 flops. The longest ``clk`` chain loads in 10.35 us at
the 10 ns shift clock. The ASAP7 scan flop (SDFH) has only an inverted output, so every
stage inverts and a chain with an odd number of flops delivers its input
inverted. The pattern generator must take each flop's polarity from the routed
netlist.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
   * - ``func``
     - 0
     - 0
     - functional
   * - ``shift``
     - 1
     - 1
     - ``rst_n`` and ``presetn`` held at 1

``scan_en`` selects the scan inputs of every flop and is also the test enable
of every clock gate. ``test_mode`` bypasses the reset synchronizers. These two
modes are the ones signed off, and the capture cycle of a scan test
(``test_mode`` 1, ``scan_en`` 0) is not timed as a mode of its own.

In the ``shift`` mode every functional port has 4.0 ns each way of the 10 ns
shift clock, as the tester drives and samples it. In the ``func`` mode the
scan ports keep 470 ps each way, so that chains joined from one engine to the
next at the GPU level still time at the core clock. A ``clk`` chain may be
joined only to a ``clk`` chain of another copy, and chain 15 only to chain 15.

Power
=====

The grid on M8 and M9 is fed from a VDD and VSS bump array of 50 um pitch. The
block has eight bump sites on a 50 um grid centred on its die, each for a
16 um pad that lands on the M9 straps of its own rail. The sites assume that
the GPU's bump array is a checkerboard of VDD and VSS.

.. list-table:: Bump sites of an upright copy (um)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - y \\ x
     - 33.92
     - 83.92
     - 133.92
     - 183.92
   * - 90.34
     - VDD
     - VSS
     - VDD
     - VSS
   * - 40.34
     - VSS
     - monitor sense line
     - VSS
     - VDD

The site at (83.92, 40.34) would be a VDD site, but its bump carries the sense
line of the GPU's process monitor and no supply, so VDD has three feeds. The
monitor keep-out is 15 x 15 um centred under that site (x 76.418 to 91.418,
y 32.840 to 47.840) and is closed to the block's cells and its wiring on M1 to
M4. A 3 x 3 um opening over its centre (x 82.418 to 85.418, y 38.840 to
41.840) is free of every wire and strap on M5 to M9, for the sense line from
the bump down to the monitor. In a mirrored copy the keep-out and the opening
lie at x 126.418 to 141.418 and 132.418 to 135.418, under the site at x 133.92.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 52 30 18

   * - Figure
     - Value
     - Run
   * - Power in the virus window, TT (estimate)
     - 55.0 mW, about 79 mA per rail at 0.7 V
     - signoff-23
   * - Of that, the ten register file macros (estimate)
     - 30.3 mW
     - signoff-23
   * - Static drop from the block's bumps to its cells, virus window (estimate)
     - VDD 1.09% (7.6 mV), VSS 1.14% (8.0 mV)
     - signoff-23
   * - The same at 1.25 times virus power (estimate)
     - VDD 1.36%, VSS 1.42%
     - signoff-23
   * - Worst clock cell or macro, virus window (estimate)
     - VDD 1.09%, VSS 1.14%, both at macro clock buffers
     - signoff-23

The power figure is averaged over the virus window, the steady phase of the
virus run between the markers that its testbench prints (1,311 to 4,193 ns of
the gate-level run). The macros are taken as 3 mW each at full rate, 30 mW for
the ten, and the rest is the standard cells and clock tree.

The specification allows 3% static drop per rail at 1.25 times the power-virus
power, and 2% at clock buffers, clock gates and macros, and the drops of the
block and the GPU level add. The block's own share at 1.25 times virus power
(estimate) and what it leaves the GPU level from the package to the block's
bumps are:

.. list-table:: Drop budget at 1.25 times virus power (% of 0.7 V)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Where
     - Block, release 1.0.1
     - Block, releases 1.1 to 1.5
     - Left to the GPU level, releases 1.1 to 1.5
   * - every cell, VDD
     - 1.65
     - 1.34 to 1.35
     - 1.65 (11.6 mV)
   * - every cell, VSS
     - 1.92
     - 1.39 to 1.41
     - 1.59 (11.1 mV)
   * - clock buffers, clock gates, macros, VDD
     - 1.65
     - 1.34 to 1.35
     - 0.65 (4.6 mV)
   * - clock buffers, clock gates, macros, VSS
     - 1.92
     - 1.39 to 1.41
     - 0.59 (4.1 mV)

In every release the worst cells are the clock buffers at the clock pins of
line buffer macros 3 (VDD, at 170.96, 125.55) and 2 (VSS, at 141.32, 125.82),
35 um north of the last bump row. The GPU level's own drop to the block's bumps
near the north edge must stay within the last column. Release 1.1 was built to
leave at least 0.5% at those cells and 1.0% at every cell.

Placement of the copies
=======================

Orientations
------------

A copy is placed upright (R0, DEF ``N``) or mirrored about the y axis (MY, DEF
``FN``). A mirrored copy has its launch, setup and slot return pins on the west
edge and its index and APB pins on the east edge. Any other orientation takes
the AXI pins off the north edge, and MX and R180 also move the monitor keep-out
into the northern half, so none is allowed.

The pins lie on the kit's tracks (M4 and M5 at a 0.048 um pitch from 0.012 um,
M6 and M7 at 0.064 um from 0.016 um). An upright copy keeps every pin on track
when its origin lies on a 0.192 um grid in x and y. A mirrored copy keeps its
west and east pins on track with y on that grid, and its M5 pins with x at
0.060 um or 0.108 um plus a multiple of 0.192 um. No x puts both its M5 and its
M7 pins on track. With the M5 pins on track the 43 M7 pins lie 8 nm off
their tracks, inside their 32 nm width, and the GPU's router must reach them
there. This has not been tried.

Spacing
-------

Every copy must sit with its bump sites on bumps of the rail that the table
above names for it. For a checkerboard array the origins of two copies
therefore differ by whole bump pitches in x and in y, and the two pitch counts
add up to an even number for two copies of the same orientation and to an odd
number for an upright and a mirrored copy, because mirroring swaps the rails of
the sites. With no offset along the other axis this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Neighbour
     - Orientation
     - Origin pitch
     - Gap
   * - east or west
     - same
     - 300 um
     - 82.16 um
   * - east or west
     - mirrored
     - 250 um
     - 32.16 um
   * - north or south
     - same
     - 200 um
     - 69.32 um
   * - north or south
     - mirrored
     - 150 um
     - 19.32 um

The gap also carries the GPU's wiring to the pins that face it.

Above the block
---------------

The GPU routes no signal over a copy. M1 to M7 inside the outline belong to
the block, apart from the monitor keep-out on M1 to M4 and the sense-line
opening on M5 to M9. M8 and M9 carry the block's grid, given in the LEF
abstract as the shapes of its VDD and VSS pins, and the GPU draws no straps of
its own there. The bumps connect to the grid through their pads above M9.
