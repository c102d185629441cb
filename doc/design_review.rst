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
     - ``core_reset``, ``ring_reset``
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

