Release sign-off run
====================

This run rebuilt every level from a clean checkout at one commit, frozen and after the ECO,
signed each off whole, and then applied the release bars at each level after the ECO.

- Checkout: a fresh clone at commit 2823926 with an empty build folder.
- Command: ``make signoff THREADS=8 SIGNOFF_JOBS=12`` (every level to GDS and its views, the
  top's bump feed points, ``signoff run --record`` at ``sja_section``, ``sja_agg`` and
  ``sja_top``, the project's checks with flat timing, ``make eco``, ``signoff run --record``
  at ``sja_section_eco`` and ``sja_top_eco``, the starvation check and flat timing with the
  ECO section). Started 08:16, ended 10:54 (UTC, 2026-12-21).
- Then, in the same checkout: ``signoff run signoff/NAME.toml -j 12 --release --out
  build/signoff/release_NAME`` for ``sja_section_eco``, ``sja_agg`` and ``sja_top_eco``,
  one after another. A release run can't record, so it compares its figures with
  ``runs/signoff.csv`` as the recording runs left it. Those runs wrote the same figures that
  the file held at 2823926 and added the rows of ``sja_top_eco``, whose earlier runs were
  partial; that file is committed with this record.

Verdicts
--------

::

    SIGNOFF PASS sja_section: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_agg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sja_section_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Release bars (``--release``)::

    SIGNOFF PASS sja_section_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_agg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sja_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The release runs ended at 11:11, 11:22 and 12:17. In each, the record check compared the
run's figures with ``runs/signoff.csv`` and passed (17, 17 and 18 items), and no item was
open. The release bars leave no project check out: no extra bench is listed, and no fault
is kept for a release.

The lock check is not applicable in a clone, which has no lock folder beside it; ``signoff
lock`` passes in CI. The record check is not applicable in a recording run, and compares
in the release runs. No project fault is listed, and the kit has no antenna rules.

Figures by level
----------------

=======================  =====================  =====================  =====================
Figure                   ``sja_section``        ``sja_agg``            ``sja_top``
=======================  =====================  =====================  =====================
setup SS / hold FF       +271.6 / +10.4 ps      +46.7 / +8.6 ps        +22.4 / +7.0 ps
static IR drop,          0.406% / 0.313%        0.401% / 0.409%        1.689% / 1.981%
VDD / VSS
power at the workload    54.1 mW                61.7 mW                341.4 mW
coverage, lines          100%, 100%             100%, 98.8%            100%, 99.7%
and branches
mutants, all / control   100%, 95%              93.3%, 95%             93.3%, 95%
die area (goal)          14,861 um2 (14,900)    6,671 um2 (6,700)      114,008 um2 (114,500)
DRC markers judged       0                      0                      0
synthesized cells        28,444                 10,335                 25,034
placed cells             30,838                 15,129                 37,535
=======================  =====================  =====================  =====================

After the ECO:

