The 900 ps grade: first timing, fixes and sign-off
==================================================

The grade is release 1.0 (the frozen RTL with the arbiter ECO) at a 900 ps core clock, in
the same outlines and with the same pins and pin order. The limits are release 1.0's but
for the core clock's longest period in func (0.9 ns) and the macros' full-rate power,
scaled to it (``fakeram_256x64`` 3.34 mW, ``fakeregfile_128x64`` 2.23 mW,
``fakeregfile_32x46`` 1.12 mW). The port budgets stay in absolute time: 650 ps on the
lanes, 450 ps on the result stream, 4 ns on the ring.

What was run
------------

Every figure here comes from the working build of commit c9be49e, a build folder in which
release 1.0's layouts were built first (``make eco gds-sja_top views-sja_top``), on 15 cores
with ``THREADS=8`` for every layout:

- first timing of release 1.0's layouts at 900 ps: ``signoff run signoff/<level>_g900.toml
  --only timing`` with the ``[vars]`` pointing at release 1.0's layouts (``-D
  layout=build/sja_agg`` and so on), and ``make check-flat-timing`` with
  ``FLAT_SDC_DIR=constraints/g900`` on release 1.0's netlists and SPEF, the ECO section in
  all four places;
- the grade's layouts: ``make g900-layout`` (thirteen layouts of the top, listed below);
- the grade's sign-off: ``signoff run signoff/<level>_g900.toml --record`` at each level,
  one at a time;
- the project's checks on the grade: ``make g900-checks`` (scan shift, floorplan figures,
  four-state reset, flat timing in func and shift);
- the early checks of the grade as CI runs them: ``make g900-early-<level>``.

The release run that the grade's hand-off needs, one clean checkout at one commit running
``make signoff`` and ``make signoff-g900``, had not been made at that commit; it was made
later, at commit 1fb37e6 (record Release 1.1: the release run at commit 1fb37e6), and gave
the grade's figures below again, with every file listed here byte-equal.

First timing of release 1.0's layouts at 900 ps
------------------------------------------------

================  ===============  ==========  ==============================================
Level             Setup, SS (ps)   Hold (ps)   Failing paths, by class
================  ===============  ==========  ==============================================
``sja_section``   +150.1           +10.4       none; the ECO section's layout at half-period
                                               budgets (450 ps) passes
``sja_agg``       -53.3            +8.6        10 of 8,758 endpoints: ``res_ready`` into the
                                               result merge (-53.3), whose 650 ps outside
                                               budget now leaves 250 ps; the slot update from
                                               a state-table read to the write counter (-25.5)
``sja_top``       -77.6            +7.0        2,371 of 15,557 endpoints, all lane paths;
                                               ``min_period`` of the aggregation partition's
                                               view (-29.5)
flat, func        -88.0            +7.1        2,506 endpoints: lane ports into the top
                                               (-88.0), the slot update in ``u_agg`` (-28.5),
                                               one lane-to-lane path in the top (-6.6)
================  ===============  ==========  ==============================================

By lane port group, flat at SS: ``lane_payload`` -88.0, ``lane_valid`` -84.6 (through the
write-pointer increment and the entry clock-gate enables), ``lane_key`` -83.5,
``lane_credit`` +60.4. The worst payload path, ``lane_payload[135]`` to
``g_lane[2].u_lane.input_payload[43]``, holds a port buffer and five hold delay cells
(HB3, HB4, three HB1), 210 ps at SS, against some 48 ps of hold that its register needs at
FF. Its register is clocked 40 ps before the path's reference at SS and 23 ps after it at
FF: a wire-heavy branch at the west edge. The cells came from hold repair on placement and
global-route estimates in sessions with both corners, which at SS also reads a hold need
of some 30 ps on every lane path into a register at the mean: 5% of derate on either clock
path of about 320 ps. Each repair stage added cells, none took any out, and at FF the path
kept 44 ps of hold to spare. ``lane_valid`` drives the enables of the eight entry clock
gates of its lane, which sit high in the tree: 126 ps before the mean at SS, with 67 ps of
setup on the RVT gate's enable. The classes that the review named from the 1.0 GHz records
(the payload path's hold cells, the pointer increment, the top to ``u_section3`` requests,
the section credits, ``u_agg`` clocked late) all appear, but at 900 ps only the lane paths
and the slot update fail; the section requests and credits keep +87.7 and +62.3 ps.

