mutants-01: a test for control mutant 108
=========================================

signoff-03's mutant check caught 19 of 20 control mutants. The survivor:

::

  survivor 108 (control): rtl/vaf_line_buffer.sv:96: u_fetch_gen.line_touch_valid[0] stuck at 1 in
  'line_touch_valid[k] && line_touch_number[k] == 7'(n)', in the logic of u_line_buffer.touch_hit

In the mutated netlist the change reaches one comparison only, lane 0 against
line 8, so line 8 stays held whenever descriptor 0's last-line register names
it. No run left that register on line 8 and then asked for every line.

The ``rchannel`` run now ends with a core reset of the minimum length, a draw of
nine vertices on descriptor 0 (lines 0 to 8, the lowest free lines, so the
register ends on line 8), a draw with descriptor 0 of a reserved type that must
read no line, and, after 300 idle cycles, a draw that needs 360 lines while the
L2 model holds every R beat back for 1,000 cycles. The interface specification
frees every line once no vertex and no last-line register refers to it, and
allows 128 reads outstanding, so the bench fails unless the peak of outstanding
reads is exactly 128.

.. list-table::
   :header-rows: 1

   * - Build
     - ``rchannel``
   * - RTL
     - BENCH PASS, peak 128 (seeds 1 to 4)
   * - mutant 108 as sign-off draws it
     - BENCH FAIL, 127 reads outstanding at most
   * - bench with the reserved draw left at a real type (bad input)
     - BENCH FAIL, 48 line reads for a reserved draw, then 126 outstanding

``signoff run --only mutants`` then caught 30 of 30 and 20 of 20 control
mutants (273 s), and ``--only design,bench,coverage`` passed with all twelve
runs and 99.8% of lines and 99.5% of branches. The first placement of the new
phase, at the start of ``rchannel``, shifted the random timing of its error
phases and let mutant 18 through, so the phase runs last with its own reset.

The specification gives no bound on how soon a line is freed after its last
use. The test allows 300 idle cycles and a 48-vertex draw, which the RTL needs
far less than.
