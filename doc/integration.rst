Putney-SJA integration notes
============================

Putney-SJA is delivered as one hard block, ``sja_top``, with one supply pair (``VDD`` and
``VSS``), a core clock ``clk`` at 1.0 GHz and a register ring clock ``ring_clk`` at
100 MHz. Inside it stand four placements of the section partition (``u_section0`` to
``u_section3``, master ``sja_section``) and one of the aggregation partition (``u_agg``,
master ``sja_agg``). The chip connects only to the top's pins. The partitions are described
here in short form, because their views are part of the hand-off set and the top was closed
against their budgets and clock latencies.

These notes describe the layouts of release 1.4's run (``make signoff`` and ``make
signoff-g900`` at commit 5915253, record Release 1.4: the core reset repaired, laid out and
signed off, at commit 5915253). Its partitions are byte for byte those of the release run at
commit 2823926 (record Release sign-off run) and of every release since, and its tops are
laid out again after the core reset repair. The section
that chip integration takes is the one after the arbiter ECO, whose abstract
equals the frozen one byte for byte. Pin positions are taken from the abstracts
(``sja_top.lef``, ``sja_section.lef``, ``sja_agg.lef``), and outlines from the floorplan
reports that ``flow/floorplan_top.tcl`` and ``flow/floorplan_partition.tcl`` write.

Outline
-------

The core is inset 1.08 um from the die edge on every side. The partitions stand in one row
on a 50 um bus strip along the south edge (core y = 1.08 to 51.08 um), east of a 45 um west
column (x = 1.08 to 46.08 um) that holds the lane logic and the eight lane rings. Every
partition is placed unrotated (``R0``), with channels of 11.86 to 11.91 um between them.

==============  ===============  =================  =================  ==========================
Instance        Master           Die (um)           Core (um)          Lower left in the top (um)
==============  ===============  =================  =================  ==========================
top             ``sja_top``      483.678 x 235.710  481.518 x 233.550  0, 0
``u_section0``  ``sja_section``  82.026 x 181.170   79.866 x 179.010   57.984, 51.080
``u_section1``  ``sja_section``  82.026 x 181.170   79.866 x 179.010   151.872, 51.080
``u_section2``  ``sja_section``  82.026 x 181.170   79.866 x 179.010   245.808, 51.080
``u_section3``  ``sja_section``  82.026 x 181.170   79.866 x 179.010   339.696, 51.080
``u_agg``       ``sja_agg``      37.098 x 179.820   34.938 x 177.660   433.584, 51.080
==============  ===============  =================  =================  ==========================