Fixes, each at its cause
------------------------

Section. None needed: the grade's section is release 1.0's section after the ECO, as laid
out, with timing views written from the grade's constraints.

Aggregation partition. Synthesized and laid out again from the grade's constraints in
release 1.0's outline (``OUTLINE_WIDTH``) and with its pins, placed from release 1.0's DEF
(``PINS_DEF``), so that the slot update is mapped for 900 ps. The result stream's outside
budget falls from 650 to 550 ps: the top port keeps its 450 ps, and the strip wire, which
took about 70 ps from the ``res_ready`` pin to the partition in release 1.0's layout at SS,
keeps 100 ps (specification, section Budgets). Sign-off: setup +37.7 ps, hold +9.9 ps.

Top. Laid out again at 900 ps in release 1.0's outline with its pins. Three approaches
were tried, in thirteen layouts, each judged from the routed layout's slack at SS
(``timing: 6_final``) and its failing endpoints by class:

==  ==========================================================  ============  =========  ============================================
#   Change                                                      Worst (ps)    TNS (ps)   Failing endpoints
==  ==========================================================  ============  =========  ============================================
0   plain layout at 900 ps with release 1.0's flow               -122.4        -5,494     64 gate enables, 57 input registers, 50 entry
                                                                                          registers, 4 write pointers, 1 credit
1   entry gates drive their 35 registers themselves (the tree   (-47.1 at     n/a        gate enables and, from hold cells, entry and
    below each gate removed), SLVT gate, fed per gate           the tree)                input registers
2   as 1, ICGx5 SLVT gates, one feed per lane, registers 25 ps  -54.7         -6,337     166 input, 163 entry, 64 gates, 15 pointers
    before the mean, SLVT port buffers
3   groups of port registers fed against the mean (input        -45.2         -7,497     537 entry, 44 input, 33 gates, 16 pointers
    registers -15, pointers +15, entries -10), trim buffers
4   as 3 with negative hold margins at the tree and global      -113.1        -3,026     setup repair taken back for costing hold:
    route                                                                                 the strip buses
5   hold margins back; entries -20, inputs -25, pointers 0;     -80.0         -1,935     56 gates, 16 entry, 10 pointers, 8 input
    setup repair closes the ends within reach
6   as 5, a percent of period priced at 20% of area, repeated   -70.6         -15,012    420 entry: lane 0 fed through five buffers
    tap correction                                                                        of long wire, late at FF by 60 ps
7   tap correction at both corners                              -87.3         -18,221    the same long chain
8   taps where a tree net passes, chains of at most two         -31.4         -914       56 gates, 3 input, 3 entry, 1 credit
    buffers
9   as 8, an SLVT ``BUFx8`` port buffer on ``lane_valid``,      -31.0         -710       45 gates, 7 entry, 3 pointers, 1 input
    entries 12 ps before the mean
10  as 9, the chain order walks through clock inverters         -29.7         -583       33 gates, 1 entry register (-0.15)
    (chain 0 had lost 196 flops to a CKINVDC on it)
11  as 10, with the hold ECO on the routed top (below)          -29.7         -583       the same, by the flow's own reading
12  as 11, each entry gate drives its registers through one     -18.7         -346       35 gates (median -8.2), 10 entry registers
    ``BUFx12f`` (below); lane input registers listed under                               (-2.4), 2 credit outputs (-3.5), 1 input
    ``[[timing.offset]]``                                                                register (-0.4), by the flow's reading
