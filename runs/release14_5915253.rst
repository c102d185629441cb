Release 1.4: the core reset repaired, laid out and signed off, at commit 5915253
================================================================================

Release 1.4 repairs the core reset, so that a short ``rst_n`` pulse can no longer hang a lane
or let a record or credit from before the reset through, and restores the partitions'
overflow assertions. The tops of release 1.0, of release 1.0 after the arbiter ECO and of the
900 ps grade are laid out again. The partitions are unchanged. This record holds the run from
which release 1.4's figures come: ``make signoff`` and ``make signoff-g900`` (``THREADS=8
SIGNOFF_JOBS=12``, ``--record``), ``make handoff`` and the release bars at ``sja_top_eco`` and
``sja_top_g900``, all at commit 5915253 in the working checkout. Its build folder already held
the layouts, which earlier steps of the same work had built from the same files, and the
content stamps redid none of them but the top's GDS and views after the ECO. The same commit
was then built and signed off again in a fresh clone from an empty build folder, with the
release bars at every level after the ECO and of the grade (section Rebuilt from an empty
build folder).

The fault
---------

``rst_n`` goes through the synchronizer ``u_core_reset_sync``, which asserts at once. Its
output was registered once for the top's logic (``core_rst_n``), once more for each partition
(``section_rst_n``, ``agg_rst_n``) and once more at each partition's pin. Let E0 be the last
rising edge of ``clk`` before ``rst_n`` falls. For a pulse between E0 and E1 the top's logic
took the reset at E2 and E3 and ran again from E4, while the partitions ran on until E3, took
the reset at E4 and E5 and ran again from E6. So the top, with fresh counters and scoreboards,
sampled section credits, responses, ``cfg_done`` and result outputs launched before the reset.

- A lane hung. The top's section credit counters, just set to ``LANE_QUEUE_DEPTH``, took the
  stale credits and reached 11 and 12 while the sections' queues had been emptied, so the top
  sent more requests than a queue has entries and an enqueue overwrote a live entry.
- A record waiting on the result stream before the reset was still shown, and taken, at E3
  and E4, since the aggregation partition's output registers took the reset only at E4.
- ``lane_credit`` was still high at the sample at E2, since the lanes saw the reset only
  from E2.

The testbench's new run ``reset_pulse`` (below) shows all three on the RTL of commit a8d3dc4::

    lane_credit 00100000 at edge 2 after rst_n fell and 2 after it rose
    pulse 1, rows queued for bank 0: rows of lanes 0-7 still unsent after 3000 cycles: 0 45 0 0 0 0 0 0
    ROWS_IN 595 differs from ROWS_OUT 563
    res_valid 1 at edge 3 after rst_n fell and 1 after it rose, and record 00000000e45f2e300000000122bc0001 is taken there
    lane_credit 11111111 at edge 2 after rst_n fell and 1 after it rose

The repair
----------

The top's own registers now take their reset from ``core_rst_n``, a register that the
synchronizer's output clears at once and that is released from ``reset_mirror``, a copy of the
partitions' pin registers (commit 7b973f7). The top takes the reset at the first edge after
``rst_n`` falls and leaves it on the same edge as the partitions, the sixth after ``rst_n``
rises. ``res_valid`` and the aggregation partition's ``res_ready`` are gated by
``result_enable``, which follows ``core_rst_n``, so no record that waited before a reset is
shown or taken after it. ``lane_credit`` and ``res_valid`` are low from the second edge after
the fall up to and including the sixth after the rise. The interface note gives these edges
(section Resets), and so do the integration notes.

The overflow assertions of the section queue, the result FIFO and the bank's skid buffer are
back (commit 7602e7b). Each holds off until a clock edge with the partition reset low has
reset the registers it reads, through a flag that starts at zero and is read by the
assertions alone, so that a random power-up state no longer fires them. Synthesis leaves the
flag out, and both partitions' synthesized netlists are byte-equal to release 1.0's. With the
old top and the restored section queue, ``reset_pulse`` stops at the first pulse::

    %Error: sja_section_queue.sv:223: Assertion failed in sja_tb.dut.u_section0.g_lane[1].u_queue.queue_overflow:
    sja_section_queue: enqueue while every slot is occupied

