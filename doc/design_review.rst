Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan and who worked concrete cases through it by hand. The
table keeps each fault they could show, the fix that the plan and the specification
now carry, and the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``). Nothing was eased to fit a fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane granted in both bank halves in one cycle sent two bits to one response
       register and one credit, so a bit was lost and the row never completed.
     - serious
     - Two response slots and up to two credits per lane and section. The scoreboard
       takes eight responses per lane and cycle.
     - ``double_grant``, and row and credit balance at the end of every run
   * - R2
     - Keys of accepted rows had nowhere to wait while a section had no credit, so a
       third row overwrote the lane register and its payload never issued.
     - serious
     - A key queue of eight entries per lane. Lane credits are granted only when a
       key-queue entry and a ring slot are free.
     - ``workload`` with a backed-up bank, with row conservation and the sender's
       credits back at eight per lane
   * - R3
     - Build rows still in the rings when ``PROBE`` was written were overtaken by
       probes of the same keys, giving false negatives. Build rows accepted before
       ``CLEAR`` could set bits after it.
     - serious
     - Every accepted row carries a command epoch, and no row of a new epoch issues
       before every older row has retired.
     - ``epoch`` (mode switch and ``CLEAR`` with rows backed up)
   * - R4
     - ``FLUSH`` on the configuration port overtook the last survivors, so a slot was
       drained before its last update. Rows sent during a flush could change slots
       ahead of the drain, and a flush right after reset could drain stale slots.
     - serious
     - ``FLUSH`` travels as a token on each survivor port behind the last survivor.
       Issue holds until the end marker has left. The aggregation partition takes
       no command until its post-reset clear has ended.
     - ``flush``
   * - R5
     - The ring has no flow control, so back-to-back writes to one unit corrupted
       the held data of a crossing, and a counter read returned data before the
       snapshot was ready.
     - serious
     - A unit that is still crossing answers ``busy`` and the master retries.
       Counters are read by a snapshot access followed by a read of ``SNAPSHOT``.
     - ``ring``
   * - R6
     - A sender that assumed its credits after reset lost a row sent before the lane
       logic left reset. A ring word sent in the first ring cycle after reset was
       taken as a header.
     - serious
     - The sender starts with no credits and the unit grants them only after reset
       while a mode is in force. A node leaving reset waits for an idle ring cycle.
     - ``core_reset``, which ends with ``reset_pulse`` (short ``rst_n`` pulses with rows
       queued, a record waiting and credits flowing), and ``ring_reset``
   * - R7
     - A 30 um south strip had about 780 usable M4 and M6 tracks at its busiest cut
       against about 1,016 wires.
     - serious
     - The strip is sized at 75% of the usable tracks, about 50 um, and the outline
       grows to about 440 x 235 um.
     - Strip wire count against its tracks (``make check-figures``): 881 nets across
       the busiest cut of the routed top against 1,284. Global route of the top: no gcell
       edge short of tracks, 0 markers after detailed routing (``runs/top_layout.rst``)
   * - R8
     - An IR split of 2% for the top and 1% for a partition left the top no margin.
     - minor
     - 2.5% for the top and 0.5% inside each partition. Each bump is modelled as
       feed points on the M9 straps under its pad.
     - Sign-off IR analysis at each level: 0.41% in each partition, and at the top
       1.69% (VDD) and 1.98% (VSS) against 2.5% (``runs/signoff_top_732b19c.rst``)
   * - R9
     - A queue depth at the low end of the range cannot reach 6 keys per cycle.
     - minor
     - The depth is chosen nearest the section's size among the depths at which the
       cycle model reaches 6 keys per cycle.
     - Cycle model table, and ``FIGURE keys_per_cycle`` of ``workload``
   * - R10
     - Clock-gated registers with synchronous reset kept their values through a core
       reset, because the gate was closed.
     - minor
     - Every clock-gate enable includes the core reset.
     - ``core_reset`` (all 128 seed rows read back as zero), ``make check-reset-x``
       (four-state reset simulation)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``CLEAR`` written shortly after ``FLUSH`` invalidated slots that the flush had
       not yet sent, and a survivor waiting at a stalled survivor port was counted
       after ``CLEAR``.
     - serious
     - Commands run one at a time, and a command written while one runs is refused.
       ``CLEAR`` also waits until no survivor is left in the top and the aggregation
       pipelines are empty.
     - ``flush`` (``CLEAR`` refused during a flush), ``epoch``
   * - S2
     - Rows sent on credits that were still held after a change to ``IDLE`` had no
       defined operation.
     - serious
     - Such rows wait unissued, take the operation and epoch of the next ``BUILD`` or
       ``PROBE``, and do not count against the drained condition.
     - ``epoch``
   * - S3
     - Only a mode change started an epoch, so ``FLUSH`` and ``CLEAR`` under
       continuous traffic waited for a drain that never came.
     - serious
     - ``FLUSH`` and ``CLEAR`` each start an epoch as well.
     - ``epoch`` (``FLUSH`` with all lanes streaming)
   * - S4
     - A short core reset inside the acknowledge window of a ring crossing made the
       core see the old request again and repeat the write after reset.
     - serious
     - After a core reset, a request left from before it ends ``abandoned`` without
       effect, and the core side waits for the request to fall before taking a new
       one.
     - ``core_reset``