==  ==========================================================  ============  =========  ============================================

Run 12 is the grade's top. Sign-off of run 10 (stopped after its timing checks) read setup
-18.3 ps on 24 gate enables and hold -3.2 ps at FF on 34 lane endpoints, the payload input
registers above all, where the flow's last repair had read at least +5 ps. With both
corners in one session, as the routing stages have them, hold on these port paths read some
14 ps better at FF than sign-off, which times each corner alone, reads it (+13.0 against -1.4
ps on ``lane_payload[191]`` to ``g_lane[4].u_lane.input_payload[7]``). The hold ECO
(``flow/hold_eco.tcl``, a stage of the grade's top between the route fix and the final
stage) therefore lists, in a session with the fast corner alone, every endpoint under 3 ps
of hold (73), and, in a session with both corners, puts an SLVT ``BUFx2`` in front of each one
whose setup at SS keeps 20 ps (71), legalizing the new cells alone and routing only their
nets again (142 nets, 0 violations). Two endpoints were left for their setup: the write
pointer bits 0 and 1 of lane 6 (hold -1.3 and -2.2 ps, setup +9.5 and +11.0 ps).

Sign-off of run 11 (stopped after its clock checks) then read setup -15.9 ps on 22 gate
enables, hold -1.9 ps on those two pointer bits, and two failures of the clock check: the
payload input registers of some lanes stood up to 48.5 ps ahead of the mean, past 5% of the
period (51 of 2,478 port registers), and the 35 registers behind each entry gate saw clock
edges of up to 80.4 ps at TT, against a limit of 60 (291 pins), since the gate drove them
alone. In run 12 each entry gate drives its registers through one ``BUFx12f_ASAP7_75t_L`` at
their centre, which sharpens the edges and also shortens the gate-to-register delay, so the
gate stands later for the same registers; and the lane input registers, clocked ahead of the
mean on purpose, are listed under ``[[timing.offset]]`` with that reason. The hold ECO found
no endpoint under 3 ps of hold in run 12 and added nothing.

The approaches, with their reasons:

- Late entry gates (runs 1 and 2). An entry gate sat high in the tree because its own tree
  of two buffer levels took some 100 ps down to its registers. Driving the 35 registers
  from the gate alone, as ``ICGx5_ASAP7_75t_SL`` (40 ps of enable setup at SS against 67 for
  the RVT gate; the DC gates switch 25 ps faster but want 30 ps more setup), clocks the gate
  later by what that tree took. The eight gates of a lane share one feed, since they take
  the same enable.
- Port registers against the mean (runs 3 to 10). A register that takes a lane pin with no
  logic between wants to stand ahead of the mean: at SS, the derates leave hold some 30 ps
  short at the mean, and a delay cell costs some 2.3 times its FF delay in setup. The
  window is wide: for such a register setup holds from 185 ps and hold from 296 ps of
  clock arrival at SS. The entries stand 12 ps ahead, the payload and valid input registers
  25 ps ahead, and the write pointer, behind its increment, at the mean. A chain of long
  wires keeps its SS delay at FF, where the tree's cells are some 40% faster, so the feeds
  tap a tree net where it passes, use at most two buffers, are corrected against both
  corners, and are trimmed to within 5 ps by small buffers.
- The port buffer of ``lane_valid`` (run 9) drives its lane's eight gate enables, its write
  pointer and its input register without a second stage.

