===============================================
Vertex attribute fetch and post-transform cache
===============================================

The ``vaf`` block is the vertex attribute fetch and post-transform cache of one
geometry engine. The GPU carries eight geometry engines and places one copy of
the block in each as a hard macro. The block is built in ASAP7 as one flat
hardened level with a core clock of 943 ps (1.06 GHz).

Index beats of four 32-bit indices enter on the west edge. The index test
compares every index with the tags of a fully associative cache of ``SLOTS``
vertex slots and with the other indices of its beat. A hit names the slot that
already holds the vertex. A miss takes a released slot and goes to the fetch
generator, which computes one byte address per attribute, coalesces the
addresses into 64-byte lines and reads the lines from the L2 over a 256-bit
AXI4 read port on the north edge. Lines return in any order into the line
buffer. The reorder buffer lets vertices leave in miss order once their lines
have arrived and a slot credit is held. Extraction picks each attribute out of
the line buffer, the converter turns it into an FP32 vec4, and four attributes
per cycle leave on the 512-bit shader launch port on the east edge. Primitive
assembly turns slot numbers into triangles and sends them, with release
tokens, on the setup port on the east edge. The shader returns one slot credit
for each token. Configuration is an APB4 slave on its own clock.

Everything seen at the ports and registers is specified in the vaf interface
specification. This document gives the structure, the sizes and their
derivation, timing, floorplan, power grid and the verification plan. A
measured figure names its run: synth-01 is the trial synthesis over
``SLOTS``, and place-01 to place-04 are the first placements. Figures marked
(estimate) have not been measured.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - Note
   * - ``SLOTS``
     - 24
     - parameter of ``vaf``, legal 24 to 48, set from synth-01 (see Choice
       of SLOTS)
   * - Slot number
     - 6 bits
     - on every port, for any ``SLOTS``
   * - Attribute descriptors
     - 16
     - base, stride, format and offset each
   * - Attributes per vertex
     - 1 to 16
     - sent in groups of four, one launch beat per group
   * - Vertex queue
     - 3 beats
     - up to four misses each
   * - Reorder buffer
     - 64 entries
     - one entry per group, 128 bits
   * - Line buffer
     - 128 lines
     - 64 bytes each, line number = AXI ID
   * - Setup queue
     - 64 beats
     - triangles with the tokens they carry, lone tokens, ends of draw
   * - Token buffer
     - 5 tokens
     - release tokens waiting for a setup beat
   * - Extraction lanes
     - 4
     - 16 bytes each at any byte offset
   * - Component converters
     - 16
     - four lanes of four components
   * - ``OUT_CREDITS``
     - 8
     - groups that the reorder buffer may have in extraction and the
       converter (five buffer entries and three converter stages)

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Contents
   * - Index test
     - ``vaf_index_test``
     - input slice, tag array of ``SLOTS`` x 32 bits in flops, 4 x ``SLOTS``
       comparators, in-beat deduplication, allocation, FIFO of released
       slots, window of the oldest live slots, held set, primitive state and triangle plan of
       the beat, hit-latency admission, ``STATUS.busy``
   * - Primitive assembly
     - ``vaf_prim_assembly``
     - triangle slots from the plan, token buffer, setup queue in four banks
       with its launch gate, launch count, setup output slice
   * - Fetch generator
     - ``vaf_fetch_gen``, ``vaf_address_sum``, ``vaf_element_size``
     - vertex queue, descriptor read, four address lanes (base + index x
       stride + offset in carry-save form, then the line addresses),
       last-line registers and their holds, coalescing, one line allocation
       per cycle, AR queue of two with the port register, reorder buffer
       write
   * - Line buffer
     - ``vaf_line_buffer``
     - eight ``vaf_ram_128x64``, R input register and line write, per-line
       state (free, arrived, error, held, epoch), free scan, lowest free line
       search, error address lookup
   * - Reorder buffer
     - ``vaf_rob``
     - two ``vaf_ram_64x64`` side by side, lookup stage (format, element
       size from ``vaf_element_size``, line arrival and error), issue stage with one read row per
       macro, slot and output credit counters
   * - Extraction
     - ``vaf_extract``
     - 512-bit line register loaded from the eight macro reads, four
       16-byte lane rotators at any byte offset modulo 64, group buffer of
       five entries
   * - Converter
     - ``vaf_convert``, ``vaf_convert_component``
     - sixteen component converters to FP32 in two stages, completion with
       (0, 0, 0, 1), launch output register, ``ex_credit`` and
       ``vtx_launched``
   * - Configuration
     - ``vaf_apb``, ``vaf_register_file``
     - APB4 slave in the ``pclk`` domain, four-phase request and acknowledge
       crossing, register file in the core domain
   * - Wrappers
     - ``vaf_ram_128x64``, ``vaf_ram_64x64``, ``vaf_clock_gate``,
       ``vaf_sync``, ``vaf_reset_sync``, ``vaf_skid``
     - macros, ICG cells, two-flop synchronizers, reset synchronizers and
       valid/ready register slices

The index test is the hardest unit. The units fall into three groups: the
index side (index test and primitive assembly), the miss side (fetch
generator, line buffer and reorder buffer) and the output side (extraction,
converter and configuration). Signals marked "same cycle" depend on logic of
the current cycle in their source unit, and the others come from registers or
from logic on registers alone.

.. list-table:: Signals between the units
   :header-rows: 1
   :widths: 38 20 42

   * - Signal
     - From, to
     - Meaning
   * - ``clk``, ``core_reset``, ``scan_en``
     - top, all
     - ``core_reset`` is active high and synchronous, from ``vaf_reset_sync``
   * - ``miss_valid[3:0]``, ``miss_index[3:0][31:0]``,
       ``miss_slot[3:0][5:0]``
     - index test, fetch generator
     - lanes pushed into the vertex queue this cycle, oldest in the lowest
       valid lane
   * - ``miss_first``
     - index test, fetch generator
     - the first misses of a draw, also when the draw's first beat had none,
       so the last-line registers are invalidated before them
   * - ``vq_room``
     - fetch generator, index test
     - the vertex queue can take a beat pushed in the next cycle. It counts
       the push that arrives in the same cycle, because the index test
       samples it in its test cycle and pushes one cycle later.
   * - ``beat_valid``, ``beat_triangles[2:0]``, ``beat_corner[3:0][8:0]``,
       ``beat_slot[3:0][5:0]``, ``beat_held_slot[2:0][5:0]``, ``beat_last``
     - index test, primitive assembly
     - a tested beat: its number of triangles, the source of each corner
       (a lane or a held vertex), the lane slots, the held slots before the
       beat, and ``idx_last``
   * - ``beat_launches[8:0]``, ``beat_lane_launches[3:0][8:0]``
     - index test, primitive assembly
     - misses allocated up to this beat, and up to each of its lanes,
       modulo 512
   * - ``token_valid``, ``token_slot[5:0]``
     - index test, primitive assembly
     - a slot was released in the cycle the beat above was tested
   * - ``queue_count[6:0]``, ``setup_backlog[3:0]``,
       ``tokens_pending[2:0]``, ``launch_count[8:0]``
     - primitive assembly, index test
     - setup queue fill, edges until setup has taken every formed beat
       (saturated at 15), tokens in the token buffer, vertices launched
       modulo 512
   * - ``vtx_launched``
     - converter, primitive assembly
     - pulse in the cycle after a ``launch_last`` transfer
   * - ``status_busy``
     - index test, configuration
     - ``STATUS.busy``
   * - ``cfg_release_ahead[5:0]``
     - configuration, index test
     - ``RELEASE_AHEAD``, copied into a register in the index test
   * - ``cfg_attr_count[4:0]``, ``cfg_desc_base[15:0][39:0]``,
       ``cfg_desc_stride[15:0][11:0]``, ``cfg_desc_offset[15:0][11:0]``
     - configuration, fetch generator
     - ``ATTR_COUNT`` and the descriptors
   * - ``cfg_desc_format[15:0][5:0]``
     - configuration, fetch generator and reorder buffer
     - {components - 1, type}, read by the fetch generator for the element
       size and the lines, and again by the reorder buffer for the rows read
       from the entry's lines and for the conversion
   * - ``free_line_valid``, ``free_line_number[6:0]``,
       ``line_alloc_ready``
     - line buffer, fetch generator
     - the lowest free line, and room to write a new line's address
   * - ``line_alloc_valid``, ``line_alloc_number[6:0]``,
       ``line_alloc_address[33:0]``
     - fetch generator, line buffer
     - same cycle: a line is allocated for this address
   * - ``line_touch_valid[3:0]``, ``line_touch_number[3:0][6:0]``,
       ``commit_epoch[3:0]``
     - fetch generator, line buffer
     - same cycle: lines of the last-line registers used by the group that
       commits, and that group's epoch
   * - ``last_line_hold[15:0]``, ``last_line_number[15:0][6:0]``
     - fetch generator, line buffer
     - lines that the last-line registers keep from being freed
   * - ``rob_write_valid``, ``rob_write_data[127:0]``
     - fetch generator, reorder buffer
     - one entry per group
   * - ``rob_release``, ``rob_head_sequence[6:0]``
     - reorder buffer, fetch generator and line buffer
     - the oldest entry left with its last read, and the sequence number of
       the oldest entry
   * - ``line_read_enable[7:0]``, ``line_read_row[7:0][6:0]``
     - reorder buffer, line buffer
     - same cycle: macro reads for the issue in this cycle
   * - ``line_arrived[127:0]``, ``line_error[127:0]``, ``line_read_hold``
     - line buffer, reorder buffer
     - per-line state, and a pause for the error address lookup
   * - ``lb_rdata[7:0][63:0]``
     - line buffer, extraction
     - macro read data, valid in the same cycle as ``ex_valid``
   * - ``err_event``, ``err_addr[39:0]``
     - line buffer, configuration
     - pulse: a line read returned an error, with its line address
   * - ``ex_valid``, ``ex_lane_take[3:0]``, ``ex_end``
     - reorder buffer, extraction
     - a line buffer read for the group below, the lanes it serves, and
       whether it completes the group
   * - ``ex_lane_used[3:0]``, ``ex_lane_offset[3:0][5:0]``,
       ``ex_lane_format[3:0][5:0]``, ``ex_lane_error[3:0]``
     - reorder buffer, extraction
     - per lane: attribute present, byte offset in the 64-byte window,
       format, line in error
   * - ``ex_slot[5:0]``, ``ex_index[31:0]``, ``ex_group[1:0]``, ``ex_last``
     - reorder buffer, extraction
     - launch sideband
   * - ``ex_credit``
     - converter, reorder buffer
     - pulse: one group left on the launch port
   * - ``group_valid``, ``group_ready``, ``group_data[3:0][127:0]``,
       ``group_lane_used[3:0]``, ``group_lane_format[3:0][5:0]``,
       ``group_lane_error[3:0]``, ``group_slot[5:0]``, ``group_index[31:0]``,
       ``group_number[1:0]``, ``group_last``
     - extraction, converter
     - head of the group buffer, a valid/ready link. ``group_ready`` comes
       from the converter in the same cycle and depends on
       ``launch_ready``.