The macros are placed as below (routed layouts, sizes from the platform's macro LEF):

======================  =============  =============  =========================================================
Macro                   Level          Size (um)      Placement in the level (um)
======================  =============  =============  =========================================================
``fakeregfile_32x46``   top, 8 lane    6.08 x 16.80   x = 11.880, mirrored (``FN``) so that the pins face east,
                        rings                         lane 0 at y = 214.800, each next lane 22.944 lower
``fakeram_256x64``      each section,  16.72 x 42.00  banks 0 to 3 at x = 1.080 (``FN``), banks 4 to 7 at
                        8 banks                       x = 64.208 (``N``), in rows at y = 11.808, 53.904,
                                                      96.000 and 138.096
``fakeregfile_128x64``  ``u_agg``, 8   8.36 x 33.60   bank b has its state table at x = 1.080 (``FN``) and its
                        regfiles                      sum table at x = 27.640 (``N``), at y = 11.952 + 44.4 b
======================  =============  =============  =========================================================

The top's abstract obstructs M1 to M9 over the whole die, so the chip routes nothing across
the unit. The partitions' abstracts obstruct M1 to M6, and the top routes over them on M7
alone, north to south.

Top pins
--------

Every signal pin is on the die edge. Positions are pin centres along the edge, taken from
``sja_top.lef``. The pins have not moved since the layout of 732b19c.

=============  =============================================  ====  =====  ======  ================================================
Group          Ports                                          Pins  Edge   Layers  Position (um)
=============  =============================================  ====  =====  ======  ================================================
Lanes          ``lane_valid[7:0]``, ``lane_key[255:0]``,      640   west   M4, M6  y = 51.08 to 231.57, lane l in its own 22.944 um
               ``lane_payload[367:0]``, ``lane_credit[7:0]``                       window beside its ring, lane 0 at the north
Result stream  ``res_valid``, ``res_data[127:0]``,            130   east   M4, M6  y = 43.92 to 50.99, level with the strip
               ``res_ready``
Ring           ``ring_in_valid``, ``ring_in_data[31:0]``,     66    south  M5      x = 221.29 to 232.81
               ``ring_out_valid``, ``ring_out_data[31:0]``
Clocks         ``clk``                                        1     south  M5      x = 241.836
Clocks         ``ring_clk``                                   1     south  M5      x = 225.420
Resets         ``rst_n``                                      1     south  M5      x = 202.188
Resets         ``ring_rst_n``                                 1     south  M5      x = 221.868
Scan           ``scan_in[10:0]``, ``scan_out[10:0]``          22    south  M5      x = 2.60 to 44.56, under the west column
Scan           ``scan_in[42:11]``, ``scan_out[42:11]``        64    south  M5      under the section whose chains they are
Scan           ``scan_in[50:43]``, ``scan_out[50:43]``        16    south  M5      x = 435.76 to 468.49, under ``u_agg``
Test           ``scan_en``                                    1     south  M5      x = 67.308
=============  =============================================  ====  =====  ======  ================================================

Pins on one layer are at least 0.096 um apart on M4 and M5 and 0.128 um apart on M6. Pin
shapes are 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6 and 0.024 x 0.084 um on M5, except
``clk`` and the scan pins of chains 0 to 10, which are 0.024 x 0.240 um. A chain's
``scan_in`` and ``scan_out`` pins are 1.0 um apart under the west column, 5.0 um under a
section and 2.1 um under ``u_agg``.

Partition pins
--------------

===============  ===========  =====  =====  =========================  ============
Partition        Signal pins  Edge   Layer  Position (um, own origin)  ``clk`` (um)
===============  ===========  =====  =====  =========================  ============
``sja_section``  502          south  M5     x = 3.56 to 78.44          x = 41.004
``sja_agg``      349          south  M5     x = 0.78 to 36.11          x = 18.540
===============  ===========  =====  =====  =========================  ============

Every partition pin is on the south edge, facing the strip at y = 51.08 um in the top, with
pins at least 0.096 um apart. The supply pins are on M6 (see Supply).

Supply
------

Every level has the nets ``VDD`` and ``VSS`` in one voltage domain. The Liberty views are at
0.63 V and 100 C (slow), 0.70 V and 25 C (typical) and 0.77 V and 0 C (fast). The grids are
built by ``flow/power_partition.tcl`` and ``flow/power_top.tcl``.

===============  =========  =====================================================  ======================================================
Level            Pin layer  Supply pins                                            Grid below the pins
===============  =========  =====================================================  ======================================================
``sja_top``      M9         north-south straps over the core height, 1.6 um wide,  M1 and M2 rails, M5 and M6 every 5.4 um, M7 every
                            each rail every 6.4 um (75 per rail)                   10.8 um (a pair every 1.632 um over each ring), M8
                                                                                   every 6.4 um
``sja_section``  M6         east-west straps across the core, 0.288 um wide,       M1 and M2 rails, M5 every 5.4 um
                            each rail every 5.4 um (33 ``VDD``, 34 ``VSS``)
``sja_agg``      M6         as the section (33 ``VDD``, 33 ``VSS``)                M1 and M2 rails, M5 every 2.7 um
===============  =========  =====================================================  ======================================================

The top meets each partition's M6 pins with M7 straps every 10.8 um over the partition.

The top is fed on its M9 straps from the chip's bump array directly above it. The IR
analysis models the array as ``flow/bump_sources.py`` writes it into the top's sign-off
configuration:

- Each rail has a bump every 40 um in both directions, with a 16 um pad.
- The array is anchored with a ``VDD`` bump centred on the westmost ``VDD`` M9 strap,
  because the lane logic in the west column draws the most current. The ``VSS`` bumps sit
  half a pitch (20 um) east and north of the ``VDD`` bumps.
- A bump feeds every M9 strap of its rail that its pad covers, at points 2 um apart along
  the strap under the pad.

If the chip's bump array lies differently over the unit, the feed points must be written
again from the top's routed DEF (``make bumps``) and the IR analysis run again.

The static drop is split between the levels, because their drops add. The shares are the
locked limits of each level's sign-off, 3% per rail in all.

===============  =====  =====================  ===================================================
Level            Share  Measured, VDD / VSS    Run
===============  =====  =====================  ===================================================
``sja_top``      2.5%   1.69% / 1.98%          release run at 2823926, frozen top
``sja_section``  0.5%   0.41% / 0.31%          release run at 2823926, frozen and after the ECO
``sja_agg``      0.5%   0.40% / 0.41%          release run at 2823926
===============  =====  =====================  ===================================================

Clocks and resets
-----------------

``clk`` clocks every register of the unit except the ring node, which runs on ``ring_clk``.
The top's tree is rooted at the ``clk`` pin in the middle of the south edge and is built
from ``BUFx12f_ASAP7_75t_L``. Each lane ring's clock pin has a buffer of its own beside the
nearest leaf buffer of the register tree. Each partition's clock pin is fed by a chain of
clock buffers of its own, one every 60 um from a tree net near the root, chosen so that the
partition's registers run close to the top's mean register arrival. In the top's layout of
732b19c they ran +33.3, -20.9, +25.9 and +11.2 ps from that mean in ``u_section0`` to
``u_section3`` and +108.9 ps in ``u_agg`` (record Top layout to GDS, section Partition
clocks). The specification's clocking section gives the reason the aggregation partition
stays late and the flat slack across its boundary.

The insertion delays as the timing views give them (``min_clock_tree_path`` and
``max_clock_tree_path`` at zero input slew, ps) are:

=====================  ============  ===============  =============  =============
View                   Clock         Slow, min / max  Typical        Fast
=====================  ============  ===============  =============  =============
``sja_section``        ``clk``       130.9 / 158.9    96.8 / 122.4   77.7 / 102.3
``sja_section``, ECO   ``clk``       130.9 / 159.2    96.8 / 122.6   77.7 / 102.5
``sja_agg``            ``clk``       171.6 / 230.5    127.9 / 179.9  103.6 / 152.4
``sja_top``            ``clk``       232.3 / 365.1    175.6 / 284.3  143.5 / 239.4
``sja_top``            ``ring_clk``  88.0 / 99.4      64.1 / 71.7    50.7 / 58.6
=====================  ============  ===============  =============  =============

The partitions' rows are from the views of the release run at 2823926, which every later
run rebuilt byte for byte, and the top's from release 1.4's run at 5915253. The top after the
ECO has the same insertion delays: its views differ from these in the area (82.4 um2 more, the
ECO section's) and by at most 0.02 ps in some arcs. The top's clock tree takes the mean of each
partition's slow pair (144.9 ps and 201.0 ps) as its insertion.

Each corner's view is written in a session that reads only that corner's libraries
(``flow/views.tcl``), because with several corners read the fast view would carry the slow
corner's clock-to-output and hide hold misses at the top. In the ECO section's views the
``clk`` to ``cfg_done`` arc at the table's first slew and load reads 205.4 ps (slow),
151.6 ps (typical) and 121.1 ps (fast).

``rst_n`` and ``ring_rst_n`` are asserted low asynchronously and released through their own
two-stage synchronizers in the top (``sja_reset_sync``, instance ``u_core_reset_sync`` on
``clk`` and ``u_ring_reset_sync`` on ``ring_clk``), two clock edges after the pin rises. The
release needs the clock running. The core reset is registered once more in the top, then
once for each partition, and again at each partition's ``rst_n`` pin, where core registers
use it as a synchronous reset. The top's own registers take their reset from ``core_rst_n``,
which clears at once with the synchronizer and is released on the same edge as the
partitions' pin registers. So the core takes a reset at the first rising edge of ``clk``
that the fall of ``rst_n`` reaches, and the top and every partition leave it together at the
sixth rising edge after ``rst_n`` rises. ``lane_credit`` and ``res_valid`` are low at every
rising edge from the second after the fall up to and including that sixth edge, and the
first may still show the value from before the reset. The constraints bound the path from
each reset pin to one period (1,000 ps in func, 10,000 ps in shift) without clock latency
and with no hold check.

Register ring
-------------

The units of a chip form one daisy-chained ring on ``ring_clk``. A unit's ``ring_out_valid``
and ``ring_out_data`` drive the next unit's ``ring_in_valid`` and ``ring_in_data``, and each
unit passes every word on one ring cycle later. Frames and registers are given in the
interface note, section Register ring.

Only the ring node runs on ``ring_clk``. A register access crosses into ``clk`` by a
four-phase request and acknowledge with held data, and only the request and the acknowledge
pass through two-stage synchronizers (``sja_sync``). The ring node also reads the
synchronized core reset through a synchronizer of its own. In the top's constraints every
path between ``clk`` and ``ring_clk`` is bounded to 1,000 ps (10,000 ps in shift) without
clock latency and with no hold check. The chip needs no phase relation between the clocks.

Scan
----

Scan is full, with 51 chains at the top's ports. A chain never mixes ``clk`` and ``ring_clk``
and holds at most 800 flops. Clock gates take ``scan_en`` as their test enable.

========  =================================  ============  =======================================
Chains    Owner                              Clock         Ports
========  =================================  ============  =======================================
0 to 9    top                                ``clk``       ``scan_in[9:0]``, ``scan_out[9:0]``
10        top, the ring node                 ``ring_clk``  ``scan_in[10]``, ``scan_out[10]``
11 to 42  ``u_section0`` to ``u_section3``,  ``clk``       ``scan_in[42:11]``, ``scan_out[42:11]``
          eight each in that order
43 to 50  ``u_agg``                          ``clk``       ``scan_in[50:43]``, ``scan_out[50:43]``
========  =================================  ============  =======================================

The partitions' chains pass through the top without a register. Every level's constraints
hold ``scan_en`` at 0 in func and at 1 in shift (``set_case_analysis``), and in shift both
clocks run at 100 MHz. The scan shift check shifts all 51 chains of the routed top (record
Top layout to GDS, section Scan order at the top) and the eight of each partition (the
README, section Status).

``scan_en`` must be set before the shift and held through it. With ``scan_en`` held at 1,
the kit's clock gate has only a falling-edge arc to its gated clock, so a timer leaves every
gated register untimed. The flat run therefore left the test enable free in shift, timed for
setup within one core period and without a hold check (record Flat timing across both
levels, section Findings). Timing of the shift at the chip should do the same.

Lane credits at reset
---------------------

The lane protocol is given in the interface note, section Lanes and credits. Around a core
reset it behaves as follows:

- ``lane_credit`` and ``res_valid`` are held low around a core reset at the edges given in
  section Clocks and resets. The sender counts no credit, and the receiver takes no
  record, before the seventh rising edge of ``clk`` after ``rst_n`` rises.
- After release the mode is ``IDLE``, and no credit is sent until the ring master writes
  ``BUILD`` or ``PROBE`` to ``MODE``. Credits then flow on a lane while a key-queue entry
  (8 per lane) and a ring slot (32 per lane) are free for every credit outstanding.
- The sender holds no credits after a core reset, and its count for each lane must be
  cleared together with the unit's core reset. The count goes up by one in every cycle in
  which ``lane_credit[l]`` is high and down by one for every row sent, and never exceeds
  eight.
- A credit can be used at the earliest in the cycle after its pulse. A row sent on a valid
  credit is never refused, whatever the mode.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the level's own registers, and every
minimum delay is 0. Every level uses a setup uncertainty of 30 ps and a hold uncertainty of
10 ps, a derate of 0.95 early and 1.05 late, and a 10 fF load on every output. Sign-off
drives the inputs with ``BUFx4_ASAP7_75t_L``. The SDC that the views are built from leaves
that driver out, because the top's own cells replace it.

The top's budgets are taken from ``constraints/sja_top.func.sdc`` and
``constraints/sja_top.shift.sdc``:

=======================================================  ====  ============  ================  =================
Ports                                                    Dir   Clock         Func (ps, share)  Shift (ps, share)
=======================================================  ====  ============  ================  =================
``lane_valid``, ``lane_key``, ``lane_payload``           in    ``clk``       650, 65%          650, 6.5%
``lane_credit``                                          out   ``clk``       650, 65%          650, 6.5%
``res_ready``                                            in    ``clk``       450, 45%          450, 4.5%
``res_valid``, ``res_data``                              out   ``clk``       450, 45%          450, 4.5%
``ring_in_valid``, ``ring_in_data``                      in    ``ring_clk``  4,000, 40%        4,000, 40%
``ring_out_valid``, ``ring_out_data``                    out   ``ring_clk``  4,000, 40%        4,000, 40%
``scan_in``, ``scan_out`` of chains 0 to 9 and 11 to 50  both  ``clk``       250, 25%          2,500, 25%
``scan_in[10]``, ``scan_out[10]``                        both  ``ring_clk``  250, 2.5%         2,500, 25%
``rst_n``, ``ring_rst_n``                                in    none          max delay 1,000   max delay 10,000
=======================================================  ====  ============  ================  =================

The partitions' budgets are taken from ``constraints/sja_section.func.sdc`` and
``constraints/sja_agg.func.sdc``, the SDC that ``flow/views.tcl`` builds the views from,
through copies (``sja_section.views.sdc``, ``sja_agg.views.sdc``) that differ only by the
missing driver. The shift figures are from the matching ``.shift.sdc`` files. No SDC sets a
clock latency. The clock is propagated, and the latency is the partition's own insertion as
its slow view gives it.

``sja_section``, the same for every placement:

=============  ===================================================  ===  =====================  =====================
Group          Ports                                                Dir  Func (ps, share)       Shift (ps, share)
=============  ===================================================  ===  =====================  =====================
Requests       ``req_valid``, ``req_key``, ``req_tag``, ``req_op``  in   500, 50%               5,000, 50%
Credits        ``req_credit``                                       out  500, 50%               5,000, 50%
Responses      ``rsp_valid``, ``rsp_tag``, ``rsp_hit``              out  500, 50%               5,000, 50%
Configuration  ``rst_n``, ``cfg_valid``, ``cfg_op``, ``cfg_row``,   in   500, 50%               5,000, 50%
               ``cfg_wdata``
Configuration  ``cfg_rdata``, ``cfg_done``                          out  500, 50%               5,000, 50%
Scan           ``scan_en``, ``scan_in``                             in   500, 50%               5,000, 50%
Scan           ``scan_out``                                         out  500, 50%               5,000, 50%
Clock latency  ``clk``                                              in   130.9 to 158.9 (slow)  130.9 to 158.9 (slow)
=============  ===================================================  ===  =====================  =====================

``sja_agg``:

=============  ======================================================  ===  =====================  =====================
Group          Ports                                                   Dir  Func (ps, share)       Shift (ps, share)
=============  ======================================================  ===  =====================  =====================
Survivors      ``sv_valid``, ``sv_flush``, ``sv_group``, ``sv_value``  in   500, 50%               5,000, 50%
Survivors      ``sv_ready``                                            out  500, 50%               5,000, 50%
Result stream  ``res_ready``                                           in   650, 65%               5,000, 50%
Result stream  ``res_valid``, ``res_data``                             out  650, 65%               5,000, 50%
Configuration  ``rst_n``, ``cfg_valid``, ``cfg_op``                    in   500, 50%               5,000, 50%
Configuration  ``cfg_done``                                            out  500, 50%               5,000, 50%
Scan           ``scan_en``, ``scan_in``                                in   500, 50%               5,000, 50%
Scan           ``scan_out``                                            out  500, 50%               5,000, 50%
Clock latency  ``clk``                                                 in   171.6 to 230.5 (slow)  171.6 to 230.5 (slow)
=============  ======================================================  ===  =====================  =====================

The result stream runs from the aggregation partition's output registers to the top's east
pins with no register between, so the partition keeps 350 ps, and the top's 450 ps port
budget and the strip wire take the other 650 ps.

The 900 ps grade
----------------

The 900 ps grade is the same unit at a 900 ps core clock, for the same slot: its abstracts
equal release 1.0's in outline, pins, pin order and pin shapes (``flow/lef_outline.py``,
record The 900 ps grade: first timing, fixes and sign-off). Its partitions' layouts and views
are those of release 1.1's release run at commit 1fb37e6, rebuilt byte-equal since, and its
top is laid out again in release 1.4's run. What differs:

- The section is release 1.0's section after the ECO, as laid out, with timing views written
  from the grade's constraints (``constraints/g900``). The aggregation partition and the top
  are synthesized and laid out again in release 1.0's outlines, with release 1.0's pins
  placed from its layouts, so their netlists, SPEF and GDS are new.
- Every partition port takes 450 ps outside in func, and the aggregation partition's result
  stream 550 ps (the top's 450 ps port budget and 100 ps of strip wire). The top's own budgets
  are release 1.0's, and the reset and crossing bounds are one period, 900 ps. The shift
  mode is release 1.0's.
- At the top, each key-queue entry's clock gate, ``ICGx5_ASAP7_75t_SL``, drives its registers
  through one ``BUFx12f_ASAP7_75t_L`` with no tree of its own, the entries stand 12 ps and the
  lanes' payload and valid input registers 25 ps ahead of the top's mean register arrival at
  SS (the latter listed under ``[[timing.offset]]``), and ``lane_valid`` has a
  ``BUFx8_ASAP7_75t_SL`` port buffer (specification, section Clocks and resets). The
  aggregation partition's registers run about 96 ps behind the top's mean.

Insertion delays of the grade's views (ps, as above):

=====================  ============  ===============  =============  =============
View                   Clock         Slow, min / max  Typical        Fast
=====================  ============  ===============  =============  =============
``sja_section``        ``clk``       130.9 / 159.2    96.8 / 122.6   77.7 / 102.5
``sja_agg``            ``clk``       172.6 / 230.0    128.4 / 181.0  103.3 / 154.1
``sja_top``            ``clk``       232.7 / 364.6    176.0 / 285.3  143.9 / 241.0
``sja_top``            ``ring_clk``  87.2 / 99.2      63.6 / 72.2    50.3 / 59.0
=====================  ============  ===============  =============  =============

The grade's top carries the revised lane (Putney-SJA specification, section Key-queue load at
the 900 ps grade): the entry gate enables come from the pointer registers, and the lane groups
stand at the specification's targets against the top's mean (entries -8.0, payload input
-20.8, valid input -20.7, write pointer +3.0 ps at SS). It was synthesized and laid out again
with the core reset repair in the same outline, pins, pin order and macro places, and its
abstract equals release 1.0's. All three grade levels are signed off (record Release 1.4: the
core reset repaired, laid out and signed off, at commit 5915253). Flat timing passes in func
(setup +6.3 ps, hold +0.2 ps) and misses hold in scan shift by up to 2.9 ps on 185 lane input
endpoints, where the flat run counts the lane budgets from a section's register.