What stays: the entry gate enables. A gate's enable is ``lane_valid`` ANDed with the
decoded write pointer, and ``lane_valid`` arrives 650 ps after the mean. The gate must then
be clocked no earlier than about 60 ps before the mean at SS, and its registers, 50 to 60 ps
behind the gate, would then stand at or after the mean, where their hold from ``lane_key``
needs delay cells that the 250 ps left to setup can't carry. Sign-off of run 12 finds 19 of
the 64 gate enables short, by 12.8 ps at worst; flat timing, which counts from the whole
unit's mean, finds 135 endpoints short by 21.9 ps at worst, the gate enables and, by up to
5.7 and 3.6 ps, ``lane_key`` and ``lane_payload`` paths. The flow's own reading, with both
corners in one session, gives 18.7 ps.The RTL
change that removes it: register ``lane_valid`` once more, or take the entries' gate
enables from the registered ``input_valid`` and write the entry a cycle later, which moves
the key queue's fill by one cycle (the key-queue write path in ``sja_lane``). The RTL is
frozen for the grade, so the miss stands in ``signoff/pending``.

Before and after, by level and class
------------------------------------

================================  ======================  =================================
Class (setup SS / hold FF, ps)    Release 1.0 at 900 ps   Grade (sign-off; flat)
================================  ======================  =================================
section, own paths                +150.1 / +10.4          +150.1 / +10.4
agg, result stream in             -53.3                   met (+37.7 overall); flat +73.3
agg, slot update                  -25.5; flat -28.5       met; flat +69.5
top, lane payload                 -77.6; flat -88.0       met; flat -3.6 / met
top, lane key                     flat -83.5              met; flat -5.7 / met
top, lane valid: gate enables     flat -84.6              -12.8; flat -21.9
top, lane valid: write pointer    flat -84.6              met; flat met
top, lane credit                  flat +60.4              met; flat +30.3
top, own paths                    flat -6.6               met; flat +44.0
top to and from the partitions    flat +43.5 and more     met; flat +69.5 and more
all hold at FF, flat              +7.1                    +7.0, func and shift
================================  ======================  =================================

Sign-off of the grade
---------------------

``signoff run signoff/<level>_g900.toml -j 6 --record`` (the top at ``-j 12``), one level at
a time, on the layouts of run 12; the rows are in ``runs/signoff.csv``:

=========================  ====================  ====================  =====================
Figure                     ``sja_section_g900``  ``sja_agg_g900``      ``sja_top_g900``
=========================  ====================  ====================  =====================
Verdict                    SIGNOFF OPEN          SIGNOFF OPEN          SIGNOFF OPEN
Open checks                bench, coverage,      bench, coverage,      bench, coverage,
                           mutants, gatesim      mutants, gatesim      mutants, gatesim,
                                                                       slack, levels
Setup SS / hold FF (ps)    +150.1 / +10.4        +37.7 / +9.9          -12.8 / +7.0
Static IR drop             0.45%                 0.45%                 1.87% VDD, 2.20% VSS
Power at the workload      60.0 mW               68.7 mW               380.7 mW
Die area (um2)             14,861                6,671                 114,008
DRC markers judged         0                     0                     0
Frozen outline and pins    n/a (release 1.0's    pass                  pass
                           layout)
Clock slew TT, port skew   pass                  pass                  58.0 ps; 27.1 ps
=========================  ====================  ====================  =====================

Every other check passed: lock, design, size, structure, equiv, rtl, crossings, placement,
macros, grid, routing, lvs, power, ir, drc, corners, parasitics, electrical, clocks, sdc,
constrained, exceptions, goals. ``levels`` at the top is open because both partitions' own
runs are. Release 1.0's power was 54.1, 61.7 and 341.6 mW: the grade runs the same workload
11% faster, with the macros' full-rate power scaled to it.

Project checks on the grade
---------------------------

- Scan shift through every chain (``make g900-checks``, run 12): PASS at
  ``sja_section`` (8 chains, 4,382 flops), ``sja_agg`` (8 chains, 4,092 flops) and ``sja_top``
  (51 chains, 28,332 flops, 110 to 661 a chain). Before run 10 the top's chain 0 failed here:
  its scan output had been joined after 464 of its 660 flops.
