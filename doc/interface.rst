============================
vaf interface specification
============================

The ``vaf`` block takes index beats from the command processor, fetches the
attributes of every vertex that misses its post-transform cache from the L2,
sends the converted vertices to shader launch and the triangles, as slot
numbers, to setup. The shader returns one slot credit for each release token
that the block sends. Configuration is an APB4 slave on its own clock.

Every port except the APB port and ``pclk`` is in the ``clk`` domain. The one
parameter is ``SLOTS``, the number of cache slots (default 24, legal 24 to
48). Slot numbers are 6 bits wide on every port whatever ``SLOTS`` is.

Terms used below:

- A beat is one transfer on a valid/ready port.
- A lane is one of the four index positions of an index beat. An active lane
  has its ``idx_mask`` bit set.
- A slot is live from the cycle a miss takes it until the block releases it.
  A released slot waits in the block's FIFO of released slots.
- A release token tells the shader that no later triangle names the vertex
  in a slot. A credit is the shader's return of one token.
- A group is four consecutive attributes of a vertex (4g to 4g + 3), sent as
  one launch beat.

Ports
=====

The budget is the delay outside the block, counted from the mean clock
arrival at the block's registers: the input delay for inputs, the output delay
for outputs. Edges are W (west), N (north), E (east) and S (south).

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 9 5 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - S
     - core clock, 943 ps to 10 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - S
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - S
     - 1 in scan test, reset synchronizers bypassed and nothing else changes
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - S
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - 4,000
     - S
     - chain inputs, chain 15 on ``pclk``, budget in mode ``shift``
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - 4,000
     - S
     - chain outputs, 0 in the RTL, driven by the chains after stitching
   * - ``pclk``
     - in
     - 1
     -
     -
     - W
     - APB clock, 10 ns, asynchronous to ``clk``, may stop between accesses
   * - ``presetn``
     - in
     - 1
     - async
     -
     - W
     - APB reset, active low
   * - ``apb_sel``
     - in
     - 1
     - pclk
     - 4,000
     - W
     - PSEL
   * - ``apb_enable``
     - in
     - 1
     - pclk
     - 4,000
     - W
     - PENABLE
   * - ``apb_write``
     - in
     - 1
     - pclk
     - 4,000
     - W
     - PWRITE
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - 4,000
     - W
     - byte address, bits [1:0] ignored
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - 4,000
     - W
     - write data
   * - ``apb_strb``
     - in
     - 4
     - pclk
     - 4,000
     - W
     - byte write strobes
   * - ``apb_prot``
     - in
     - 3
     - pclk
     - 4,000
     - W
     - ignored
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - 4,000
     - W
     - read data
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - 4,000
     - W
     - PREADY
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - 4,000
     - W
     - PSLVERR
   * - ``idx_valid``
     - in
     - 1
     - clk
     - 470
     - W
     - index beat valid
   * - ``idx_ready``
     - out
     - 1
     - clk
     - 470
     - W
     - index beat ready
   * - ``idx_index``
     - in
     - 128
     - clk
     - 470
     - W
     - lane i in bits [32i+31:32i]
   * - ``idx_mask``
     - in
     - 4
     - clk
     - 470
     - W
     - lane i carries an index
   * - ``idx_restart``
     - in
     - 4
     - clk
     - 470
     - W
     - the primitive restarts at lane i
   * - ``idx_topology``
     - in
     - 2
     - clk
     - 470
     - W
     - 0 list, 1 strip, 2 fan, 3 list
   * - ``idx_first``
     - in
     - 1
     - clk
     - 470
     - W
     - first beat of a draw
   * - ``idx_last``
     - in
     - 1
     - clk
     - 470
     - W
     - last beat of a draw
   * - ``axi_arvalid``
     - out
     - 1
     - clk
     - 510
     - N
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - clk
     - 470
     - N
     - read address ready
   * - ``axi_araddr``
     - out
     - 40
     - clk
     - 510
     - N
     - line address, bits [5:0] zero
   * - ``axi_arid``
     - out
     - 7
     - clk
     - 510
     - N
     - line number
   * - ``axi_arlen``
     - out
     - 8
     - clk
     - 510
     - N
     - always 1 (two beats)
   * - ``axi_arsize``
     - out
     - 3
     - clk
     - 510
     - N
     - always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - clk
     - 510
     - N
     - always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - clk
     - 470
     - N
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - clk
     - 510
     - N
     - 1 whenever the core is out of reset
   * - ``axi_rdata``
     - in
     - 256
     - clk
     - 470
     - N
     - read data
   * - ``axi_rid``
     - in
     - 7
     - clk
     - 470
     - N
     - line number of the beat
   * - ``axi_rresp``
     - in
     - 2
     - clk
     - 470
     - N
     - 2 or 3 mark the line in error
   * - ``axi_rlast``
     - in
     - 1
     - clk
     - 470
     - N
     - second beat of a read
   * - ``launch_valid``
     - out
     - 1
     - clk
     - 380
     - E
     - launch beat valid
   * - ``launch_ready``
     - in
     - 1
     - clk
     - 380
     - E
     - launch beat ready
   * - ``launch_data``
     - out
     - 512
     - clk
     - 380
     - E
     - four FP32 vec4, lane k in bits [128k+127:128k]
   * - ``launch_slot``
     - out
     - 6
     - clk
     - 380
     - E
     - slot of the vertex
   * - ``launch_index``
     - out
     - 32
     - clk
     - 380
     - E
     - index of the vertex
   * - ``launch_group``
     - out
     - 2
     - clk
     - 380
     - E
     - group g, attributes 4g to 4g + 3
   * - ``launch_last``
     - out
     - 1
     - clk
     - 380
     - E
     - last group of the vertex
   * - ``setup_valid``
     - out
     - 1
     - clk
     - 380
     - E
     - setup beat valid
   * - ``setup_ready``
     - in
     - 1
     - clk
     - 380
     - E
     - setup beat ready
   * - ``setup_data``
     - out
     - 32
     - clk
     - 380
     - E
     - triangle, release token and end of draw
   * - ``ret_valid``
     - in
     - 1
     - clk
     - 425
     - E
     - one slot credit for each cycle high