Extraction takes ``ex_lane_take`` and ``ex_lane_offset`` on every read and
the rest of the sideband only on the read with ``ex_end``. Reads of two groups
never interleave. The reorder buffer takes an output credit at the first read
of a group, and a credit that ``ex_credit`` returns can be spent in the cycle
it arrives, so one group per cycle passes with eight credits.

Pipeline and throughput
=======================

Index test loop
---------------

The index test reads the tags, compares all four indices with every tag and
with each other, decides acceptance, allocates released slots to the misses
and writes the new tags in one cycle, so that the next beat sees this beat's
misses. A beat is accepted whole or stalled whole. Each index bit fans out to
``SLOTS`` comparators, and the accept decision fans back out to every tag
register, which makes this the longest loop of the block.

.. list-table:: Index test loop at SS, 0.63 V, 100 C (estimate)
   :header-rows: 1
   :widths: 60 15 25

   * - Step
     - Levels
     - Delay (ps)
   * - Clock to output of the beat register
     -
     - 50
   * - Index bit fan-out to ``SLOTS`` tag and three lane comparators
     - 2
     - 75
   * - Bit compare and 32-bit match reduction with the tag valid bit
     - 4
     - 150
   * - Lane hit and hit slot (OR and encode over ``SLOTS``)
     - 3
     - 110
   * - In-beat deduplication and miss count
     - 2
     - 75
   * - Accept (released count against the reserve, ``vq_room``, queue room)
     - 2
     - 75
   * - Accept fan-out to about 1,000 tag, valid and FIFO registers
     - 4
     - 150
   * - Tag write select
     - 1
     - 35
   * - Wire across the compare array (about 40 um)
     -
     - 60
   * - Setup time
     -
     - 25
   * - Total
     - 18
     - 805
   * - Available: 943 less 30 ps uncertainty and about 45 ps of 5% derate
     -
     - 868

The estimated margin of about 60 ps is less than the spread of placement, so
the compare array may use SLVT cells within the 35% share. To keep the accept
step short, the four slots at the head of the FIFO are registered,
``RELEASE_AHEAD`` is copied into a register of the index test, and the count
of tokens not yet queued comes from registers. The release path (hit vector,
held set, first releasable slot of four, tag valid clear) does not limit the
cycle.

.. list-table:: Measured timing of the core clock
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Conditions
     - Worst setup slack
   * - synth-01
     - ``SLOTS`` 24, synthesis estimate with estimated wires
     - +19 ps
   * - synth-01
     - ``SLOTS`` 24, timer on the netlist without wires
     - +69.8 ps
   * - place-03
     - placed, SS, before the clock tree, functional starts
     - +27.8 ps (released-slot count of the index test)
   * - place-04
     - as place-03, scan ports in chain order
     - +38.3 ps (second line address of the fetch generator)

The SLVT share in synth-01 is 8.6% at ``SLOTS`` 24.

Hit path
--------

With every index hitting, a beat accepted at edge X is tested in the cycle
after X, reaches primitive assembly at X + 1, is written into the setup queue
at X + 2, moves into the setup output slice at X + 3 and is transferred at
X + 4. The empty-pipeline hit latency is therefore 4 cycles. A strip
or fan beat yields four triangles and the setup port takes one per cycle.

The index test admits a beat only if, with setup ready, its last triangle would
be transferred within nine cycles of its acceptance. It counts the edges until
setup has taken every beat formed ahead of it (``setup_backlog``), the beat in
the register stage and the beat under test. The decision is registered and
gates ``idx_ready``, so it is taken before the next beat is seen, for a beat of
four triangles (two in a list). No stage on the path holds a second beat. One
strip beat every four cycles then gives one triangle per cycle.

The admission applies only while no miss is outstanding, that is while the
count of misses allocated equals the count of vertices launched. While a miss
waits for its launch, triangles behind it wait anyway, and counting them would
stall the index port for the whole L2 latency, so misses then stream at full
rate. The nine-cycle limit is therefore a property of all-hit traffic that
starts after the last miss has been launched, as the interface specification
states. The hits run measured 1.0 triangle per cycle and a worst latency of 9
cycles.

Miss path
---------

A miss spends 18 cycles in the block plus the L2 latency L (from the AR
transfer to the first R beat) when no credit or port stalls it. The counts
below are taken from the RTL stages, from the edge that accepts the beat to
the edge of the launch transfer.

.. list-table:: Miss path
   :header-rows: 1
   :widths: 70 30

   * - Section
     - Cycles
   * - Input slice and index test, miss register
     - 1
   * - Vertex queue
     - 1
   * - Vertex and group selection, address sum, line addresses
     - 3
   * - Coalescing and line allocation
     - 1
   * - AR output register and transfer
     - 2
   * - L2 and second R beat
     - L + 1
   * - R input register, line write and arrived flag
     - 1
   * - Reorder buffer lookup to issue
     - 1
   * - Line buffer read, extraction, group buffer, two converter stages,
       launch output register and transfer
     - 7
   * - Total
     - 18 + L

The reorder buffer writes an entry into its macros eight cycles after
acceptance, reads it one cycle later and holds it in the lookup stage until
its lines have arrived. From the issue of a group to its launch transfer is 6
cycles.

With every index missing, sequential indices and four FP32 attributes
interleaved in one stream (stride 16), one 64-byte line serves four vertices.
The fetch generator coalesces each line with the line last used by the same
descriptor and with the other attributes of the group, so one line read is
issued every four cycles and the R channel is half busy. The reorder buffer
writes one entry and reads one entry per cycle. Each line buffer macro takes
its own read row, so a group whose bytes lie in two lines (a stream base of 4,
8 or 12 modulo 16) is still read in one cycle. The stream run measured 1.0
vertex per cycle at every base.

At one vertex per cycle every structure must hold as many entries as the
cycles its entries stay. A strip or fan writes one setup beat per vertex,
which stays from its formation, two cycles after acceptance, until the launch
of its last lane, about L + 19 cycles after acceptance. With 64 beats and the
room that the index test keeps for the beats in flight, strips and fans hold
the rate up to L of about 40 cycles (estimate), and lists, with a third of the
beats, much further. The stream run uses L = 32. The reorder buffer holds an
entry for about L + 4 cycles.

