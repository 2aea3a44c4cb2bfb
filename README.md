# vaf: vertex attribute fetch and post-transform cache

vaf is the vertex attribute fetch and post-transform cache of one GPU geometry engine, built as a hard macro in
ASAP7 for a 943 ps (1.06 GHz) core clock. Index beats of four 32-bit indices are compared with a fully associative
cache of 24 slots. Hits go straight to primitive assembly, which sends one triangle a cycle to setup. Misses are
fetched as 64-byte lines over a 256-bit AXI4 read port, reordered, converted to FP32 vec4s and sent to shader
launch with their slot. Configuration is over APB4 on its own clock.

![layout](doc/layout.png)

**Status: release 1.6 is signed off** (commit 80eb33f, release run signoff-24). It mends release 1.5's slot
release, after which the all-miss stream fell to 0.71 vertex a cycle once fan draws had run, and is a new layout
of the mended RTL built by the main flow on the frozen outline, pins and grid, with the 1,346 spare cells (section
Release 1.6 below). The recorded run signoff-23 (commit 51ceaf6) and the release run signoff-24 (depth-one clone
beside the lock folder, `build/` empty) gave SIGNOFF PASS, and every own check and view check passed. The figures
in the table below are signoff-23's unless a row names another run; the hand-off views in [views/](views/), the
layout picture and the drop maps are release 1.6's. The build needs no history. Main continues past the release
commit with documents only.

**Release 1.5** (commit 79e860d, release run signoff-21) stays buildable from its commit (section Release 1.5).

**Release 1.4** (commit c1a1407, release run signoff-16) stays buildable from its commit (section Release 1.4).

**Release 1.3** (commit fe659f2, release run signoff-11) stays buildable from its commit with the history back to
commit 56a2dd6 (section Release 1.3).

**Release 1.2** (commit 910b8d3, release run signoff-09) and **release 1.0.1** (commit 05f4fde, run signoff-05)
stay buildable from their commits.