- Four-state reset (the RTL with the ECO): PASS, 29 control signals known after release.
- Floorplan figures: 11 of 11 within target; strip 901 nets of 1,284 tracks; channels 11.86
  to 11.91 um; SLVT share 0.1% (section), 4.1% (agg), 18.2% of the top's own 37,632 cells,
  4.3% of the unit's 176,760 placed cells, against at most 32%.
- Abstracts: ``flow/lef_outline.py`` finds each grade LEF equal to release 1.0's in outline,
  pins, pin order and pin shapes (504, 351 and 945 pins); seen to fail on a LEF with one pin
  moved by 54 nm.
- Flat timing at 900 ps, the grade's netlists and SPEF in every instance (run 12): func SS
  setup -21.9 ps on 135 endpoints (the entry gate enables, and ``lane_key`` and
  ``lane_payload`` paths by up to 5.7 and 3.6 ps), func FF hold +7.0 ps, shift SS setup
  +5,555 ps and FF hold +7.0 ps. Flat timing counts the port budgets from the mean over the
  whole unit, partitions included, where the top's sign-off counts from the top's own
  registers. Run 11 read hold -0.9 ps in func and -2.5 ps in shift there, and run 10 -2.4 and
  -4.1 ps.
- Early sign-off of each grade level (CI's steps): PARTIAL with every early check passing.

The workload's rate and latency in cycles are the released RTL's (6.49 keys per cycle, 13
cycles from lane port to survivor register); at 900 ps that is 7.21 keys per ns and 11.7 ns.

Release 1.0 unchanged
---------------------

After every change of the flow scripts above, release 1.0 was built again in the same
build folder (``make eco gds-sja_top views-sja_top THREADS=8``). Its 40 databases, DEF,
netlists, SPEF, views and synthesized netlists are byte-equal to those that commit 2b086c9,
release 1.0's sources, built in the same folder before any of these changes (md5 compared,
the list below). The GDS streams now carry no write
times, so their bytes differ from earlier builds in the time stamps alone: KLayout's
LayoutDiff finds the top's new GDS equal to one written before the change.

