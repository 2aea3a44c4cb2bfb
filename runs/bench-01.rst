bench-01: release 1.4's four RTL defects, their tests and their mends
=====================================================================

Four defects of release 1.4's RTL were found against the requirements and the
interface specification. Each got a test in an existing testbench run that
fails on release 1.4's RTL, and each was mended where its cause lies. The bench
still has twelve runs, and together they simulate in 5 s of the 40 s allowed.
Figures for release 1.4 come from the new testbench on release 1.4's RTL
(commit 10502b2; the final testbench of commit b84e0b5 was run on it again and
fails the draws run with 21 errors, the stream run with 8, the formats run on
the line buffer's assertion and the hits run with 5), those for release 1.5 from the sign-off bench of the recorded
run signoff-20 (commit b84e0b5).

ATTR_COUNT written while a vertex is in flight
----------------------------------------------

The fetch generator read ``ATTR_COUNT`` again for every group of a vertex, so a
write that landed between two groups gave the earlier groups the old count and
the later ones the new count. The count is now registered when the vertex's
first group leaves and used for its later groups. The draws run reproduces the
traffic of the defect (``ATTR_COUNT`` 10, twelve FP32 x4 descriptors 4 GiB
apart, a write to 3 after 1 to 40 reads with ``axi_arready`` held low around
it) and judges every vertex in flight whole against the old and the new count::

  release 1.4: ERROR cycle 8840: index 000003e9 launched as 3 groups that fit neither the old ATTR_COUNT 10 nor the new 3
               ATTR_COUNT written in flight: 115 vertices with the old count, 24 with the new, 21 with neither
  release 1.5: ATTR_COUNT written in flight: 136 vertices with the old count, 24 with the new, 0 with neither

DESC_FORMAT rewritten while vertices are in flight
--------------------------------------------------

The reorder buffer read ``DESC_FORMAT`` again at its lookup stage and derived
from it which lanes hold a line, while the entry's line numbers came from the
fetch generator's earlier read. After a rewrite it waited for and read lines
that the entry did not hold, and the line buffer's assertion that a line read
for extraction has arrived and is in use fired. The entry now carries the lanes
that hold a line and the number of lanes used (bits 44:41 and 127:125, the
latter spare until now), and the format read at lookup only chooses the rows
within those lines and the conversion. The formats run now ends with three
draws of 1,200 indices in which ``DESC_FORMAT`` of attributes 0 to 7 is
rewritten about every 50 cycles, to and from the reserved types too::

  release 1.4: %Error: vaf_line_buffer.sv:336: Assertion failed in vaf_tb.dut.u_line_buffer.g_check[4]
  release 1.5: formats in flight: 136 format writes during traffic, 8650 attribute results checked, 3842 left unchecked after a write

With the assertions compiled out, release 1.4 passes the same run, so the
data checks accept the legal behaviour.

The all-miss stream as a strip or a fan
---------------------------------------

A token that had waited one cycle took a setup beat of its own when no
triangle arrived. Slots are released one a cycle, while a strip or fan beat's
four triangles arrive together every fourth cycle, so one token in four left
alone and the setup port needed five beats for four triangles. Tokens now wait
for the triangles of the beat in the index test, which the index test counts
in a register, and take a beat of their own when the waiting tokens fill those
triangles or after seven cycles. The stream run sends each of its four bases
as a list, a strip and a fan::

  release 1.4: ERROR cycle 4661: stream as a strip at base 0000100000 sustains 0.8000 vertices per cycle, below one
               (every strip and fan 0.8000, every list 1.0000)
  release 1.5: stream strip at base 0000100000: 1.0000 vertices per cycle
               (all twelve draws 1.0000, FIGURE miss_vertices_per_cycle 1.0000)

All-hit latency while RELEASE_AHEAD is raised
---------------------------------------------

Two causes. The index test accepted a beat only while the released slots
covered its misses plus the reserve, also when it had no miss, so after a raise
of ``RELEASE_AHEAD`` beats of hits waited for the releases. A beat without
misses now skips that test. And the hit-latency admission counted the setup
beats formed when it decided, while token beats written after that went ahead
of the admitted beat's triangles. The admission now counts a token beat at the
edge of its decision and one that may follow at the next edge, and primitive
assembly writes no token beat at the edge after a beat was admitted while no
miss was outstanding. The hits run ends with nine rounds from a core reset in
which ``RELEASE_AHEAD`` is raised during all-hit beats offered at every edge::

  release 1.4: ERROR cycle 9353: all-hit triangle took 16 cycles from its last index to setup, sent at cycle 9247
               (5 errors, 10 to 17 cycles; the first form of the check gave 14 errors, 10 to 16 cycles)
  release 1.5: RELEASE_AHEAD 4 to 20 during all-hit fan beats: 108 triangles measured after the raise, 0 misses
               FIGURE hit_latency_cycles 9

The rotating hits can find a slot of the hit set released between beats and
miss, and such a beat looks like one of hits until its vertex is launched,
which can come after its first triangles. The first check measured those
triangles: sign-off's gate-level runs of the hits run with seeds 2 and 3 failed
with 12 to 19 cycles in the first round (signoff-18), and the trace showed that
the beat had a miss (index ``bd37b3e8``, launched 59 cycles after its beat) and
waited for the slot reserve, as the specification allows for a beat with a
miss. The check now judges a triangle once its beat is 100 cycles old, or at
the end of the phase, and leaves it out when a vertex was launched from two
edges before its beat to 100 cycles after it. A first version demanded that the
directed round measure some triangles after the raise; the gate-level run of the
synthesized netlist with seed 3 (signoff-19) had a miss in that round that left
none, so only the nine rounds together must now measure some. With random
initial values, seeds 1 to 10 pass on the RTL with 315 to 693 triangles
measured after the raises.

Each part restored alone
------------------------

``make check-bench-cases`` copies the mended RTL with one part of release 1.4
put back and expects its run to fail with that defect's errors only::

  count_read_per_group: fails as it must, 21 errors, first: ERROR cycle 9287: index 000003e9 launched as 2 groups that fit neither the old ATTR_COUNT 10 nor the new 3
  format_read_at_lookup: fails as it must: Assertion failed in vaf_tb.dut.u_line_buffer.g_check[5]: 'assert' failed.
  token_alone_after_one_cycle: fails as it must, 8 errors, first: ERROR cycle 5036: stream as a strip at base 0000100000 sustains 0.8000 vertices per cycle, below one
  hits_wait_for_reserve: fails as it must, 3 errors, first: ERROR cycle 9353: all-hit triangle took 16 cycles from its last index to setup, sent at cycle 9247
  admission_without_token_beats: fails as it must, 1 errors, first: ERROR cycle 8531: all-hit triangle took 10 cycles from its last index to setup, sent at cycle 8447

Mutants
-------

The mutation check on the mended RTL left one control mutant alive: lane 0's
touch of line 60 in the line buffer inverted, so that line 60 stays held while
it sits in the last-line register of a lane 0 descriptor. The rchannel run now
leaves descriptor 0's last-line register on line 60 (read ID 60 is confirmed at
the AR port) before that descriptor turns reserved and a draw of 360 lines must
reach 128 reads outstanding. On the mutant it reaches 127::

  ERROR cycle 37786: 127 line reads outstanding at most, with 360 lines needed and every line free before the draw