Handshakes
----------

A valid/ready port transfers a beat at every rising edge of its clock at which
valid and ready are both high. Once valid is high, valid and the payload hold
until the transfer, on both sides of every port. Ready may wait for valid. The
block registers every port at the edge, so no output of the block depends on
an input in the same cycle.

The handshake outputs ``idx_ready``, ``axi_arvalid``, ``axi_rready``,
``launch_valid``, ``setup_valid`` and ``apb_ready`` are low while their
domain is in reset. No transfer completes while, or on the edge at which, the
logic behind its port is reset. ``ret_valid`` has no ready and counts one
credit at every edge at which it is high. ``axi_rready`` is high whenever the
core is out of reset, so the R channel is never stalled by the block.

Index port
==========

Beats and lanes
---------------

An index beat is accepted whole or stalled whole. Its active lanes are the
vertices of the draw, taken lane 0 first and beat after beat. Inactive lanes
are skipped, and their ``idx_index`` and ``idx_restart`` bits are ignored. A
beat with no active lane is legal and may carry ``idx_first``, ``idx_last``
or both. Indices are unsigned 32-bit numbers and any value is legal.

Draws
-----

A beat with ``idx_first`` starts a draw:

- Every tag is cleared before the beat's compare, so its active lanes miss,
  apart from in-beat duplicates.
- Primitive assembly state is cleared, which drops a partial primitive of the
  previous draw.
- The draw's topology is taken from this beat. ``idx_topology`` is ignored on
  every other beat, and 3 is treated as a list.
- No vertex of the new draw uses a line that was read before this beat was
  accepted, even when the beat has no active lane. Memory written between
  draws is therefore read afresh.

A beat with ``idx_last`` ends the draw after its lanes. A partial primitive is
dropped and the end of draw is sent on the setup port. A beat may carry both
``idx_first`` and ``idx_last``. Beats that follow an ``idx_last`` beat without
``idx_first`` continue with the same topology and no tag clear, and each
further ``idx_last`` sends its own end of draw. Their primitives are counted
afresh, as at a restart: the first active lane after the ``idx_last`` beat is
v(0), and the first triangle formed is triangle 0, whatever parity the closed
draw ended on. When an ``idx_first`` beat
arrives before an ``idx_last`` beat has closed the previous draw, the previous
draw ends without an end of draw. Until the first ``idx_first`` after a core
reset, beats are taken as a list draw.

Hits and misses
---------------

An active lane whose index equals that of an earlier active lane of the same
beat takes that lane's slot, and one fetch serves both. Otherwise the lane
hits when a live slot holds a valid tag equal to its index. A lane that does
neither is a miss. It takes the slot at the head of the FIFO of released
slots, the slot's tag becomes its index, and its vertex is fetched and
launched. A beat's misses are visible to the compare of the next beat. A tag
is cleared when its slot is released and at ``idx_first``.

