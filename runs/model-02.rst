model-02: the index test pipeline model with release by allocation order
=========================================================================

The index test released slots from a pointer that walked the ring four slots
a cycle. After fan draws, whose first vertex stays held for the whole draw,
that walk drifts away from the allocation order, and the all-miss stream falls
to about 0.71 vertex a cycle at ``SLOTS`` = 24. The release now takes, in each
cycle that it is enabled, the earliest allocated of the live slots that are
neither held nor referenced by the beat in the index test, one a cycle, and
nothing when no slot qualifies. This run brings the pipeline model to that
rule and records both models again.

The model keeps the live slots in allocation order, appended as misses take
slots (in lane order within a beat) and removed at release. The pointer, its
window of four slots and the setting that let it stay in place are gone, and
so is the run ``pipeline_pointer_stays``, whose fix no longer exists. The
slots were renumbered from the pointer after every cycle. They are now
numbered with the live slots first, in allocation order, and the released
slots after them in FIFO order. The renumbering asserts that its map is a
bijection. Two invariants were added: the live slots whose latest miss waits
for launch are the newest in the allocation order, in miss order, and with
``HELD_RULE`` = 0 primitive assembly's own copies of its state match the
index test's. A new run, ``pipeline_release_hit``, leaves the slots of the
beat in the index test out of the held set and must find the check that no
slot is released in the cycle that a beat hits it.

Every run passed, every run that must find a counterexample found it, and
the slot protocol model, which this change does not touch, gave run
model-01's states and rules exactly.

Setup
-----

The checkout was at commit 2dca752 with this record's model changes on top.
rumur v2025.02.02-1 came from its Debian package, and the verifiers were
compiled with cc 12.4.0 (Debian 12.4.0-5) and ``-O2 -mcx16``. Each run had
two threads (runs that must find a counterexample had one), and ``make -j2``
ran two at a time, so no more than four threads were busy. The machine was
shared with other work at a load average of 6 to 17.

::

  make -C model clean
  make -j2 -C model model     # no rule to make target 'model', exit status 2
  make -j2 model              # 31 runs, 3 min 3 s, exit status 0
  make -j2 -C model full      # the 5 larger runs, 2 min 33 s, exit status 0

``model/Makefile`` has no target ``model``, so the second command stopped at
once. The top-level ``make model`` runs the same Makefile's default target.
Times below are the verifier's own, without generation and compilation.

Renumbering checked
-------------------

Trial runs on one thread each compared the model with and without the slot
renumbering. Scripts 1 to 10 ran alone and with each of six changed rules
(``HELD_RULE`` 0 and 1, ``GATE_ALL_EARLIER`` 0, ``TOKEN_GATE`` 0,
``RELEASE_AHEAD`` 1, ``HOLD_BEAT`` 0), and ten small random configurations
(four or five slots, four or five index values) ran with and without it. All
80 pairs gave the same result and, where a check failed, the same check. No
renumbered run had more states, and the random configurations that pass had
19 to 24 times fewer (strip with stalls 627,104 against 29,292).