Review of the routed design
---------------------------

A third review read the routed levels, their sign-off records and flat timing before
closure. Findings that changed the specification are kept here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C2
     - The specification's size table still showed the top at its first synthesis
       (32,870 cells) and an estimate of 14,000 where the requirements say about
       11,000, and it did not say that the unit is about 149,000 cells against the
       requirements' 119,000.
     - minor
     - The table gives each level's planned size from the closing run's synthesis at
       ``LANE_QUEUE_DEPTH`` 10 and the causes of the difference. No level was padded or
       cut.
     - specification, section Size (synthesis of ``make signoff`` at d235519)
   * - C3
     - The aggregation partition's registers are clocked about 110 ps after the top's
       mean, against 35 ps for the sections. That costs setup on every path out of
       ``u_agg``, including the result stream, and hold on every path into it.
     - moderate
     - Kept, with the reason and the flat slack of each path class across the
       boundary in the specification's clocking section.
     - flat timing of the closing run, split by partition boundary
   * - C4
     - The specification said that every lane port is registered at the west edge,
       while the worst flat path ran from ``lane_valid`` through the key queue's write
       pointer increment.
     - moderate
     - The specification lists the logic between each lane pin and its first register
       and the flat slack of each port group. No RTL change: the paths lie in the top,
       which the ECO does not change.
     - flat timing of the closing run and after the ECO, split by port group


Review of the grade's lane revision
-----------------------------------

