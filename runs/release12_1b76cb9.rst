Release 1.2: the ring_reset run mended and the grade's partitions signed off, at commit 1b76cb9
===============================================================================================

Release 1.2 is release 1.1 with the testbench's ``ring_reset`` run mended, so that it holds at
any core period, and with the 900 ps grade's two partitions signed off. The RTL, constraints,
flow and layouts are those of release 1.1. This record holds the one run from which release
1.2's figures come: a clean checkout at commit 1b76cb9 rebuilding and signing off release 1.0,
then the grade, then collecting the hand-off set and running the release bars at the grade's
partitions.

The ring_reset run
------------------

The run queued 3,000 probe rows and then put four ring resets into the middle of a frame while
the lanes ran, failing if no row was taken during a reset. How many of the rows the unit takes
before the fourth reset depends on the ratio of the core and ring clocks. At 1.0 ns it had
taken 2,990 of the 3,064 rows by then. At 0.95 and 0.9 ns it had taken all of them, so the
run failed at every level of the grade (record Release 1.1: the release run at commit 1fb37e6,
section The 900 ps grade). The fault was in the bench.

Only the ``ring_reset`` task of the testbench changed (commit 5cab2f5):

- The lanes now stream rows from the ``PROBE`` write until the last of the four resets has
  ended, each lane kept eight rows ahead of what it has sent, and then stop. The stream is tied
  to the resets, not to a row count, so it lasts at any core period.
- The check that a row was taken while the ring was in reset counted rows up to the end of the
  frame that follows the release, which is after the reset. It now stops counting at the
  release, as its message says. The other checks are unchanged: the frames around each
  release, ``MODE`` and the seeds kept, and the flush check of the traffic across the resets.
  The seed-write part, with the unit idle, is unchanged.

