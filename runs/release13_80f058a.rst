Release 1.3: the grade's lane revision laid out and signed off, at commit 80f058a
=================================================================================

Release 1.3 builds the revision of ``sja_lane`` that the specification gives for the 900 ps
grade (section Key-queue load at the 900 ps grade), lays out the grade's top again with it and
signs off the grade. Release 1.0, its ECO and the grade's two partitions are unchanged. This
record holds the one run from which release 1.3's figures come: a clean checkout at commit
80f058a rebuilding and signing off release 1.0, then the grade, then collecting the hand-off
set and running the release bars at the grade's three levels.

The lane revision
-----------------

The revision is one patch, ``eco/g900/sja_lane_load_while_not_full.patch``, which make applies
to a copy of the ECO's RTL under ``build/g900`` (commit 53ee344). The entry at the write
pointer loads the lane pins in every cycle in which the key queue is not full, so each entry
gate's enable is ``!queue_full && (write index == entry)``, from the pointer registers, and
``lane_valid`` only advances the write pointer. ``rtl/`` stays as released at 5873930. The
grade's design descriptions take every file from the ECO's copy but the lane, in the top's
file list and in the bench lists of all three levels, whose benches simulate the whole unit.

The patch also holds the assertion that ``lane_valid`` is never high while ``queue_full`` is,
so every bench run at the grade's three levels makes it. The planted fault
``tests/faults/lane_credit_over_queue.patch`` (marked as a deliberate test bug) starts each
lane with nine free entries for its eight. With it in, all twelve bench runs of the grade's top
fail, seven on the assertion and five on the testbench's own credit check::

    fail run/test=workload: %Error: sja_lane.sv:109: Assertion failed in
    sja_tb.dut.g_lane[3].u_lane: sja_lane: lane_valid while the key queue is full fail
    run/test=ring: BENCH FAIL, after: ERROR at 15271.2 ns: lane 0 holds 9 credits, more than
    its 8 key-queue entries

It stands as a ``[[fault]]`` of ``sja_top_g900`` with ``fails = "bench:run/test=workload"``,
and the faults check caught it in this run (below).

On the revised RTL the grade's bench gives the same figures as before: 6.49 keys per cycle and
13 cycles of survivor latency in the ``workload`` run, and 17,037 cycles for that run. The
revised top synthesizes to 24,943 cells with an area of 63,718.1 um2 in the synthesis estimate,
against 24,754 cells and 63,723.0 um2 for release 1.2's grade top: 4.9 um2 less, where the
specification estimated about 5 um2 more. Synthesis maps the changed enables differently, and
counts 189 more cells.

The top laid out again
----------------------

Only the top is synthesized and laid out again, in release 1.0's outline, pins, pin order and
macro places. Its flow differs from release 1.2's grade in these stages (commit ea0ef22):

- Clock tree: the spec's targets against the top's mean register arrival at SS (entries -9 ps,
  payload input registers -21 ps, valid input register -21 ps on a feed of its own, write
  pointer +2 ps). ``lane_valid`` now drives only its input register and the pointer
  increment, so it takes the same port buffer as the other lane pins.
- Clock trim after routing (``flow/clock_trim.tcl``): on estimated wires the groups came out
  on target, and on the extracted wires 5 to 25 ps early. Each lane's group is brought back by
  the drive of its feed buffer, alone or behind a trim buffer, as the slow corner alone reads
  it. The trim runs again after the hold ECO, for any kind of group whose mean has moved more
  than 1 ps.
- Hold ceiling (``flow/hold_ceiling.tcl``): on the lane input paths, registers are moved ahead
  of their hold cells and hold cells are taken out or given a faster master, wherever a path
  keeps more than 12 ps of hold at FF, as far as a floor of 7 ps allows.
- Hold ECO (``flow/hold_eco.tcl``): hold at FF and setup at SS are each read with one corner
  loaded. Endpoints under 7 ps of hold get a buffer where setup keeps 25 ps, and an endpoint
  that can't carry one may have its hold cell slowed. It runs twice, around the second trim.

Three causes were found and fixed, in that order, while the layout was closed: with both
corners loaded, the hold ECO read setup on lane input paths some 20 ps better than sign-off
(one ``lane_key`` path missed setup by 2.4 ps after it), flat timing reads these paths 3.5 to
5 ps shorter for hold than the top (so the floor went from 5 to 7 ps), and the hold ECO's
wires moved the payload and valid groups 2.6 and 3.0 ps off their targets (so the groups are
trimmed again).