Which indices hit depends on when slots are released (see Slot protocol).
Release takes place only while fewer than ``RELEASE_AHEAD`` slots are
released. After a core reset all ``SLOTS`` slots are released, so the first
``SLOTS`` - ``RELEASE_AHEAD`` misses keep their slots live, and every later
index of the same draw equal to one of them hits, until a further miss is
taken. Slot numbers and the hit or miss of an index that follows a release
are not predictable from the ports.

Acceptance and hit latency
--------------------------

``idx_ready`` may be low in any cycle. The block stalls a beat until the
vertex queue and the setup queue have room and, while no miss is outstanding,
the hit-latency admission below allows it. A beat with misses also stalls
until they can take released slots and still leave at least
``RELEASE_AHEAD`` - 4 released (more while release tokens are on their way to
the setup queue). A beat without misses does not wait for released slots. A
beat transferred on the port may wait in the block's input register until
these conditions let the index test take it. While the launch, setup and AXI
partners keep accepting transfers and returning credits, every beat offered is
eventually accepted.

A miss is outstanding from the edge that accepts its beat until the
``launch_last`` transfer of its vertex. When the beat has no miss,
``setup_ready`` is high from three edges before its transfer until the
triangle leaves, and the last outstanding miss was launched at
least three edges before the beat is accepted, each triangle is transferred
on the setup port at most 9 cycles after the edge at which the index beat
holding its last vertex was transferred. With an empty pipeline the figure is
4 cycles. Strip and fan beats of four hits are accepted at least every four
cycles, so setup receives one triangle per cycle. While a miss is outstanding
the block does not hold to the limit, and a triangle queued behind triangles
that wait for a launch waits with them.

Triangles
=========

The vertices v(0), v(1), v(2) and so on of a primitive sequence are counted
from the start of the draw, from the last restart or from the last ``idx_last``
beat, and k counts triangles from 0 in the same way. Triangle k is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Topology
     - Vertices A, B, C of triangle k
   * - list
     - (v(3k), v(3k+1), v(3k+2))
   * - strip
     - (v(k), v(k+1), v(k+2)) for even k, (v(k+1), v(k), v(k+2)) for odd k
   * - fan
     - (v(0), v(k+1), v(k+2))

``idx_restart`` on an active lane i abandons the primitive in progress before
lane i. A partial list triangle is dropped, and a strip or fan starts again
with lane i as its v(0). Degenerate triangles (two equal indices or slots) are
sent like any other.

Setup port
==========

.. list-table:: setup_data
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [5:0]
     - vertex A slot
   * - [11:6]
     - vertex B slot
   * - [17:12]
     - vertex C slot
   * - [18]
     - triangle valid
   * - [24:19]
     - release slot
   * - [25]
     - release valid, a release token
   * - [26]
     - end of draw
   * - [31:27]
     - zero

A beat with bits 18, 25 and 26 all zero is never sent. The slot fields of an
absent triangle or release are zero. Within one beat the triangle comes first,
then the release, then the end of draw, so a triangle may name the slot that
the same beat releases. Triangles are sent in the order they are formed.

A triangle is sent only after the ``launch_last`` transfer, in an earlier
cycle, of every vertex that missed before it in index order: the misses of
earlier beats and of its own beat up to the lane of its last vertex. This
includes each of its own vertices, so each slot that a triangle names holds
the vertex whose last launch beat into that slot was transferred most
recently before the triangle. The triangle is sent two edges after that
transfer at the earliest.

End of draw rides on the beat that carries the last triangle of the draw. When
the draw's last index beat completes no triangle, the end of draw is sent on
a beat of its own after every triangle of the draw, and that beat may carry a
release token. No triangle of the next draw is sent before it.

Slot protocol
=============

Slots and tokens
----------------

``launch_slot`` and every slot field of ``setup_data`` are below ``SLOTS``.
After a core reset the block launches its n-th vertex into slot n - 1 for n
up to ``SLOTS``. The vertex ``SLOTS`` + k takes the slot named by the k-th
release token after the reset. Vertices are counted in launch order, which is
miss order.