The run alone, on the bench as sign-off builds it (the ECO's RTL, ``--x-initial unique``),
with Verilator seeds 1, 2 and 3 (the seeds give the same counts) and with ``+seed`` 0, 3 and 6,
which move the ring clock's phase:

==============  ==============================  ==============  ==================================
Core period     Rows taken in each reset        Rows streamed   Verdict (with the planted fault)
==============  ==============================  ==============  ==================================
0.8 ns          192, 200, 196, 248              4,506           pass (fails, 0 in each reset)
0.9 ns          172, 180, 180, 216              4,078           pass (fails, 0 in each reset)
1.0 ns          156, 156, 160, 196              3,738           pass (fails, 0 in each reset)
1.2 ns          132, 132, 128, 164              3,222           pass (fails, 0 in each reset)
==============  ==============================  ==============  ==================================

The planted fault (``tests/faults/ring_reset_lanes_held.patch``, marked as a deliberate test
bug) holds every lane from each reset's assertion to its release. It stands as a ``[[fault]]``
in the configurations of release 1.0's top and of the grade's top, and the sign-off command's
faults check caught it at both in this run (``no row was accepted while the ring was in
reset``, at 1.0 and 0.9 ns). An earlier form of the mended run, which still counted to the end
of the frame after the release, passed with the fault in, which is how the counting window
above was found.

What was run
------------

A clone of the repository at commit 1b76cb9, with an empty build folder, on 15 cores and
47 GB of memory, ran one after another:

======================================================================  ====  ==========
Command                                                                 Exit  Time
======================================================================  ====  ==========
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``       0     1 h 18 min
``make signoff-g900 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``  2     48 min
``make handoff``                                                        0     20 s
======================================================================  ====  ==========

``make signoff-g900`` ends with exit 2 because the project's flat timing check of the grade
fails on the top's lane paths (below). Its layouts, its three sign-off runs and its other
checks ran to their ends. After these, in the same checkout and one at a time, ``signoff run
signoff/<level>.toml --release --out build/signoff-release/<level>`` ran at
``sja_section_g900`` and ``sja_agg_g900``, then at release 1.0's ``sja_section_eco``,
``sja_agg`` and ``sja_top_eco``. The cycle model was not run again, since no cycle
of the design changed.

The sign-off command's ``--record`` wrote every run's figures to ``runs/signoff.csv``, and the
file came out byte-equal to the committed one. No recorded figure moved, the bench's own
figures among them (``bench_keys_per_cycle``, ``bench_survivor_latency_cycles`` and
``bench_cycles`` come from the ``workload`` run).

Release 1.0, rebuilt
--------------------

=======================  ===============  ============  =============  ===================  ===============
Figure                   ``sja_section``  ``sja_agg``   ``sja_top``    ``sja_section_eco``  ``sja_top_eco``
=======================  ===============  ============  =============  ===================  ===============
Verdict                  SIGNOFF PASS     SIGNOFF PASS  SIGNOFF PASS   SIGNOFF PASS         SIGNOFF PASS
Checks passed            28               28            30             29                   30
Setup SS / hold FF (ps)  +271.6 / +10.4   +46.7 / +8.6  +22.4 / +7.0   +250.1 / +10.4       +22.4 / +7.0
Static IR drop           0.41%            0.41%         1.69% / 1.98%  0.41%                1.69% / 1.98%
Power at the workload    54.1 mW          61.7 mW       341.4 mW       54.1 mW              341.6 mW
DRC markers judged       0                0             0              0                    0
=======================  ===============  ============  =============  ===================  ===============

The top's IR drop is VDD / VSS. ``sja_top`` passes one check more than in release 1.1, the
faults check of the planted ``ring_reset`` fault.

Byte-equality. The 45 files of release 1.0 whose checksums stand in the record The 900 ps
grade: first timing, fixes and sign-off (section Release 1.0 unchanged) came out byte-equal in
this run (``md5sum -c``, 45 of 45). They are the databases, DEF, netlists, SPEF, GDS and views
of every level, frozen and after the ECO, and the synthesized netlists.

The project's checks in the same run passed as in release 1.1: scan shift through every chain
(8 / 8 / 51 chains, 4,382 / 4,092 / 28,332 flops), the four-state reset check, the floorplan
figures (11 of 11), flat timing (func +12.5 / +7.1 ps, after the ECO +12.0 / +7.1 ps), the
starvation check and scan shift with the ECO section.

The 900 ps grade
----------------

=========================  ====================  ====================  =====================
Figure                     ``sja_section_g900``  ``sja_agg_g900``      ``sja_top_g900``
=========================  ====================  ====================  =====================
Verdict                    SIGNOFF PASS          SIGNOFF PASS          SIGNOFF OPEN
Checks passed              28                    29                    30
Open checks                none                  none                  slack
Setup SS / hold FF (ps)    +150.1 / +10.4        +37.7 / +9.9          -12.8 / +7.0
Static IR drop             0.45%                 0.45%                 1.87% VDD, 2.20% VSS
Power at the workload      60.0 mW               68.7 mW               380.7 mW
DRC markers judged         0                     0                     0
Lines, branches covered    100%, 100%            100%, 98.8%           100%, 99.7%
Mutants caught, all / ctl  100% / 95%            93.3% / 95%           93.3% / 95%
Clock slew, port skew      25.7 ps; 7.0 ps       29.0 ps; 11.9 ps      58.0 ps; 27.1 ps
=========================  ====================  ====================  =====================

The bench, the gate-level runs on the synthesized and final netlists from every start state,
coverage and mutants now pass at every grade level. The top's ``levels`` check passes too,
since both partitions' verdicts now pass. The one open item is the top's slack row in
``signoff/pending``: 19 of the 64 key-queue entry clock-gate enables miss setup in func at SS
by up to 12.8 ps (19 of 15,557 endpoints, 175.2 ps in all), behind ``lane_valid``. The
specification's section Key-queue load at the 900 ps grade gives the revision of the lane that
removes it. The grade's flat timing fails as in release 1.1, func setup -21.9 ps at SS on 135
endpoints (total -626.9 ps), hold +7.0 ps, shift met.

The grade's 27 databases, DEF, netlists, SPEF, GDS and views came out byte-equal to the
checksums in the record The 900 ps grade: first timing, fixes and sign-off (section Rebuilding
the grade from a clean checkout), 27 of 27. Its project checks (``make g900-checks``) gave scan
shift through every chain (8 / 8 / 51), the four-state reset check and the floorplan figures
(11 of 11): PASS.

Release bars
------------

``signoff run signoff/<level>.toml --release`` in the same checkout, one level at a time,
each with its own ``--out``:

======================  ==========================================  ========
Level                   Verdict                                     Time
======================  ==========================================  ========
``sja_section_g900``    SIGNOFF PASS, 29 checks passed, none open   10 min
``sja_agg_g900``        SIGNOFF PASS, 30 checks passed, none open   6 min
``sja_section_eco``     SIGNOFF PASS, 30 checks passed, none open   9 min
``sja_agg``             SIGNOFF PASS, 29 checks passed, none open   5 min
``sja_top_eco``         SIGNOFF PASS, 31 checks passed, none open   23 min
======================  ==========================================  ========

In each, the record check compared every figure with ``runs/signoff.csv`` (17 items at each
partition, 18 at the top) and passed. Release 1.0's three rows repeat release 1.1's verdicts
on the same layouts.

The verdict lines of the run, in order (``make signoff``, ``make signoff-g900``, then the
release bars), and the top-level faults items::

    SIGNOFF PASS sja_section: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS sja_section_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sja_section_g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_agg_g900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sja_top_g900 (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, record
    SIGNOFF PASS sja_section_g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_agg_g900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_section_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

    sja_top       faults ring_reset_lanes_held: caught by bench:run/test=ring_reset: BENCH FAIL,
                  after: ERROR at 11783.4 ns: no row was accepted while the ring was in reset
    sja_top_g900  faults ring_reset_lanes_held: caught by bench:run/test=ring_reset: BENCH FAIL,
                  after: ERROR at 11763.4 ns: no row was accepted while the ring was in reset
    sja_top_g900  slack setup/func/SS: -0.012814 ns (at least 0), lane_valid[2] to
                  g_lane[2].u_lane.g_entry[3].u_gate.u_cell/ENA; 19 of 15557 endpoints miss,
                  by 0.1752 ns in all

Mutants
-------

The draw is the same at every level, since no RTL changed, and so is every verdict. At the
release 1.0 levels each mutant's verdict (caught, survived or replaced) equals that of the
same checks on commit 168c931, and the same mutants survive: 91 at ``sja_section`` and
``sja_section_eco``, 13, 26 and 97 at ``sja_agg`` (101 proved equivalent), and 22, 23 and 108
at ``sja_top`` and ``sja_top_eco``. The run named as catching a mutant
moved for 40 of the section's, 20 of the aggregation's and 11 of the top's mutants (for
example from ``double_grant`` to ``clear``), because a mutant is caught by whichever failing
run the sign-off command takes first. Three of the section's were caught by ``ring_reset``
before and by ``clear`` now. At the grade, where mutants were not judged in release 1.1, the
levels draw the same mutants as release 1.0's and give the same verdicts, with the same
survivors (91; 13, 26 and 97; 22, 23 and 108).

Open items and what was not run
-------------------------------

- ``sja_top_g900``: the slack row above, in ``signoff/pending``, and the grade's flat timing.
  After the run, that row's reason was reworded to name the revision that the specification
  now gives. The row and its match are unchanged.
- ``signoff run --release`` at ``sja_top_g900`` was not run, since it fails by definition with
  an item open.
- Weaknesses, as before: macro timing and power rest on typical-only views and placeholder
  figures, sign-off's DRC runs the kit's deck on a sample of windows, and no noise analysis is
  run.
