Closing sign-off run
====================

The closing run rebuilt every level from a clean checkout and signed each off whole. We ran
``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone at commit d235519 with an empty
build folder. Both partitions gave ``SIGNOFF PASS``. The top passed every check but DRC, so
its grid was fixed at commit de9c190, and the top alone was rebuilt and signed off whole
again (``signoff run signoff/sja_top.toml -j 12 --record``, at commit c10be65, whose inputs
of the top equal those of de9c190), together with flat timing and the project's checks on
that layout: ``SIGNOFF PASS`` at the top.

Between d235519 and de9c190 no input of either partition changed (``git diff`` over
``flow/``, ``constraints/``, ``rtl/`` and ``tools/`` touches only the top's grid and tree
settings, the ECO's own files and the pictures), and the working build's partition
databases are byte for byte those of the clean checkout (md5 of each ``6_final.def`` and
``6_final.v``). The testbench gained the ``contention`` run after d235519, so the top's
function checks at de9c190 ran eleven runs and the partitions' at d235519 ten.

Partitions at d235519
---------------------

::

    SIGNOFF PASS sja_section: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sja_agg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=======================  ======================  ======================
Figure                   ``sja_section``         ``sja_agg``
=======================  ======================  ======================
setup SS / hold FF       +271.6 / +10.4 ps       +46.7 / +8.6 ps
static IR drop           0.406% VDD, 0.313% VSS  0.401% VDD, 0.409% VSS
power at the workload    54.1 mW                 61.7 mW
coverage, lines          100%, 100%              100%, 98.8%
and branches
mutants, all / control   93.3%, 95%              93.3%, 95%
die area (goal)          14,861 um2 (14,900)     6,671 um2 (6,700)
DRC markers judged       0                       0
=======================  ======================  ======================

The lock check was not applicable in the clone, which has no lock folder beside it;
``signoff lock`` passes in CI.

The top at de9c190
------------------

::

    PASS  coverage     3 of 3 items passed, 270 s
    PASS  power        4 of 4 items passed, 1161 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  lvs          7 of 7 items passed, 1424 s
    PASS  slack        42 of 42 items passed, 1491 s
    PASS  ir           2 of 2 items passed, 1963 s
    PASS  drc          3 of 3 items passed, 2891 s
    PASS  routing      6 of 6 items passed, 3446 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sja_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ====================================
Figure                   ``sja_top``
=======================  ====================================
setup SS / hold FF       +22.4 / +7.0 ps
static IR drop           1.689% VDD, 1.981% VSS (limit 2.5%)
power at the workload    341.4 mW (each section and the
                         aggregation partition counted
                         with the power of its own run)
coverage, lines          100%, 99.7%
and branches
mutants, all / control   93.3%, 95%
die area (goal)          114,008 um2 (114,500)
DRC markers judged       0 (deck on 236 of 1,176 windows)
levels                   both partitions' runs say PASS
=======================  ====================================

The top's first whole run at de9c190 in the working build read the partitions' reports
from folders that no longer held them, so levels failed and the power counted the top's own
cells alone (63.5 mW). The partitions' run folders of the clean checkout were copied into
the working build, with their GDS, which differs from the working build's only in the time
stamps of its library and structure records (compared record by record), and the top was
signed off whole again at commit c10be65, whose inputs of the top equal those of de9c190.
The figures above come from that run.

Flat timing and the project's checks
------------------------------------

``make check-flat-timing`` on the partitions of d235519 and the top of de9c190, all four
section instances by their own path and SPEF::

    session      setup worst    setup TNS  violators   hold worst     hold TNS  violators  endpoints  unconstrained
    func.slow           12.5          0.0          0        19.9          0.0          0      60623              0
    func.fast          151.4          0.0          0         7.1          0.0          0      60623              0
    shift.slow        5552.1          0.0          0        21.5          0.0          0      89207              0
    shift.fast        5748.6          0.0          0         7.1          0.0          0      89207              0
    PASS

The project's checks at 6_final: scan shift through every chain of every level (8, 8 and
51 chains), the four-state reset check and the figures (11 of 11) pass. The strip's
busiest cut carries 902 nets against 1,284, and SLVT cells are 2.1% of the unit.

What was fixed, by class
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Class
     - Before
     - After
     - Cause and fix
   * - IR drop, top (VDD / VSS)
     - 3.13% / 2.56%, fail (732b19c)
     - 1.69% / 1.98%, pass (c10be65)
     - M8 and M9 every 6.4 um and more M7 over the lane rings (8266ecd)
   * - DRC, top
     - 12 markers of M7.W.2 (d235519)
     - 0 markers judged (c10be65)
     - M7 over the rings as two 0.544 um straps, not one 1.088 um strap
   * - Flat setup, lane inputs
     - -13.7 ps over 79 endpoints (69a6abc)
     - +12.5 ps (de9c190)
     - pairs every 1.632 um moved the placement; the two close straps keep the old
       footprint
   * - Shift port rows, top
     - lane, ring and scan rows after the catch-all, unused
     - each row binds its ports, sdc passes
     - rows ordered before the catch-all (c875b6c)
   * - Recorded figures
     - three commits
     - every level recorded
     - ``--record`` in ``make signoff``

The first fix of the DRC miss (commit 69a6abc, pairs of 0.544 um straps every 1.632 um)
cleared the width rule, but the router's congestion-driven placement read the new M7
resources and placed the top differently, and flat timing then missed setup by 13.7 ps on
lane inputs. Its own sign-off run was stopped at that point. Two 0.544 um straps 0.032 um
apart block almost the same tracks as the old strap, and the layout of de9c190 met flat
timing with 12.5 ps.

What failed or went unchecked
-----------------------------

- The closing figures come from two runs: the partitions from the clean checkout at
  d235519, the top from the working build at c10be65 (layout of de9c190). One ``make signoff`` from a clean
  checkout at a single commit is still owed.
- The partitions' function checks ran the testbench of d235519, without ``contention``.
- The DRC check runs the kit's deck on a sample of windows (236 of the top's 1,176) and
  leaves rules that stock blocks break too unjudged.
- Macro timing rests on typical-only views, and ring and register-file power on
  placeholder Liberty plus the specification's figures.