Hand-off set
------------

``make handoff`` collects the hand-off set in ``build/handoff``, one folder a level and one
for flat timing, with ``MANIFEST.txt``, which names the commit of the checkout and, for each
file, where it was built and its SHA-256:

===============  ==========================================================================
Folder           Contents
===============  ==========================================================================
``sja_section``  the section after the ECO: GDS, LEF, Liberty at the slow, typical and fast
                 corners, final netlist, SPEF, the SDC of each mode and the SDC its views
                 were built from
``sja_agg``      the same for the aggregation partition
``sja_top``      the top with the ECO section merged into its GDS, LEF, Liberty at each
                 corner written with the ECO section's views, final netlist, SPEF and the
                 SDC of each mode
``flat``         flat timing summaries and path reports of each mode and corner, with the
                 frozen section and with the ECO section in all four places
===============  ==========================================================================

Nothing in the set is committed. It is built from the build folder of the checkout named
in the manifest; the set of the release was built in the clean checkout of the record
Release sign-off run, after its sign-off.

What rests on estimates
-----------------------

- **Macro timing.** The SRAM and register-file views (``fakeram_256x64``,
  ``fakeregfile_128x64`` and ``fakeregfile_32x46``) are typical only (0.7 V, 25 C), and the
  same view is read at the slow, typical and fast corners. To cover that, the func and shift
  SDC of each level doubles the derate on its own macros to 0.90 early and 1.10 late. The
  sign-off configurations set no derate of their own and take these from the SDC. Slacks
  through the macros are estimates at every corner.