The lane groups' clock positions, from the clock groups check (``make g900-checks``) on the
final netlist and extraction, in ps against the top's mean register arrival (334.0 ps at SS and
204.3 ps at FF over 6,604 registers)::

    group        lane 0  lane 1  lane 2  lane 3  lane 4  lane 5  lane 6  lane 7    mean
    SS entries    -15.3   -14.4    -9.3   -11.8   -11.9   -11.2    -0.7    -4.9    -9.9
    SS payload    -20.9   -19.9   -21.1   -21.1   -20.5   -20.2   -20.4   -21.6   -20.7
    SS valid      -21.7   -18.6   -20.7   -23.3   -19.0   -21.0   -21.0   -20.9   -20.8
    SS wr. ptr.    -1.1    -0.1    -0.7    +0.3    -1.0    -0.4    -1.4   +10.3    +0.7
    FF entries     -5.1    -3.8    -6.1    -1.6    -9.8    -8.9    +5.7    +1.2    -3.6
    FF payload     -5.8    -6.1    -9.1   -10.7   -10.0    -8.5    -6.8    -6.6    -7.9
    FF valid      -10.2    -7.3    -8.8   -10.9    -8.6   -13.8   -13.8   -13.6   -10.9
    FF wr. ptr.    +2.7    +5.4    +1.6    +4.8    +4.7    +3.5    +4.6    +8.1    +4.4
    against the targets at SS: entries -0.91, payload +0.28, valid +0.24, write pointer -1.26: PASS

The hold ceiling's report after the second hold ECO (stage 5_7_hold, FF alone): the 2,408 lane
input endpoints keep -0.0 to 19.1 ps of hold, 828 above the ceiling of 12 ps (all behind hold
cells, whose next faster step would take the path under the floor of 7 ps) and 31 under 7 ps.
The hold ECO added 705 buffers and slowed one hold cell at 5_5_hold, and added 249 at 5_7_hold.
The ceiling is not met on those 828 endpoints.

Worst slack of each lane port group (ps), at the top from the sign-off's timing of each endpoint
and flat from the project's flat timing in func, beside the specification's estimates:

================  ==========  ==========  ==========  ==========  ==========  ==========
Port group        Top setup   Estimate    Top hold    Flat setup  Estimate    Flat hold
                  SS          top         FF          SS          flat        FF
================  ==========  ==========  ==========  ==========  ==========  ==========
``lane_valid``    +5.0        +10.8       +7.9        +11.0       +2.4        +2.8
``lane_key``      +5.8        +12.1       +1.6        +10.3       +2.6        -3.5
``lane_payload``  +8.9        +13.8       +7.9        +13.0       +3.3        +3.6
``lane_credit``   +11.6       +24.1       +64.4       +4.8        +30.3       +69.6
================  ==========  ==========  ==========  ==========  ==========  ==========

The paths that the moved groups launch (``make report-lane-paths``, run in the same checkout
after the sign-off, a report without a bar): worst setup at SS +74.3 ps from the entries,
+186.1 from the payload input registers, +125.4 from the valid input registers and +79.7 from
the write pointer; worst hold at FF from them +7.8 ps. The entry gates' clock pins stand 64.1 ps
ahead of the mean at SS and 36.6 ps at FF. Flat, the worst setup between the top's own
registers is +11.7 ps, against the estimate of +51.1 ps from ``input_valid``.

The layout picture is ``doc/images/sja_top_g900_routed.png``, from this run's ``6_final.png``
scaled to 1,400 pixels.

What was run
------------

A clone of the repository at commit 80f058a, with an empty build folder, on 15 cores and
47 GB of memory, ran one after another:

===========================================================================  ====  ========
Command                                                                      Exit  Time
===========================================================================  ====  ========
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``            0     74 min
``md5sum -c`` of release 1.0's 45 files                                      0     0 min
``make signoff-g900 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``       2     40 min
``md5sum -c`` of the grade partitions' 18 files                              0     0 min
``make handoff``                                                             0     20 s
``signoff run signoff/sja_top_g900.toml --release -j 12 --out ...``          0     23 min
``signoff run signoff/sja_section_g900.toml --release -j 12 --out ...``      0     6 min
``signoff run signoff/sja_agg_g900.toml --release -j 12 --out ...``          0     5 min
===========================================================================  ====  ========

Each ``--release`` run had its own folder, ``build/signoff-release/<level>``. ``make
signoff-g900`` ends with exit 2 because the project's flat timing of the grade fails on one
hold path in each mode (below); its layouts, sign-off runs and other checks ran to their ends.