A release token for slot s is sent after every triangle that names the vertex
in s, and only after the ``launch_last`` transfer, in an earlier cycle, of
every vertex that missed before the release, that vertex included. After the
token, no triangle names s until a new vertex has been launched into it.
Tokens are sent in the order of release. A token rides on a beat that carries
a triangle formed at or after its release (a triangle is formed in the cycle in
which its beat passes the index test), or on a beat of its own, which may
also carry an end of draw, so the number of tokens on the port does not
follow the triangles one to one. A slot stays live, with no token, until
later misses make the block release it, so a vertex may stay in the shader's
slot storage for as long as no further miss is taken.

Credits
-------

The shader returns one credit for each token, in token order, by driving
``ret_valid`` high for one cycle. For a token carried by the setup beat
transferred at edge t, ``ret_valid`` is high at one of the edges t + 1 to t +
R, with R = 8. Credits for several tokens may follow each other in consecutive
cycles. A credit is never returned before its token is transferred. In return
the block guarantees that the number of vertices whose first launch beat has
been transferred since the core reset is at most ``SLOTS`` plus the number of
credits counted, and that its credit count never exceeds ``SLOTS``. A credit
counted at an edge can be taken by a vertex in the cycle after that edge.

RELEASE_AHEAD
-------------

The block releases slots while fewer than ``RELEASE_AHEAD`` of them are
released, at most one per cycle, and pauses while five tokens wait to be
queued. Misses take released slots only while at least ``RELEASE_AHEAD`` - 4
stay released after them, so a slot is reused about ``RELEASE_AHEAD`` misses
after its release, and never before its token has been queued.
``RELEASE_AHEAD`` is legal from 4 to ``SLOTS`` - 4, and its reset value is 20,
the least value at which the stream traffic reaches one vertex per cycle with
R = 8. A write outside that range is refused with ``apb_slverr`` and the
register keeps its value. The register may be written at any time and takes
effect from the second ``clk`` cycle after the edge that performs the write.
Lowering it below the number of slots already released takes no slot back,
and release pauses until fewer are released.

Attribute fetch
===============

Addresses
---------

Every miss is one vertex. Attribute a (0 to ``ATTR_COUNT`` - 1) of a vertex
with index i uses descriptor a. Its element starts at byte address

  A = (base + i x stride + offset) mod 2\ :sup:`40`

with base from ``DESC_BASE_LO`` and ``DESC_BASE_HI``, stride from
``DESC_STRIDE`` and offset from ``DESC_FORMAT``, and i taken as unsigned. The
element occupies the bytes A to A + size - 1, modulo 2\ :sup:`40`, with the
size from the format table. Every byte address is legal. An element of at
most 16 bytes starts in line L = A with bits [5:0] cleared and, when
A[5:0] + size exceeds 64, ends in line L + 64 (packed 3 x FP32 at stride 12
is the common case).

Lines and their reuse
---------------------

For every group, each line that an attribute needs is compared with the
last-line register of its descriptor and with the other lines of the same
group. A match reuses that line. Otherwise a line of the line buffer is
allocated and read. A descriptor's last-line register then holds the last
line that its attribute used, the second line when the element crosses. The
registers are invalidated by a core reset and by the first beat of a draw.

A line that several vertices or attributes use is read once. It is freed some
time after no vertex in flight and no last-line register refers to it, and a
need of the same address after that reads it again. A line address may
therefore be read more than once within a draw, and whether it is cannot be
predicted from the ports. Memory that a draw reads must not change until
every vertex of the draw has been launched.

An attribute of a reserved type (14 or 15) has size 0. It needs no line,
causes no read and does not wait for one, and its result does not depend on
memory.

AXI reads
---------

Each read fetches one line: ``axi_araddr`` is the line address,
``axi_arid`` the line number (0 to 127), ``axi_arlen`` 1, ``axi_arsize`` 5
and ``axi_arburst`` 1. At most one read per ID is outstanding, and up to 128
reads may be outstanding. The block takes the lowest-numbered free line, but
lines are freed late and in an order of their own, so the ID of a read is
not predictable. An ID is reused only after both beats of its last read have
arrived. Signals of the AXI read address channel that are not
ports (lock, cache, protection, quality, region) are tied by the integration.

The L2 returns exactly two beats per read, with ``axi_rlast`` low on the first
and high on the second. Beat 0 carries bytes 0 to 31 of the line and beat 1
bytes 32 to 63, with byte b of the beat in ``axi_rdata[8b+7:8b]``. Beats of
one ID arrive in order, beats of different IDs may interleave in any order,
and the latency is free. The L2 returns no beat for a read issued before a
core reset.

Read errors
-----------

