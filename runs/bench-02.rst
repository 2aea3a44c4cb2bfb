bench-02: the all-miss stream after fan draws, its test and its mend
===================================================================

Release 1.5's all-miss stream fell below one vertex a cycle once fan draws had
run at the default configuration (``SLOTS`` 24, ``RELEASE_AHEAD`` 20), and
stayed low for later lists and strips until a core reset. The stream run now
has draws of that kind, which fail on release 1.5's RTL, and the index test's
release was mended where the cause lies. Figures for release 1.5 come from the
new testbench on release 1.5's index test (commit 79e860d), those for release
1.6 from the same testbench on the mended RTL (commit 093be37, whose release
choice commit cf9acde keeps).

Cause
-----

The release logic examined four slots a cycle in ring order from a release
pointer, released the first that was live and not held, and moved the pointer
on by four when none of the four could be released. A fan's first vertex stays
held for the whole draw, so at the next draw its slot was released out of ring
order, and the FIFO of released slots no longer handed out slots in ring order.
At ``RELEASE_AHEAD`` 20 only about four slots are live, and in a fan the newest
vertices and the first are held, so the pointer moved past held slots and past
slots not yet allocated, which then stayed live for a whole turn of the ring.
Some cycles released nothing and the beats waited for slots. Each later fan
put more slots out of order, and lists and strips after them kept the order.

Mend
----

Each cycle the release now takes the earliest allocated slot among the live
slots that are not held and not hit by the beat under test, so releases follow
allocations, first in, first out, whatever a draw held. Three forms were
built, each laid out (run record route-09):

- A pair order, one flop for each pair of slots (276 at ``SLOTS`` 24), written
  when either slot was allocated (commit af564d7). Its enables came from the
  beat's acceptance: synthesis estimated -157.6 ps at ideal clocks (release
  1.5: -45.4 ps).
- The same order written while a slot waits at the head of the FIFO (commit
  187774e), estimated at -29.9 ps. Its flops added about 130 um2, and the
  floorplan read 48.05% of the frozen core, outside the own utilization
  check's 47.0 +- 1.0.
- A window of the eight oldest live slots in registers (commit 093be37, kept).
  At most seven slots are held or hit, so with more than seven live one of the
  eight can always be released, and the choice equals the pair order's. The
  other live slots already stand in allocation order in the FIFO's entries
  from the tail onwards. The netlist is smaller than release 1.5's (12,769.8
  um2 against 12,775.6) and the floorplan reads 47.54%.

The window first read each entry's free bit by indexing with its slot number,
which the equivalence check's reference took as any value past the last slot;
commit cf9acde compares the number with every slot instead (run record
route-10). The twelve testbench runs printed the same lines on the second and
third forms and on the compare, and so did the draws, topology, backpressure, hits, stream and credits
runs with seeds 1 to 5. Assertions check that the window's count equals the
live count up to eight and that every slot in it is live.

Test
----

After its twelve drained draws, the stream run resets the core and offers four
fans, a list and a strip of 1,024 new sequential indices at base 0 modulo 16,
one beat at every edge, and measures each over its vertices 200 to 900::

  release 1.5: ERROR cycle 19863: stream as a fan, draw 2 of 6 back to back after a core reset, sustains 0.8444 vertices per cycle, below one
               (draws 1.0000, 0.8444, 0.8526, 0.7099, 0.7071, 0.8568; 5 errors)
  release 1.6: stream fan, draw 2 of 6 back to back: 1.0000 vertices per cycle
               (all six draws and the twelve drained draws 1.0000)

The run grows from 11,099 to about 18,900 cycles. ``make check-bench-cases``
puts release 1.5's ring walk back into a copy of the mended index test
(``release_by_ring_walk``) and expects the stream run to fail with stream
errors only; it fails with the five errors above.

With the release in allocation order the hits run's raise rounds stopped
catching two of release 1.4's defects restored in copies of the mended RTL
(``hits_wait_for_reserve`` and ``admission_without_token_beats`` passed). The
hit set was allocated first after the core reset and so held the oldest slots,
and a cycle without a beat in the index test released one of them after the
raise: every round saw 1 to 3 misses, and the triangles near a miss are not
judged. The warm draw now allocates the fillers first (a fan keeps its first
vertex in the hit set), so the raise releases fillers only, and a fixed list
round (4 to 20 after 12 fillers) follows the fan round. Every round then has no
miss (seeds 1 to 3 with random initial values, seeds 1 to 30 with the default),
and the two cases fail with 18 and 6 errors. All eleven bench cases fail as
they must.

Figures outside the committed testbench
---------------------------------------

A copy of the stream run with six fans followed by six strips in place of the
committed four fans, a list and a strip (not committed), and copies with
``SLOTS`` overridden in the RTL top and the reference model:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.5
     - Release 1.6
   * - ``SLOTS`` 24, six fans, then six strips
     - 1.0000, 0.8444, 0.8526, 0.7099, 0.7179, 0.7071, then 0.6856 to 0.7284
     - 1.0000 in every draw
   * - ``SLOTS`` 32 and 48, the same twelve draws
     - 1.0000 in every draw
     - 1.0000 in every draw
   * - ``SLOTS`` 24, drained draws with ``RELEASE_AHEAD`` 19 and 16
     - 0.906 to 0.939 and 0.662 to 0.767
     - the same figures

Not run
-------

- Other latencies than L = 32 and other ``RELEASE_AHEAD`` values were not run
  on the back-to-back draws.
- The plan's figures for ``RELEASE_AHEAD`` 19 and 16 (0.893 and 0.74) come from
  an earlier testbench. The drained draws of this one read the values in the
  table above on both release 1.5 and release 1.6, so the mend does not change
  them; the plan's figures were not measured again here.
