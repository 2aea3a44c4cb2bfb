signoff-12: first whole run of release 1.4, failed on a port buffer
===================================================================

``signoff run signoff/vaf.toml -j 8 --record`` on commit ``80f7b7e``: the third
build of release 1.4's base layout (run record route-06), with the frozen
outline and pins, the spare cells, and the timing models and spare list
rebuilt from it and committed. It took 44 min 52 s and ended with SIGNOFF
FAIL. The figures that it wrote to ``runs/signoff.csv`` were not committed.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 3 s
  PASS  rebuilt      8 of 8 items passed, 14 s
  FAIL  electrical   12 of 13 items passed, 659 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  PASS  slack        36 of 36 items passed, 668 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF FAIL vaf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passed, the rebuilt views (the abstract, the five timing
models, the spare list and the grid's feed points) and the goals among them:
setup +44.4 ps, hold +6.0 ps, power 55.0 mW, VDD drop 1.07%.

The clock tree stage's setup repair had moved the reset synchronizer's first
stage and one gate from the buffer of ``rst_n`` onto the port's net. Release
1.1's build with the same flow had kept them behind the buffer. Placement now
marks each buffered port net do-not-touch, and the next build (route-06, the
release layout) was checked with ``--only parasitics,slack,electrical`` before
the whole run signoff-13.