**Release 1.1** (commit 56a2dd6). The release run signoff-07 (`make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit 56a2dd6, with `build/` empty) ended with SIGNOFF PASS: 29 checks passed, none failed,
nothing is pending, rebuilt 7 of 7 and record 21 of 21, and its layout was byte for byte that of the recorded run
signoff-06 (commit 49f9497). Its clone lay outside the folder of the testbench lock, so its lock check was not
applicable; a lock-only run on the same commit passed, and continuous integration compares the lock. Every own
check and view check passed, the comparison of the abstract with release 1.0.1's included. Release 1.1 lowers
the block's own static drop at the north edge with the same RTL, testbench, outline, pins and bumps as release
1.0.1. Its figures come from signoff-06 and equal signoff-07's. The records are
[runs/ir-04.rst](runs/ir-04.rst) (diagnosis and grid), [runs/route-05.rst](runs/route-05.rst) (layout),
[runs/signoff-06.rst](runs/signoff-06.rst) and [runs/signoff-07.rst](runs/signoff-07.rst). Release 1.0.1 (commit
05f4fde, run signoff-05) stays buildable from its commit.

**RTL freeze** is declared at commit 02b2b0f, with SLOTS 24, the legal value nearest the planned 50,000 logic
cells in the trial synthesis (run synth-01). The 47% starting utilization of that RTL's netlist gave the outline:
a die of 217.836 x 130.680 um (28,466.8 um2) with a core of 213.516 x 126.360 um. The power grid was revised
after freeze (runs ir-03 and ir-04), and the clock tree and routing were rebuilt on it each time.

## Targets and results

Targets marked "own" are measured by the project's scripts, because the sign-off command does not measure them.
Drop figures are at the virus window, the steady phase of the power-virus run, with the equivalent at 1.25 times
that power in brackets.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 943 ps, 30 ps uncertainty, 5% OCV; goal +40 ps since release 1.3 | +47.6 ps slack (release 1.5: +46.2) | signoff-23 | met |
| Hold at SS and FF | 8 ps uncertainty; goal +5 ps since release 1.3 | +5.7 ps (FF; release 1.5: +5.3) | signoff-23 | met |
| Shift mode, 100 MHz | 10 ns, 4 ns tester budget on every functional port | +796.2 ps setup, +5.7 ps hold | signoff-23 | met |
| APB 100 MHz, asynchronous crossings | 943 ps max delay | timed, crossings check passes | signoff-23 | met |
| Port budgets | index 470, AXI 470/510, launch and setup 380, return 425, APB 4 ns, scan 470 ps | in the SDC, sdc check 23 of 23 | signoff-23 | met |
| `launch_ready` used unregistered (plan, Port budgets) | 380 ps outside | +161.4 ps setup at SS, +9.9 ps hold at FF (own timer session on signoff-06's parasitics); on later layouts only sign-off's slack check, which times these paths among all others, was run | signoff-06, signoff-23 | met, exception stated |
| Core clock skew | 80 ps; own with macro pins 72 ps SS, 45 ps FF from release 1.3 | 33.0 ps (sign-off); own with macro pins: 54.1 ps SS, 38.0 ps FF | signoff-23, check-clock-skew | met |
| Port registers against the mean arrival | 5% of the period (47.2 ps) | 12.2 ps | signoff-23 | met |
| SLVT share | at most 35% | 4.8% of the final netlist (own) | check-slvt-final | met |
| Power, virus window, TT | none (macros 3 mW each) | 55.0 mW, 30.3 mW of it in the ten macros (estimate) | signoff-23 | measured |
| Static IR drop, VDD | 3% at 1.25 x virus power (2.4% at it) | 1.09% (1.36%) | signoff-23 | met |
| Static IR drop, VSS | 3% at 1.25 x virus power (2.4% at it) | 1.14% (1.42%) | signoff-23 | met |
| IR at clock buffers, clock gates, macros | 2% at 1.25 x virus power (1.6% at it) | VDD 1.09% (1.36%), VSS 1.14% (1.42%), both at macro clock buffers (own) | ir_clock_macro on signoff-23 | met |
| IR within one bump pitch of the monitor | as above | VDD 0.87%, VSS 0.80% (own) | ir_clock_macro on signoff-23 | met |
| Release 1.1 on: drop at every cell | 2.0% at 1.25 x virus power (1.6% at it), goal in the configuration | 1.14% (1.42%) | signoff-23 | met |
| Release 1.1 on: drop at clock buffers, clock gates, macros | 1.5% at 1.25 x virus power (1.2% at it, own) | VDD 1.09% (1.36%), VSS 1.14% (1.42%) | ir_clock_macro on signoff-23 | met |
| Release 1.1 on: floorplan of release 1.0.1 | outline, signal pins, bump pads, monitor openings | equal (own, 1,188 pins, 7 pads); the LEF equals the committed one byte for byte | check-abstract, check-floorplan on route-10 | met |
| Miss stream rate | 1 vertex a cycle | 1.0 as a list, a strip and a fan, also after earlier fan draws (release 1.5: 0.71 after fans) | signoff-23 bench stream | met |
| All-hit rate | 1 triangle a cycle | 1.0 | signoff-23 bench hits | met |
| All-hit latency | 9 cycles | 9, also while `RELEASE_AHEAD` is raised | signoff-23 bench hits | met |
| Starting utilization | 47% | 47.69% of the frozen core at the floorplan, 55.61% after routing (own) | check-utilization | met |
| Scan | full scan, 16 chains; from release 1.4 the clk chains within 5% of each other, spare flops off them | every one of the 16 chains shifts a pattern through, 0 failing; clk chains 1,034 to 1,035 flops (0.10%); 57 spare flops on no chain (own) | check-scan-final | met |
| Control outputs after reset | never unknown | 0 unknown edges (own, four-state) | check-control-x | met |
| Coverage | 90% of lines and branches | 99.84% lines, 99.58% branches | signoff-23 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff-23 | met |
| Cells | about 50,000 (lock: 100,000) | 68,510 at synthesis, SLOTS 24; 77,808 placed in the layout, 1,346 of them spares | signoff-23 | above the plan |

The IR maps of the virus window are [doc/ir/VDD_drop.png](doc/ir/VDD_drop.png) and
[doc/ir/VSS_drop.png](doc/ir/VSS_drop.png), drawn by `scripts/ir_clock_macro.py` from signoff-23's voltages.
The integration notes for the GPU team are [doc/integration.rst](doc/integration.rst).

Open items:
- The register files have typical timing and an assumed 3 mW each, so paths through them and the power and drop
  figures are estimates, as the notes of every sign-off run say.

## Release 1.6

Release 1.6 mends one defect of release 1.5's RTL and is a new layout of the mended RTL, built by the main flow with
no ECO stage on the frozen outline, signal pins and power grid, with the same spare cells, output buffers and macro
lead (run records [runs/bench-02.rst](runs/bench-02.rst) and [runs/route-10.rst](runs/route-10.rst)):
- The all-miss stream fell to 0.71 vertex a cycle after fan draws at `SLOTS` 24 and `RELEASE_AHEAD` 20, and later
  lists and strips stayed slow until a core reset. The release pointer walked the slots in ring order, and a fan's
  first vertex, held for the whole draw, put the ring out of allocation order, so the pointer passed held slots
  and slots not yet allocated. The index test now releases the earliest allocated live slot that is neither held
  nor hit by the beat under test, chosen from a window of the eight oldest live slots (plan, section Release).
- The stream run now also offers four fans, a list and a strip of 1,024 indices back to back after a core reset
  and fails a draw below one vertex a cycle. On release 1.5's RTL it reads 1.0000, 0.8444, 0.8526, 0.7099, 0.7071
  and 0.8568; on release 1.6's every draw reads 1.0000. `make check-bench-cases` puts release 1.5's ring walk back
  into a copy of the mended RTL (`release_by_ring_walk`) and expects stream errors only.
- With the new release order the hits run's raise rounds no longer caught two of release 1.4's defects restored
  in copies of the RTL, because the hit set was allocated first and so was released first. The hits run now
  allocates its fillers ahead of the hit set and adds a list round, and all eleven bench cases fail as they must.
- The index test pipeline model releases the earliest allocated slot that qualifies (run record
  [runs/model-02.rst](runs/model-02.rst)); every run passes and every run that must find a counterexample finds
  it. The models do not check the release order, which only changes throughput.

Two earlier forms did not become the release. A pair order of all slots (276 flops) put the floorplan at 48.05% of
the frozen core, outside the own utilization check's 47.0 +- 1.0 (route-09). The window that replaced it read each
entry's free bit by indexing with a 6-bit slot number; its layout route-09 passed its recorded run signoff-22
([runs/signoff-22.rst](runs/signoff-22.rst)), but the equivalence proof of continuous integration was still
searching after 13 minutes, because the reference takes a read past the last slot as any value. The release run
of that commit was stopped, the read became a compare, and route-10 was built from it (route-10). What changes
for the driver team and for integration is in [doc/integration.rst](doc/integration.rst), section Changes in
release 1.6.

The recorded run signoff-23 (commit 51ceaf6, `signoff run signoff/vaf.toml -j 8 --record` on route-10 with its
timing models and spare list committed) ended with SIGNOFF PASS: 29 checks passed, none failed, and it wrote
`runs/signoff.csv` (run record [runs/signoff-23.rst](runs/signoff-23.rst)). `make checks checks-final` passed on
route-10 before it, and the Liberty check passed on the committed models. Release 1.6 is commit 80eb33f, which
holds that record. Its release run signoff-24 (`make signoff SIGNOFF_FLAGS=--release` from a depth-one clone beside
the lock folder, with `build/` empty) ended with SIGNOFF PASS: 30 checks passed, none failed, nothing is pending,
lock compared, rebuilt 8 of 8 and record 21 of 21, and its layout was byte for byte that of signoff-23. Every own
check and every view check passed in it, and `make` exited 0 after 1 h 39 min (run record
[runs/signoff-24.rst](runs/signoff-24.rst)). `make check-bad-inputs` (19 faulty inputs) was run on route-10 in the
main checkout and every case failed as it must. Continuous integration (`.ci/run`, empty HOME) passed 7 of 7 on
clean clones of commit cf9acde (9 min 10 s), which holds route-10's RTL, and of the release commit (8 min 42 s).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off of the new layout | SIGNOFF PASS, no ECO stage, no history | PASS, 29 checks; release run 30 checks, record 21 of 21 | signoff-23 (recorded), signoff-24 (release) | met |
| View checks of the release run | every one passes | LEF, abstract, five timing models, netlist view, SPEF, SDC and drop maps pass | check-views in signoff-24 | met |
| Defect test on release 1.5's RTL | fails | stream run 5 errors (draws 2 to 6 at 0.7071 to 0.8568) | bench-02 | met |
| Each part put back alone (own) | each run fails with that defect's errors only | 11 of 11 cases fail as they must | check-bench-cases | met |
| All-miss stream after fan draws | 1 vertex a cycle | 1.0 in each of the six back-to-back draws and the twelve drained ones | signoff-23 bench, stream | met |
| `setup_slack_ns`, worst over modes and corners (goal) | at least +0.040 | +0.0476 (release 1.5: +0.0462) | signoff-23 | met |
| `hold_slack_ns`, worst over modes and corners (goal) | at least +0.005 | +0.0057 (release 1.5: +0.0053) | signoff-23 | met |
| Own skew with macro pins, SS / FF | at most 72 / 45 ps | 54.1 / 38.0 ps (release 1.5: 60.3 / 39.7) | check-clock-skew on route-10 | met |
| Utilization at the floorplan (own) | 47.0 +- 1.0% | 47.69% | check-utilization on route-10 | met |
| Equivalence of the placed netlist with the RTL (continuous integration) | proved | EQUIVALENT in 32 s | `.ci/run` on cf9acde | met |
| Timing models against the layout (own Liberty check) | at most 2 ps optimistic, 30 ps pessimistic | late arcs at most 1.40 ps optimistic; setup and hold within 0.34 ps optimistic and 11.63 ps pessimistic | check-liberty on route-10 | met |
| Abstract against `views/vaf.lef` | equal | byte for byte | route-10 | met |
| Formal models | every configuration within 300 s | 31 runs of `make model` and 5 of `make -C model full` pass, the largest in 75 s | model-02 | met |

Open in release 1.6, or weak:
- Hold at FF is +5.7 ps against the goal of +5 ps; the router read +8.1 ps, and the repair margins come from
  route-06's extraction comparison, which was not repeated.
- The hits run relies on the release taking the earliest allocated slot to keep its hit set through a raise; the
  specification leaves the release order free, and under another legal order only the check that the rounds
  together measure some triangles stands. Each of the two latency defects is caught mainly by one fixed round.
- The formal models do not check the release order: a copy that releases the latest allocated slot passes every
  configuration. The back-to-back draws run at L = 32 and `RELEASE_AHEAD` 20 only; `SLOTS` 32 and 48 and six fans
  followed by six strips were measured only in uncommitted copies of the bench, on the window that indexes
  (bench-02).
- The plan's stream figures for `RELEASE_AHEAD` 19 and 16 (0.893 and 0.74) come from an earlier testbench; the
  drained draws of this one read 0.906 to 0.939 and 0.662 to 0.767 on both release 1.5 and release 1.6 (bench-02).
- The items of release 1.5 below other than its first stay open: the hits run's 100-cycle window before a launch,
  the hold of token beats not caught by any test, the formats run's left-out results, the line leak check on line
  60 only, the spare distance (22.92 um against 25 um) with no metal fix made, the output buffers' SLVT size and the
  Liberty check's 30 ps bound.
- Power and drop rest on the register files' assumed 3 mW and typical-only views, so they stay estimates.

## Release 1.5

Release 1.5 mends four defects of release 1.4's RTL and one of its flow, and is a new layout of the mended RTL,
built by the main flow with no ECO stage on the frozen outline, signal pins and power grid, with the same spare
cells. Each RTL defect has a test in the project's testbench that fails on release 1.4's RTL, and `make
check-bench-cases` puts each part of release 1.4's RTL back alone into a copy of the mended RTL and expects its
run to fail with that defect's errors only (run record [runs/bench-01.rst](runs/bench-01.rst)):
- `ATTR_COUNT` written while a vertex is in flight split the vertex between the old and the new count, because
  the fetch generator read the count for each group. A vertex now keeps the count of its first group (draws run).
- The all-miss stream ran at 0.8 vertex a cycle as a strip or a fan, because a token that had waited one cycle
  took a setup beat of its own. Tokens now wait for the triangles of the beat in the index test (stream run, as a
  list, a strip and a fan at four bases).
- `DESC_FORMAT` rewritten while vertices were in flight stopped the RTL on its own line buffer assertion, because
  the reorder buffer chose the lines to read from its own later read of the format. Its entry now carries the
  lanes that hold a line (formats run, with format rewrites to and from the reserved types).
- All-hit triangles left 10 to 20 cycles after their beat when `RELEASE_AHEAD` was raised during the hits. Beats
  without misses no longer wait for the slot reserve, and the hit-latency admission counts the token beats that
  may go ahead of the admitted triangles (hits run, nine rounds of raises).
- The placement stage's stop on unconstrained endpoints could no longer fail, because it read the report without
  its pin list. It now reads the verbose report, and the faulty case `place_unconstrained_port` of `make
  check-bad-inputs` shows it stopping on an output without a budget (run record
  [runs/route-08.rst](runs/route-08.rst)).

The interface specification now says that a beat without misses does not wait for released slots, and states
fourteen points of behaviour at the ports that it had left to the reader (sections Ports, Draws, Acceptance and
hit latency, Slot protocol, Lines and their reuse, Read errors, Access rules and Resets). What changes for the
driver team and for integration is in [doc/integration.rst](doc/integration.rst), section Changes in release 1.5.
The layout route-08 clocks the macros 25 ps ahead of the registers at SS, where release 1.4 took 30, since the
lead of 30 left the own skew with macro pins at 45.5 ps at FF against its bound of 45, so the first recorded run,
signoff-17, was stopped (route-08). The second, signoff-18, failed the gate-level runs of the hits run with seeds 2
and 3: the new latency check had measured the first triangles of a beat whose miss was launched after them, and it
now judges a triangle once every launch that could show a miss outstanding at its beat has been seen. The third,
signoff-19, failed one gate-level run again, on the check's demand that each raise round measure some triangles,
which a round with a miss cannot meet; the rounds together must now measure some (bench-01). The records
are [runs/bench-01.rst](runs/bench-01.rst), [runs/route-08.rst](runs/route-08.rst),
[runs/signoff-20.rst](runs/signoff-20.rst) (recorded run) and [runs/signoff-21.rst](runs/signoff-21.rst)
(release run).

The recorded run signoff-20 (commit b84e0b5, `signoff run signoff/vaf.toml -j 8 --record` on route-08 with its
timing models and spare list committed) ended with SIGNOFF PASS: 29 checks passed, none failed, and it wrote
`runs/signoff.csv`. Release 1.5 is commit 79e860d, which holds that record. Its release run signoff-21 (`make signoff
SIGNOFF_FLAGS=--release` from a depth-one clone beside the lock folder, with `build/` empty) ended with SIGNOFF
PASS: 30 checks passed, none failed, nothing is pending, lock compared, rebuilt 8 of 8 and record 21 of 21, and its
layout was byte for byte that of signoff-20. Every own check and every view check passed in it, and `make` exited
0 after 1 h 30 min. `make check-bad-inputs` (19 faulty inputs, the new `place_unconstrained_port` among them),
`make check-views-bad-inputs` (11) and `make check-netlist-view-bad-input` were run on route-08 in the main
checkout and every case failed as it must.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off of the new layout | SIGNOFF PASS, no ECO stage, no history | PASS, 29 checks; release run 30 checks, record 21 of 21 | signoff-20 (recorded), signoff-21 (release) | met |
| View checks of the release run | every one passes | LEF, abstract, five timing models, netlist view, SPEF, SDC and drop maps pass | check-views in signoff-21 | met |
| Defect tests on release 1.4's RTL | each fails | draws 21 errors, stream 8, formats stopped by the line buffer assertion, hits 5 (the final testbench on release 1.4's RTL) | bench-01 | met |
| Each part of release 1.4 put back alone (own) | each run fails with that defect's errors only | 5 of 5 cases fail as they must | check-bench-cases | met |
| `ATTR_COUNT` written in flight | each vertex launched whole with the old or the new count | 136 old, 24 new, 0 neither | signoff-20 bench, draws | met |
| `DESC_FORMAT` written in flight | no assertion fires, other attributes exact | no assertion; 8,650 results checked, 3,842 left out after a write | signoff-20 bench, formats | met |
| All-miss stream as list, strip and fan | 1 vertex a cycle | 1.0 in each of the twelve draws | signoff-20 bench, stream | met |
| All-hit latency, `RELEASE_AHEAD` raised during the hits | 9 cycles | 9 | signoff-20 bench, hits | met |
| Placement stops on an unconstrained endpoint | stops | stops on the faulty case (`idx_ready`); passes on the real constraints with an empty report | check-bad-inputs, route-08 | met |
| `setup_slack_ns`, worst over modes and corners (goal) | at least +0.040 | +0.0462 (release 1.4: +0.0524) | signoff-20 | met |
| `hold_slack_ns`, worst over modes and corners (goal) | at least +0.005 | +0.0053 (release 1.4: +0.0064) | signoff-20 | met |
| Own skew with macro pins, SS / FF | at most 72 / 45 ps | 60.3 / 39.7 ps (release 1.4: 58.2 / 35.8) | check-clock-skew on route-08 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff-20 | met |
| Timing models against the layout (own Liberty check) | at most 2 ps optimistic, 30 ps pessimistic | late arcs at most 0.78 ps optimistic; setup and hold within 0.19 ps optimistic and 14.58 ps pessimistic | check-liberty on route-08 | met |
| Abstract against `views/vaf.lef` | equal | byte for byte | check-abstract on route-08 | met |

Open in release 1.5, or weak:
- Mended in release 1.6 (bench-02): a fan at `SLOTS` 24 and `RELEASE_AHEAD` 20 that follows earlier fan draws can fall to 0.8 vertex a cycle: a
  copy of the testbench with a parameter override, not committed, read 0.800 for the sixth of six fans of 1,024
  indices in a row, while the committed stream run's fans read 1.0. The cause is the release pointer's window of
  four slots once an earlier draw's anchor has put the ring out of allocation order, not the token rule, and it
  was not mended (bench-01).
- The hits run still passes with the hold of token beats at the edge after an admitted beat removed, so only the
  admission's count of token beats is shown to be needed by a test. The formats run leaves out the results whose
  format was written while their vertex was in flight, and the rchannel run's line leak check covers line 60
  only. `SLOTS` 48 and L other than 32 were measured only in the uncommitted copy. The hits run leaves out every
  all-hit triangle whose beat lies within 100 cycles before a launch, since a beat with a miss cannot be told from
  one of hits at the ports until its launch (bench-01).
- Hold at FF is +5.3 ps (signoff-20) against the goal of +5 ps. The router read +8.1 ps; the repair margins come from
  route-06's extraction comparison, which was not repeated on route-07 or route-08.
- The spare check's largest distance is 22.79 um against 25 um, and no metal-only fix has yet been made with the
  spares.
- The output buffers keep placement's size (676 SLVT BUFx3), and the Liberty check's 30 ps pessimism bound was not
  lowered.
- Power and drop rest on the register files' assumed 3 mW and typical-only views, so they stay estimates.

## Release 1.4

Release 1.4 is a new base layout of release 1.3's RTL, built by the main flow from synthesis to GDS with no ECO
stage, on the frozen outline, signal pins and power grid, and with spare cells for fixes in metal alone. The
floorplan takes the frozen core (3,954 sites by 468 rows, die 217.836 x 130.680 um) and places every signal pin
where the committed abstract has it; the floorplan check holds both, and fails on a netlist-derived outline and on
a moved pin. The build needs no history: release 1.2's index test for the bench cases that must fail is made by
reversing the parity fix in a script, and the abstract is compared with the committed `views/vaf.lef`. The plan
(section Spare cells) gives the spares' mix, grid and insertion: 28 clusters of 40 gates, 2 scan flops on `clk`
and 6 tie cells, 24 on a 30 um grid and 4 at the north ends of the line buffer channels, and one `pclk` flop at the
APB registers, 1,346 cells in all. `make check-spares` counts them after placement, the tree and routing and
measures the largest distance from a logic cell to a complete cluster; the hand-off list is
[views/vaf_spares.csv](views/vaf_spares.csv) and the picture [doc/spares.png](doc/spares.png). The run records are
[runs/route-06.rst](runs/route-06.rst) (first base layout, clock tree, extraction comparison),
[runs/signoff-12.rst](runs/signoff-12.rst) (the first whole run, which failed on a port buffer),
[runs/signoff-13.rst](runs/signoff-13.rst) (recorded run of route-06), [runs/signoff-14.rst](runs/signoff-14.rst)
(release run of route-06, whose SS timing models failed their check), [runs/views-04.rst](runs/views-04.rst) (the
causes of that miss), [runs/route-07.rst](runs/route-07.rst) (the release layout, output buffers held at their
pins), [runs/signoff-15.rst](runs/signoff-15.rst) (recorded run, releases 1.3 and 1.4 side by side) and
[runs/signoff-16.rst](runs/signoff-16.rst) (release run).

The first release run, signoff-14 on route-06, passed the sign-off command but failed the own Liberty check on
both SS models. Run views-04 found two causes. The check's reference had left out the derates that the model
writer puts into setup and hold arcs, so it counted the 5% derate as pessimism (up to 39.6 ps); the reference now
carries the mode's derates on the inputs' checks and none on the outputs, as the writer does, with the bounds
unchanged. And the tree stage's repair had moved 24 output buffers up to 17 um from their pins, a wire that the
models leave out of the clock-to-output arc (3.04 ps optimistic); placement now locks each output's buffer beside
its pin until the final stage (route-07). A first build locked the input buffers too, which kept them from
becoming hold delay cells, and was not kept.

Release 1.4 is commit c1a1407. Its release run signoff-16 (`make signoff SIGNOFF_FLAGS=--release` from a
depth-one clone beside the lock folder, with `build/` empty) ended with SIGNOFF PASS: 30 checks passed, none
failed, nothing is pending, lock compared, rebuilt 8 of 8 and record 21 of 21, and its layout was byte for byte
that of the recorded run signoff-15. Every own check and every view check passed (the five timing models, the LEF
and abstract, the netlist view, SPEF, SDC and drop maps), and `make` exited 0 after 1 h 58 min. The record is
[runs/signoff-16.rst](runs/signoff-16.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off of the base layout | SIGNOFF PASS, no ECO stage, no history | PASS, 29 checks; release run 30 checks, record 21 of 21 | signoff-15 (recorded), signoff-16 (release) | met |
| View checks of the release run | every one passes | LEF, abstract, five timing models, netlist view (two equivalence proofs), SPEF, SDC and drop maps pass | check-views in signoff-16 | met |
| `setup_slack_ns`, worst over modes and corners (goal) | at least +0.040 | +0.0524 (release 1.3: +0.0446) | signoff-15 | met |
| `hold_slack_ns`, worst over modes and corners (goal) | at least +0.005 | +0.0064 (release 1.3: +0.0066) | signoff-15 | met |
| Own skew with macro pins, SS / FF | at most 72 / 45 ps | 58.2 / 35.8 ps (release 1.3: 69.1 / 42.1) | check-clock-skew on route-07 | met |
| Counters' clock against the registers near them, SS / FF | within 10 ps | -2.3 / +1.3 ps (release 1.3: -1.7 / -4.1) | check-clock-skew on route-07 | met |
| Drop at every cell, virus power (goal) | at most 1.6% | 1.12% | signoff-15 | met |
| Drop at clock buffers, clock gates and macros, virus power (own) | at most 1.2% | VDD 1.08%, VSS 1.12% | ir_clock_macro on signoff-15 | met |
| Die area (locked), abstract against `views/vaf.lef` | equal | 28,467 um2; LEF byte for byte the committed one | signoff-15, check-abstract | met |
| Outline and pins held by the floorplan check | 217.836 x 130.680 um, 3,954 sites by 468 rows, pins of the committed abstract | pass; fails on a netlist-derived outline and on `clk` moved one pitch (own) | check-floorplan, check-bad-inputs | met |
| Scan chains (own) | 16 chains, every one shifts, spare flops off the chains, clk chains within 5% | 0 failing; clk chains 1,031 to 1,032 flops (0.10%); 57 spare flops on no chain | check-scan-final | met |
| Spare check (own) | about 28 clusters, every type present, at most 25 um from any logic cell | 28 clusters and the pclk flop, 1,346 spares at placement, tree and routing, 22.75 um; fails with a cluster removed and with a tie cell of 17 loads | check-spares, check-bad-inputs | met |
| Timing models against the layout (own Liberty check) | at most 2 ps optimistic, 30 ps pessimistic | late arcs at most 0.86 ps optimistic; setup and hold within 0.41 ps optimistic and 17.1 ps pessimistic of the derated timing | views-04 on route-07 | met |
| Output buffers beside their pins (own, from release 1.4) | at most 8 um, since the models leave that wire out | 5.73 um at most (route-06: 16.99 um, 12 over 8 um); the check fails on route-06's DEF and on a buffer moved 12 um | check-port-buffers on route-07, added after the release commit | met |
| Timing models against release 1.3 | listed for integration | outputs 8.3 ps later and input hold 27.5 ps longer on average at SS, the clock tree being 25 ps later; largest `setup_data[26]` +74.7 ps, `setup_ready` hold +76.2 ps | compare_models on the committed models | listed |

Closed in release 1.4 from release 1.3's notes:
- The build needs no history, and `make check-bench-cases` runs in `make signoff` from a depth-one clone.
- The routed-wire price and the patch shift of release 1.3's ECO no longer apply: the counters and their clock
  gate are placed and clocked by the main flow, and the repair margins come from the comparison on route-06
  (setup 37 ps, hold 8 ps); on route-07 sign-off read setup 10.3 ps better and hold 1.6 ps worse than the router.

Open in release 1.4, or weak:
- The spare check's largest distance is 22.75 um against 25 um, so the grid has little room where the line
  buffer row meets the open rows.
- The extraction comparison covers the router's twenty worst paths of each kind on route-06 and was not repeated
  on route-07; sign-off's worst hold path can lie outside them.
- No metal-only fix has yet been made with the spares, so the largest fix of the plan is reasoned, not built.
- The output buffers keep placement's size (676 SLVT BUFx3, 0.51 mW in the virus window), since a locked cell is
  not sized; no smaller size was tried.
- The Liberty check's pessimism bound of 30 ps now holds the writer's early/late spread alone (17.1 ps at most);
  it was set when the reference left the derates out and was not lowered.
- The boundary counts of the draws run and the models' continuation scripts are as thin as in release 1.3.
- Power and drop rest on the register files' assumed 3 mW and typical-only views, so they stay estimates.

## Release 1.3

Release 1.3 closes what release 1.2 left open. A directed testbench case found the cause of the strip errors: the
index test cleared its vertex count at `idx_last` but kept the strip parity, so a strip continued after a draw
closed on an odd triangle count had vertices A and B exchanged (design review case 35). The interface
specification now says that beats after `idx_last` count their primitives afresh, the RTL clears the parity there,
and the integration notes carry an erratum for releases 1.0 to 1.2 with a workaround for drivers. The draws run
crosses every draw boundary rule with topology and primitive state and fails on any zero count; `make
check-bench-cases` shows release 1.2's index test, a mutant of the fix and a stream without one state failing. The
formal models have their first recorded run, model-01, with scripts that continue draws after `idx_last`; they
check slots, not winding, and the documents say so. The counters carry into their upper bytes from registered
all-ones flags, and the ECO (run record [runs/eco-04.rst](runs/eco-04.rst)) hangs the counters' clock gate and
every tapped start net behind buffers, chooses the gate's feed by timing the start's binding paths and the counters'
window at SS and FF, repairs setup and hold to margins taken from a comparison of the router's extraction with
sign-off's, and places the patch off the register file's address decode. The strip fix is two cells at the D pin
of `strip_odd`, the only point that the equivalence checker finds between the old and new synthesis.

Release 1.3 is commit fe659f2. Building it needs the repository's history back to commit 56a2dd6, from which its
`make eco-start` rebuilds the ECO's start. Its release run signoff-11 (`make signoff SIGNOFF_FLAGS=--release` from a clean
clone beside the lock folder, with `build/` empty) ended with SIGNOFF PASS: 31 checks passed, none failed, nothing
is pending, lock compared, rebuilt 7 of 7 and record 21 of 21, and its ECO layout was byte for byte that of the
recorded run signoff-10. Its own checks and view checks are in [runs/signoff-11.rst](runs/signoff-11.rst). The
recorded whole run is [runs/signoff-10.rst](runs/signoff-10.rst), with the figures of releases 1.1, 1.2 and 1.3
side by side, and the ECO's builds, the hold trace, the extraction comparison and what failed on the way are in
[runs/eco-04.rst](runs/eco-04.rst). Two faulty-input cases of the statistics timing check still matched release
1.2's counter RTL at fe659f2, so `make check-bad-inputs` (not part of `make signoff`) stopped at them; commit
39c066d corrected them, and all 24 faulty-input cases then failed as they must.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off of the ECO layout | SIGNOFF PASS with `[frozen]`, equivalence, the ECO goals and the margin goals | PASS, 30 checks; release run 31 checks, record 21 of 21 | signoff-10 (recorded), signoff-11 (release) | met |
| `setup_slack_ns`, worst over modes and corners (goal) | at least +0.040 | +0.0446 | signoff-10 | met |
| `hold_slack_ns`, worst over modes and corners (goal) | at least +0.005 | +0.0066 | signoff-10 | met |
| Own skew with macro pins, SS / FF | at most 72 / 45 ps | 69.1 / 42.1 ps | check-clock-skew on signoff-10's layout | met |
| Counters' clock against the registers near them, SS / FF | within 10 ps | -1.7 / -4.1 ps | check-clock-skew on signoff-10's layout | met |
| `cells_added`, `cells_moved`, `cells_removed` (goals) | at most 1,304 (twice the 652 new cells), 0, 0 | 749, 0, 0 | signoff-10 | met |
| Strip continued after `idx_last` | even winding for triangle 0 | every boundary rule in every state counted, BENCH PASS; release 1.2's RTL and the mutant fail | signoff-10 bench, check-bench-cases | met |
| Formal models | every configuration within 300 s | 31 runs of `make model` and 5 of `make -C model full` pass, and every run that must find a counterexample finds it | model-01 | met |
| Counters' patch at ideal clocks | no 32-bit ripple | 650 cells, worst path +201.6 ps (release 1.2: 600 cells, -8.7 ps) | make eco-patch | met |
| Drop, every cell and at clock cells and macros | 1.6% goal; 1.2% own | 1.11%; VDD 1.08%, VSS 1.11% | signoff-10, ir_clock_macro | met |
| View checks, abstract against release 1.0.1 | pass | LEF (unchanged), abstract, five timing models (worst late arc 1.59 ps optimistic, bound 2 ps), netlist view in two steps, SPEF, SDC and drop maps pass | check-views on signoff-10 | met |

Closed from release 1.2's open list:
- Thin margins: setup is +44.6 ps and hold +6.6 ps in signoff-10, and the own skew with macro pins 69.1 ps at SS
  (release 1.3 section above, run record eco-04).
- The feed choice: candidates are timed with the gate behind a tap buffer at SS and FF, and two placements of the
  patch chose the same tree net (eco-04).
- The strip-winding and slot errors: caused by the RTL, fixed, and covered (design review case 35).
- The formal models: recorded in model-01, and the plan's table and `model/README.rst` take their figures from it.

Open in release 1.3, or weak:
- The boundary counts of the draws run are thin: many cells of its table are reached once, and `setup_ready` low
  is judged at the index port's clock edges. The models' continuation scripts show that a triangle forms after
  `idx_last`, not that every boundary state is reached, and their beats have two lanes, not four.
- The routed wire delay that the feed choice adds back was taken from one trial (eco-05), and the patch's 8 um
  placement shift from one comparison (eco-09 against eco-10).
- `make check-bench-cases` needs the history back to commit 910b8d3 and is not part of continuous integration.

## Release 1.2

Release 1.2 adds three 32-bit counters for the graphics APIs' pipeline statistics queries: `IA_VERTICES` (0x01C),
`IA_PRIMITIVES` (0x020) and `VS_INVOCATIONS` (0x024), specified in [doc/interface.rst](doc/interface.rst), section
Pipeline statistics. The change is a functional ECO on release 1.1's routed layout
([doc/plan.rst](doc/plan.rst), section Pipeline statistics), so no cell of release 1.1 moved and the grid, pins
and outline stay. `make eco-start` rebuilds release 1.1 from commit 56a2dd6 in its own folder and checks its
DEF against signoff-06's by SHA-256; `make eco-patch` synthesizes the new logic alone (600 cells); `make
eco-final` adds it in scripted stages into `build/eco/final/`: taps, placement in free sites with every start
cell locked, the counters' clock gate on a tree net chosen by latency with four leaf buffers, the scan joins,
incremental routing, repair of new and changed nets only, and fill. `make signoff` signs off that layout, with
the whole RTL synthesized again as the netlist that equivalence compares, `[frozen]` on release 1.1's DEF and
the ECO goals in [signoff/vaf.toml](signoff/vaf.toml). What changed for the driver team and for integration is
in [doc/integration.rst](doc/integration.rst), section Changes in release 1.2.

Release 1.2 is commit 910b8d3. Its release run signoff-09 (`make signoff SIGNOFF_FLAGS=--release` from a clean
checkout beside the lock folder, with `build/` empty) ended with SIGNOFF PASS: 31 checks passed, none failed,
nothing is pending, lock compared, rebuilt 7 of 7 and record 21 of 21. Its ECO layout was byte for byte that of the
recorded run signoff-08. Every own check and every view check passed in it (the netlist view in two steps,
synthesized netlist against the RTL and view against that netlist), and `make signoff` exited 0 after 2 h 37 min. A first release run on
commit b19d188 failed because `make signoff` did not build the whole synthesis that sign-off reads; that was fixed
before this one. The records are [runs/signoff-08.rst](runs/signoff-08.rst) and
[runs/signoff-09.rst](runs/signoff-09.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off of the ECO layout | SIGNOFF PASS with `[frozen]`, equivalence and the ECO goals | PASS, 30 checks | signoff-08 (recorded), signoff-09 (release, 31 checks, record 21 of 21) | met |
| Testbench, every run checks the three counters at its end | BENCH PASS | 12 of 12 runs | signoff-08 | met |
| Counter latency and a write meeting a transfer, at the access edge | 3 edges; A - 2 lost, A - 1 kept | as specified, all three counters (own) | check-statistics-timing | met |
| Coverage | 90% of lines and branches | 99.84% lines, 99.56% branches | signoff-10 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20, four of them in the new modules | signoff-08 | met |
| ECO netlist equal to the RTL | equivalent | 6 of 6 | signoff-08 | met |
| Cells added by the ECO | at most twice the new logic's 600 (goal) | 853 cells, 109.6 um2 | signoff-08 | met |
| Release 1.1's cells moved, removed (goals) | 0, 0 | 0, 0 (and 0 resized) | signoff-08 | met |
| `[frozen]`: ports, placement, pins, pin order, outline | unchanged | 0 changes in each | signoff-08 | met |
| Counters' clock | gate fed from a tree net, leaves of at most 24 flops | 4 leaves of 24 counter flops each; sign-off skew 37.2 ps, own with macro pins 77.5 ps SS, 46.6 ps FF (release 1.1: 27.8, 69.1, 42.1) | signoff-08, check-clock-skew | met |
| Setup at SS, hold at FF after the ECO | 943 ps; 8 ps uncertainty | +9.6 ps, +1.8 ps (release 1.1: +45.7, +5.9) | signoff-08 | met |
| Drop after the ECO | goal 1.6% at every cell; 1.2% own at clock cells and macros | 1.11%; VDD 1.08%, VSS 1.11% (unchanged from release 1.1) | signoff-08, ir_clock_macro | met |
| Scan through every chain with the new flops | 0 failing | 0 failing; chains 0 to 5 now 1,025 to 1,057 flops | check-scan-final | met |
| Rebuilt views | `[[rebuilt]]` passes; LEF unchanged | 7 of 7; LEF byte for byte release 1.1's | signoff-08 | met |
| View checks, abstract against release 1.0.1 | pass | LEF, abstract, five timing models (worst late arc 1.59 ps optimistic, bound 2 ps), SPEF, SDC and drop maps pass; the netlist view passes in two steps (synthesized netlist against the RTL, view against that netlist), after the one-step proof against the RTL found no answer | check-views on signoff-08 and signoff-09 | met |

The record of the recorded run, with every figure before and after the ECO, is
[runs/signoff-08.rst](runs/signoff-08.rst); the ECO's own builds and what failed on the way are in
[runs/eco-01.rst](runs/eco-01.rst).

Open in release 1.2, or weak (each closed in release 1.3, as its section says):
- The margins are thin: setup +9.6 ps at SS on a counter's ripple carry, hold +1.8 ps at FF on a register of
  release 1.1 whose clocks the ECO's tree loads moved (not traced which), and the own skew with macro pins 77.5 ps
  against 80 ps. The router's own extraction gives -4.7 ps on the carry path, where sign-off's gives +9.6 ps.
- The choice of tree net for the counters' gate is not robust: a run with more synthesis margin (eco-02) moved
  it and made the counters' clock 35 ps late.
- Found on the way and not yet examined: an early draft of the testbench's setup stream, a strip continued over
  the beats of a draw that was never closed, drew strip-winding and slot errors from the existing triangle checks
  of the reference model. The stream was replaced by one in a properly opened draw, and whether the model or
  primitive assembly was at fault is open.

## Release 1.1

Release 1.1 leaves the GPU level a usable share of the static drop near the north edge. The diagnosis (run ir-04)
found that the grid builder had silently dropped the VSS strap of every row-end pair beside the macros, so the
macros' clock buffers drew VSS along the cell rails, and that M8 and M9, at their width and pitch limits, carry
six tenths of the drop there. The row ends now get two pairs of both nets, and north of the last bump row M6 and
M7 get a strap of each net between the regular ones. The clock tree and routing were rebuilt on that grid
(route-05). The abstract is unchanged and the timing models were rebuilt. What changed for integration is in
[doc/integration.rst](doc/integration.rst), section Changes in release 1.1.

| Where, at 1.25 x virus power | Release 1.0.1 (signoff-03) | Release 1.1 target | Release 1.1 (signoff-06) | Left to the GPU level |
|---|---|---|---|---|
| every clock buffer, clock gate and macro | VDD 1.65%, VSS 1.92% | at most 1.50% | VDD 1.35%, VSS 1.39% | VDD 0.65%, VSS 0.61% |
| every cell | VDD 1.65%, VSS 1.92% | at most 2.00% | VDD 1.35%, VSS 1.39% | VDD 1.65%, VSS 1.61% |

Release 1.1 is commit 56a2dd6, signed off by run signoff-07. Closed: every sign-off check, the drop goal, every
own check (the 1.2% bound at clock cells and macros included) and every view check, with the abstract equal to
release 1.0.1's. Open: the estimates listed above.

## Release 1.0.1

Release 1.0.1 is commit 05f4fde, signed off by run signoff-05. It has the layout of release 1.0 (commit de46590,
run signoff-04) and new timing models: the session that writes them is now given the slews that inputs held
constant by the mode set in sign-off's timer (run views-03), and the shift model at SS, which failed its check in
1.0 (3.7 ps optimistic on `apb_ready`), passes. `make signoff` builds the hand-off views into
`build/pnr/views/`: the merged GDS, the LEF abstract, timing models of the functional mode at SS, TT and FF and of
shift at SS and FF, routed netlists with and without physical cells, SPEF per corner from sign-off's extraction,
the signed-off SDC, the drop maps and the virus activity (SAIF). The abstract and the timing models are also
committed in [views/](views/), and the release run found them equal to the rebuilt ones. The integration notes
are [doc/integration.rst](doc/integration.rst).

Closed: every sign-off check, the own checks (scan shift through all 16 chains, four-state control outputs, skew
with macro pins at SS and FF, SLVT share, utilization, IR at clock cells and macros, the pin map), and the view
checks of the LEF, the five timing models, the netlist (equivalence), the SPEF, the SDC and the drop maps, with
each check seen to fail on a faulty view (signoff-05). Its VSS drop at the clock buffer of line buffer macro 2
kept only 0.065 points under the 1.6% limit at clock cells, which release 1.1 resolves. Release 1.0.1 is built
from its own commit: `git checkout 05f4fde` and `make signoff`.

## Using the repository

The test command, which continuous integration runs on every landing, is

    make ci

It runs the testbench, coverage and mutants under sign-off, synthesis, the flow through global placement, an
equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design and the
floorplan check, which holds the frozen outline and pins. `make signoff` rebuilds everything from a clean
checkout, without the repository's history: synthesis, the layout to GDS (`build/pnr/`), sign-off's extraction and
the timing models, the whole sign-off run (`SIGNOFF_FLAGS=--record` or `--release` pass on to it), the remaining
hand-off views and their checks (`make check-views`), and the project's own checks. `make views` builds the
hand-off views (GDS, LEF, Liberty per corner and mode, routed netlists, SPEF per corner, SDC, drop maps, the
virus activity and the spare list) under `build/pnr/views/`, and needs a sign-off run of the same layout in
`build/signoff/vaf/` for the SPEF, the maps and the port checks. [views/README.rst](views/README.rst) lists them.
`make correlation` compares the router's extraction with sign-off's on the twenty worst setup and hold paths,
`make check-bad-inputs` runs every own check on inputs made faulty on purpose, and `make layout-picture` draws
[doc/layout.png](doc/layout.png) and [doc/spares.png](doc/spares.png).
`make probe-port-path` times the worst late path to one port (`PROBE_PORT`, `PROBE_CLOCK`, `PROBE_MODEL`) in the
session that writes the timing models and in the open timer's, and prints both side by side (run views-02).
`make model` runs the formal models of the slot protocol
(outside continuous integration; it needs Debian's rumur).

Needed tools: the `signoff` command installed on the machine, which is the project's sign-off, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; macros/ holds the simulation models of the two register file macros |
| tb/ | the self-checking testbench and its transaction-level reference model |
| model/ | Murphi models of the slot protocol |
| constraints/ | SDC for the functional and shift modes and for the layout flow |
| flow/ | floorplan, scan, power grid, placement with the spare cells, clock tree, routing, routed repair, finishing and view scripts |
| signoff/ | the sign-off configuration, the specification's locked limits and the pending list |
| scripts/ | the project's own checks and their utilities |
| doc/ | the specification (plan.rst), the interface (interface.rst), the review table (design_review.rst) and the integration notes (integration.rst) |
| views/ | the committed LEF abstract and timing models that integration reads, generated by flow/views.tcl, and the spare list, generated by scripts/spare_list.py |
| runs/ | the run table and records of the runs that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