``axi_rresp`` of 2 or 3 on either beat marks the line in error. 0 and 1 are
success. The data of a beat in error is not written. An attribute that reads
any byte from a line in error converts as if all its bytes were zero, and its
vertex is launched as usual. The line stays in the line buffer like any
other, so an attribute that reuses it later in the draw also converts as
zero. Each line in error sets ``STATUS.axi_error`` at the fourth ``clk`` edge
after its error beat. An error beat one or two edges after another is reported
with that one. The first line in error after ``axi_error`` was last clear sets
``ERR_ADDR_LO`` and ``ERR_ADDR_HI`` to its line address. Later errors,
including a second error beat of the same line, leave the address as it
is. A clear of ``axi_error`` leaves ``ERR_ADDR_LO`` and ``ERR_ADDR_HI``
unchanged until the next error.

Shader launch port
==================

Every vertex is sent as G = ceil(``ATTR_COUNT`` / 4) consecutive launch beats,
groups 0 to G - 1 in order, with ``launch_last`` high on group G - 1.
``launch_slot`` and ``launch_index`` carry the vertex's slot and index on
every beat. Vertices are sent in miss order, which is beat order and within a
beat lane order, each vertex once.

.. list-table:: Lane k of launch_data, attribute 4g + k
   :header-rows: 1
   :widths: 40 60

   * - Bits
     - Component
   * - [128k+31:128k]
     - x
   * - [128k+63:128k+32]
     - y
   * - [128k+95:128k+64]
     - z
   * - [128k+127:128k+96]
     - w

A lane whose attribute number 4g + k is ``ATTR_COUNT`` or more carries 128
zero bits.

Formats
-------

``DESC_FORMAT[3:0]`` is the type and ``DESC_FORMAT[5:4]`` the number of
components minus one. Types 10 to 13 always have four components and ignore
bits [5:4]. Components are little endian and packed, component c of an
element at byte offset c x component size.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 14 44

   * - Type
     - Name
     - Component bytes
     - Element bytes
     - Value, x being the component's integer value
   * - 0
     - UNORM8
     - 1
     - 1 to 4
     - x / 255
   * - 1
     - SNORM8
     - 1
     - 1 to 4
     - max(x / 127, -1)
   * - 2
     - UINT8
     - 1
     - 1 to 4
     - x
   * - 3
     - SINT8
     - 1
     - 1 to 4
     - x
   * - 4
     - UNORM16
     - 2
     - 2 to 8
     - x / 65535
   * - 5
     - SNORM16
     - 2
     - 2 to 8
     - max(x / 32767, -1)
   * - 6
     - UINT16
     - 2
     - 2 to 8
     - x
   * - 7
     - SINT16
     - 2
     - 2 to 8
     - x
   * - 8
     - FP16
     - 2
     - 2 to 8
     - exact, see below
   * - 9
     - FP32
     - 4
     - 4 to 16
     - bits passed unchanged
   * - 10
     - UNORM 10:10:10:2
     - packed
     - 4
     - x, y, z: x / 1023, w: x / 3
   * - 11
     - SNORM 10:10:10:2
     - packed
     - 4
     - x, y, z: max(x / 511, -1), w: max(x, -1)
   * - 12
     - UINT 10:10:10:2
     - packed
     - 4
     - x
   * - 13
     - SINT 10:10:10:2
     - packed
     - 4
     - x
   * - 14, 15
     - reserved
     - 0
     - 0
     - (0, 0, 0, 1) for the whole vec4

Signed types are two's complement. Every result is the FP32 value nearest to
the exact value, ties to even. IEEE division in single precision, or in double
precision followed by rounding to single, gives exactly these results for
every input. The integer types are exact in FP32. Normalized types never give
-0 (x = 0 gives +0). The packed types hold x in bits [9:0], y in [19:10], z in
[29:20] and w in [31:30] of the little-endian 32-bit word.

FP16 converts exactly. A subnormal becomes a normal FP32 value, an infinity
keeps its sign, and zero keeps its sign. A NaN keeps its sign and becomes
exponent 255 with the FP16 mantissa shifted left by 13 and bit 22 (the quiet
bit) set.

Components beyond the format's count are filled from (0, 0, 0, 1.0), so y and
z become 0x00000000 and w becomes 0x3F800000. An attribute read from a line in
error converts as if its bytes were zero and is then completed the same way.