Copies of the model that each left one field out of the renumbering were
also run. Leaving out the tags, the FIFO or primitive assembly's state failed
an invariant or a triangle check at once. A map that was not a bijection
failed its own assertion, and leaving out the copies kept in the stage and
in primitive assembly failed the new invariant with ``HELD_RULE`` = 0. A copy
that appends a beat's misses in reverse lane order failed the invariant on
the allocation order within two states.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 22 10

   * - Run
     - Result
     - States, rules (model-02)
     - States (model-01)
     - Time (s)
   * - protocol
     - pass
     - 3,528,410, 15,033,344
     - 3,528,410
     - 56
   * - pipeline_fan
     - pass
     - 84,502, 386,511
     - 1,060,418
     - 5
   * - pipeline_strip
     - pass
     - 58,396, 268,712
     - 274,698
     - 4
   * - pipeline_fan_restart
     - pass
     - 252,605, 801,306
     - 1,100,064
     - 20
   * - pipeline_strip_restart
     - pass
     - 114,959, 394,207
     - 372,145
     - 11
   * - pipeline_list_restart
     - pass
     - 75,081, 319,340
     - 307,861
     - 9
   * - pipeline_strip_draws
     - pass
     - 89,665, 300,828
     - 251,119
     - 7
   * - pipeline_strip_draws_stalls
     - pass
     - 317,329, 1,583,685
     - 1,082,635
     - 23
   * - pipeline_script1 to 6
     - pass
     - 294 to 664
     - 294 to 666
     - 0
   * - pipeline_script7 to 10
     - pass
     - 162 to 532
     - 162 to 819
     - 0
   * - pipeline_list (full)
     - pass
     - 157,661, 877,678
     - 1,210,831
     - 14
   * - pipeline_fan_draws (full)
     - pass
     - 334,434, 1,106,504
     - 1,346,484
     - 27
   * - pipeline_any_topology (full)
     - pass
     - 635,629, 2,352,467
     - 2,531,456
     - 50
   * - pipeline_fan_restart_deep (full)
     - pass
     - 334,135, 1,125,811
     - 1,676,444
     - 28
   * - pipeline_strip_draws_stalls_deep (full)
     - pass
     - 949,396, 4,900,256
     - 3,712,581
     - 75

Runs that must find a counterexample, each on one thread:

.. list-table::
   :header-rows: 1
   :widths: 30 40 8 12 10

   * - Run
     - Must find
     - Found
     - States
     - Time (s)
   * - protocol_token_gate
     - token for a vertex that the shader does not hold
     - yes
     - 163
     - 0
   * - protocol_slot_flags
     - triangle names a slot that the shader does not hold
     - yes
     - 166,037
     - 4
   * - pipeline_held_late
     - triangle names a released slot
     - yes
     - 30
     - 0
   * - pipeline_held_waiting
     - triangle names a reallocated slot
     - yes
     - 31
     - 0
   * - pipeline_release_hit (new)
     - slot released in the cycle that a beat hits it
     - yes
     - 33
     - 0
   * - pipeline_token_gate
     - credit count within ``SLOTS``
     - yes
     - 37
     - 0
   * - pipeline_fan_four_slots
     - no progress while draining
     - yes
     - 46,375
     - 5
   * - pipeline_release_ahead_one
     - no progress while draining
     - yes
     - 51
     - 0
   * - pipeline_script7_continues to 10
     - triangle after ``idx_last`` without ``idx_first``
     - yes
     - 69, 44, 44, 52
     - 0
   * - pipeline_strip_draws_stalls_continues
     - triangle after ``idx_last`` without ``idx_first``
     - yes
     - 52,047
     - 1

``pipeline_fan_four_slots`` still deadlocks, because the release order plays
no part in it. The trace is a fan (0, 0), (1, 2), after which slots 0, 1 and
2 are live and held as the fan's first vertex and its last two, one slot is
released, and the beat (3, 4) needs two. No live slot qualifies, so nothing
is released, and the drain makes no progress for six cycles.

What the run does not check
---------------------------

The release order is not checked. A copy of the model that releases the
latest allocated qualifying slot passed scripts 1 to 10 and the seven random
configurations of ``make model`` (``pipeline_fan`` with 83,938 states), so no
must-fail run for the order was added. The order sets how long a slot stays
available for hits, and only the testbench's stream run can show the 0.71
vertex a cycle rising again.

The slots of the misses waiting for launch are read only by the gate that
waits for the latest miss of each slot (``GATE_ALL_EARLIER`` = 0), which no
run of the Makefile uses. A copy that left them out of the renumbering gave
the model's results in every trial and changed only some state counts (29,292
to 28,416 in the strip with stalls). The renumbering of that field therefore
rests on reading the code and on the trials with ``GATE_ALL_EARLIER`` = 0,
which gave the same results with and without renumbering. The models read no
RTL, so this run says nothing about the index test's own change.