=======================  =====================  =====================
Figure                   ``sja_section_eco``    ``sja_top_eco``
=======================  =====================  =====================
setup SS / hold FF       +250.1 / +10.4 ps      +22.4 / +7.0 ps
static IR drop,          0.406% / 0.313%        1.690% / 1.981%
VDD / VSS
power at the workload    54.1 mW                341.6 mW
coverage, lines          100%, 100%             100%, 99.7%
and branches
mutants, all / control   100%, 95%              93.3%, 95%
DRC markers judged       0                      0
frozen check             5 of 5                 24 of 24
cells added / removed /  343 / 96 / 0 / 0       n/a
resized / moved
nets routed again        786                    0 (the top's own)
keys per cycle, latency  6.49, 13 cycles        6.49, 13 cycles
=======================  =====================  =====================

The power of the top counts each partition with the power of its own run. The section's
mutant score counts the testbench's ``contention`` run, which the frozen closing run of
d235519 did not have (28 of 30 there, 30 of 30 here).

Flat timing
-----------

``make check-flat-timing`` (frozen) and ``make eco-flat-timing`` (the ECO section's netlist
and SPEF in all four places), each section instance by its own path and SPEF::

    frozen       setup worst    setup TNS  violators   hold worst     hold TNS  violators  endpoints  unconstrained
    func.slow           12.5          0.0          0        19.9          0.0          0      60623              0
    func.fast          151.4          0.0          0         7.1          0.0          0      60623              0
    shift.slow        5552.1          0.0          0        21.5          0.0          0      89207              0
    shift.fast        5748.6          0.0          0         7.1          0.0          0      89207              0
    PASS

    after ECO    setup worst    setup TNS  violators   hold worst     hold TNS  violators  endpoints  unconstrained
    func.slow           12.0          0.0          0        19.9          0.0          0      60623              0
    func.fast          151.7          0.0          0         7.1          0.0          0      60623              0
    shift.slow        5552.1          0.0          0        21.5          0.0          0      89207              0
    shift.fast        5748.6          0.0          0         7.1          0.0          0      89207              0
    PASS

The project's checks
--------------------

At 6_final of every level (``make checks CHECK_STAGE=6_final``)::

    PASS scan sja_section: 8 chains, 4382 flops, 547 to 548 a chain, 2 inverting; a walking one and 512 random bits came out of each at its length
    PASS scan sja_agg: 8 chains, 4092 flops, 511 to 512 a chain, 4 inverting; a walking one and 512 random bits came out of each at its length
    PASS scan sja_top: 51 chains, 28332 flops, 110 to 661 a chain, 14 inverting; a walking one and 512 random bits came out of each at its length
    PASS reset-x: 29 control signals (19 unknown at the start) known from 10 core and 3 ring cycles after release to cycle 300; u_agg cfg_done after 136 cycles, at most 200
    PASS figures: 11 of 11 within target

The figures: utilization at the floorplan 48.0% (section) and 52.0% (aggregation);
channels 11.86 to 11.91 um; the strip's busiest cut 902 nets against 1,284; SLVT cells
2.1% of the unit's 176,016.

``make eco-starvation``::

    design           expected  bench  grants  longest run without a grant, lanes 1 to 7
    frozen-rtl       fail      fail   1175    1071 681 494 884 1175 1175 1175
    frozen-netlist   fail      fail   1175    1071 681 494 884 1175 1175 1175
    eco-rtl          pass      pass   1200    6 6 6 6 6 6 6
    eco-netlist      pass      pass   1200    6 6 6 6 6 6 6
    starvation: PASS

Hand-off
--------

After the release runs the checkout was moved to the commit that adds this record (it
changes documents and ``runs/signoff.csv`` only, so no stage of the build ran again), and
``make handoff`` collected the set in ``build/handoff`` with ``MANIFEST.txt`` naming that
commit: the section after the ECO, the aggregation partition and the top with the ECO
section, each with GDS, LEF, Liberty at three corners, netlist, SPEF and SDC, and both flat
timing sets.

The cycle model is not part of ``make signoff``. It was run in the same checkout after the
hand-off: ``python3 model/sja_cycle_model.py`` gives 6.04 keys per cycle at LANE_QUEUE_DEPTH
10 with the frozen pointer, and ``--pointer granted`` 6.51 with the pointer after the ECO
(standard error 0.003 each), the figures of the ECO record.

Against the earlier runs
------------------------

Every figure above equals the one of the earlier closing run (partitions at d235519 from a
clean checkout, the top at c10be65) and of the ECO runs at c10be65: the layouts rebuilt
with the same thread count give the same databases, and ``runs/signoff.csv`` did not change.
The top after the ECO had had only a partial run before; its whole run is this one.

What failed or went unchecked
-----------------------------

- The lock check ran in none of these runs (a clone has no lock folder beside it); it
  runs in CI as ``signoff lock``.
- ``make signoff`` at 2823926 flushed the scan chains of the frozen layouts only. The
  chains with the ECO section were flushed after the release run by ``make eco-scan``, a
  target added for it at a later commit, in the working build, whose ECO section netlist is
  byte-equal to the release run's (md5 compared)::

      PASS scan sja_section: 8 chains, 4382 flops, 547 to 548 a chain, 2 inverting; a walking one and 512 random bits came out of each at its length
      PASS scan sja_top: 51 chains, 28332 flops, 110 to 661 a chain, 14 inverting; a walking one and 512 random bits came out of each at its length

  The top's check took the ECO section's netlist in all four places; given a missing
  netlist there, it fails.
- In ``make signoff`` at 2823926 the exit status of the ECO checks group was that of flat
  timing alone, so a failing starvation check would not have failed the target. Its log
  shows ``starvation: PASS`` in this run. The group now fails when any of its checks fails.
- Macro timing rests on typical-only views (derated by 10%), and ring and register-file
  power on placeholder Liberty plus the specification's figures.
- The DRC check runs the kit's deck on a sample of windows and leaves the rules that stock
  blocks break too unjudged.
- The gate-level starvation runs use the kit's cell models without timing.
- Mutant 91 of the section survives, with the reason in the record Mutants at every level.