.. list-table:: Examples
   :header-rows: 1
   :widths: 30 30 40

   * - Type
     - Input
     - FP32 bits
   * - UNORM8
     - 0x01
     - 0x3B808081
   * - UNORM8
     - 0x80
     - 0x3F008081
   * - SNORM8
     - 0x80 or 0x81
     - 0xBF800000
   * - SNORM8
     - 0x01
     - 0x3C010204
   * - UNORM16
     - 0x0001
     - 0x37800080
   * - UNORM 10:10:10:2
     - w = 1
     - 0x3EAAAAAB
   * - FP16
     - 0x0001
     - 0x33800000
   * - FP16
     - 0x7C01
     - 0x7FC02000
   * - FP16
     - 0x7BFF
     - 0x477FE000

Registers
=========

The registers are 32 bits wide, live in the core domain and are reached over
APB4 with a 12-bit byte address, of which bits [1:0] are ignored.
``apb_prot`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5641_4601
     -
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``busy`` (RO), [1] ``axi_error`` (W1C)
   * - 0x008
     - ``ATTR_COUNT``
     - RW
     - 1
     - [4:0] attributes per vertex, 1 to 16
   * - 0x00C
     - ``RELEASE_AHEAD``
     - RW
     - 20
     - [5:0] 4 to ``SLOTS`` - 4
   * - 0x010
     - ``SLOTS``
     - RO
     - ``SLOTS``
     - [5:0]
   * - 0x014
     - ``ERR_ADDR_LO``
     - RO
     - 0
     - line address [31:0] of the first error since ``axi_error`` was last
       clear
   * - 0x018
     - ``ERR_ADDR_HI``
     - RO
     - 0
     - [7:0] line address [39:32]
   * - 0x01C
     - ``IA_VERTICES``
     - RW
     - 0
     - [31:0] active lanes of the index beats transferred
   * - 0x020
     - ``IA_PRIMITIVES``
     - RW
     - 0
     - [31:0] triangles transferred on the setup port
   * - 0x024
     - ``VS_INVOCATIONS``
     - RW
     - 0
     - [31:0] vertices launched
   * - 0x100 + 16n
     - ``DESC_BASE_LO(n)``
     - RW
     - 0
     - base [31:0], n = 0 to 15
   * - 0x104 + 16n
     - ``DESC_BASE_HI(n)``
     - RW
     - 0
     - [7:0] base [39:32]
   * - 0x108 + 16n
     - ``DESC_STRIDE(n)``
     - RW
     - 0
     - [11:0] stride in bytes, 0 to 2048
   * - 0x10C + 16n
     - ``DESC_FORMAT(n)``
     - RW
     - 0
     - [3:0] type, [5:4] components - 1, [19:8] offset in bytes

``STATUS.busy`` is 1 while an index beat transferred on the port has not yet
passed the index test, or a miss that the index test accepted has not yet been
launched (its ``launch_last`` transferred). It is registered, so it rises at
the ``clk`` edge after the index beat's transfer and falls two edges after the
last such launch, or one edge after a beat without misses leaves the index
test. ``STATUS.axi_error`` is set by every line in error and stays set until
software writes 1 to it.

Pipeline statistics
-------------------

``IA_VERTICES``, ``IA_PRIMITIVES`` and ``VS_INVOCATIONS`` answer the
pipeline statistics queries of the graphics APIs for this geometry engine.
Each is a 32-bit count that wraps from 0xFFFF_FFFF to 0 and counts one kind
of transfer:

- ``IA_VERTICES`` adds, for every beat transferred on the index port, the
  number of its active lanes (the ``idx_mask`` bits that are set), 0 to 4.
- ``IA_PRIMITIVES`` adds 1 for every beat transferred on the setup port with
  ``setup_data[18]`` (triangle valid) set. Beats that carry only a release
  token or an end of draw are not counted.
- ``VS_INVOCATIONS`` adds 1 for every transfer on the launch port with
  ``launch_last`` set, which is one a vertex launched.

Timing. A transfer takes place at the ``clk`` edge at which its valid and
ready are both high; call that edge E. The access edge A of a register
access is the core edge that performs it (see Access rules). A read includes
every transfer with E <= A - 3 and none with E >= A - 2, so the first read
that includes a transfer is performed three core edges after it. All three
counters have this latency. The access edge is not visible at the ports. It
lies between the core edge after the setup phase of the access and the
``clk`` edge before ``apb_ready`` rises.

A write forms the new value from the strobed bytes, as for every register,
and replaces the count at A. Transfers with E <= A - 2 are lost with the old
value: those with E = A - 2, which would have been added at A, are not
counted. Transfers with E >= A - 1 are added to the written value. Software
clears a counter by writing 0. The counters take any value, so a write to
them never sets ``apb_slverr``.

A core reset (``rst_n``) clears the three counters, and the transfers on
their way to them are dropped. The counters' clock gate is also enabled by
the core reset, so the counters clear with the ports idle. An APB reset
(``presetn``) alone leaves them unchanged.

Use by a driver:

- ``IA_VERTICES`` minus ``VS_INVOCATIONS`` is the number of active lanes
  served without a launch: the hits, and the lanes that took an earlier lane's
  slot in the same beat. It is exact once ``STATUS.busy`` reads 0 with the
  index source idle since before that read, and the counters are read after
  that ``STATUS`` read.
- ``IA_PRIMITIVES`` counts at the setup port, so it is final for a draw only
  once setup has taken that draw's end of draw. ``STATUS.busy`` can read 0
  while triangles of an all-hit draw still wait in the setup queue, for
  example while ``setup_ready`` is low.
- ``IA_VERTICES`` can rise by four a cycle, so at 1.06 GHz it can come round
  to a sampled value again 2^32 / 4 cycles, about 1.01 s, after the sample. A driver that extends the counters to 64
  bits samples each at least every 0.9 s.

Access rules
------------

- Bits not listed read 0. Reads have no side effect.
- A write forms a new value from the bytes whose strobe is set, taken from
  ``apb_wdata``, and the other bytes of the register's current value.
- ``ATTR_COUNT``, ``RELEASE_AHEAD`` and ``DESC_STRIDE(n)`` check that whole
  32-bit value. Outside 1 to 16, 4 to ``SLOTS`` - 4 and 0 to 2048
  respectively, the write is refused with ``apb_slverr`` and the register
  keeps its value. Bits that are not listed are otherwise ignored on write.
- A write to ``STATUS`` clears ``axi_error`` when bit 1 is written as 1 with
  ``apb_strb[0]`` set. It never sets ``apb_slverr``.
- A write to ``ID``, ``SLOTS``, ``ERR_ADDR_LO`` or ``ERR_ADDR_HI`` is refused
  with ``apb_slverr`` and changes nothing.
- An access to an address outside the map (0x028 to 0x0FF and 0x200 to 0xFFF)
  sets ``apb_slverr``. A read returns zero and a write changes nothing.
- ``apb_rdata`` is zero on every write.

Every access has wait states, five ``pclk`` cycles at the rated clocks while
the core runs and longer while it is in reset. A write has taken effect in the
core before ``apb_ready`` rises for it, and a read returns the value that the
register holds just before the core edge that performs it. ``apb_rdata`` and ``apb_slverr`` are valid in the cycle in which
``apb_ready`` is high.

Software writes the descriptors and ``ATTR_COUNT`` only while
``STATUS.busy`` reads 0 and keeps the index source idle from that read until
the writes have completed. A beat transferred shortly before the read may not
yet count in ``busy``. The block does not block other writes (see Requests
that meet). ``RELEASE_AHEAD`` may be written at any time.

Resets
======

Each reset pin passes through two flops of its own domain. The domain's
reset rises after the second clock edge that samples the pin low, the
handshake outputs fall with it, and the registers take their reset values at
the next edge. The domain's reset falls after the second edge that samples the
pin high, and the domain runs from the next edge on, so a handshake output
can first be high after that edge. A transfer completed before the handshake
outputs fall is lost with everything else in the domain. In ``test_mode`` the
reset follows the pin directly. An APB access may start in any ``pclk`` cycle
after ``presetn`` rises, and waits with ``apb_ready`` low until the domain
runs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Core domain
     - APB domain
     - Ports
   * - ``rst_n`` alone
     - All state and every register return to their reset values, the
       statistics counters included, and transfers on their way to the
       counters are dropped. The
       credit count is ``SLOTS``, every line is free, the released FIFO
       holds 0 to ``SLOTS`` - 1 and every tag is invalid.
     - Keeps running. An access that the core acknowledged before the reset
       may complete during the reset, when the acknowledge reaches the APB
       side. It was performed before the reset, so a write it made is lost
       with the registers. Any other access in progress, or one that starts
       while the core is in reset, waits with ``apb_ready`` low until the
       core leaves reset and is then performed on the reset registers, also
       if the core had performed it before.
     - The L2, the shader and setup drop every outstanding read, launch,
       token and credit with it. No R beat, and no credit for a token sent,
       before the reset arrives after it.
   * - ``presetn`` alone
     - Keeps running with its registers, the statistics counters
       included. A crossing half done completes its handshake on the core
       side.
     - The APB slave and its synchronizers reset. The next access waits
       until the core's acknowledge of the last crossing is low.
     - ``apb_ready`` is low. An access in progress is abandoned. It may or
       may not have been performed in the core and, if it was, before the
       APB domain leaves reset. A write takes effect whole or not at all.
   * - Both
     - As ``rst_n`` alone.
     - As ``presetn`` alone.
     - Either may be released first. An access waits until the core has
       left reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Low for at least
     - Covers
   * - ``rst_n``
     - 34 ``clk`` cycles
     - three ``pclk`` periods and two ``clk`` cycles, so that a request that
       the ``pclk`` side holds at power-up is withdrawn before the core
       leaves reset
   * - ``presetn``
     - 3 ``pclk`` cycles
     - the two-flop synchronizer and one cycle for a metastable first
       sample

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Descriptor or ``ATTR_COUNT`` write while ``STATUS.busy`` is 1
     - Performed. Each vertex in flight uses the old or the new value of
       each field, independently, because the address and the conversion
       read the registers at different times. After a change of format the
       data launched for that attribute is undefined.
   * - A beat hits a slot that the release logic would release in that
       cycle
     - The slot is not released in that cycle. Every slot that the beat in
       the index test references is held.
   * - Several vertices or attributes need one line
     - One read. The line is freed some time after its last user has left
       the reorder buffer.
   * - An element crosses two lines
     - Both lines are needed, each coalesced on its own. The attribute
       waits for both. An error on either gives zero bytes.
   * - Attributes of one group need one line buffer macro in two rows
     - The group is read over more than one cycle. The launch data is the
       same.
   * - APB access during a core reset
     - If the core acknowledged it before the reset, it may complete during
       the reset, performed before it. Otherwise it waits, then is performed
       on the reset registers.
   * - ``presetn`` during an APB write
     - The write takes effect whole or not at all.
   * - R beats of several IDs
     - Any interleave is accepted. Beats of one ID arrive in order.
   * - ``RELEASE_AHEAD`` write in a cycle in which a slot is released
     - The release is decided on the old value. The new value applies to
       release and allocation from the second cycle after the write.
   * - Write of 1 to ``STATUS.axi_error`` in the cycle of a new line error
     - The error wins. ``axi_error`` stays 1 and ``ERR_ADDR_LO`` and
       ``ERR_ADDR_HI`` take the new error's line address.
   * - Two line errors, or two error beats of one line, before software
       clears ``axi_error``
     - ``ERR_ADDR_LO`` and ``ERR_ADDR_HI`` keep the first.
   * - ``ret_valid`` in the cycle in which a vertex leaves for launch
     - Both count, in either order. A vertex may take the credit of the
       previous edge's ``ret_valid``, and the count never passes
       ``SLOTS``.
   * - A triangle and the release of one of its slots in one setup beat
     - The triangle is meant first, then the release.
   * - A release while triangles formed before it are queued
     - The token goes out on a later beat than every one of them.
   * - ``idx_first`` while triangles of the previous draw are still queued
     - The previous draw's triangles, tokens and end of draw go out first,
       in order. The new draw's beats compare against cleared tags.
   * - The same index in two active lanes of one beat
     - One slot and one fetch. Both lanes name that slot.
   * - ``setup_ready`` low for a long time
     - Launches go on while credits last. Triangles and tokens queue, and
       the index port stalls when the setup queue is full. Release pauses
       while five tokens wait, and misses stall when no released slot is
       left above the reserve.
   * - A write to a statistics counter and a transfer that it counts
     - The write replaces the count at its access edge A. A transfer at
       E = A - 2, which would be added at A, is not counted, and earlier
       transfers are lost with the old value. Transfers at E >= A - 1 are
       added to the written value.
   * - Read of ``IA_PRIMITIVES`` while ``setup_ready`` is low
     - Returns the triangles transferred so far. Triangles queued in the
       block are counted when setup takes them, so the count of a draw is
       final once its end of draw has been transferred.
   * - Core reset while the ports are idle
     - The counters clear all the same, since the core reset also opens
       their clock gate. The first read after the reset returns 0.
   * - ``launch_ready`` low for a long time
     - Reads and line arrivals go on until the reorder buffer is full, then
       the index port stalls. Tokens wait for their vertices' launch.