A line is held from its allocation for about L + 15 cycles, until the reorder
buffer has released the epoch of its last entry, and then until the free scan
reaches it, up to 128 cycles later (see Line lifetime). The stream case needs
one line per four vertices, so at most about 45 lines at L = 32. Traffic that
needs a new line for every vertex may therefore find the 128 lines exhausted
at L = 32 and fall below one vertex per cycle (estimate).

Line lifetime
-------------

Lines are freed by epochs rather than by a count per line. The reorder buffer
entries are numbered in commit order, and each group of eight consecutive
entries is an epoch. A line records the epoch of the newest entry that uses
it: the entry that allocates it, or an entry that uses a line held by a
last-line register, which touches that line when it commits. The line is held
until the reorder buffer releases the last entry of that epoch. A line in a
last-line register is also kept while the register holds it.

A scan visits one line per cycle and frees a line that has arrived, is no
longer held by its epoch and is in no last-line register. A line is therefore
freed up to 128 cycles after its epoch is released. An epoch is released only
when its eighth entry leaves, so the lines of a part-filled epoch stay held
until more vertices follow, which costs lines but never blocks, since one epoch
and the last-line registers hold at most 80 of the 128. A line is freed only
after both of its beats have arrived, so no ID is reused while its read is
outstanding. The line buffer offers the lowest-numbered free line, and since
freeing depends on the scan position, the ID of a read is not predictable.

At the first miss of a draw every last-line register is invalidated, so a new
draw reads its lines again from the L2. A first beat that carries no miss
still starts the draw: the index test raises ``miss_first`` with the next
misses it pushes. An invalidated register keeps its line held until the
reorder buffer has released every entry committed before the invalidation.

A beat with an error response is not written into the line buffer. The line
address is written into macro 7 of the line's row just after allocation and
stays there until the line's second beat, so the error lookup reads it from
there and sends it with ``err_event``. One lookup runs at a time, and an error
that arrives during a lookup is not looked up, since the register file keeps
only the first error address. A line with errors on both beats may give two
pulses with the same address. Attributes of the reserved types (14 and 15) have
element size 0, need no line and read none.

Slot protocol
=============

The rules seen at the ports are given in the interface specification, section
Slot protocol. This section gives the mechanism.

A slot is live from the cycle a miss takes it until it is released, and it is
hit while it is live and its tag is valid. The released slots wait in a FIFO
of slot numbers, and the misses of a beat take the slots at the head in lane
order. After a core reset the FIFO holds 0 to ``SLOTS`` - 1 in order and the
credit count is ``SLOTS``.

Allocation
----------

A beat with m misses, m at least 1, is accepted only if the FIFO holds at
least m + r slots, where the reserve r is the larger of ``RELEASE_AHEAD`` - 4 and the
number of released slots whose tokens are not yet in the setup queue (tokens
in the token buffer, counted from the last cycle, plus the tokens in the
register stage). The first term makes a released slot wait for about
``RELEASE_AHEAD`` misses before it is reused, so that its credit is back in
time. Without it a burst of misses drains the FIFO, and it never refills: each
slot is taken again as soon as it is released, long before its credit can
return, so vertices wait in the reorder buffer for credits (the stream run
read 0.3). The second term keeps a slot from being allocated again before its token
is queued, so no triangle that names the new vertex can go out ahead of the
token. A beat without misses takes no slot and does not wait for the reserve,
so all-hit beats keep their latency while releases refill the FIFO after
``RELEASE_AHEAD`` is raised. Besides the slots, a beat needs ``vq_room`` when it
has a miss and room in the setup queue for its beats and for those already in
flight.

Release
-------

The release logic works while fewer than ``RELEASE_AHEAD`` slots are released
after this cycle's allocation and fewer than five tokens are not yet queued.
It releases the live slot that was allocated earliest and is not held, one a
cycle, so slots are released in the order the misses took them. A slot that
stays held, such as the first vertex of a fan for the whole draw, is passed
over and released as soon as it is let go, and the order of the others is
kept. Releasing clears the slot's tag and live bit and sends a release token
to primitive assembly with the count of misses allocated up to and including
the beat tested in that cycle.

The index test keeps the eight earliest allocated live slots, in allocation
order, in a window of registers, and releases the first of them that is not
held. At most seven slots are held, three for primitive assembly and four hit
by the beat under test, so while more than seven slots are live one of the
eight can always be released, and the choice is the same as over every live
slot. The other live slots stay
in allocation order in the FIFO's entries from the tail onwards, where the
slots that misses took remain after the head has passed them. A release closes
its gap in the window, which then takes the next oldest live slot from the
FIFO entry eight places after the tail, or, while every live slot fits in the
window, the slots that misses take in that cycle, in lane order. The window
needs no reset, because a count of its valid entries is reset.

The held set is formed in the index test from primitive assembly's state
before the beat under test (the last vertex when one or two are recorded, the
one before it when two are, and the first vertex of a fan) and every slot
that the beat hits. Together these cover every slot that primitive assembly
holds after the beat, because the beat's own misses take released slots,
which are not live. A slot hit by the beat under test is therefore never
released in the same cycle, and a slot that primitive assembly is about to
record stays live until it is recorded.

Tokens and the launch gate
--------------------------

A token waits in the five-entry token buffer of primitive assembly for a
triangle to ride on. The tokens of a cycle ride on the triangles of the beat
arriving with them, the newest on the last triangle, so no token goes out
ahead of a triangle formed before its release. Tokens that find no triangle
wait for the triangles of the beat in the index test, which the index test
counts in a register. The count is zero while waiting tokens set the reserve,
so that they never hold up that beat's slots. The oldest token takes a setup
beat of its own when the waiting tokens and the one arriving fill those
triangles, or after seven cycles. It does so only when no triangle arrives,
the queue has room for five beats, and no beat was accepted at the last edge
while no miss was outstanding, because the hit-latency admission counts token
beats only up to the edge after its decision. While a strip or fan beat of
four misses waits for its slots, the four releases that free them fill its four
triangles, so at one vertex per cycle every token rides and the setup port
carries one beat per triangle. A list beat forms fewer triangles than it
releases slots, so its older tokens still leave alone after one cycle. An end
of draw without a triangle takes a beat of its own and carries the oldest
waiting token.

Every setup queue entry carries a launch count, and it leaves the queue only
when the number of vertices launched (``launch_count`` plus a
``vtx_launched`` pulse in this cycle) has reached it. A triangle carries the
count of misses allocated up to its last lane, a token the count up to its
release, and a triangle that carries a token the later of the two. Vertices
launch in miss order, so the gate is never early: every vertex that a triangle
names missed no later than its last lane, and the vertex in a token's slot
missed before its release. Because ``vtx_launched`` follows the transfer by a
cycle, a triangle is sent at the earliest two edges after the launch of its
last vertex. Counts are compared modulo 512, and at most 128 misses can wait
for launch.

Credits
-------

The shader returns one credit per token, and a vertex leaves the reorder
buffer (the first read of its first group) only while a credit is held, and
takes one. ``ret_valid`` is registered, and a credit in that register can be
taken in the same cycle. A count is enough because misses take slots in the
order of the FIFO. The FIFO starts with all ``SLOTS`` slots, and every
release appends one, so the (``SLOTS`` + k)-th miss after a reset takes the
slot of the k-th token. That vertex leaves the reorder buffer only after k
credits have come back, which is after the k-th token and every triangle ahead
of it, including every triangle that named the slot's previous vertex, was
sent.

RELEASE_AHEAD
-------------

At one miss per cycle a slot released now is reused about ``RELEASE_AHEAD``
misses later. Its token first waits for the launch of the newest misses at
its release, and the miss that reuses the slot reaches the reorder buffer
after the same fetch latency, so L cancels. What remains is a fixed number of
cycles C from the reorder buffer issue of the newest miss ahead of the token
to the cycle in which its credit can be spent. One vertex per cycle needs
``RELEASE_AHEAD`` to be at least C.

.. list-table:: Cycles that RELEASE_AHEAD must cover
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Cycles
   * - Reorder buffer issue to launch transfer
     - 6
   * - ``vtx_launched`` and the queue pop in the cycle after the launch
     - 1
   * - Setup output slice
     - 1
   * - Credit return, R
     - 8
   * - ``ret_valid`` input register, credit spent in that cycle
     - 1
   * - Lanes of the newest beat, which leave the reorder buffer one per cycle
     - up to 3
   * - Total
     - 20