The checksums (md5) of release 1.0's files as built at commit c9be49e, GDS without write
times::

    a6b7e6eb1aaf2cb697ce026315b0057c  build/sja_section/layout/6_final.odb
    df854912a3ecc742f3516248b4d6b2bc  build/sja_section/layout/6_final.def
    a01ddfd14c15fa43c0a9906894c993d2  build/sja_section/layout/6_final.v
    fa7927a754e1c33d0872f100a14de087  build/sja_section/layout/6_final.spef
    4b758c798b244187c6adebd5495bc533  build/sja_section/layout/6_final.gds
    eea6c942d71a7658de0db1d6d318f58a  build/sja_agg/layout/6_final.odb
    74eeedb7834acaf37bfd601908ce4a92  build/sja_agg/layout/6_final.def
    046e016f5c630e36f6992e6258489190  build/sja_agg/layout/6_final.v
    80aef7d4dd641fcb6031b094e6c92aae  build/sja_agg/layout/6_final.spef
    5610ee7ef480cc76ee1299c3ed222b1b  build/sja_agg/layout/6_final.gds
    2c4c2d8a7d32a6706b03d905da955053  build/sja_top/layout/6_final.odb
    7b40f9b9f1a19a0ee0a77ca17285f7dd  build/sja_top/layout/6_final.def
    07fa9629fceeae893be0517f4758a36f  build/sja_top/layout/6_final.v
    f817ff9c0164cff998ede7e91ca0960c  build/sja_top/layout/6_final.spef
    923d550ab1d5e1aea1b15e3882e34011  build/sja_top/layout/6_final.gds
    4139c53ec585d7c04ecda4569cdf741e  build/sja_agg/views/sja_agg_fast.lib
    99631c98b833a2ebb0b07f995cf6afb0  build/sja_agg/views/sja_agg_slow.lib
    d397848161521b73d1dd06ca77a5fe1f  build/sja_agg/views/sja_agg_typical.lib
    b7749e38c94b0ac2c30497903a9f1501  build/sja_section/views/sja_section_fast.lib
    2f8fc572a2925619e615151611add95d  build/sja_section/views/sja_section_slow.lib
    c19b91d5d158eb3e740c08a28fd49baf  build/sja_section/views/sja_section_typical.lib
    1b68d3f481905cf3ea7c35803989e356  build/sja_top/views/sja_top_fast.lib
    913b174a20adf0af112ccb2836dd3b0e  build/sja_top/views/sja_top_slow.lib
    883e75ab857f3298d299ac4fa8aabe10  build/sja_top/views/sja_top_typical.lib
    e94bfb3d4167401a88e3416d0dba2911  build/sja_agg/views/sja_agg.lef
    01453a6f92d784572bf11506a8a49224  build/sja_section/views/sja_section.lef
    f21d85a87cfbe15e5623a30bea41e8f3  build/sja_top/views/sja_top.lef
    5d7b235ccfd0dd4addba434fe5abf5c4  build/sja_agg/synth/sja_agg.v
    f9a6c2c37797e07ff5188486186cc942  build/sja_section/synth/sja_section.v
    5a300865f04525da8b7ac9462e49abff  build/sja_top/synth/sja_top.v
    d4c6e93b39ad5a527a8e994bc19c46db  build/eco/sja_section/layout/6_final.odb
    e9eb169459eb116910c83485c285b40e  build/eco/sja_section/layout/6_final.def
    0f8fd94e2303bc16d12f8f232a254135  build/eco/sja_section/layout/6_final.v
    4d20b77e961c69a27f776e425c237be0  build/eco/sja_section/layout/6_final.spef
    79452fab4bb99565818561f199f58a45  build/eco/sja_section/layout/6_final.gds
    11b3cb8880aa40a238e185bcf55d9039  build/eco/sja_section/views/sja_section_fast.lib
    7722f3b0439b07938fa249ea852d352e  build/eco/sja_section/views/sja_section_slow.lib
    8774fdf519f6f2c092e1e03bfe4bf5e4  build/eco/sja_section/views/sja_section_typical.lib
    01453a6f92d784572bf11506a8a49224  build/eco/sja_section/views/sja_section.lef
    ae2200d6632f834ad4193c21f9a154ec  build/eco/sja_top/6_final.gds
    db2438f4802035938a95ad2ea489ba8d  build/eco/sja_top/views/sja_top_fast.lib
    1dba10eb114e5cb9cacfc4c1d167c88f  build/eco/sja_top/views/sja_top_slow.lib
    cacb0616d75301bab7490d492124acc4  build/eco/sja_top/views/sja_top_typical.lib
    f21d85a87cfbe15e5623a30bea41e8f3  build/eco/sja_top/views/sja_top.lef
    e7a4b1cf8b990b960b135fbd12d7a29d  build/eco/sja_section/synth/sja_section.v

Rebuilding the grade from a clean checkout
------------------------------------------