The test
--------

``reset_pulse`` (commit 51a6aed) pulses ``rst_n`` for 0.3 to 0.7 of a period between two edges
and across one while all eight lanes wait on bank 0, then for a third of a period to 4.5
periods while an eviction record waits under ``res_ready`` low, then for half a period while
credits flow in ``BUILD``. Every later row must retire, ``ROWS_IN`` must equal ``ROWS_OUT``,
no record from before a pulse may be taken and ``RECORDS`` must read 0, and the sender's count
never exceeds eight. In every run the bench also checks the window in which ``lane_credit`` and
``res_valid`` must be low, counted from the pin, and the sender clears its counts as ``rst_n``
falls. The lists of the levels after the ECO and of the grade already hold twelve runs with
``starvation``, so ``core_reset`` ends with the whole of ``reset_pulse`` rather than a
twelfth run being added. On the old RTL ``core_reset`` fails (37 error lines), and on the
repaired RTL all eleven runs pass in Verilator in 32.0 s. ``reset_pulse`` alone takes 2.5 s.

Which checks of the run were not seen to fail on the old RTL is listed under Open.

Layouts
-------

The partitions rebuilt byte-equal to the checksums of the grade record (section Release 1.0
unchanged): the section and the aggregation partition of release 1.0, the section after the
ECO and the grade's aggregation partition, with their synthesized netlists, DEF, SPEF, GDS and
views (``md5sum -c``, every file OK).

Release 1.0's top. Laid out again with release 1.0's flow, it met the top's own sign-off but
missed flat setup by 8.9 ps on ``lane_payload`` paths behind five or six hold cells, which
held 40 to 80 ps of hold at FF in the router's reading (``lane_payload[240]`` into lane 5's
input register, 65.5 ps). The router's reading of these paths at FF ran 15 ps above
sign-off's (``lane_payload[323]``: 21.6 ps against 6.1 ps). The top now ends with the hold
ceiling stage that the grade uses (commit 494b0fa), from the route fix, with a ceiling of 35 ps
and a floor of 25 ps, and with the write pointers named as endpoints, since ``lane_valid``
reaches them through the increment: 784 moves ahead of a hold cell, 613 hold cells taken out
and 523 given a faster master, rerouted with no violation.

Grade top. Laid out again with the grade's flow, it met setup (+10.0 ps) but missed hold at
the top's sign-off by 1.5 ps on six ``lane_key`` endpoints, which the router read at 8.8 ps
and more, above the hold ECO's 7 ps margin (the two readings take different registers as the
mean clock arrival, and the gated entry clocks differ by 5 ps in extraction). The margin is now
12 ps (commit 4517039): the first hold ECO buffered 1,041 of 1,143 listed endpoints and the
second 26 of 128, each where setup at SS keeps 25 ps. A margin of 15 ps was tried: it added
2,312 buffers and left flat hold in func at -0.6 ps, so it was not kept.

======================================  ============================  ============================
Figure                                  Release 1.3 (commit 80f058a)  Release 1.4 (commit 5915253)
======================================  ============================  ============================
``sja_top`` setup SS / hold FF          +22.4 / +7.0 ps               +16.9 / +5.0 ps
Flat, release 1.0, func setup / hold    +12.5 / +7.1 ps               +5.8 / +7.1 ps
Flat with the ECO section               +12.0 / +7.1 ps               +3.8 / +7.1 ps
``sja_top_g900`` setup SS / hold FF     +5.0 / +1.6 ps                +9.7 / +0.9 ps
Flat, grade, func setup / hold          +4.8 / -3.5 ps                +6.3 / +0.2 ps
Flat, grade, shift hold                 -5.5 ps (4 endpoints)         -2.9 ps (185 endpoints)
Top power at the workload, 1.0 / 0.9    341.4 / 382.7 mW              341.5 / 382.2 mW
Top synthesized cells, 1.0 / 0.9        25,034 / 24,930               24,993 / 25,052
======================================  ============================  ============================