The stream run confirms the budget: at R = 8 it reads 1.0 with
``RELEASE_AHEAD`` 20, 0.893 with 19 and 0.74 with 16, so 20 is the least value
that holds the rate, and it is the reset value. The lower bound of 4 lets a
beat of four misses be accepted, and the upper bound of ``SLOTS`` - 4 keeps at
least four slots live. While misses stream, the cache holds about ``SLOTS`` -
``RELEASE_AHEAD`` live vertices, so the hit rate follows ``SLOTS`` and the
cycle rate does not. At ``SLOTS``
24 the reset value is the top of the range, and only four vertices stay live
while misses stream. Software that wants more hits on streamed draws can lower
``RELEASE_AHEAD`` at the cost of the miss rate.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

The constraint clock names equal the port names. In ``func``, ``test_mode``
and ``scan_en`` are held at 0 by case analysis and in ``shift`` at 1.
Uncertainty is 30 ps for setup and 8 ps for hold on every clock. Setup is
timed at SS, 0.63 V, 100 C and hold also at FF. Paths between ``clk`` and
``pclk`` are bounded by ``set_max_delay -ignore_clock_latency`` of one core
period with ``set_false_path -hold``, never by clock groups, and the same
bound applies from ``rst_n`` and ``presetn`` to their synchronizers. Every
such path ends on a ``vaf_sync`` or ``vaf_reset_sync`` first stage, or on a
holding register that the four-phase handshake keeps stable while it is
sampled.

Each reset pin passes through its own ``vaf_reset_sync``, two flops that
assert and release the domain reset on clock edges, so a whole domain enters
and leaves reset on one edge. Every flop has a synchronous reset, if it has
one at all, because the ASAP7 scan flop has no reset pin. Control state always
has a reset. Wide data registers (tags, addresses, line data) go without one
where no control output depends on them unqualified. The handshake outputs
(``idx_ready``, ``axi_arvalid``, ``axi_rready``, ``launch_valid``,
``setup_valid``, ``apb_ready``) are ANDed with the inverse of their domain's
synchronized reset after the port register, so no transfer completes on the
edge that resets the logic behind it. The reset of the core domain is also the
reset of the AXI read, launch, setup and slot return links. The behaviour of
each reset, alone and together, and the minimum lengths with their reasons are
given in the interface specification, section Resets.

The four-phase APB crossing takes two ``clk`` cycles to synchronize the
request, one or two to perform the access and two ``pclk`` cycles to
synchronize the acknowledge, so an access has five wait states at the rated
clocks.

Scan and clock gating
=====================

Full scan covers every flop in 16 chains, 15 in the ``clk`` domain and chain 15
in the ``pclk`` domain. In place-03 the 15,867 flops formed 15 ``clk`` chains
of about 1,051 flops and a ``pclk`` chain of 90, so a ``clk`` chain loads in
about 10.5 us at 10 ns. Chains are stitched by location after the first global
placement, and none ends on the first stage of a synchronizer. ``scan_out`` is
tied to 0 in the RTL and driven by the chains after stitching. The ASAP7 scan
flop has only an inverted output, so each stage inverts and a chain with an
odd number of flops delivers its input inverted. The scan shift simulation
takes the parity of every chain from the stitched netlist. In ``test_mode``
the reset synchronizers are bypassed and each domain reset follows its pin.

Clock gates are ICG cells behind ``vaf_clock_gate`` with the test enable on
``scan_en``. They gate the tag array, the setup queue entries, the
descriptors, the line registers of the fetch generator, the reorder buffer
and extraction stages, and every wide pipeline stage.

Floorplan
=========

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 24

   * - Item
     - Plan
     - Measured
     - Run
   * - Logic cells
     - 50,000
     - 67,213 at ``SLOTS`` 24
     - synth-01
   * - Flops
     - 9,000
     - 15,722 at ``SLOTS`` 24, 15,450, 15,867
     - synth-01, place-01, place-03
   * - Standard cell area
     - 6,930 um2
     - 10,056 um2 at ``SLOTS`` 24, 10,130 um2, 10,212 um2
     - synth-01, place-01, place-03
   * - Macros, 8 x ``fakeregfile_128x64`` (8.36 x 33.6 um) and 2 x
       ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 2,715 um2
     - 2,715 um2
     - place-01
   * - Core at 47%
     - 186 x 110 um
     - 215.57 x 127.71 um
     - place-03
   * - Die
     - 190 x 114 um
     - 219.89 x 132.03 um
     - place-03, place-04

The planned cell count was an estimate, and every measured figure lies well
above it: the standard cells take about 10,200 um2 against 6,930 um2, mostly
outside the tag array. The outline is therefore derived from the synthesized
area. The core is (cells + macros) / 0.47 at 5:3, and the die adds a margin of
eight rows (2.16 um) on every side. For the second netlist (place-03) this
gives (10,212 + 2,715) / 0.47 = 27,504 um2, a core of 215.57 x 127.71 um and a
die of 219.89 x 132.03 um at 47.0%. The first netlist gave 219.19 x 131.49 um
(place-01). The standard cells alone fill about 41% of the core area left
beside the macros. The outline is fixed at RTL freeze from the netlist of
that time, and the floorplan takes it as given: a core of 3,954 sites by 468
rows and a die of 217.836 x 130.680 um, on which the bumps, the monitor
keep-out, the pins and the macro places depend. The floorplan reports the
netlist's utilization against that core, 47.3% for release 1.3's netlist
before the spare cells, and the floorplan check holds the die to it.

Choice of SLOTS
---------------

``SLOTS`` is set at the value that brings the logic cell count nearest the
planned 50,000. The trial synthesis at the slow corner gave:

.. list-table:: synth-01
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``SLOTS``
     - Logic cells
     - Flops
     - Area with macros (um2)
     - SLVT share
   * - 24
     - 67,213
     - 15,722
     - 12,716
     - 8.6%
   * - 32
     - 69,067
     - 16,050
     - 13,012
     - 7.4%
   * - 48
     - 75,295
     - 16,706
     - 13,852
     - 10.7%

Every value lies above 50,000, so ``SLOTS`` is 24, at 1.34 times the plan.
Each slot costs about 340 logic cells and 41 flops, and the rest of the block,
about 59,000 cells, sets the size. The reset value of ``RELEASE_AHEAD`` is
then ``SLOTS`` - 4, so only four vertices stay live while misses stream.

Pins
----

Pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the north
and south edges, the horizontal and vertical layers of ASAP7. Pins keep 3 um
from each corner. The track counts below are for the place-03 outline.

.. list-table::
   :header-rows: 1
   :widths: 10 10 26 10 22 22

   * - Edge
     - Length
     - Interfaces
     - Pins
     - Tracks on both layers
     - Mean pin pitch on each layer
   * - West
     - 132.0 um
     - index (142), APB (90)
     - 232
     - 2,625 + 1,969
     - 1.09 um
   * - North
     - 219.9 um
     - AXI read
     - 330
     - 4,456 + 3,342
     - 1.30 um
   * - East
     - 132.0 um
     - launch (555), setup (34), slot return (1)
     - 590
     - 2,625 + 1,969
     - 0.43 um
   * - South
     - 219.9 um
     - clock, reset, test
     - 36
     - 4,456 + 3,342
     - 11.9 um

