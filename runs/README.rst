Runs
====

``runs.csv`` has one row for each run that decided something, and each row's
record (``RUN.rst``) gives its reports. ``signoff.csv`` is written by the
sign-off command with ``--record``.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``setup_func_ss_ps``
     - worst setup slack of the functional mode at SS (0.63 V, 100 C), in ps,
       from the registers and the functional inputs. At placement the clocks
       are ideal and the layout constraints hold ``scan_en`` free, so paths
       that start at ``test_mode`` or ``scan_en`` are left out of this
       column. For synthesis it is the tool's own estimate without wires
       (synth-01). After the clock tree, it is the flow's figure with
       extracted or estimated wires, and for sign-off runs the sign-off
       command's.
   * - ``setup_shift_ss_ps``
     - worst setup slack of the shift mode at SS, in ps, where the run timed
       that mode separately (sign-off runs only)
   * - ``hold_ps``
     - worst hold slack at FF, in ps, after the clock tree. At placement it is
       the flow's figure at ideal clocks, reported as 0.0 when no path misses
   * - ``overflow``
     - gcell edges over capacity after global routing
   * - ``drc``
     - router violations left after detailed routing
   * - ``area_um2``, ``cells``
     - cell area with the macros and instance count at the end of the run,
       taps included. For sign-off runs they are the report's
       ``cell_area_um2`` plus ``macro_area_um2`` and its ``placed_cells``