The revision of ``sja_lane`` for the 900 ps grade (specification, section Key-queue load at
the 900 ps grade) was reviewed by a reader who had only the requirements and the revised
specification and who worked concrete cases through it. The review reported ten faults, none
of them serious, and the specification was fixed. The revision was then built, laid out and
signed off in release 1.3 (record Release 1.3: the grade's lane revision laid out and signed
off, at commit 80f058a) and laid out again with the core reset repair in release 1.4. Each row
names the test or run that covers it, with the figures of release 1.4's run (record Release
1.4: the core reset repaired, laid out and signed off, at commit 5915253).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Entries 2 ps ahead of the mean with trims within 5 ps: flat ``lane_key`` setup wants
       them no earlier than -4.3 ps and top FF hold no later than -1.9 ps, a 2.4 ps window
       against a 10 ps band.
     - moderate
     - Each group's mean must land within 2 ps of its target. The entries move to -9 ps,
       inside the hold limit, and ``lane_key`` closes flat on a ceiling of 12 ps of top FF
       hold on the lane input paths, from the surplus that run 12's key paths carry.
     - the clock groups check (every group's mean within 1.0 ps of its target at SS), flat
       SS setup on ``lane_key`` (+6.3 ps), top FF hold on ``lane_key`` (+3.0 ps) and flat FF
       hold on ``lane_key`` (+1.4 ps) in func; in scan shift flat FF hold misses by up to
       2.9 ps on lane input paths, listed open
   * - L2
     - The FF move was taken as half the SS move, which the data do not support (the write
       pointer is -1.9 ps at SS and +2.0 ps at FF). At a ratio of 1.0 the key paths fall to
       -2.8 ps of top FF hold, and hold repair would reach payload and pointer endpoints
       with too little setup for a buffer.
     - moderate
     - The FF move is budgeted equal to the SS move, and the targets keep top FF hold at
       3.5 ps or more at the late edge of the band.
     - the clock groups check at SS and FF (against run 12 the entries, payload, valid and
       write pointer groups moved +2.3, +6.2, +3.3 and +4.9 ps at SS and +1.9, +4.5, +0.7 and
       +2.5 ps at FF) and the top's sign-off, whose hold at FF is met on every lane endpoint
   * - L3
     - Only the capture side of the 2,648 moved registers was budgeted. Every path that
       they launch loses setup at SS, and no figure was given.
     - moderate
     - A table gives run 12's worst setup of the paths launched by each moved group, at the
       top and flat, and the estimate at the late edge of the band (worst +51.1 ps flat,
       from ``input_valid``).
     - the lane paths report (worst launched setup +102.2 ps from the valid input
       registers) and flat timing (no path between the top's own registers under +22.6 ps)
   * - L4
     - The grade's bullets in "Clocks and resets" still placed the entries 12 ps and the
       input registers 25 ps ahead, said hold needs no delay cells and gated the entries by
       their load, while run 12 carries about 100 ps of hold cells on lane paths.
     - minor
     - The bullets state what holds for release 1.1's grade, point to the revision's
       targets and enable, and say that hold rests on the top's hold repair.
     - the clock groups check and the hold ceiling's report of the hold cells on every lane
       input path
   * - L5
     - The entry gate was placed about 50 ps ahead of its registers and also some 100 ps
       ahead of the mean, and the pointer both at the mean and at +10 ps.
     - minor
     - One position per corner from run 12's reports (70 ps ahead of the mean at SS, 34 ps
       at FF) and the write pointer at its revised target of +2 ps.
     - the lane paths report of the entry gates' clock pins (62.1 ps ahead of the mean at
       SS, 35.9 ps at FF)
   * - L6
     - A row sent while the queue is full does not overwrite the oldest entry in the
       revision. It is lost, the next entry takes pin data, the oldest row issues twice and
       ``queue_free`` stands one high.
     - minor
     - The specification states that consequence.
     - the assertion of L8 in every bench run of the grade, and the planted fault
       ``lane_credit_over_queue``, which the assertion catches
   * - L7
     - "``lane_credit`` is low during the reset" does not stop a sender that kept eight
       credits across the reset from overfilling the queue.
     - minor
     - The reason given is the interface rule that the sender's credit count clears with
       the core reset.
     - ``core_reset`` in the bench of the grade's three levels, passing on the revised lane
   * - L8
     - The assertion that ``lane_valid`` is never high while ``queue_full`` is had no place.
       A bench-side check would not elaborate against release 1.0's lane.
     - minor
     - The assertion sits in the revised ``sja_lane`` inside the grade's lane patch.
     - every bench run of the grade's three levels, and the faults check of
       ``sja_top_g900``, in which the ``workload`` run fails on the assertion
   * - L9
     - Clock power used ``lane_valid`` high in 7.5% of cycles, not the sustained workload
       that the requirements name, the cost table disagreed with it, and 6.49 and 6.51 keys
       per cycle were not told apart.
     - minor
     - About 0.11 mW of clock (0.15 mW in all) at 6.49 keys per cycle from the ``workload``
       run, sign-off's whole-run reading of about 0.74 mW kept as a bound, the cost table
       made to match, and 6.51 named as the cycle model's rate.
     - the sign-off power of the revised top: 382.2 mW against 380.7 mW; the 64 gated
       entry buffers take 186.9 uW against run 12's 14.7 uW, and the entry gates, buffers
       and 2,240 entry registers 1.51 mW in all, against about 0.74 mW summed the same way
       in release 1.2's build (not kept), a change of about +0.77 mW beside the estimated
       0.74 mW
   * - L10
     - The cost table gave candidate 3's area as about 40 cells.
     - minor
     - About 5 um2.
     - the revised top's synthesis in release 1.3: 24,943 cells and 63,718.1 um2 against
       24,754 and 63,723.0 um2, 4.9 um2 less (with the core reset repair, in release 1.4,
       25,065 cells and 63,725.4 um2)

The cases that the review worked through and found to hold were these: a full queue, draining
from full, credits at the limit (``queue_free`` at 0 and 8, a credit pulse and an issue in one
cycle, a row as the last entry frees, eight rows back to back), an empty queue, mode changes and
rows held since ``IDLE``, core and ring reset in mid-traffic and the first cycle after each,
scan shift and capture, the enable path, cycle behaviour at the ports, and the power, budget
and cost arithmetic.