Release 1.0: ``SIGNOFF PASS`` at ``sja_section`` (28 checks), ``sja_agg`` (28), ``sja_top``
(30), ``sja_section_eco`` (29) and ``sja_top_eco`` (30), with the figures of release 1.2, and
the 45 files listed in the record The 900 ps grade: first timing, fixes and sign-off all
byte-equal (45 of 45). The grade's section and aggregation files (18 of that record's list)
are byte-equal too. ``--record`` rewrote ``runs/signoff.csv`` in the rows of ``sja_top_g900``
alone.

The 900 ps grade
----------------

=========================  ====================  ====================  =====================
Figure                     ``sja_section_g900``  ``sja_agg_g900``      ``sja_top_g900``
=========================  ====================  ====================  =====================
Verdict                    SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
Release bars               SIGNOFF PASS (29)     SIGNOFF PASS (30)     SIGNOFF PASS (32)
Checks passed              28                    29                    31
Setup SS / hold FF (ps)    +150.1 / +10.4        +37.7 / +9.9          +5.0 / +1.6
Static IR drop             0.45%                 0.45%                 1.87% VDD, 2.20% VSS
Power at the workload      60.0 mW               68.7 mW               382.7 mW
DRC markers judged         0                     0                     0
Lines, branches covered    100%, 100%            100%, 98.8%           100%, 99.7%
Mutants caught, all / ctl  100% / 95%            93.3% / 95%           93.3% / 95%
Clock slew, port skew      25.7 ps; 7.0 ps       29.0 ps; 11.9 ps      45.3 ps; 24.5 ps
=========================  ====================  ====================  =====================

The top: 24,930 cells in sign-off's count, 5,618.6 um2 of standard cells, 637,914 um of wire,
and SLVT on 19.7% of its cells (floorplan figures check, at most 32%). The bench gives 6.49 keys per cycle and 13
cycles of survivor latency, as before. The faults check caught both planted faults:
``ring_reset_lanes_held`` by the ``ring_reset`` run and ``lane_credit_over_queue`` by the
``workload`` run, on the assertion (``sja_lane.sv:109 ... lane_valid while the key queue is
full``).

The project's checks of the grade (``make g900-checks``): scan shift through every chain
passes (8 / 8 / 51 chains), the four-state reset check passes, the floorplan figures pass (11
of 11), the clock groups check passes. Flat timing fails in both modes on one path:

=============  ===========  ===========  ================================================
Mode           Setup SS     Hold FF      Worst hold path
=============  ===========  ===========  ================================================
func           +4.8         -3.5 (1)     ``lane_key[206]`` to lane 6, entry 2, ``key[14]``
shift          +5533.2      -5.5 (4)     the same path
=============  ===========  ===========  ================================================

Three attempts were made at this path, each at a different cause: the floor of the hold
ceiling from 5 to 7 ps for the flat offset, setup read at SS alone in the hold ECO, and a
slower master for the path's hold cell. Its limit is that lane 6's entries stand 8.3 ps later
than their group's target after the hold ECO's wires, which a trim cannot undo, and its 18.6
ps of setup at SS cannot carry the smallest hold buffer (about 20 ps at SS).

Mutants
-------

The section and aggregation partitions give the same verdicts as release 1.0's levels in the
same run, with the same survivors (91; 13, 26 and 97). At the top, 49 of the 50 drawn mutants
are release 1.0's; the lane's moved line numbers change one draw, a constant in the logic of
``slot_miss`` (caught by ``workload``) in place of a section seed mutant (caught by ``clear`` at
``sja_top``). Every shared mutant has the same verdict. The survivors are the same three
faults: the ring's read enable stuck at 1, the core reset synchroniser's first stage stuck at 1
and ``!command_pending`` inverted in ``epoch_open`` (numbered 107 here, 108 at ``sja_top``).
None lies in the revised logic. Better tests for them are open work, since the testbench is
locked.

Open items
----------

- Flat timing at 900 ps: hold misses on one path, -3.5 ps in func (one endpoint) and -5.5 ps
  in shift (four endpoints), as above. Setup flat passes in both modes.
- The hold ceiling: 828 of 2,408 lane input endpoints keep more than 12 ps of hold at FF at the
  top (most 19.1 ps).
- Power: the comparison with release 1.2's entry cluster rests on a sum from a build not kept
  (specification, section Clock power).
- As for release 1.0: macro timing and power rest on typical-only views and placeholder
  figures, sign-off's DRC runs the kit's deck on a sample of windows, and no noise analysis has
  been run.
