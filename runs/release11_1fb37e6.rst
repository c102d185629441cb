Release 1.1: the release run at commit 1fb37e6
==============================================

Release 1.1 is release 1.0 (frozen, and after the arbiter ECO) with the 900 ps grade added
(``sja_section_g900``, ``sja_agg_g900``, ``sja_top_g900``). This record holds the one run
from which release 1.1's figures come: a clean checkout at one commit rebuilding and signing
off release 1.0, then building and signing off the grade, then collecting the hand-off set.

What was run
------------

A clone of the repository at commit 1fb37e6, with an empty build folder, on 15 cores and
47 GB of memory, ran one after another:

======================================================================  ====  ==========
Command                                                                 Exit  Time
======================================================================  ====  ==========
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``       0     1 h 19 min
``make signoff-g900 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``  2     43 min
``make handoff THREADS=8``                                              0     16 s
======================================================================  ====  ==========

``make signoff-g900`` ends with exit 2 because the project's flat timing check of the grade
fails (below); its layouts, its three sign-off runs and its other checks ran to their ends.
After these, in the same checkout and one at a time, ``signoff run
signoff/<level>.toml --release -j 12 --out build/signoff-release/<level>`` ran at
``sja_section_eco``, ``sja_agg`` and ``sja_top_eco`` (section Release bars of release 1.0),
and ``model/sja_cycle_model.py --depths 10``, with and without ``--pointer granted``, gave
6.04 and 6.51 keys per cycle, as before.

The sign-off command's ``--record`` wrote every run's figures to ``runs/signoff.csv``: the
file came out byte-equal to the committed one, so every recorded figure of release 1.0 and of
the grade was met again to the last digit.

Release 1.0, rebuilt
--------------------

=======================  ===============  ============  =============  ===================  ===============
Figure                   ``sja_section``  ``sja_agg``   ``sja_top``    ``sja_section_eco``  ``sja_top_eco``
=======================  ===============  ============  =============  ===================  ===============
Verdict                  SIGNOFF PASS     SIGNOFF PASS  SIGNOFF PASS   SIGNOFF PASS         SIGNOFF PASS
Checks passed            28               28            29             29                   30
Setup SS / hold FF (ps)  +271.6 / +10.4   +46.7 / +8.6  +22.4 / +7.0   +250.1 / +10.4       +22.4 / +7.0
Static IR drop           0.41%            0.41%         1.69% / 1.98%  0.41%                1.69% / 1.98%
Power at the workload    54.1 mW          61.7 mW       341.4 mW       54.1 mW              341.6 mW
DRC markers judged       0                0             0              0                    0
=======================  ===============  ============  =============  ===================  ===============

The top's IR drop is VDD / VSS.

The project's checks in the same run (``make checks CHECK_STAGE=6_final`` and the ECO's):

- scan shift: 8 chains, 4,382 flops (section); 8 chains, 4,092 flops (agg); 51 chains, 28,332
  flops (top); and again with the ECO section in the top (``make eco-scan``): PASS;
- four-state reset: PASS, 29 control signals known after release;
- floorplan figures: 11 of 11, strip 902 nets of 1,284 tracks, channels 11.86 to 11.91 um,
  SLVT 2.1% of the unit's 176,016 cells;
- flat timing, frozen: func setup +12.5 ps at SS, hold +7.1 ps at FF; shift +5,552.1 /
  +7.1 ps. After the ECO: func +12.0 / +7.1 ps, shift +5,552.1 / +7.1 ps. PASS;
- starvation: longest wait 1,175 grants on the frozen RTL and netlist (fails, as it should),
  6 on the patched RTL and the ECO's netlist: PASS.

Byte-equality. The 45 files of release 1.0 whose checksums stand in the record The 900 ps
grade: first timing, fixes and sign-off (section Release 1.0 unchanged) — the databases, DEF,
netlists, SPEF, GDS and views of every level, frozen and after the ECO, and the synthesized
netlists — came out byte-equal in this run (``md5sum -c``: 45 of 45 OK). Those files were
themselves found byte-equal, GDS write times aside, to the build of release 1.0's own sources.

Release bars of release 1.0
---------------------------

``signoff run signoff/<level>.toml --release`` in the same checkout, one level at a time,
each with its own ``--out``:

=====================  ==========================================  ========
Level                  Verdict                                     Time
=====================  ==========================================  ========
``sja_section_eco``    SIGNOFF PASS, 30 checks passed, none open   9 min
``sja_agg``            SIGNOFF PASS, 29 checks passed, none open   6 min
``sja_top_eco``        SIGNOFF PASS, 31 checks passed, none open   27 min
=====================  ==========================================  ========

In each, the record check compared every figure with ``runs/signoff.csv`` (17 items at each
partition, 18 at the top) and passed.

The 900 ps grade
----------------

=========================  ====================  ====================  =====================
Figure                     ``sja_section_g900``  ``sja_agg_g900``      ``sja_top_g900``
=========================  ====================  ====================  =====================
Verdict                    SIGNOFF OPEN          SIGNOFF OPEN          SIGNOFF OPEN
Checks passed              24                    25                    24
Open checks                bench, coverage,      bench, coverage,      bench, coverage,
                           mutants, gatesim      mutants, gatesim      mutants, gatesim,
                                                                       slack, levels