The mutation check then caught 30 of 30 general and 20 of 20 control mutants.

Figures outside the committed testbench
---------------------------------------

While mending the primitive assembly and the index test, a copy of the
testbench with a parameter override (not committed, because the sign-off bench
may not override parameters) measured the figures below on the defects'
traffic. They are listed because the committed runs hold ``SLOTS`` at 24 and L
at 32.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Case
     - Release 1.4
     - Release 1.5
   * - Strip, ``SLOTS`` 24, L = 1, 8, 16, 24, 32 and 40
     - 0.794 to 0.800
     - 1.000
   * - Fan, ``SLOTS`` 32, the same latencies
     - 0.794 to 0.800
     - 1.000
   * - Fan, ``SLOTS`` 24, one draw of 1,024 indices from a core reset at each
       of the same latencies
     - 0.69 to 0.79
     - 1.000
   * - Fan, ``SLOTS`` 24, six draws of 1,024 indices in a row, L = 1 to 40
     -
     - 1.000 for the first five, 0.800 for the sixth
   * - All-hit latency, ``RELEASE_AHEAD`` 4 to 20, ``SLOTS`` 24 and 48
     - 20 cycles
     - 9 cycles
   * - All-hit latency, ``RELEASE_AHEAD`` 4 to 44, ``SLOTS`` 48
     - 44 cycles
     - 9 cycles

Open
----

- A fan at ``SLOTS`` 24 and ``RELEASE_AHEAD`` 20 that follows earlier fan draws
  can fall to 0.8 vertex a cycle (the sixth draw above). Only one of its four
  live slots can be released, and once an earlier draw's anchor has put the
  ring of slots out of allocation order, the release pointer's window of four
  slots can miss that slot for up to five cycles. The committed stream run's
  fans of 256 indices, which also follow earlier draws, read 1.0. This cause
  lies in the release order, not in the token rule, and was not mended.
- Removing the hold of token beats at the edge after an admitted beat leaves
  the hits run passing. Only the admission's count of token beats is shown to
  be needed by a test.
- The formats run checks 8,650 attribute results and leaves out 3,842 whose
  format was written while their vertex was in flight.
- In the draws run any vertex may use either count while the ``ATTR_COUNT``
  write is in flight; a vertex whose beat came after the write completed is
  not forced to use the new count.
- The leak that the rchannel run now shows is checked on line 60 only.
- The hits run leaves out every all-hit triangle whose beat lies within 100
  cycles before a launch, because from the ports a beat with a miss cannot be
  told from one of hits until its launch. A latency fault near a miss can
  therefore pass, and a miss that takes longer than 100 cycles from its beat to
  its launch would make the check fail on a legal triangle.
