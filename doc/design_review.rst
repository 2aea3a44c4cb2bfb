=============
Design review
=============

The plan was reviewed against the requirements before design work began, with
every finding shown by a failing case. Cases 10 to 15 come from a second
review and are resolved in the interface specification. Cases 16 to 18 were
found when the units first ran together in the testbench, and case 19 in the
trial synthesis. Cases 20 to 26 were found in the review of the pipeline
statistics change of release 1.2, cases 27 to 34 in the review of release
1.3's plan, case 35 in the triage of the strip errors that release 1.2
left open, cases 36 to 43 in the review of release 1.4's plan, cases 44 to 48
are defects of release 1.4 found against the requirements and the interface
specification and mended in release 1.5 (run records bench-01 and route-08),
and case 49 is a defect of release 1.5 mended in release 1.6 (run records
bench-02 and route-09). A covering run is either a run of the testbench
(``+test=`` and its name) or a flow or sign-off run with a record in the run
table (synth-01, place-01, place-03, signoff-01).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 1
     - Stream of misses, ``SLOTS`` 32, ``RELEASE_AHEAD`` 16, L2 latency 60.
       A slot had to be free at allocation and its token waited behind
       triangles held for the launch of the newest misses, so each slot was
       busy for about 21 cycles plus the latency. The rate was at most
       16 / (21 + L), 0.2 at L = 60, and depended on ``SLOTS``.
     - serious
     - The credit is taken when a vertex leaves the reorder buffer, not when
       its slot is allocated. Released slots wait in a FIFO, and
       ``RELEASE_AHEAD`` covers the loop from the reorder buffer to the
       credit's return, in which the L2 latency cancels. The setup queue
       holds 64 beats.
     - ``stream`` at L = 32 and R = 8
   * - 2
     - Fan 0, 1, ..., 40 with every index missing. Slot 0, the fan's first
       vertex, was released at vertex 16 and reused at vertex 32, so later
       triangles named the wrong vertex. Strips failed the same way when a
       beat's last index hit the oldest slot, and so did a list triangle
       split across beats and a hit in the cycle of its slot's release.
     - serious
     - The release logic passes over a slot that primitive assembly still
       holds, and a token goes behind every triangle of the current beat.
     - ``credits`` (fans, strips and split list triangles longer than
       ``SLOTS`` that hit the oldest live vertices), ``topology``
   * - 3
     - Every index hitting, strips or fans, setup always ready. Each beat
       yields four triangles and setup takes one per cycle, so beats queued
       and a triangle left 16 to 20 cycles after its last index.
     - serious
     - The index port admits a beat only when the triangles ahead of it let
       its last triangle leave within nine cycles with setup ready, and no
       stage holds a second beat. The limit is specified for all-hit traffic
       after the last miss has been launched.
     - ``hits``, ``FIGURE hit_latency_cycles`` of the worst triangle (9)
   * - 4
     - Stream with a base of 4 modulo 64. Every fourth vertex straddled two
       lines and one line read per cycle took two cycles for it, so the rate
       fell to 0.8 for bases of 4, 8 and 12 modulo 16.
     - serious
     - Each line buffer macro takes its own read row, so a group whose bytes
       lie in two lines is read in one cycle.
     - ``stream``, each base in its own window, lowest rate reported
   * - 5
     - Stream with a 100-cycle pause in the index source. The last vertex of
       line 7 retired and the line was freed, then the next vertex coalesced
       with line 7 through its descriptor's last-line register while the line
       was reallocated.
     - serious
     - A line stays held until the reorder buffer has released the epoch of
       the newest entry that used it, a use through a last-line register
       included, and while a last-line register holds it. A scan frees it
       after that.
     - ``backpressure`` with pauses of 100 cycles in the index source and
       lines reused over several epochs while launch stops, the line buffer
       assertion that a line read for extraction is in use
   * - 6
     - Core reset alone with 100 reads outstanding. After the reset the first
       misses reused ID 0 and took the old beats of ID 0 as their data.
       Tokens sent before the reset returned credits after it, and the credit
       count passed ``SLOTS``.
     - serious
     - ``rst_n`` is also the reset of the AXI read, launch, setup and slot
       return links, and their partners drop what is outstanding with it.
     - ``resets``, core reset with reads and tokens outstanding, checked
       against the model afterwards
   * - 7
     - ``rst_n`` falls 200 ps before an edge while ``idx_valid`` and the
       registered ``idx_ready`` are high. The beat was taken on the edge that
       reset the input slice and was lost, and the asynchronous assertion
       reached about 9,000 flops at an untimed moment.
     - serious
     - The reset synchronizers assert and release on clock edges. The
       handshake outputs are gated with the synchronized reset after their
       port registers.
     - ``resets`` in mid traffic, ``reset_sweep`` in each cycle of an APB
       transfer, and in every run the check that no handshake output is
       high on an edge that resets its logic
   * - 8
     - ``RELEASE_AHEAD`` written as 3. A beat of four misses could never be
       accepted, and 0 stopped the block at the 33rd miss.
     - minor
     - The legal range is 4 to ``SLOTS`` - 4. A write outside it is refused
       with ``apb_slverr`` and the register keeps its value.
     - ``apb`` with values below and above the range
   * - 9
     - The kit's fakeregfile views charge their clock pins 1.345 pJ an edge,
       about 5.7 mW a macro, and 3 mW was added on top, so the IR analysis
       counted about 90 mW for the ten macros instead of 30 mW.
     - minor
     - Sign-off reads macro views derived at build time with their power
       tables removed, so each macro counts the 3 mW of the specification
       and not its clock-pin energy.
     - signoff-01, whose power check counted 30.2 mW in the ten macros on
       the ``virus`` run
   * - 10
     - A draw reads a buffer, software rewrites it, and the next draw starts
       with the same addresses. The fetch generator coalesced the new draw's
       first vertices with lines still held in the last-line registers and
       sent the previous draw's data.
     - serious
     - ``idx_first`` invalidates every last-line register before the draw's
       first miss, also when the first beat carries no index.
     - ``draws`` with memory changed between draws
   * - 11
     - Software writes the descriptors of the next draw while vertices of the
       current one are still queued. Vertices in flight read the new base or
       format and launched wrong attributes.
     - serious
     - ``STATUS.busy`` shows accepted misses not yet launched. Descriptors and
       ``ATTR_COUNT`` are written only while it is clear, and the
       interface specification states what happens otherwise.
     - ``draws`` polling ``STATUS.busy`` before the writes and reading it
       with launches held, ``apb``
   * - 12
     - Two draws sent back to back. Setup could not tell where the first
       ended, because no port carried the end of a draw.
     - serious
     - ``idx_last`` was added. The end of draw rides on the setup beat of
       the draw's last triangle, or on a beat of its own after it.
     - ``topology`` and ``draws``, last beats with and without a completed
       triangle and with no index
   * - 13
     - Packed 3 x FP32 at stride 12. Every fourth element crossed a 64-byte
       line, and the plan's alignment rule refused a common layout.
     - serious
     - Any byte address is legal. The reorder buffer keeps two line pointers
       per attribute, and extraction takes the element's bytes from both
       lines.
     - ``formats``, packed 3 x FP32 at stride 12 and every type at offsets
       that cross lines
   * - 14
     - Strip whose beat releases a slot that primitive assembly is about to
       record as one of its last two vertices. The release logic saw the old
       held set, released the slot, and a later triangle named the reused
       slot.
     - serious
     - The held set is kept in the index test and updated with the tags. It
       holds primitive assembly's state before the beat in the index test and
       every slot that beat hits, which together cover the state after the
       beat.
     - ``topology``, ``credits``
   * - 15
     - A miss whose line returns late, with its slot released early. The
       token left before its vertex was launched, the shader returned the
       credit, and the credit count exceeded ``SLOTS``.
     - serious
     - A token leaves the queue only after the vertex in its slot, and every
       vertex that missed before its release, has been launched.
     - ``credits`` with tokens only at L = 150 to 200
   * - 16
     - Stream traffic through the whole block. The vertex queue showed room
       for one more beat while a push into it was on its way, and the index
       test accepted a beat against that room, so the queue overflowed and
       misses were lost.
     - serious
     - The vertex queue holds three beats, and ``vq_room`` counts the push
       that arrives in the same cycle, because the index test samples the
       room in its test cycle and pushes one cycle later.
     - ``stream``, ``topology``, ``apb``
   * - 17
     - Stream traffic. Each beat's misses took released slots as long as the
       FIFO held any. A burst drained it and it never refilled, since every
       slot was taken as soon as it was released, long before its credit
       could return. The stream run read 0.3.
     - serious
     - Misses leave the larger of ``RELEASE_AHEAD`` - 4 and the number of
       tokens not yet queued in the FIFO, so a slot is reused about
       ``RELEASE_AHEAD`` misses after its release and never before its token
       is queued.
     - ``stream``
   * - 18
     - Stream traffic with ``RELEASE_AHEAD`` 16. The credit loop from the
       reorder buffer through launch, the token's setup beat, the return and
       the ``ret_valid`` register is longer than 16 cycles once the launch
       pipeline and the lanes of a beat are counted. The stream run read
       0.74.
     - serious
     - Returned slot and output credits are spent in the cycle they arrive.
       The reset value of ``RELEASE_AHEAD`` is 20, the least value that reads
       1.0 (19 reads 0.893).
     - ``stream``
   * - 19
     - Trial synthesis at ``SLOTS`` 24, 32 and 48: 67,213, 69,067 and 75,295
       logic cells against the planned 50,000. The standard cells take about
       10,200 um2 against 6,930 um2, so the die of 190 x 114 um cannot hold
       them at 47%.
     - minor
     - ``SLOTS`` is 24, the value nearest the plan. The outline is derived
       from the synthesized area at 47%, 219.89 x 132.03 um for the netlist
       of place-03, and was fixed at RTL freeze at 217.836 x 130.680 um.
     - synth-01, place-01, place-03, and the die of signoff-01
   * - 20
     - ``IA_VERTICES`` holds 0x100 and ``rst_n`` is held low for 34 cycles
       with the ports idle. A counters' gate that opened only on an event or
       a write stayed shut through the reset, so the first read after it
       returned 0x100, and after power-up the counters kept random values.
     - serious
     - The counters' gate is also enabled by the core reset, as the
       descriptor gates are.
     - ``+test=resets`` (core reset alone with idle ports and in mid-traffic,
       each followed by a counter read as the first access); the four-state
       control check of the RTL with the counters (``make check-control-x``)
       passes
   * - 21
     - All-hit indexed lists raise ``IA_VERTICES`` by up to four a cycle, so
       it wraps after about 1.0 s, not the four seconds first given for a
       driver that extends it to 64 bits. After 4 s the driver's total was
       short by 8.6e9.
     - serious
     - The interface specification gives a sampling period of at most 0.9 s.
     - ``+test=hits`` (counters preset near 0xFFFF_FFFF, all-hit beats of
       four lanes, wrap checked against the model)
   * - 22
     - A counters' gate hung on a leaf buffer drives 96 clock pins (about
       44 fF) and arrives at least 50 ps after that leaf's registers, so the
       own skew with macro pins, 69.1 ps, reads at least 91 ps. Keeping the
       clock tree under ``[frozen]`` also fails, because the new sinks change
       it.
     - serious
     - The gate is fed from a higher tree net chosen by latency, with leaf
       buffers of at most 24 flops after it. ``[frozen]`` keeps the ports,
       placement, pins, pin order and outline only.
     - sign-off skew and the own skew check with macro pins on the ECO
       layout (signoff-08): 37.2 ps, and 77.5 ps at SS and 46.6 ps at FF,
       against 27.8, 69.1 and 42.1 ps in release 1.1 (signoff-06)
   * - 23
     - The register file is instantiated inside ``vaf_apb``, which had no
       port for the events or the counters, and the lock held
       ``vaf_apb.sv``. The change could not be written as planned.
     - serious
     - ``vaf_apb`` gains pass-through ports and leaves the lock.
     - equivalence of the synthesized netlist with the RTL; the lock check in
       continuous integration
   * - 24
     - The signed-off layout is filled, so no new cell fits without removing
       fill, and removing it breaks the rule that no start cell is removed.
     - minor
     - The ECO starts from the routed database before fill and fills again.
     - sign-off's frozen check on the ECO layout (signoff-08: 5 of 5) and the
       goals on ``cells_moved`` and ``cells_removed`` (0 each)
   * - 25
     - Chains are stitched in strips of about 1,050 flops. About 100 new
       flops near the register file joined to their nearest chain lengthen
       it by about 10%, and shift time grows with it.
     - minor
     - The new flops join the chains whose strips hold or border them, and
       the run record gives every chain's length before and after.
     - the own scan check on the ECO layout (``make check-scan-final``):
       every chain shifts, and chains 0 to 5 grew from 1,023 or 1,024 to
       1,025 to 1,057 flops (signoff-08 record)
   * - 26
     - An all-hit draw with ``setup_ready`` low. ``STATUS.busy`` reads 0
       while up to 64 triangles are queued, so a read of ``IA_PRIMITIVES``
       misses them.
     - minor
     - The interface specification states that ``IA_PRIMITIVES`` is final
       for a draw once setup has taken its end of draw.
     - ``+test=hits`` (counters read while setup is back-pressured and again
       after the end of draw)
   * - 27
     - The counters' clock feed was chosen by the counters' own arrival, which
       was within 6 ps of their neighbours, yet the own skew with macro pins
       rose from 69.1 to 77.5 ps because the gate's load on its feed net
       delayed the start's latest register (``rob_write_data[8]``) by about
       8 ps. The hold loss was assumed to sit at one leaf without being
       traced.
     - serious
     - The hold trace found the gate's pin and wire on the feed net, not the
       event registers, and the gate now hangs behind a tap buffer at the
       feed net's driver. Each candidate is timed with the tap on it at SS and
       FF, and is accepted only when the counters lie within 10 ps of their
       neighbours and the start's binding endpoints and latest registers stay
       where they were.
     - own skew check with 72 ps at SS and 45 ps at FF and the counters'
       window of 10 ps on the ECO layout; the hold trace and the feed choice
       for two placements in run record eco-04
   * - 28
     - A fix of ``strip_odd``'s next state in the index test. Its fan-in cone
       also drives ``vertex_count``, the beat's triangles and corners and the
       older, newer and anchor sources, so removing the cone cuts the drivers
       of unchanged registers, and a ``cells_removed`` goal taken from the new
       synthesis counts the wrong netlist.
     - serious
     - The equivalence checker's points that differ between release 1.2's
       synthesis and the fixed one are ``strip_odd``'s data alone. The new
       logic (two cells) joins at that D pin, no start cell is removed, and
       ``cells_removed`` stays 0.
     - sign-off's equiv, frozen and goals checks on the ECO layout; the own
       scan check with chain lengths (signoff-10)
   * - 29
     - Boundary counts can be non-zero while the failing state is never
       reached: a strip continued after ``idx_last`` goes wrong only when the
       closed draw ended on odd parity and the continuation forms a triangle.
     - serious
     - Each rule of section Draws is counted crossed with topology and the
       primitive state at the boundary, only when the next beat forms a
       triangle, and again with ``setup_ready`` low. Any zero fails the run.
     - ``+test=draws`` with its printed counts; ``make check-bench-cases``
       (a stream without the odd strip state fails on its zero counts)
   * - 30
     - The only model configurations that continue a draw after ``idx_last``
       run without setup and launch stalls, and no script continues after
       ``idx_last``.
     - serious
     - The pipeline model has scripts for the cut-down failing sequence and a
       continuation in each topology, each shown to reach a continuation, and
       a strip draws configuration with stalls. The models check slots, not
       winding, and the documents say so.
     - ``make model`` and ``make -C model full`` (model-01)
   * - 31
     - The ECO start is rebuilt from commit 56a2dd6, so a checkout without the
       history cannot build the release.
     - minor
     - The README states that building the release needs the repository's
       history back to 56a2dd6.
     - the release run from a clean clone (signoff-11)
   * - 32
     - The models' notes gave state counts that no record supported, while the
       plan's table read "not yet run".
     - minor
     - Every state count and result in the documents is taken from the
       recorded model run.
     - model-01
   * - 33
     - The 72 ps skew target and the 10 ps arrival window bound nothing: the
       own skew check used 80 ps and the feed script read SS only.
     - minor
     - The own skew check bounds 72 ps at SS and 45 ps at FF and checks the
       counters' window at both corners; the feed script times both corners.
     - ``make check-clock-skew`` on the ECO layout (signoff-10)
   * - 34
     - One repair margin cannot cover both directions: the router was
       pessimistic on setup and optimistic on hold.
     - minor
     - The flow repairs setup to 31 ps and hold to 8 ps, from the comparison
       of the twenty worst paths of each on release 1.2's layout.
     - the correlation tables of eco-04
   * - 35
     - A strip draw of three vertices closed with ``idx_last``, then without
       ``idx_first`` a strip of four vertices. Setup received both triangles
       of the continuation with vertices A and B exchanged, which the bench's
       triangle checks report as slot errors. The index test cleared
       ``vertex_count`` at ``idx_last`` but carried ``strip_odd`` into the next
       beat, so a continuation after a draw closed on an odd triangle count
       started on odd winding. The reference model was right. The interface
       specification did not say plainly that a continuation counts its
       primitives afresh.
     - serious
     - The specification now states it (sections Draws and Triangles), and the
       index test clears ``strip_odd`` at ``idx_last``. The integration notes
       carry an erratum for releases 1.0 to 1.2. No other cause of slot errors
       was found: every error on release 1.2's RTL in the directed and random
       cases is an exchange of A and B.
     - ``+test=draws`` (directed case in each topology, with and without
       setup back-pressure, and the random boundaries); ``make
       check-bench-cases`` (release 1.2's index test and a mutant that clears
       the parity at ``idx_first`` both fail)
   * - 36
     - The floorplan sized the core from the netlist at 47%. Release 1.3's
       netlist is about 80 um2 larger than the freeze netlist, which gives
       3,966 sites by 469 or 470 rows instead of 3,954 by 468 and a die of
       about 28,620 to 28,670 um2 against the locked 28,466.0 to 28,467.5.
       Bumps, keep-out and pins follow the die, so the abstract comparison and
       the grid's rebuilt check would fail too. Continuous integration placed
       the release 1.2 and 1.3 netlists on that outline unseen, because the
       floorplan check tested only 5:3 and 47 plus or minus 1%.
     - serious
     - The floorplan takes the frozen core (3,954 sites by 468 rows, 2.16 um
       margin) and reports the netlist's utilization against it (47.3%). The
       floorplan check holds the die to 217.836 x 130.680 um and the core to
       3,954 by 468.
     - the floorplan check in continuous integration, which fails on a
       netlist-derived outline (case ``floorplan_outline`` of ``make
       check-bad-inputs``); sign-off's die area check and the abstract check
       in signoff-13 to signoff-16
   * - 37
     - Spare scan flops inserted before the stitch join chains, and with scan
       enable low each takes its tied data in every capture, so every bit
       behind it in shift reads constant. Inserted after the stitch, the tree
       stage's chain reordering traces each flop's scan input to a tie cell
       and stops, and its count of chained flops is short by the spares.
     - serious
     - Spares carry the prefix ``spare_`` and are inserted after the
       incremental placement that follows the stitch. The stitch, the
       reordering and its count, the floorplan check and the scan shift check
       leave the prefix out, each with the reason.
     - ``make check-scan-placed`` and ``check-scan-final`` (16 chains shift,
       57 spare flops off the chains, ``clk`` chains of 1,031 to 1,032
       flops); the tree stage's log, route-06 and route-07
   * - 38
     - Marking every spare as untouchable stops the tree builder at the first
       spare flop, whose clock pin it must reconnect.
     - serious
     - Only spare gates, tie cells and tie nets are marked. Spare flops stay
       unmarked, and the spare check counts every spare after placement, the
       tree and routing.
     - ``make check-spares`` on route-06 and route-07 (1,346 spares at each
       stage, 57 spare flops on tree nets)
   * - 39
     - A regular 30 um grid outside the macro halos puts no cluster in the
       four channels between the line buffer pairs, where AXI read data
       registers lie 33.5 um or more from any open row. The plan gave no
       distance measure, and in Manhattan measure the centre of a 30 um square
       is 30 um from every cluster.
     - serious
     - One cluster at the north end of each channel, 28 clusters in all, and
       the distance is a straight line between cell centres.
     - ``make check-spares`` on the placed and routed layout (largest distance
       22.85 um on route-06, 22.75 um on route-07), which fails with channel
       cluster c25 removed
       (case ``spares_cluster``)
   * - 40
     - ``make signoff`` ran the bench cases that must fail, which took release
       1.2's index test from the history, and the abstract check, which took
       release 1.0.1's LEF from it. In a depth-one clone or a source export
       both fail, although the build must need no history.
     - serious
     - Release 1.2's index test is made by reversing the parity fix in a
       script (case ``strip_odd_kept_at_last``), and the abstract is compared
       with the committed ``views/vaf.lef``, which equals release 1.0.1's.
     - the release runs signoff-14 and signoff-16 from depth-one clones
   * - 41
     - Spare flops on ``clk`` alone leave a fix in the ``pclk`` domain (about
       90 flops) with no register.
     - minor
     - One ``pclk`` spare flop with its own tie cell stands at the mean place
       of the APB registers.
     - ``make check-spares`` (the ``apb`` group, its flop traced to ``pclk``)
   * - 42
     - A spare flop joined to the nearest chain can make a scan link across
       clock leaves, the cause of most hold misses before the chains were
       ordered by leaf, and a metal fix cannot add a delay cell.
     - minor
     - A used spare flop joins its chain between two flops of its own leaf
       net (plan, Spare cells), and each cluster holds two hold delay cells.
     - the metal fix of the next release; the mix is counted by ``make
       check-spares``
   * - 43
     - "Within the fanout limit" bound nothing, since no constraint or
       sign-off setting sets a maximum fanout.
     - minor
     - At most 16 inputs to a tie cell.
     - ``make check-spares`` (169 tie nets of 3 to 16 loads), which fails on a
       tie net of 17 loads (case ``spares_tie_fanout``)
   * - 44
     - ``ATTR_COUNT`` written from 10 to 3 while a vertex is in flight. The
       fetch generator read the count for every group, so the vertex left as
       three beats with attributes 8 and 9 zero and attributes 3 to 7 set.
     - major
     - The count of a vertex's first group is registered and used for its
       later groups.
     - ``+test=draws``; case ``count_read_per_group`` of ``make
       check-bench-cases``
   * - 45
     - The all-miss stream as a strip or a fan ran at 0.8 vertex a cycle. A
       token that had waited one cycle took a setup beat of its own, so one
       token in four left alone and the setup port needed five beats for four
       triangles.
     - major
     - Tokens wait for the triangles of the beat in the index test, and leave
       alone when the waiting tokens fill them or after seven cycles.
     - ``+test=stream`` (list, strip and fan at four bases); case
       ``token_alone_after_one_cycle``
   * - 46
     - ``DESC_FORMAT`` rewritten while vertices are in flight, from a reserved
       type to one with a size. The reorder buffer derived the lanes that hold
       a line from its own later read of the format, read line 0 for an
       attribute that had none, and stopped on the line buffer's assertion.
     - major
     - The reorder buffer entry carries the lanes that hold a line and the
       number of lanes used; the format read at lookup chooses only the rows.
     - ``+test=formats`` with the assertions on; case
       ``format_read_at_lookup``
   * - 47
     - ``RELEASE_AHEAD`` raised during all-hit beats. Beats without misses
       waited for the slot reserve, and token beats that releases added after
       the hit-latency admission went ahead of the admitted triangles, which
       left 10 to 20 cycles after their beat.
     - major
     - A beat without misses skips the slot test, and the admission counts
       token beats up to the next edge, after which none is written.
     - ``+test=hits`` (nine raise rounds); cases ``hits_wait_for_reserve`` and
       ``admission_without_token_beats``
   * - 48
     - The placement stage's stop on unconstrained endpoints read the report
       without ``-verbose``, which holds only the count line, and cleared that
       line whatever the count, so it could no longer fail.
     - major
     - The verbose report's pins are read, and only the spare flops' tied pins
       with a count equal to them may stand.
     - case ``place_unconstrained_port`` of ``make check-bad-inputs``
       (route-08)
   * - 49
     - Six all-miss fans of 1,024 indices back to back from a core reset,
       ``SLOTS`` 24, ``RELEASE_AHEAD`` 20. The release pointer walked the
       slots in ring order, and a fan's first vertex, released late, put the
       ring out of allocation order, so the pointer passed held slots and
       slots not yet allocated. Fans after the first ran at 0.71 to 0.85
       vertex a cycle, and lists and strips after them stayed slow.
     - major
     - The release takes the earliest allocated live slot that is not held,
       from a window of the eight oldest live slots.
     - ``+test=stream`` (four fans, a list and a strip back to back); case
       ``release_by_ring_walk``

Found sound in the first review: the 27 bits needed on the setup port, the
512-bit launch beat, a reorder buffer entry within 128 bits, the macros'
separate read and write ports, the R channel half busy in the stream case,
7-bit IDs for 128 lines, interleaved R beats, no deadlock with every port
back-pressured, the APB crossing under each reset, the one-period bound on
crossings, the pin counts against the edges, the macro read path (about 240 ps
with the typical-only derate), macro hold at the fast corner, the port budgets
with registers at the edges, and the IR limits of 2.4% and 1.6% at power-virus
power.