Setup SS / hold FF (ps)    +150.1 / +10.4        +37.7 / +9.9          -12.8 / +7.0
Static IR drop             0.45%                 0.45%                 1.87% VDD, 2.20% VSS
Power at the workload      60.0 mW               68.7 mW               380.7 mW
DRC markers judged         0                     0                     0
Frozen outline and pins    n/a (release 1.0's    pass                  pass
                           ECO section)
Clock slew, port skew      25.7 ps; 7.0 ps       29.0 ps; 11.9 ps      58.0 ps; 27.1 ps
=========================  ====================  ====================  =====================

Every open check is on an item of ``signoff/pending``: the locked testbench's ``ring_reset``
run, which fails at 0.9 ns at every level (bench, and so gatesim, coverage and mutants), the
top's 19 key-queue entry clock-gate enables (slack, setup -12.8 ps in func at SS, 19 of
15,557 endpoints, 175.2 ps in all), and at the top ``levels``, which is open because the two
partitions' verdicts are. The cause of each, and the three approaches taken on the enables,
are in the record The 900 ps grade: first timing, fixes and sign-off.

The project's checks on the grade (``make g900-checks`` within ``make signoff-g900``):

- scan shift through every chain: 8 / 8 / 51 chains, PASS;
- four-state reset: PASS;
- floorplan figures: 11 of 11 within target; aggregation utilization 52.2% at the floorplan,
  strip 901 nets of 1,284 tracks, channels 11.86 to 11.91 um, SLVT 18.2% of the top's
  37,632 cells and 4.3% of the unit's 176,760 (at most 32%);
- abstracts: each grade LEF equals release 1.0's in outline, pins, pin order and pin shapes
  (``flow/lef_outline.py``: 504, 351 and 945 pins), PASS;
- flat timing at 900 ps, the grade's netlists and SPEF in every instance: func setup -21.9
  ps at SS on 135 endpoints (TNS -626.9 ps), hold +7.0 ps at FF; shift setup +5,555.2 ps,
  hold +7.0 ps. FAIL, on the entry gate enables and on ``lane_key`` and ``lane_payload``
  paths, which miss by up to 5.7 and 3.6 ps when the lane budget counts from the mean over
  the whole unit.

Byte-equality. The 27 grade files whose checksums stand in the record The 900 ps grade
(section Rebuilding the grade from a clean checkout) — database, DEF, netlist, SPEF, GDS,
Liberty of each corner and LEF at each grade level — came out byte-equal in this run
(``md5sum -c``: 27 of 27 OK).

The workload at 900 ps: 6.49 keys per cycle and a 13-cycle survivor latency, 7.21 keys per
ns and 11.7 ns.

Hand-off
--------

``make handoff`` collected 75 files into ``build/handoff`` with ``MANIFEST.txt`` naming the
commit and each file's source and SHA-256: release 1.0's 39 (GDS, netlist, SPEF, Liberty of
each corner, LEF and SDC of each mode at each level, the section and the top after the ECO,
and the flat timing summaries and path reports) and the grade's 36 in ``g900/`` (the same
kinds of file at each grade level, the Liberty written from the grade's SDC, and the grade's
flat timing summary and path reports of each mode). The grade's flat reports are those of
the failing run above.

Excerpts
--------

The verdict lines as the sign-off command printed them, in the order of the runs (``make
signoff``, ``make signoff-g900``, then the three release runs), and the hand-off's last line::

    SIGNOFF PASS sja_section: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sja_section_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN sja_section_g900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sja_agg_g900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sja_top_g900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack, levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sja_section_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    handoff: 75 files in build/handoff from commit 1fb37e6656a5dd3773860935cf6a61b90727b023

Flat timing of the grade in func, as the project's check printed it (ps)::

    session      setup worst    setup TNS  violators   hold worst     hold TNS  violators  endpoints  unconstrained  wall s
    func.slow          -21.9       -626.9        135        15.6          0.0          0      60623              0     266
    func.fast           75.2          0.0          0         7.0          0.0          0      60623              0     262

Open items
----------

- The grade is not signed off: ``SIGNOFF OPEN`` at each grade level, and the grade's flat
  timing fails. Each miss stands in ``signoff/pending`` with its best figure and cause: the
  top's entry gate enables need an RTL change (register ``lane_valid`` once more, or take the
  gate enables from the registered ``input_valid``), and the RTL is frozen for the grade; the
  locked testbench's ``ring_reset`` run fails at 0.9 ns on the same RTL that passes it at
  1.0 ns.
- ``signoff run --release`` was not run on the grade's levels: with items open it fails by
  definition.
- As for release 1.0: macro timing and power rest on typical-only views and placeholder
  figures (scaled to the faster clock for the grade), sign-off's DRC runs the kit's deck on a
  sample of windows, and no noise analysis has been run.