Sign-off
--------

``make signoff`` ran from 03:00 to 04:10 UTC (70 minutes, exit 0) and ``make signoff-g900``
to 04:56 (46 minutes, exit 2, from the grade's flat timing in shift alone). Every level:

====================  ==================  ================  ========  ==============  ==============
Level                 Verdict             Setup / hold ps   Power mW  IR VDD / VSS    Mutants
====================  ==================  ================  ========  ==============  ==============
``sja_section``       PASS (28)           +271.6 / +10.4    54.1      0.41 / 0.31%    100 / 95%
``sja_agg``           PASS (28)           +46.7 / +8.6      61.7      0.40 / 0.41%    93.3 / 95%
``sja_top``           PASS (30)           +16.9 / +5.0      341.5     1.69 / 1.98%    96.7 / 95%
``sja_section_eco``   PASS (29)           +250.1 / +10.4    54.1      0.41 / 0.31%    100 / 95%
``sja_top_eco``       PASS (30)           +16.9 / +5.0      341.7     1.69 / 1.98%    96.7 / 95%
``sja_section_g900``  PASS (28)           +150.1 / +10.4    60.0      0.45 / 0.35%    100 / 95%
``sja_agg_g900``      PASS (29)           +37.7 / +9.9      68.7      0.45 / 0.45%    93.3 / 95%
``sja_top_g900``      PASS (31)           +9.7 / +0.9       382.2     1.87 / 2.20%    96.7 / 95%
====================  ==================  ================  ========  ==============  ==============

Coverage is 100% of lines at every level, and of branches 100% in the sections, 98.8% in the
aggregation partition and 99.7% at the tops (the one branch left is ``sja_agg.sv:72``, as
before). The bench gives 6.08 keys per cycle before the ECO and 6.49 after it, and 13 cycles of
survivor latency at every level. The ECO section's goals stand at 343 cells added, 96 removed,
none resized or moved and 786 nets rerouted, and both levels after the ECO pass ``frozen``
(the top against its stage 5_4_ceiling). The grade top's faults check catches
``lane_credit_over_queue`` and ``ring_reset_lanes_held``.

Surviving mutants: section 91 (control), as before; aggregation partition 13, 26 and 97, as
before; tops 22 (a ring's read enable stuck at 1) and 108, at the grade 107 (``epoch_open``'s
``!command_pending`` inverted), which survived in release 1.3 too. Mutant 23 of release 1.3's
tops (the core synchronizer's first stage stuck at 1) is caught now by ``core_reset``,
whose window check sees the core leave reset an edge early. The bench is changed only by ``reset_pulse``, so no better test for these
was written in this release.

Excerpt of the top's report::

    SIGNOFF PASS sja_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS sja_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sja_top_g900: 31 passed; not applicable: antenna, rebuilt, record
    figures: period_ns=0.9 setup_slack_ns=0.00971 hold_slack_ns=0.0009

The project's checks
--------------------

=================================  ==================================  ==================================
Check                              Release 1.0 and after the ECO       900 ps grade
=================================  ==================================  ==================================
Flat timing, func, setup / hold    +5.8 / +7.1 ps; ECO +3.8 / +7.1 ps  +6.3 / +0.2 ps
Flat timing, shift, hold           +5.4 ps; ECO +5.7 ps                -2.9 ps on 185 endpoints, open
Scan shift, section / agg / top    8 / 8 / 51 chains, also with ECO    8 / 8 / 51 chains
Four-state reset check             PASS                                PASS
Floorplan figures                  11 of 11                            11 of 11
Clock groups                       n/a                                 entries -8.0, payload -20.8, valid
                                                                       -20.7, pointer +3.0 ps at SS
Starvation                         frozen RTL and netlist fail (1,175  n/a
                                   grants), ECO RTL and netlist pass
                                   (6)
=================================  ==================================  ==================================

Flat, by lane port group at the grade (setup SS / hold FF, func): ``lane_valid`` +11.8 / +3.6,
``lane_key`` +6.3 / +1.4, ``lane_payload`` +9.4 / +0.2, ``lane_credit`` +78.6 / +43.6 ps.
In shift at FF the same groups hold +0.5, -1.7, -2.9 and +46.8 ps, counted from
``u_section0/config_data[6]``, a section register that the flat run takes as the mean.

The cycle model, run in the same checkout after the hand-off, gives 6.04 keys per cycle at
depth 10 with the frozen pointer and 6.51 with ``--pointer granted`` (standard error 0.003).
``make handoff`` collected the hand-off set and its manifest. The manifest names commit 5915253 as
modified, since documents were edited in the working tree while the run went on; no input of
the build differed from the commit.

Release bars
------------

``signoff run --release`` ran in the same checkout after the hand-off, one level at a time,
each with its own output folder:

- ``sja_top_g900``: ``SIGNOFF PASS`` (32 passed), finished at 05:23 UTC.
- ``sja_top_eco``: ``SIGNOFF PASS`` (31 passed), finished at 05:47 UTC.

The release bars of ``sja_section_eco``, ``sja_agg``, ``sja_section_g900`` and ``sja_agg_g900``
were started next, and the machine was shut down before any of them finished, and its build
folder was lost with it. They passed in the rebuild below.

Rebuilt from an empty build folder
----------------------------------

Commit 5915253 was then cloned afresh, with a build folder that was empty and nothing else
beside the clone, and run with the same settings, one step after the other, from 06:08 to
09:22 UTC:

==================================================  =======  ==========================================
Step                                                Minutes  Result
==================================================  =======  ==========================================
``make signoff THREADS=8 SIGNOFF_JOBS=12``          79       exit 0; ``SIGNOFF PASS`` at all five levels
``signoff run --release``, ``sja_section_eco``      8        ``SIGNOFF PASS`` (29 passed)
``signoff run --release``, ``sja_agg``              6        ``SIGNOFF PASS`` (28 passed)
``signoff run --release``, ``sja_top_eco``          21       ``SIGNOFF PASS`` (30 passed)
``make signoff-g900`` (same settings)               41       exit 2, from the grade's flat timing in
                                                             shift alone; ``SIGNOFF PASS`` at all three
                                                             levels
``signoff run --release``, ``sja_section_g900``     7        ``SIGNOFF PASS`` (28 passed)
``signoff run --release``, ``sja_agg_g900``         6        ``SIGNOFF PASS`` (29 passed)
``signoff run --release``, ``sja_top_g900``         26       ``SIGNOFF PASS`` (31 passed)
``make handoff``                                    0.2      75 files and the manifest, which names
                                                             commit 5915253 unmodified
==================================================  =======  ==========================================

- Every level's figures equal the first run's: the ``runs/signoff.csv`` that ``--record``
  wrote is byte-equal to the first run's. The ``lock`` check reads N/A in the clone, which has
  no locked limits beside it, so each level counts one passed check fewer than in the first
  run; ``signoff lock`` in the working checkout reads ``LOCK PASS`` (no locked file changed,
  no pending row off the locked list).
- The partitions' 48 files listed in the record The 900 ps grade: first timing, fixes and
  sign-off (release 1.0's, the ECO section's and the grade's) are byte-equal to it
  (``md5sum -c``).
- The project's checks gave the same figures: flat timing in func +5.8 / +7.1 ps, in shift
  hold +5.4 ps; with the ECO section +3.8 / +7.1 ps and +5.7 ps; at the grade +6.3 / +0.2 ps
  in func and -2.9 ps (total -163.1 ps) on 185 endpoints in shift; scan 8 / 8 / 51 chains;
  the four-state reset check; floorplan figures 11 of 11 (strip 857 and 870 nets); clock
  groups at SS entries -8.0, payload -20.8, valid -20.7, write pointer +3.0 ps; starvation:
  lanes 5 to 7 never granted in 1,175 grants on the frozen RTL and netlist, a longest wait
  of 6 after the ECO.
- The cycle model in the clone: 6.04 keys per cycle at depth 10, 6.51 with ``--pointer
  granted``.
- The top's views after the ECO have the same insertion delays as release 1.0's top and
  differ from them in the area (82.4 um2, the ECO section's) and by at most 0.02 ps in some
  arcs.

The tops' files as built here (md5), for later runs to compare::

    de3dadfa7fb0ccd541d1969097accf03  build/sja_top/layout/6_final.odb
    8f95e414b1bc5055edcfc1737b45f38e  build/sja_top/layout/6_final.def
    572aad8361f9e50c29e773df700600e5  build/sja_top/layout/6_final.v
    32f32ca3dd19b3c01beaecb9333275ea  build/sja_top/layout/6_final.spef
    035370fcb70ba78f3b2b3586738e3f91  build/sja_top/layout/6_final.gds
    1420424fb9bd7982f22d9d76fec98733  build/sja_top/synth/sja_top.v
    ffbe2092da03714e864636418ec354ba  build/sja_top/views/sja_top.lef
    4a104c82b433ab4287182472b80060ab  build/sja_top/views/sja_top_fast.lib
    ed998e9ead3cf1f74bb0028f67c5f80b  build/sja_top/views/sja_top_typical.lib
    49bff24ec6e5198bc25c77116cd80239  build/sja_top/views/sja_top_slow.lib
    e67a8e5418977670a6447ad142706c53  build/eco/sja_top/6_final.gds
    ffbe2092da03714e864636418ec354ba  build/eco/sja_top/views/sja_top.lef
    52c4a1f416174ad72f4166b309107273  build/eco/sja_top/views/sja_top_fast.lib
    0929edbae9632fbcc04d557cc617057b  build/eco/sja_top/views/sja_top_slow.lib
    fc45d690daa61ae1ddf5c035d196be78  build/eco/sja_top/views/sja_top_typical.lib
    eed75e9d68c699b0f2bd7bfb8fb3c0c1  build/g900/sja_top/layout/6_final.odb
    3cc88caa1445c56745c82568ce31034f  build/g900/sja_top/layout/6_final.def
    44db0a25944679d4bdf46b93ce930ddd  build/g900/sja_top/layout/6_final.v
    160cbad3f44e31631c196b1a79c2c9d4  build/g900/sja_top/layout/6_final.spef
    5de55d86cc83ca3c6455b8a797a23894  build/g900/sja_top/layout/6_final.gds
    0c43ee5db8217e6cb6fb04d1eda494b0  build/g900/sja_top/synth/sja_top.v
    ffbe2092da03714e864636418ec354ba  build/g900/sja_top/views/sja_top.lef
    39bee670927f2eddc6276277c8d1c17a  build/g900/sja_top/views/sja_top_fast.lib
    5dcf86ffc0a6ba4e9a539b408da9d4d6  build/g900/sja_top/views/sja_top_typical.lib
    bd1d6925628560051e622c823d277b83  build/g900/sja_top/views/sja_top_slow.lib

Open
----

- The grade's flat timing in scan shift misses hold at FF by up to 2.9 ps on 185 lane input
  endpoints, and stands in ``signoff/pending``. The hold ECO buffers only endpoints with
  25 ps of setup at SS, and the lane paths have less. A margin of 15 ps did not mend it.
- The top's sign-off hold at the grade keeps 0.9 ps, and the router's reading of these paths
  runs up to 10 ps above sign-off's. The flow closes them through a margin measured on this
  layout, not through sign-off's own reading.
- In ``reset_pulse`` on the old RTL, the checks that ``RECORDS`` reads 0, that no record is
  taken before new rows are sent, and the ``FLUSH`` after the record phase never fired, and
  neither did the sender's count above eight: the window check caught those credits and the
  stale record first. Pulses of a third and 0.6 of a period between two edges in the record
  phase passed there.
- No noise analysis has been run, and macro timing and power rest on typical-only views and
  placeholder figures, as before.