- **Macro power.** A macro's power is its Liberty power plus the figure that the
  specification gives in section Power and the sign-off limits set per macro: 3 mW for a
  ``fakeram_256x64``, 2 mW for a ``fakeregfile_128x64`` and 1 mW for a
  ``fakeregfile_32x46``, 120 mW in all. Macros take 46.6 mW of a section's 54.1 mW and
  60.1 mW of the aggregation partition's 61.7 mW, and 330.1 mW of the unit's 341.4 mW at
  the workload (release run at 2823926; 341.5 mW in release 1.4's run). Every IR figure
  above rests on these placeholders.
- **Flat timing.** The flat runs of release 1.4's run (+5.8 ps setup at slow and +7.1 ps
  hold at fast before the ECO, +3.8 ps and +7.1 ps with the ECO section) do not check slew,
  capacitance, fanout or pulse width, and leave out about 40 fF of coupling capacitance
  on the partitions' port nodes (record Flat timing across both levels). No noise analysis
  has been run.
- **Physical checks.** In the partitions' sign-off, LVS traced the GDS's metal and vias to
  the cells' pins, because the kit has no LVS deck, and the DRC deck ran on 36 of the die's
  windows, with markers of rules that stock blocks break too left unjudged (Sign-off of both
  partitions).

Open items
----------

- In release 1.4's run every level passed sign-off and, in its rebuild from an empty build
  folder, the release bars at every level after the ECO and of the grade (record Release 1.4:
  the core reset repaired, laid out and signed off, at commit 5915253). One item is pending:
  at the 900 ps grade, flat timing in scan shift misses hold at FF by up to 2.9 ps on 185
  lane input endpoints.
- The estimates above stand until the macros have views at every corner and their own
  power figures; flat timing has no noise analysis.
