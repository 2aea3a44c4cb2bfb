ir-04: where the north edge drops, and the grid of release 1.1
===============================================================

Release 1.0.1 leaves the GPU level too little of the drop budget at the north
edge. At virus power its worst cells are the two clock buffers that the tree
puts at the clock pins of line buffer macros 2 and 3 (1.535% on VSS and 1.321%
on VDD in signoff-03). Release 1.1 aims at 1.2% at every clock buffer, clock
gate and macro, and 1.6% at every cell, with the same outline, pins and bumps.

Method
------

The diagnosis solves signoff-03's layout (the DEF of signoff-05, byte for byte
the same) with sign-off's resistances and feed points and the virus window's
power, per instance, from ``scripts/ir_power.tcl`` with the netlist view's
virus activity and the typical SPEF (54.32 mW against sign-off's 54.0 mW). The
solve gives the same worst cells as signoff-03: 1.330% on VDD and 1.534% on
VSS, against sign-off's 1.321% and 1.535%.

- Where the current comes from: ``IR_ONLY`` lets only the worst cell of a rail
  draw current, and ``scripts/ir_bumps.py`` sums the current that leaves each
  pad along its M9 straps and down its M8 vias.
- Which part of the path drops: ``IR_RESISTANCE`` raises one group of layers
  by 10%. By linearity each group's share of a cell's drop is the change
  divided by 0.1, and the shares add up to the drop within 3% (the rest is the
  second-order term). Making a group near ideal instead tells nothing here,
  because any ideal mesh shorts the lateral path of the others: an ideal M7
  alone took the north edge from 1.22% to 0.16%.
- Grid variants: ``scripts/ir_graft.tcl`` strips the routed design of its
  supply wires and the grid stage runs again over the same cells, which the
  same power then loads. That judges a grid on the final placement and clock
  tree, which the placed design lacks (the macro clock buffers come with the
  tree).

Diagnosis
---------

.. list-table:: Where the current into the worst cell comes from
   :header-rows: 1

   * - Rail, cell
     - Bump (x, y in um), share of that cell's current
   * - VDD, clock buffer of line buffer macro 3 (171.0, 125.5)
     - (133.9, 90.3) 59%, (183.9, 40.3) 37%, (33.9, 90.3) 4%
   * - VSS, clock buffer of line buffer macro 2 (141.3, 125.8)
     - (183.9, 90.3) 49%, (83.9, 90.3) 31%, (133.9, 40.3) 19%, (33.9, 40.3) 2%

Both cells lie 35 um north of the last bump row. VDD's nearest bump is 37 um to
the west, and the VSS cell sits midway between two VSS bumps 100 um apart, above
a VDD bump. Over the whole block the VDD bumps carry 46, 28 and 26% of the
current and the VSS bumps 37, 32, 17 and 15%.

.. list-table:: Share of the drop by layer group (% of 0.7 V, virus power)
   :header-rows: 1

   * - Rail, place, drop
     - M8, M9 (with pads and V8)
     - M7 (V6, V7)
     - M5, M6 pairs (V5)
     - stacks M2 to M5, macro M4
     - M1, M2 rails
   * - VDD, north edge between the pairs, 1.220
     - 0.780
     - 0.151
     - 0.153
     - 0.084
     - 0.013
   * - VDD, clock buffer of macro 3 at the row end, 1.330
     - 0.774
     - 0.153
     - 0.163
     - 0.123
     - 0.077
   * - VDD, line buffer macro 7's pins, 1.243
     - 0.773
     - 0.164
     - 0.176
     - 0.081
     - 0.010
   * - VSS, north edge between the pairs, 1.252
     - 0.777
     - 0.124
     - 0.167
     - 0.123
     - 0.021
   * - VSS, clock buffer of macro 2 at the row end, 1.534
     - 0.779
     - 0.126
     - 0.167
     - 0.129
     - 0.296
   * - VSS, line buffer macro 2's pins, 1.258
     - 0.796
     - 0.131
     - 0.210
     - 0.073
     - 0.013

The north edge place is the worst cell more than 5 um from a line buffer macro
and above y = 115 um. The solver writes no node voltages, so the pads' own share
stays inside that of M9 and M8. Each pad is fed at points 2 um apart along the
three M9 straps of its rail under it, as sign-off feeds it.

Three findings follow.

- The lateral path through M8 and M9 takes about 0.78 points everywhere at the
  north edge, six tenths of the drop. Both layers are at their widest (2 um)
  and closest (1.125 um between nets), so only parallel metal below them can
  lower that share.
- The VSS strap of each row-end pair was never drawn. The grid builder drops a
  stripe of one VSS strap without a message (seen again in a small trial, where
  a one-strap VDD stripe was drawn and the VSS one was not). So the row end of
  every macro had only a VDD strap, and VSS reached the macro clock buffers
  along the M1 and M2 rails from the next pair 1.8 um away, which is the
  0.296 points of the rails. Release 1.0.1's grid description did not hold.
- The regular M5 pair next to each macro lies in the 2.2 um gap between the
  macro and the first row, so north of the bump rows it joins no rail (7 stacks
  against 71 on a pair inside the rows). Each row end is fed by one pair only,
  and the macro clock buffer (BUFx12f, 33 uW) and a leaf buffer sit there.

Grid variants
-------------

Each variant was built over signoff-03's placement and solved with the same
power (own solve, virus power). Figures are the worst of each class.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD clock buffers / gates / macros
     - VSS clock buffers / gates / macros
   * - signoff-03's grid
     - 1.330 / 1.172 / 1.243
     - 1.534 / 1.240 / 1.258
   * - A: row-end pairs drawn as one stripe of both nets
     - 1.330 / 1.172 / 1.243
     - 1.255 / 1.193 / 1.249
   * - B: A, and M7 straps over the line buffer macros north of the bump rows
     - 1.290 / 1.149 / 1.187
     - 1.228 / 1.184 / 1.218
   * - B2: A, and an M7 strap of each net between the regular ones north of the bump rows
     - 1.235 / 1.101 / 1.150
     - 1.198 / 1.177 / 1.203
   * - B3: A, and an M6 pair between the regular pairs north of the bump rows, joined to M7 only
     - 1.298 / 1.146 / 1.212
     - 1.199 / 1.146 / 1.191
   * - D: B2 and B3 with the M6 pairs joined to M5, and a second pair at every row end
     - 1.074 / 1.022 / 1.011
     - 1.075 / 0.994 / 1.055

D is the grid of release 1.1. Built through the flow (PNR_DIR of its own), it
left 13 M5 faults after detailed routing, all on the pin edge of line buffer
macro 0 (end-of-line keep-out and spacing), beside the new M6 pairs, and the ECO
did not clear them (16 left after 4 rounds, stopped). The M6 pairs now stop 1 um
inside and 1.5 um outside every macro's pin edge, where the router climbs from
the M4 pins. That build (E, run route-05) routed with no fault, and sign-off's
``--only power,ir`` on it gave:

::

  PASS  ir           2 of 2 items passed, 1371 s
  figures: power_mw=54.081
  VDD clock buffer: 1244, worst 1.080% (7.56 mV) at clock_macro_buffer_u_line_buffer.g_macro[3].u_ram.u_macro, ok
  VDD clock gate: 205, worst 1.007% (7.05 mV) at u_convert.g_lane[2].g_component[3].u_component.u_first_gate.u_icg, ok
  VDD macro: 10, worst 1.015% (7.10 mV) at u_line_buffer.g_macro[7].u_ram.u_macro, ok
  VSS clock buffer: 1244, worst 1.111% (7.78 mV) at clock_macro_buffer_u_line_buffer.g_macro[2].u_ram.u_macro, ok
  VSS clock gate: 205, worst 1.034% (7.24 mV) at u_line_buffer.u_beat_gate.u_icg, ok
  VSS macro: 10, worst 1.103% (7.72 mV) at u_line_buffer.g_macro[2].u_ram.u_macro, ok
  ir_clock_macro: PASS, every clock buffer, clock gate and macro within 1.2% (8.40 mV)

That is 0.03 to 0.05 points above the graft's figures for D, since the new
placement and tree differ a little and sign-off's power (54.08 mW) and
extraction are its own. The first attempt met the 1.2% target, so the other
candidates were not built: power recovery of the macro clock buffers (a BUFx12f
drives one macro pin at the row end, 33 uW each) and M9 shared unevenly between
the nets by region.

Not checked here: current density (the kit's LEF has no limit), and drop with
cell delays (the activity is from a zero-delay run).