A clean clone at commit 5b2e315 (which adds to c9be49e documents, a prerequisite of ``make
g900-layout`` on release 1.0's views and one of ``make eco-section`` on the frozen
section's abstract, which the clean clone first stopped on) ran ``make g900-layout
THREADS=8`` from an empty build folder. Every grade file below, and each of release 1.0's
databases, netlists, SPEF and views that it built on the way (17 files), came out byte-equal
to the working build's (md5 compared). The grade's files as signed off::

    820898852848dd6bf9f2b70ec43eca72  build/g900/sja_agg/layout/6_final.odb
    d4c6e93b39ad5a527a8e994bc19c46db  build/g900/sja_section/layout/6_final.odb
    02d58bafe6c7558b16eaf489036abc62  build/g900/sja_top/layout/6_final.odb
    d73a79795ddebd76e1d1e999055a44e3  build/g900/sja_agg/layout/6_final.def
    e9eb169459eb116910c83485c285b40e  build/g900/sja_section/layout/6_final.def
    63e299c8866871da4ee4d5dab97eb474  build/g900/sja_top/layout/6_final.def
    f8c739095482f5bf568a7523741ea307  build/g900/sja_agg/layout/6_final.v
    0f8fd94e2303bc16d12f8f232a254135  build/g900/sja_section/layout/6_final.v
    bff67472ac0ba05039363d588409b42f  build/g900/sja_top/layout/6_final.v
    50bdcfc3d74a03652f82a3d3188f9efc  build/g900/sja_agg/layout/6_final.spef
    4d20b77e961c69a27f776e425c237be0  build/g900/sja_section/layout/6_final.spef
    5b5a574b0d89971650c95322aa568e88  build/g900/sja_top/layout/6_final.spef
    e701dd2285500a6d4823681b0f3f1782  build/g900/sja_agg/layout/6_final.gds
    79452fab4bb99565818561f199f58a45  build/g900/sja_section/layout/6_final.gds
    16a00fa24215ddd1fcea1e5928f5afdb  build/g900/sja_top/layout/6_final.gds
    2484ba56df7f750aea825fc148677bf0  build/g900/sja_agg/views/sja_agg_fast.lib
    305556da3a75a357cc1078c9bf0254fe  build/g900/sja_agg/views/sja_agg_slow.lib
    9bb8725ac2c7af194b1ebcee15a04ef6  build/g900/sja_agg/views/sja_agg_typical.lib
    11b3cb8880aa40a238e185bcf55d9039  build/g900/sja_section/views/sja_section_fast.lib
    7722f3b0439b07938fa249ea852d352e  build/g900/sja_section/views/sja_section_slow.lib
    8774fdf519f6f2c092e1e03bfe4bf5e4  build/g900/sja_section/views/sja_section_typical.lib
    471dd87e5caa98031d567b5232ca052b  build/g900/sja_top/views/sja_top_fast.lib
    edf1c1757f1c49199ac562b23dd2acbd  build/g900/sja_top/views/sja_top_slow.lib
    fe0398e35e0a6630317a6eefdc2faa95  build/g900/sja_top/views/sja_top_typical.lib
    e94bfb3d4167401a88e3416d0dba2911  build/g900/sja_agg/views/sja_agg.lef
    01453a6f92d784572bf11506a8a49224  build/g900/sja_section/views/sja_section.lef
    f21d85a87cfbe15e5623a30bea41e8f3  build/g900/sja_top/views/sja_top.lef

Open items
----------

- The top's entry gate enables (setup -12.8 ps at SS at the top, -21.9 ps flat, where
  ``lane_key`` and ``lane_payload`` paths also miss by up to 5.7 and 3.6 ps): listed in
  ``signoff/pending`` with the RTL change above; flat timing, the project's own check, fails
  on these paths.
- The locked testbench's ``ring_reset`` run fails at 0.9 ns on every level (its fourth ring
  reset comes after the unit has taken all 3,064 rows; 2,990 at 1.0 ns; the same RTL passes
  at 1.0 ns and fails at 0.95 and 0.9 ns), so bench, gate-level runs, coverage and mutants
  stay open at every grade level, listed in ``signoff/pending``.
- The release run of release 1.1 (one clean checkout running ``make signoff`` and ``make
  signoff-g900``) had not been made here, nor the hand-off set from it; both were made at
  commit 1fb37e6 (record Release 1.1: the release run at commit 1fb37e6). ``make handoff`` in the
  working build (at the run-11 layouts) collected the grade's 36 files into ``g900/`` and
  failed on release 1.0's flat timing reports, which that build did not hold.
- As for release 1.0: macro timing and power rest on typical-only views and placeholder
  figures (scaled to the faster clock), sign-off's DRC runs the kit's deck on a sample of
  windows, and no noise analysis has been run.