The east edge is the densest. Its 590 pins use 13% of the tracks, one pin in
about nine M4 tracks and seven M6 tracks, which leaves room for the wires that
turn into the launch output register. On the west edge the index pins take
the southern part (8% to 62% of the height) and the APB pins, with ``pclk``
and ``presetn``, the northern third (64% to 97%). On the north edge the AR
pins and the R control pins lie in the 30 um west of the line buffer row,
above the fetch generator, and each 64-bit slice of ``axi_rdata`` lies within
10 um of the channel of the macro pair that it writes. On the east edge the
launch pins take the northern three quarters (24% to 97%) and the setup pins
and ``ret_valid`` the south end (5% to 22%) beside primitive assembly.
``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` lie at the centre of the
south edge. Each chain's ``scan_in`` and ``scan_out`` lie side by side, the 15
``clk`` chains along the south edge in the order of the strips they are
stitched through and the ``pclk`` chain at its west end below the APB slave.

These regions placed the pins of release 1.0.1 from its netlist. The pins are
frozen since then: from release 1.4 the floorplan places each pin where the
committed abstract has it, because placed from a later netlist within the
same regions 1,170 of the 1,188 pins moved (run route-06).

Port budgets
------------

The external delays are counted from the mean clock arrival at the block's
registers, so the insertion delay of the clock tree is not charged to the
port. Inside the block each path has the period less the external delay and
30 ps of uncertainty. Every port is registered at the edge.

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 28

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Note
   * - ``idx_*`` inputs
     - 470
     - 443
     - pin to input slice
   * - ``idx_ready``
     - 470
     - 443
     -
   * - ``axi_r*`` inputs, ``axi_arready``
     - 470
     - 443
     - ``axi_arready`` opens clock gates only
   * - ``axi_ar*`` outputs, ``axi_rready``
     - 510
     - 403
     - tightest
   * - ``launch_*``, ``setup_*`` outputs
     - 380
     - 533
     -
   * - ``launch_ready``, ``setup_ready``
     - 380
     - 533
     - ``launch_ready`` drives the enables of about 560 output flops
   * - ``ret_valid``
     - 425
     - 488
     -
   * - ``apb_*``
     - 4,000
     - 5,970
     - on ``pclk``
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 4,000
     - 5,970
     - at 10 ns

A port register at the edge needs about 50 ps from clock to output and at
most 100 ps of buffering and wire, so every budget holds with room for the
port registers' own clock arrival to differ from the mean. The
``launch_ready`` fan-out needs a buffer tree of about four levels (about
150 ps). The synchronized core reset gates the handshake outputs and also
drives every synchronous reset of the domain, so the port gates are kept on
their own branch of the reset tree.

``launch_ready`` is the exception to the rule that every port is registered at
the edge. It is used in the cycle it arrives: it decides whether the launch
output register (553 bits of data and sideband) loads, and since each
converter stage holds its group while the next one is full, it also reaches the
clock gate enables of both converter stages and ``group_ready`` of extraction.
A register at the port would see a stall of the shader one cycle late, so the
launch output register would need a skid buffer of one launch beat beside it,
a ``vaf_skid`` of 553 bits with a multiplexer in front of the port register, at
the east edge where the 590 pins already lie. The converter stages already
hold every group that a stall stops, and the direct path fits the 533 ps
inside budget with a buffer tree of about four levels, so no slice is added.
No output depends on ``launch_ready`` in the same cycle, because
``launch_valid`` comes from a register. ``axi_arready`` and ``setup_ready`` are
used in the same way, but each loads only its own output slice. On the
layout of run signoff-06 the worst path from ``launch_ready`` has a setup slack
of +161.4 ps at SS and a hold slack of +9.9 ps at FF (+159.2 ps and +9.7 ps in
signoff-03), timed on sign-off's parasitics one corner at a time.

Placement
---------

The data flow runs from west to east along the north half and then south and
east to the launch pins. Positions follow the outline, and the figures in
parentheses are those of place-03.

- The eight line buffer macros stand in a row along the top of the core, in
  four mirrored pairs. Pair k holds macros k and k + 4, which take the same
  64-bit slice of ``axi_rdata`` (beat 0 writes macros 0 to 3, beat 1 writes
  macros 4 to 7), and the pair's pin edges face one common 12.96 um channel.
  The row ends 12% of the die width short of the core's east edge (x = 72.6
  to 191.3 um, y = 95.0 to 128.6 um). Each macro lies on the 8-row grid and
  moves toward its pin edge by less than one M5 pitch so that the via to its
  pins clears its own supply stripes. The macros block M1 to M4 only, so the
  long vertical runs to the extraction cross them on M5 and M7.
- The reorder buffer macros form one mirrored pair with an 8.64 um channel,
  from 17% of the die width, west of the line buffer row and with its top
  about 8.7 um below the row's bottom (x = 39.5 to 64.9 um, y = 58.3 to
  86.3 um), with the fetch generator south of them. On
  a smaller outline the pair moves up to stay 3 um clear of the keep-out.
- The extraction crossbar lies directly south of the line buffer row, and
  the converter south of the extraction, between it and the launch output
  register at the east edge.
- The index test lies at the west edge beside the index pins, with the APB
  slave and the register file north-west of it.
- Primitive assembly lies at the south end of the east edge beside the setup
  pins, one register stage from the index test.
- The process monitor keep-out is 15 x 15 um, centred under the VDD bump site
  of the southern row that is nearest the vertical centre line on its west
  side (centre 84.94, 41.02 um, so x = 77.4 to 92.4 um and y = 33.5 to
  48.5 um). It is closed to cells (a hard placement blockage, with the rows
  cut at it) and to M1 to M4 (routing blockages). A 3 x 3 um opening over its
  centre is kept free of every wire and strap on M5 to M9 for the sense line.
  The keep-out lies between the index test and the converter.
- Signals route on M1 to M7. M8 and M9 carry only the grid.

Power grid and IR drop
======================

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Layer
     - Direction
     - Use
     - Size
   * - M1, M2
     - along rows
     - rails of every row
     - 0.018 um
   * - M5
     - vertical
     - lower mesh, joins the macros' M4 supply pins
     - VDD and VSS pair of 0.12 um, 0.072 um apart, every 2.7 um
   * - M6
     - horizontal
     - lower mesh
     - pair of 0.288 um, 0.096 um apart, every 5.4 um
   * - M7
     - vertical
     - straps
     - 0.544 um, each net every 10 um
   * - M8
     - horizontal
     - main mesh
     - 2.0 um, each net every 10 um
   * - M9
     - vertical
     - main mesh and bump pads
     - 2.5 um, each net every 10 um, pads 16 um square

The M7 to M9 straps line up with the bumps: VDD lies 2.5 um west (south) of
each bump column (row) and VSS 2.5 um east (north), so every pad covers two
straps of its own rail. Within one bump pitch east and west of the monitor's
site, M5 and M7 carry an extra VDD strap halfway between their regular ones.
The sizes were chosen on the place-03 placement, solved for static drop at a
flat input activity of 0.2 with the kit's macro power (136 mW). That run
compares grids only. It gave 5.0% on VDD and 6.1% on VSS, highest along the
north edge and in the corners far from a bump of the rail, so the grid is set
again once the virus run gives a current map.

Bump sites lie on a 50 um grid centred on the die, at every site whose pad
fits inside the outline, with VDD and VSS in a checkerboard that puts VDD on
the site just south-west of the die centre. For 219.9 x 132.0 um that is four
columns and two rows.

.. list-table:: Bump sites in the place-03 outline
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - y \\ x (um)
     - 34.9
     - 84.9
     - 134.9
     - 184.9
   * - 91.0
     - VDD
     - VSS
     - VDD
     - VSS
   * - 41.0
     - VSS
     - VDD (monitor sense, no supply)
     - VSS
     - VDD

Each bump lands on a 16 um square pad of M9, and its feed points are its own
net's M9 straps under the pad. The site over the monitor carries its sense
line, so no supply pad is drawn there and VDD keeps three feeds. The lost
feed lies beside the index test and the converter, which draw the most
current in the power-virus run. The line buffer row lies over the northern
row, with its north end about 38 um beyond it.

The limit is 3% static drop per rail at 1.25 times power-virus power, which is
2.4% at the power-virus power itself, because static drop is linear in
current. At every clock buffer, clock gate and macro the limit is 2%, or 1.6%
at virus power. At the typical 0.7 V supply these are 16.8 mV and 11.2 mV. The
block is one level, so it takes the whole limit from its bumps to its cells.

Each macro is taken as 3 mW at full rate, 30 mW for the ten. The kit's
fakeregfile views charge about 5.7 mW a macro to their clock pins, so sign-off
reads macro views derived at build time with their power tables removed and
adds the 3 mW to each instance. The standard cells and clock tree are estimated
at about 30 mW in the virus run (the flops' clock energy from the kit's tables,
the clock tree and the switching of the 512-bit paths), so the block draws
about 60 mW, or about 86 mA per rail at 0.7 V (estimate). To stay within 16.8
mV the grid must show an effective resistance of at most about 0.2 ohm from the
bumps of a rail to its worst cell.

Clock buffers near the lost bump are placed where the drop is lowest, without
costing setup, hold or the skew limit. The line buffer macros carry the
1.6% limit, so the M5 and M6 mesh over them is kept at full density.

Formal models
=============

The slot protocol and the index test pipeline are model-checked in two Murphi
models run by ``make model`` outside CI. Each runs at the smallest size at
which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Contents and size
     - Checks
   * - Slot protocol
     - messages between the index side, the queue, launch, setup and the
       shader, with the index side free to allocate, form triangles from any
       live slots and release any live slot; launches in miss order, credits
       in token order, any delay on each link; ``SLOTS`` = 4,
       ``RELEASE_AHEAD`` = 2, a queue of three, four misses awaiting launch.
       A message that the shader's state of a slot does not expect is an
       error.
     - setup never sees a slot before its vertex, each triangle names its
       intended vertex, no launch overwrites a vertex that a queued triangle
       names, tokens only for vertices the shader holds, credits within
       ``SLOTS``, everything drains once the index side stops
   * - Index test pipeline
     - one rule a clock cycle: tags, live bits, released FIFO, the live
       slots in allocation order with the release of the earliest that
       qualifies, held set, primitive assembly's list, strip and fan state
       with restart, first and last beats, masks and in-beat deduplication,
       the stage to primitive assembly, the queue and its gate; ``SLOTS`` =
       5 (4 for strips and lists), two lanes, ``RELEASE_AHEAD`` = 2, a fan
       longer than ``SLOTS``, and scripts that continue list, strip and fan
       draws after ``idx_last``. Slots are renumbered in allocation order
       after every cycle.
     - every triangle's vertices live and not reallocated when it is formed,
       hits name live slots, no slot released in the cycle its beat names
       it, credits within ``SLOTS``, progress within six cycles while
       draining, allocation order kept in miss order

``make model`` runs 31 configurations, each cut off at five minutes, and
``make -C model full`` five larger ones. Each fix of the slot protocol is
also removed in turn, and the model must then find the counterexample:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fix removed
     - Counterexample
   * - tokens wait for their vertex's launch
     - a token reaches setup before its vertex is launched, and credits
       exceed ``SLOTS``
   * - launch gate by miss order
     - with a per-slot launched flag, a late launch report for a reused slot
       opens the gate for the new vertex
   * - held set kept in the index test
     - a strip beat stalled one cycle lets the slot of its first index be
       released, and the next triangle names a released slot
   * - held set after the last accepted beat
     - a fan beat with a restart waits, its first vertex is released and
       reused, and a triangle names the reused slot
   * - slots of the beat under test held
     - a list beat that hits the earliest allocated slot is accepted while
       the release is enabled, and the release takes that slot in the same
       cycle

The models leave out attribute data, addresses, the line buffer and its
epochs, AXI, formats, APB, resets, end of draw, the hit-latency admission,
launch groups and the credit return time R (every delay is arbitrary), and
they use two-lane beats and sizes below the legal ranges. The index pipeline
model leaves out the token buffer and the allocation reserve. The bench runs
credits, topology and backpressure replay the counterexamples' scenarios with
four lanes.

The models check slots, not winding. A triangle's vertices are checked as a
set, so a wrong strip winding, such as release 1.2's after a draw continued
past ``idx_last``, passes every model run and is left to the testbench's
``draws`` run. Nor do they check the release order. A copy of the pipeline
model that releases the latest allocated qualifying slot passes every
configuration of ``make model`` without a changed rule, so the order affects
only throughput, which the testbench's stream run measures.

.. list-table:: Model results (run model-02)
   :header-rows: 1
   :widths: 25 25 50

   * - Model
     - States
     - Result
   * - Slot protocol
     - 3,528,410
     - every check passes in 56 s, and both removed fixes give their
       counterexamples
   * - Index test pipeline
     - 162 to 949,396
     - all 22 configurations pass, the largest (strip draws with stalls and
       a vertex queue of four) in 75 s. The six runs with a fix removed or
       a size too small find their counterexamples, and five runs show that
       draws continued after ``idx_last`` form triangles

Verification
============

The interface specification and a transaction-level reference model in
SystemVerilog come before the RTL. The top-level testbench is self-checking
against the model, has a watchdog, and is written by someone other than the
RTL's authors. Because hits and misses depend on release timing and line
numbers on the free scan, the testbench checks slots by their rules (the
vertex a triangle names is the one last launched into that slot, launches
take slots in token order) and reads by their form (one read per ID
outstanding) rather than by predicting slot numbers or IDs. Each run is
selected with ``+test=`` and its name. The testbench runs at the default
``SLOTS`` of 24.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Run
     - Traffic and checks
     - Figures
   * - ``stream``
     - every index misses, sequential, ``ATTR_COUNT`` 4, four FP32 x1
       attributes at stride 16 and offsets 0, 4, 8, 12 from one base,
       L = 32, credits returned R = 8 cycles after each token. First bases
       0, 4, 8 and 12 modulo 16, each as a list, a strip and a fan in a draw
       of 256 vertices, drained after each draw, with its own window
       (vertices 64 to 248). Then, after a core reset of the minimum length
       and at the reset value of ``RELEASE_AHEAD``, four fans, a list and a
       strip of 1,024 new indices each at base 0 modulo 16, offered back to
       back at every edge, each with its own window (vertices 200 to 900).
       A draw below 1.0 fails, named by topology and by base or position
     - ``FIGURE miss_vertices_per_cycle`` (lowest window of the 18 draws)
   * - ``hits``
     - ``ATTR_COUNT`` 2, for lists, strips and fans a warm-up of
       ``SLOTS`` - ``RELEASE_AHEAD`` indices, drained, then every index
       hits with setup ready, then hits with holes, restarts and gaps. Then,
       after a core reset of the minimum length, at ``RELEASE_AHEAD`` 20
       and 4, the first ``SLOTS`` - ``RELEASE_AHEAD`` misses of a draw,
       led by a beat of 0 to 3 misses so that each slot from 3 up is taken
       at every miss position of a beat, and four times as many hits on
       them with holes and restarts. Last, ten rounds from a core reset
       in which ``RELEASE_AHEAD`` is raised during all-hit beats offered at
       every edge (4 to 20 after a fan and after a list of 16 misses, then
       random values and topologies). The beats hit four of the misses,
       taken after the others except for the first vertex of a fan, which
       assembly holds. The raise releases no more slots than there are
       other misses, so releasing the earliest allocated slot leaves the
       hits in place.
       A launch in any hit phase fails, and so does a triangle
       of the all-hit draws, or of the raise rounds away from a launch, that
       takes more than 9 cycles.
     - ``FIGURE hit_triangles_per_cycle`` (lowest topology),
       ``FIGURE hit_latency_cycles`` (worst triangle)
   * - ``virus``
     - 1,600 misses on scrambled indices that never repeat, four attributes
       (FP32, FP16, UNORM16 and SNORM8, four components each) in one
       64-byte line per vertex, line data alternating 0x55 and 0xAA from
       vertex to vertex, L = 32, the power and IR workload
     - ``FIGURE virus_window_start_ns`` and ``virus_window_end_ns``, the
       power window from the 64th launched vertex to the eighth before the
       last
   * - ``formats``
     - every type and component count at offsets that cross lines, strides
       0 to 2048, bases that wrap at 2\ :sup:`40`, FP16 subnormals,
       infinities and NaNs, ``ATTR_COUNT`` 1, 3, 5, 13 and 16, packed
       3 x FP32 at stride 12, lines out of order, and draws with the top
       bits of every descriptor field and of the index set, on line data
       that depends on every address bit. Last, three draws of 1,200
       indices at ``ATTR_COUNT`` 2 to 8 while ``DESC_FORMAT`` of attributes
       0 to 7 is rewritten about every 50 cycles, to and from the reserved
       types too, with the design's assertions on. An attribute whose
       format was written while its vertex was in flight is not checked.
     -
   * - ``topology``
     - lists, strips, fans and topology 3 with holes and restarts, one-beat
       and empty draws, an end of draw on its own beat, partial list
       triangles, duplicates in a beat, restarts on the first lane and on
       inactive lanes, beats after ``idx_last`` without ``idx_first``, a
       draw left open, extreme indices, long draws with hits and releases
     -
   * - ``backpressure``
     - ``ATTR_COUNT`` 5, credits returned 1 to R cycles after each token,
       phases with random ``launch_ready``, ``setup_ready`` and
       ``axi_arready`` (low for the first 80 cycles), pauses of 100 cycles in
       the index source, all together with interleaved R beats at L = 10 to
       100, and holds of launch (300 cycles) and setup (500 cycles). Then
       ``ATTR_COUNT`` 16 with descriptors that share lines, and in the last
       draw reserved types, while launch stops for 250 cycles again and
       again, so that lines are reused over several epochs.
     -
   * - ``rchannel``
     - R beats interleaved across IDs with gaps and whole lines out of
       order at L = 10 to 150, ``rresp`` 2 and 3 on either beat,
       ``STATUS.axi_error``, the error address, its clear (a write of 1 to
       bit 0 leaves it set) and errors again after the clear, then
       descriptors of different groups that read the same lines, with pauses
       in the index source. Last, after a core reset, a draw of 20 lines a
       vertex with R data held back leaves the last-line register of
       descriptor 0 on line 60. Descriptor 0 then turns reserved (that draw
       must read nothing), and a draw of 360 lines with R data held back
       1,000 cycles must have 128 reads outstanding.
     -
   * - ``apb``
     - reset values, every descriptor field, ``ATTR_COUNT`` and
       ``RELEASE_AHEAD`` written and read back as a value and then its
       complement, field widths and reserved bits, strobes with the range
       checked after them, out-of-range writes, read-only and unmapped
       addresses, address bits [1:0], accesses during traffic, and after a
       core reset of the minimum length ``RELEASE_AHEAD`` 4 and
       ``SLOTS`` - 4 with hit draws
     -
   * - ``draws``
     - ``STATUS.busy`` with launches held, memory changed between draws at
       the same addresses, draws back to back with overlapping indices,
       beats with ``idx_first`` and ``idx_last`` and no index, descriptors
       and ``ATTR_COUNT`` changed between draws after ``STATUS.busy`` reads 0.
       ``ATTR_COUNT`` written from 10 to 3 while a vertex is in flight, after
       1 to 40 reads with ``axi_arready`` held low around the write, each
       vertex launched whole with the old or the new count. Then the draw
       boundaries. A strip of one triangle closed with
       ``idx_last`` and continued without ``idx_first``, which release 1.2
       wound wrongly, is sent with its like over two beats and in each
       topology, once with setup ready and once with ``setup_ready`` held
       low. Random sequences follow, each reaching one boundary of section
       Draws of the interface specification (a continuation after
       ``idx_last``, ``idx_first`` before ``idx_last``, both flags on one
       beat, an empty beat with either flag, a restart on the first or last
       active lane) in one primitive state (a list with 0, 1 or 2 vertices
       pending, a strip with 0 or 1, or 2 at even or odd winding, a fan with
       0, or 1 or 2 with its first vertex held), with ``setup_ready`` high
       half the time. A boundary counts only when the beat after it forms a
       triangle, and counts again when ``setup_ready`` was low since the
       beat before. The run prints every count and fails when one is zero.
     -
   * - ``credits``
     - a strip restarted every two indices (tokens and no triangles) at
       L = 150 to 200, then draws of 70 indices as fans, strips and split
       list triangles that hit the oldest live vertices at
       ``RELEASE_AHEAD`` 20, 4 and ``SLOTS`` - 4 and L = 60 to 100, credits
       returned R = 8 cycles after each token
     -
   * - ``resets``
     - both resets at the minimum length from power-up, then each reset
       alone and both together at the minimum length in mid traffic with
       setup ready half the time, with reads and tokens outstanding, an APB
       access that starts in core reset, a draw waiting on the index port
       through the core reset, an access in the first cycle after each
       reset, and a core reset of twice the minimum length that cuts an APB
       write
     -
   * - ``reset_sweep``
     - ``presetn`` alone, ``rst_n`` alone and both asserted at the minimum
       length in each ``pclk`` cycle of an APB write and in the two cycles
       after it, at three phases against ``pclk``, then a read in the first
       cycle after the reset
     -

Every run checks that no handshake output is high on an edge that resets its
logic. The rate figures are measured over a steady window after the pipeline
has filled, so a design that never stalls reads exactly 1.0. The RTL carries
assertions on one tag match per lane, the released count, no valid tag on a
released slot, the misses waiting for launch, the setup queue and token buffer
bounds, the credit counts, and on the line buffer that an R beat is written
only into a line in use that has not arrived, and that a line read for
extraction has arrived and is in use.

``make check-bench-cases`` runs ``draws`` on inputs that must fail: release
1.2's index test and a copy that clears the strip winding at ``idx_first``
in place of ``idx_last``, each of which must fail with wrong-winding errors
alone, and a boundary stream without the odd strip state, which must fail on
its zero counts.

The project's own scripts also run a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, and the checks of the targets that sign-off does not measure. A
check in CI holds the placed design and the flow settings to this floorplan
(utilization, keep-out, pin sides and layers, macro orientation, chains,
routing layers). The block is one level, so no flat timing across a hierarchy
is needed.

Sign-off
========

Sign-off runs the installed sign-off command on the block's configuration,
which includes the specification's locked limits. The outline joins the limits
at RTL freeze. Every target stays as stated, and every timing exception
carries a written reason. Until sign-off passes, each miss stands in the
pending list with its figure.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Value
     - Checked by
   * - Core clock at SS, 0.63 V, 100 C, hold also at FF
     - 943 ps
     - sign-off timing
   * - APB and scan shift, asynchronous to the core
     - 10 ns
     - sign-off timing
   * - Uncertainty, setup and hold
     - 30 ps, 8 ps
     - sign-off timing
   * - Port budgets
     - see Port budgets
     - sign-off timing
   * - Core clock skew with macro pins
     - 80 ps; 72 ps at SS and 45 ps at FF from release 1.3
     - own script on the reported skew
   * - SLVT share of cells
     - at most 35%
     - own script
   * - Static IR drop per rail at virus power
     - 2.4%
     - sign-off IR
   * - IR drop at clock buffers, clock gates and macros
     - 1.6%
     - own script on the IR voltages
   * - Macro power in the IR analysis
     - 30 mW
     - sign-off power report
   * - ``miss_vertices_per_cycle``
     - at least 1.0
     - sign-off bench figure
   * - ``hit_triangles_per_cycle``
     - at least 1.0
     - sign-off bench figure
   * - ``hit_latency_cycles``
     - at most 9
     - sign-off bench figure
   * - Setup and hold slack, worst over modes and corners, from release 1.3
     - at least +40 ps and +5 ps
     - sign-off goals
   * - Counters' clock against the registers within 25 um, from release 1.3
     - within 10 ps at SS and FF
     - own script
   * - Die and signal pins, from release 1.4
     - release 1.0.1's outline and pins
     - own floorplan check, sign-off's die area, own abstract comparison
   * - Scan chains, from release 1.4
     - 16 chains, every one shifts, spare flops off them, ``clk`` chains
       within 5% of each other in length
     - own scan shift check
   * - Spare cells, from release 1.4
     - every planned spare present, every logic cell within 25 um of a
       complete cluster
     - own spare check

The hand-off views are GDS, LEF, a Liberty timing model, the routed netlist,
SPEF and SDC, IR maps with the virus activity behind them, and from release
1.4 the spare list. The
fakeregfile macros have only a typical timing view, so paths through them
carry the larger derate and their figures are estimates. The timing models'
setup and hold arcs carry the block's derates and their clock-to-output arcs
none, and they leave out the wire from an output's buffer to its pin, so each
output's buffer is locked beside its pin from placement on (from release 1.4).
The own Liberty check compares each arc with the open timer's, with the
derates on the inputs' checks, and allows 2 ps optimistic and 30 ps
pessimistic.

Pipeline statistics
===================

Release 1.2 adds the three counters of the pipeline statistics registers
(``IA_VERTICES``, ``IA_PRIMITIVES`` and ``VS_INVOCATIONS``) to release 1.1's
routed layout as a functional ECO. The signed-off cells, the grid, the pins and
the outline stay where they are, and the clock tree changes only where the new
flops join it.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``vaf_statistics`` (``u_statistics``)
     - two event stages for each port, three 32-bit counters behind one clock
       gate
   * - ``vaf_statistics_access``
     - decode of 0x01C to 0x024, read, strobed write value and the merge with
       the register file's own read data and error, inside
       ``vaf_register_file``
   * - ``vaf_apb``
     - pass-through of the counts, write enables and write value

Each handshake is registered at the edge of its port: the masked index lanes
beside the index pins on the west edge, and the setup and launch events beside
their pins on the east edge. A second stage carries each event one register
further, so that the setup and launch bits can cross the die in a cycle of their
own, and the index event takes the same two stages so that the three counters
have one latency. The counters add at the third edge after a transfer.

The counters share a clock gate enabled by any second-stage event, any write
to them and the core reset. The core reset is in the enable for the same
reason as in the descriptor gates, because with idle ports a reset would
otherwise leave the counters unchanged. The event stages are not gated.

Each counter adds its increment to its low byte, and bytes 1 and 2 keep
registered flags of all ones, written with the count, so that a carry out of
the low byte reaches the upper bytes through one gate. The 32-bit ripple carry
that this replaces had -8.7 ps of slack to ``count[63]`` in the synthesis of
the patch alone (``make eco-patch``, ideal clocks), where the flags give a
slack of +201.6 ps to ``count[31]``. That synthesis built a lookahead written
as plain logic back into a ripple.

The existing register file logic is kept as it was. Its read data and error
for the three addresses are 0 and 1 as before, and ``vaf_statistics_access``
ORs in the counter that is read and clears the error for the three addresses.
This keeps the ECO to new cells and the D pins of the 33 response flops.

ECO
---

The start is release 1.1's routed database before fill, rebuilt from its
commit, whose filled layout equals that of run signoff-06 byte for byte. The
ECO takes the logic of ``vaf_statistics`` and ``vaf_statistics_access`` from a
synthesis of those modules alone, with the existing signals they read taken
at the nets of the layout, and adds it in stages:

1. Its cells and nets are created in the database, with the flops named as in
   the synthesis of the whole design.
2. New cells are placed in free sites next to what they connect to, with every
   start cell locked.
3. The counters' clock gate is fed from a net of the core clock tree through
   a tap buffer, and leaf buffers of at most 26 flops follow it. A gate on a
   leaf buffer would add its clock pins to that leaf and arrive about 50 ps
   after its registers.
4. New flops join the scan chains whose strips hold or border them.
5. Changed nets are routed again incrementally, timing is repaired on new and
   changed paths only, and the rows are filled again.

Sign-off compares the result with the start under ``[frozen]``, keeping the
ports, the placement, the pins, the pin order and the outline. New cells take
sites that fill held, but sign-off's frozen check and its cell counts leave
fill cells out, so the configuration needs no exception for them: in
signoff-08 the frozen check found 0 changes, and the goals found 853 cells
added, 0 moved and 0 removed.

Release 1.3
-----------

Release 1.3 builds the ECO again on the same start, with two changes to the
RTL: the counters' next state described above, and the strip parity fix of the
index test (design review case 35). Release 1.2's records named three causes
of lost margin, and each is fixed where it arose (run record eco-04):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - Cause in release 1.2
     - Change in release 1.3
   * - setup at SS, +9.6 ps
     - the 32-bit ripple carry of each counter
     - registered all-ones flags for bytes 1 and 2; the patch's worst path
       went from -8.7 to +201.6 ps at ideal clocks
   * - hold at FF, +1.8 ps
     - the gate's pin and 68 um wire on its feed net delayed the capture
       register of the worst hold path by 6.3 ps (hold trace); the event
       registers on the start's leaves changed nothing measurable
     - the gate hangs behind a tap buffer at the feed net's driver
   * - own skew with macro pins, 77.5 ps at SS
     - the same load delayed the start's latest register
     - the same tap buffer

Two further losses appeared in the first builds and were fixed too. The
patch's loads on the register file's access nets slowed its address decode,
so every tapped start net (reset and scan enable aside) now drives the patch
through a buffer at its driver. And the patch, placed where its connections
pull it, lay over that decode, whose nets gained about 1 fF each from the new
wires, so it is placed 8 um down and left of that point.

The feed is chosen by timing each candidate with the tap on it at SS and FF.
It is accepted only when the counters lie within 10 ps of the ungated
registers near them, the routed wire's delay included, and when the start's
twenty worst setup and hold endpoints at each corner lose at most 0.5 ps and
its twenty latest registers get at most 1 ps later. Both placements that were
tried chose the same net. The routed repair works from the router's
extraction, which read setup 10.8 to 20.2 ps below sign-off and hold up to
1.1 ps above it on release 1.2's twenty worst paths of each, so it repairs
setup to 31 ps and hold to 8 ps. The strip fix is the one point that the
equivalence checker finds between release 1.2's synthesis and the fixed one,
and its two new cells join at ``strip_odd``'s D pin, so no start cell is
removed. In signoff-10 the frozen check found 0 changes, and the goals found
749 cells added, 0 moved and 0 removed, setup +44.6 ps and hold +6.6 ps.

Spare cells
===========

Release 1.4 takes release 1.3's RTL through the whole flow again, from
synthesis to GDS, on the frozen outline and with the power grid of release
1.1. The counters' clock gate is a plain cell of the netlist, placed by the
placer and balanced by the tree builder. The build uses nothing from the
repository's history. The base holds spare cells, so that the next release
can be made in metal alone and checked against this layout with
``[frozen]``.

Mix
---

The spares stand in clusters of the same mix. The mix follows the fixes that a
metal change is expected to carry: inverting or gating a condition, selecting
between two values, a compare bit, one or two new register bits, and a delay
cell for a new scan link or a short path, since a metal fix cannot add cells.

.. list-table:: Mix of one cluster
   :header-rows: 1
   :widths: 40 30 30

   * - Function
     - Cells (LVT)
     - Count
   * - inverter, two drives
     - ``INVx1``, ``INVx3``
     - 4, 2
   * - buffer, two drives
     - ``BUFx2``, ``BUFx4f``
     - 3, 2
   * - 2-input NAND and NOR
     - ``NAND2x1``, ``NOR2x1``
     - 6, 5
   * - AND-OR
     - ``AO21x1``, ``AO22x1``
     - 3, 3
   * - OR-AND
     - ``OA21x2``, ``OA22x2``
     - 3, 3
   * - XOR and XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 2, 2
   * - hold delay
     - ``HB1xp67``, ``HB3xp67``
     - 1, 1
   * - scan flop on ``clk``
     - ``SDFHx1``
     - 2
   * - tie low, at most 16 inputs each
     - ``TIELOx1``
     - 6

A cluster thus holds 40 gates, 2 flops and 6 tie cells for its 85 gate inputs
and the flops' 6 data, scan-in and scan-enable pins (at most 16 a tie cell).

Clusters
--------

Clusters stand on a grid of 7 by 4 points over the core, 30.5 um by 31.6 um
apart. A point on the line buffer row is dropped. A point on another macro's
halo moves to the nearest point of an open row at least 10 um long (the one
over the reorder buffer moves 7.3 um north). Each of the four channels between
the line buffer pairs gets a cluster of its own at its north end, 6 um below
the core's edge, where the AXI read data registers stand more than 30 um from
any open row. That gives 24 grid clusters and 4 channel clusters, 28 in all,
with 1,120 gates and 56 flops, about 1.7% of the 67,208 logic cells of the
synthesized netlist. A further scan flop on ``pclk`` with its own tie cell
stands at the mean place of the APB registers, for a fix in that domain. Every
logic cell must lie within 25 um of a complete cluster, in a straight line
between cell centres, and the farthest lay 22.85 um away in route-06,
22.75 um in route-07, 22.79 um in route-08 and 22.92 um in route-10, release
1.6's layout.

One cluster can build any of these alone: a condition of up to about a dozen
two-input terms, a 4-bit equality compare (four XOR or XNOR and three NAND or
NOR), a 6-bit 2:1 select (three AO22 and three OA22 with one inverter), or two
new register bits with a hold multiplexer each. Together with its four
neighbours, about 31 um away, it can build about five times that: a 16-bit
compare, a 24-bit select or 10 register bits. A wire of 30 um costs about
15 ps at SS, so a fix spread over several clusters belongs on a path with
margin.

Insertion and ties
------------------

Spares are named with the prefix ``spare_`` and the cluster
(``spare_c07_nand2_3``, ``spare_c07_tie_0``). They are inserted after the
incremental placement that follows the scan stitch and before the first
repair, so that legalization, repair and the tree builder see them and the
stitch never takes them. Spare gates, tie cells and the tie nets are marked
do-not-touch, so that repair neither sizes nor removes them. Spare flops are
left unmarked, because the tree builder must reconnect their clock pins and
stops at a marked flop. No stage sizes or removes an unloaded flop.

Gate inputs are tied low through tie cells of their own cluster and gate
outputs are left open. A spare flop's clock pin joins the tree, so that a fix
that uses the flop changes no clock wire. Its data, scan-in and scan-enable
pins are tied low and it stays off the scan chains, because on a chain it
would capture its tied data in every shift cycle. The stitch, the tree stage's
chain reordering and its count of chained flops, the floorplan check and the
scan shift check leave the prefix out for that reason. A fix that uses a spare
flop joins it to its chain between two flops of its own leaf net, so that no
new scan link crosses leaves.

The spare check reads the placed, the clock tree's and the routed layout. It
reports the clusters and the count of each spare type after each stage, checks
the ties and open outputs, and measures the largest distance from a logic cell
to the nearest complete cluster. It fails above 25 um or on a missing spare. A
generated list of every spare cell with its place and cluster
(``views/vaf_spares.csv``) goes with the hand-off views.

Risks
=====

- The block is about 34% larger than the planned 50,000 cells, so the die is
  about 220 x 132 um instead of 190 x 114 um.
- The index test loop has about 30 ps of slack after placement, before the
  clock tree.
- The 512-bit extraction crossbar between the line buffer and the converter is
  the congestion risk.
- The lost VDD feed lies beside the two regions of highest current, and the
  first grid comparison shows drops well above 2.4% at a flat activity.
- At ``SLOTS`` 24 the reset value of ``RELEASE_AHEAD`` leaves four live
  vertices while misses stream, so the hit rate of streamed draws is low.
- Traffic that needs a new line for every vertex may be limited by the late
  freeing of lines.
- The fakeregfile macros have only a typical timing view, and their pins all
  lie on one edge.
