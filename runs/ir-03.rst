ir-03: power window and the lost feed point
===========================================

Power and IR had been averaged over the whole virus run, reset and
configuration included. The virus run now prints the start and end of its
steady phase (``FIGURE virus_window_start_ns`` at the 64th vertex out,
``virus_window_end_ns`` at the eighth before the last), and sign-off's
``[power]`` window reads those figures. Three runs of ``signoff run --only
power,ir`` compare the layouts, each followed by ``scripts/ir_clock_macro.py``
with ``--site 83.92 40.34 --radius 50`` for the drop within one bump pitch of
the monitor:

- signoff-02: route-03's layout on the earlier grid, whole run (the earlier
  figures);
- pw-01: the same layout, virus window;
- pw-02: the grid revision below, rebuilt from the floorplan through routing
  (route-04), virus window.

::

  note: activity is counted from 1311.24 to 4193.05 ns of the run's 4353.22
  pw-01  drop/VDD  1.8103 % (at most 2.4), 12.7 mV at clock_macro_buffer_u_line_buffer.g_macro[3].u_ram.u_macro (170.964, 125.55)
  pw-01  drop/VSS  1.5061 % (at most 2.4), 10.5 mV at clock_macro_buffer_u_line_buffer.g_macro[2].u_ram.u_macro (141.318, 125.82)
  pw-02  drop/VDD  1.3207 % (at most 2.4), 9.24 mV at clock_macro_buffer_u_line_buffer.g_macro[3].u_ram.u_macro (170.964, 125.55)
  pw-02  drop/VSS  1.5351 % (at most 2.4), 10.7 mV at clock_macro_buffer_u_line_buffer.g_macro[2].u_ram.u_macro (141.318, 125.82)

The window raises the power from 49.9 to 54.0 mW. The ten register files
count a fixed 30.2 mW, so the logic's share rose by about a fifth.

Where the drop is
-----------------

On the earlier grid the worst point of both rails is not near the lost bump but
at the north edge, 35 um beyond the last bump row: the clock buffers that the
tree puts at the line buffer macros' clock pins sit at row ends beside the
macros, fed only through the rows' thin rails from the nearest M5 pair. At the
virus window two clock buffers were over the 1.6% that applies at
every clock cell (``clock_macro_buffer`` of line buffer macro 3 at 1.810% and
``clkbuf_leaf_12__016138_`` at 1.643%). Within one bump pitch of the monitor the
worst VDD point was 1.080%, at a reorder buffer macro.

The grid revision adds an M5 pair inside the rows on each side of every macro,
and around the lost bump a VDD strap on M7 between the pairs within one bump
pitch of the site and, in the southern half, VDD on every second M8 strap that
carried VSS. It had been measured only at placement before.

.. list-table::
   :header-rows: 1

   * - Figure (% of 0.7 V)
     - signoff-02
     - pw-01
     - pw-02
   * - power (mW)
     - 49.9
     - 54.0
     - 54.0
   * - VDD worst, at virus power / at 1.25 times
     - 1.68 / 2.10
     - 1.81 / 2.26
     - 1.32 / 1.65
   * - VSS worst, at virus power / at 1.25 times
     - 1.44 / 1.81
     - 1.51 / 1.88
     - 1.54 / 1.92
   * - VDD clock buffers / clock gates / macros
     - 1.681 / 1.080 / 1.221
     - 1.810 / 1.205 / 1.291
     - 1.321 / 1.133 / 1.230
   * - VSS clock buffers / clock gates / macros
     - 1.445 / 1.110 / 1.178
     - 1.506 / 1.220 / 1.237
     - 1.535 / 1.247 / 1.269
   * - within 50 um of the monitor, VDD: all / clock buffers / clock gates / macros
     - 1.054 / 0.903 / 0.860 / 1.054
     - 1.080 / 0.947 / 0.905 / 1.080
     - 0.926 / 0.828 / 0.780 / 0.926
   * - within 50 um of the monitor, VSS: all / clock buffers / clock gates / macros
     - 0.708 / 0.539 / 0.374 / 0.708
     - 0.725 / 0.589 / 0.413 / 0.725
     - 0.794 / 0.618 / 0.462 / 0.794
   * - own check at clock cells and macros (1.6%)
     - fail (1 buffer)
     - fail (2 buffers)
     - pass

The limits at virus power are 2.4% on every rail and 1.6% at clock buffers,
clock gates and macros (3% and 2% at 1.25 times). The revision lands: it takes
VDD from 1.81% to 1.32% and leaves every clock cell and macro under 1.6%. VSS
rose by 0.03 points, because in the south half an M8 strap in two now carries
VDD, and its worst point, a macro clock buffer at the north edge, keeps 0.065
points (0.45 mV) under the clock cell limit. That margin is small, and a VSS
revision at the north edge between the line buffer macro pairs is the next step
if the layout moves.

Grid change and the clock tree
------------------------------

The tree and routing were rebuilt on the revised grid. Of the 1,244 clock
buffers, three moved (``clkbuf_leaf_1__016163_`` by 0.108 um,
``clkbuf_leaf_8_clk`` and ``clkbuf_1_0__f__016136_`` by 0.054 um), and the rest
kept their sites. The flow's skew of ``clk`` at the registers went from 26.0 to
26.5 ps at SS and from 20.9 to 20.5 ps at FF. Two clean builds of the revised
layout gave byte-identical DEFs.

Not checked in these runs: current density (no limit in the kit's LEF), and
power or drop with cell delays (the activity is from a zero-delay run, so glitch
power is left out).
