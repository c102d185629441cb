Putney-SJA specification
========================

Putney-SJA filters a fact-table probe stream against a Bloom filter of a dimension
table and sums the surviving rows by group code. It takes eight key lanes from a
column-scan engine on its west edge and sends partial aggregates east on a 128-bit
result stream. A chip carries 16 units, which share a daisy-chained register ring on
the south edge. The unit is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). Ports, registers, protocols and the outcome of every conflict are in the
interface note. This note gives the structure, the clocking and the floorplan, and it
derives the sizes and margins that the implementation uses.

Function
--------

In ``BUILD`` mode every row sets one bit in each of four filter sections. Each section
hashes the 32-bit key with its own H3 hash: every set key bit XORs one 17-bit row of a
32 x 17 seed matrix into the index. Index bits [16:14] pick one of eight 256 x 64
banks, bits [13:6] the word and bits [5:0] the bit, so each section holds 128 Kib and
the filter 512 Kib. In ``PROBE`` mode a row survives when its bit is set in all four
sections. A survivor's 46-bit payload holds a 14-bit group code and a 32-bit value.
The aggregation partition keeps 512 slots in four banks (group bits [1:0]) of 128 slots
(bits [8:2]) tagged by bits [13:9]. Each slot holds a count and a 64-bit sum. A survivor
of another group evicts the slot's partial aggregate to the result stream, and
``FLUSH`` drains every slot, so the records of a group add up to its totals.

The bit-exact reference model is ``model/sja_model.py``. The testbench checks the
unit's totals against the cases that ``model/make_cases.py`` writes.

Levels
------

=====================  ========================  =====  ==============================
Level                  Instances                 Count  Macros
=====================  ========================  =====  ==============================
``sja_top``            top                       1      8 x ``fakeregfile_32x46``
``sja_section``        ``u_section0`` to ``3``   4      8 x ``fakeram_256x64`` each
``sja_agg``            ``u_agg``                 1      8 x ``fakeregfile_128x64``
=====================  ========================  =====  ==============================

The two partitions are hardened once each and placed as blocks in the top. Every
partition port is registered next to its pin on the partition side, and every top
path into a partition starts at a register, so one set of budgets serves all four
section placements.

Pipeline
--------

An uncontended probe row moves through one register stage a cycle. The table counts
the cycle in which each register holds the row, with ``lane_valid`` at the port in
cycle 0.

=====  ===============================================  ==============================
Cycle  Stage                                            Where
=====  ===============================================  ==============================
1      lane input register                              top, west edge
2      issue register, ring write                       top
3      section request register                         section, south edge
4      hash register, queue write                       section
5      lane queue, matching and dequeue                 section
6      bank request register                            section, at the macro pins
7      SRAM read data                                   macro
8      bit select register                              section, beside the macro
9      response register                                section, south edge
10     scoreboard update                                top
11     retire                                           top
12     survivor register                                top
13     survivor register                                aggregation partition
=====  ===============================================  ==============================

The requirement is 14 cycles from the lane port to the aggregation partition. One
cycle is left for a long wire. The testbench measures the bound at the ports: it takes
the time from a lone probe row to the eviction record that its survivor causes, less
the aggregation partition's fixed eviction latency of four cycles.

Matching inside a section works as follows:

- Each lane has a queue of ``LANE_QUEUE_DEPTH`` entries, served oldest first per bank.
- Each lane has two dispatch ports, one into banks 0 to 3 and one into banks 4 to 7.
  Each port requests one bank of its half for which the lane holds an entry. Its
  round-robin request pointer moves past a granted bank.
- Each bank's arbiter (``sja_bank_arbiter``) grants the first requesting lane at or
  after its grant pointer. In the frozen RTL the pointer advances only when the lane it
  points at is granted. After the arbiter ECO it moves to the lane after whichever lane
  is granted (see below).
- The granted entry crosses the 8 x 8 crossbar into the bank request register.
- A build reads the word, ORs in its bit and writes the word back in the cycle after
  the read data returns. The bank's arbiter grants nobody in the cycle after a build,
  so a following read of the same word sees the update without forwarding.

The frozen pointer rule starves lanes. With the lane at the pointer idle, the pointer
never moves, and the arbiter grants by fixed priority from there. In the testbench's
``starvation`` run (lanes 1 to 7 on one bank of every section, lane 0 idle) lanes 5 to 7
saw no credit in 1,175 credits on the frozen RTL.
The late change moves the pointer past the granted lane in every bank's arbiter, so a
requesting lane waits at most seven grants. The change is the ECO described under
"RTL freeze".

The credit loop of a lane queue is five cycles: an entry that leaves in cycle ``d``
shows as a credit at the top in cycle ``d+1``, the top issues on it at once, and the
refilled entry can be matched in cycle ``d+5``.

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks every register but the ring node, which runs on ``ring_clk``
(100 MHz, asynchronous). Writes into the core cross by a four-phase request and
acknowledge handshake with held data, and reads come back the same way into a
ring-side snapshot register. Only the request and the acknowledge pass through
two-stage synchronizers (``sja_sync``).

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through their own
reset synchronizers (``sja_reset_sync``) in the top. Core registers use synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. Each partition gets the
core reset from a register of its own in the top and registers it again at its pin.
A clock gate in front of registers with a reset value has the core reset in its
enable, so those registers are reset too. Registers that carry only data behind a
valid bit (key-queue entries, issue and survivor payloads, result FIFO entries) have
no reset and are gated by their load alone.

Each level has its own clock tree. The SRAMs are taken off the clock before the tree
is built and hang on the register tree beside the nearest leaf buffer, so they are
clocked with the registers around them. The top's tree starts at the ``clk`` pin in
the middle of the south edge and runs along the strip. Each partition's clock pin is
fed by a chain of clock buffers of its own, one every 60 um from a tree net near the
root, chosen so that the pin is reached ahead of the top's mean register arrival by the
partition's own insertion delay, which its timing view states (about 145 ps for the
section and 201 ps for the aggregation partition at SS). The sections' registers then
run within about 35 ps of the top's. The aggregation partition lies 240 um from the
root and its registers run about 110 ps behind, which its port budgets and the top's
sign-off take from the views.

We keep the aggregation partition late. Its own tree is 56 ps deeper than a section's,
and its pin is the farthest from the root, so the buffer chain that feeds it cannot
reach it early enough without delaying the whole top tree, which would cost every lane
and section path instead. The late clock costs setup on the paths out of ``u_agg`` and
hold on the paths into it, and flat timing of the closing layouts (the partitions of
commit d235519 and the top of commit de9c190, ``make check-flat-timing``) leaves every class
with margin in func:

=================================  ====================  ===================
Paths                              Setup, SS (ps)        Hold, FF (ps)
=================================  ====================  ===================
into ``u_agg``                     +176.2                +28.7
``u_agg`` out to the top           +143.5                +78.1
``u_agg`` to the result ports      +264.0                +78.1
=================================  ====================  ===================

The worst paths into ``u_agg`` come from the unit's pins: ``res_ready`` for setup and a
scan input that passes the top without a register (``scan_in[47]``) for hold. From the
top's own registers the worst is +198.6 ps for setup. The worst setup path out of ``u_agg``
ends at a clock-gate enable in the survivor steering, and the worst hold path out of it at
a result port. The ECO changes neither ``u_agg`` nor the top, so these margins stand after
it.

The 900 ps grade keeps this structure with three changes at the top's lane ports, where
the lanes' 650 ps budget leaves 250 ps of a 900 ps cycle inside the unit (record The 900 ps
grade: first timing, fixes and sign-off):

- Each key-queue entry's clock gate, an SLVT gate of five times the drive, drives its 35
  registers through one clock buffer, with no tree of its own below it, so that the gate is
  clocked later by what that tree took; the eight gates of a lane share one feed.
- Registers that take a lane pin with no logic between (the eight entries and the payload
  and valid input registers of a lane) stand ahead of the top's mean register arrival, the
  entries by 12 ps and the input registers by 25 ps at SS, and the write pointer, behind
  its increment, at the mean. With a zero minimum input delay and 5% of derate on either
  clock path, hold needs no delay cells there even at SS.
- The feeds of these groups tap the tree where it passes, through at most two clock buffers,
  and are set against both corners, since a chain of long wires keeps its SS delay at FF.

The partitions are fed as above; the aggregation partition's registers run about 96 ps
behind the top's mean at SS in the grade's layout.

Scan
----

Scan is full. Flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. A chain never mixes ``clk`` and
``ring_clk``, holds at most 800 flops, and starts and ends at its own level's
``scan_in`` and ``scan_out`` ports. Clock gates take ``scan_en`` as their test enable.
Both partitions have eight chains. The top has ten ``clk`` chains and one
``ring_clk`` chain of its own, and brings the partitions' chains out to its ports.

Throughput and queue depth
--------------------------

The offered rate is eight keys a cycle, and the unit must sustain six on uniform keys.
The rate is set by the matching in the sections, which are coupled because a row
issues only when all four have room for it. The cycle model (``model/sja_cycle_model.py``,
seed 1, 160 runs of 1,000 cycles) gives, with the loop latencies above and the grant
pointer that advances only when its own lane is granted:

=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
``LANE_QUEUE_DEPTH``   4      5      6      7      8      9      10     11     12
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
keys per cycle         4.53   5.04   5.39   5.63   5.81   5.95   6.04   6.11   6.14
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====

One dispatch port per lane gives 4.99 at depth 8. The rate first reaches six at a
depth of 10. Among the depths that reach six, the depth is chosen nearest the section's
size estimate of 22,000 cells. Trial synthesis gave 28,444 cells at 10, 29,667 at 11
and 30,564 at 12, so ``LANE_QUEUE_DEPTH`` is 10 and the rate that the model restates at
that depth is 6.04 keys per cycle. The margin is small, and it rests on the five-cycle
credit loop: a four-cycle loop gives 5.91 at depth 8 and a six-cycle loop 5.69.
The 32-slot lane rings start to limit the rate from depth 10 on (6.06 with unlimited
rings).

With the arbiter ECO's pointer (``--pointer granted``, same seed and runs) the model
gives:

=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
``LANE_QUEUE_DEPTH``   4      5      6      7      8      9      10     11     12
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
keys per cycle         4.68   5.28   5.71   6.02   6.24   6.41   6.51   6.58   6.60
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====

At the chosen depth of 10 the sustained rate after the ECO is 6.51 keys per cycle
(standard error 0.003), 0.47 above the frozen arbiter's. A pointer that passes the
granted lane spreads the grants of a contended bank over all of its lanes, so fewer
queues fill with entries for one bank and block the rows behind them. The depth stays
at 10.

Size
----

Cell counts are standard cells after synthesis at the slow corner, without macros. The
planned size is that of the closing run's synthesis at ``LANE_QUEUE_DEPTH`` 10
(``make signoff`` at commit d235519); the unit is placed with it, neither padded nor cut.

=================  ==========  ===================  ===========  ==========  ============
Level              Estimate    First synthesis      Planned      Registers   Inverters
                               (depth 8)            (depth 10)
=================  ==========  ===================  ===========  ==========  ============
``sja_section``    22,000      22,770               28,444       4,382       4,548
``sja_agg``        20,000      10,322               10,335       4,092       2,740
``sja_top``        11,000      32,870               25,034       6,716       5,238
unit               119,000     134,272              149,145      28,336      26,170
=================  ==========  ===================  ===========  ==========  ============

The unit comes out at 149,145 cells, 25% above the estimate of about 119,000. The
causes are these:

- The lane queue depth is 10, not the planned 8, because 8 sustains only 5.81 keys per
  cycle (see "Throughput and queue depth"). The two extra entries take a section from
  25,366 cells at depth 8 to 28,444, about 12,300 cells over the four sections.
- The kit's plain and scan flip-flops have only an inverted output, so synthesis adds
  up to one inverter behind every register. The unit's 28,336 registers come with
  26,170 inverters.
- The top holds the lanes' key queues, scoreboards and retire logic, about 2,400
  cells a lane, and the survivor steering, about 2,600 (trial synthesis record). The
  estimate of 11,000 left the key queues out, and with them it was about 14,000.
- The aggregation partition comes out at half its estimate, because its slot tables
  are in macros and its logic is four narrow pipelines.

The lane queues take about 11,000 cells of a section at depth 8 and the eight hashes
about 7,300. The top's first synthesis (32,870) came before its RTL was reworked.

Floorplan
---------

The partitions stand in one row on a bus strip along the top's south edge, and all
traffic between the levels runs in the strip. Over the partitions the top routes only
on M7, which runs north to south.

============  =========================  ==========================================
Level         Outline (um)               Contents
============  =========================  ==========================================
top           483.7 x 235.7              west column, partitions, south strip
section       82.0 x 181.2               two columns of four banks, central spine
aggregation   37.1 x 179.8               two columns of four regfiles, spine
============  =========================  ==========================================

- The west column, about 45 um wide, holds the lane registers at the lane pins, the
  eight lane rings stacked north to south with their pins facing east, and the key
  queues, issue, scoreboards and credit logic of the lanes.
- ``u_section0`` to ``u_section3`` stand west to east, then ``u_agg``, with channels of
  11.9 um between them. The requirement allows 12 um.
- Inside a section, the west column of banks is mirrored so that every bank's pins
  face the spine. The spine holds the request registers, hashes and queues at its south
  end, the crossbar above them and each bank's request register and bit select beside
  its pins. All partition ports are on the south edge.
- Lane ports are on the top's west edge, the result stream on its east edge, and the
  ring, scan, clock and reset pins on its south edge.

The outlines above are those of the placement from a clean checkout at commit c9843d3.
The partition outlines come from the synthesized area at the starting utilization,
which counts standard-cell area over the core area less the macro area: 48% for a
section, whose crossbar needs the room, and 52% for the aggregation partition. The
aggregation partition is narrower than the plan's 50 um because its logic came out at
half the estimate.

Strip height
~~~~~~~~~~~~

The busiest cut of the strip lies just east of the west column. The wires that cross
it are counted from the port lists:

==========================================  =====
Bus                                         Wires
==========================================  =====
key broadcast (8 lanes x 39)                312
responses (4 sections x 16 slots x 7)       448
section credits (4 x 16)                    64
survivors (4 ports x 48) and ready          196
section configuration (shared 24, 4 x 19)   100
aggregation configuration                   4
partition resets                            5
total                                       1,129
==========================================  =====

M4 carries 20.8 tracks per um and M6 15.6, of which the top's M6 supply straps take
12%, so the strip has 34.5 usable horizontal tracks per um. At 75% of them the wires
need 43.6 um. We take 50 um, which also leaves rows for the repeaters and the ring node.

Budgets
-------

Every partition port is registered beside its pin, and every top path into a
partition starts at a register. Each side of a boundary therefore gets half a period:
500 ps of input delay and 500 ps of output delay on every partition port, in every
section placement. The one exception is the result stream, which leaves the top
straight from the aggregation partition's output registers: its pins take the top's
450 ps port budget plus the 200 ps of wire to the east edge, so the partition keeps
350 ps and the budget outside it is 650 ps. In scan shift every clock runs at 100 MHz,
and the partitions' ports take half of that period.

The top's own port budgets are the requirement's: 650 ps on the lanes, 450 ps on the
result stream and 4 ns on the ring, counted from the mean clock arrival at the port
registers. The lane budget leaves about a third of a cycle inside the top, so the lane
ports go to registers at the west edge, and ``lane_credit`` leaves from a register. The
logic between a lane pin and its first register is this, after the pin's port buffer:

==================  ======================================================================
Port                Logic before the first register
==================  ======================================================================
``lane_payload``    none but hold delay cells, into the lane's payload input register
``lane_key``        none, into the eight key-queue entries of the lane, which are the key's
                    input register and load under their own clock gates
``lane_valid``      the valid input register directly, the enable of the key queue's write
                    pointer increment, and the eight entries' clock-gate enables (the valid
                    ANDed with the decoded write pointer)
==================  ======================================================================

Flat timing of the closing layouts (the partitions of commit d235519 and the top of commit
de9c190, ``make check-flat-timing``) gives the worst slack of each group in func:

==================  ====================  ===================
Port                Setup, SS (ps)        Hold, FF (ps)
==================  ====================  ===================
``lane_payload``    +12.5                 +30.4
``lane_valid``      +15.9                 +34.3
``lane_key``        +17.1                 +22.9
``lane_credit``     +159.8                +43.8
==================  ====================  ===================

The worst path of the unit is a payload bit. Its hold delay cells, which the top's hold
repair put in for the zero minimum input delay, take its margin at the slow corner. The
pointer increment and the clock-gate enables behind ``lane_valid`` leave it 3.4 ps more.
All of these paths lie in the top, so the section ECO, which keeps the top's netlist,
placement and wires, leaves them as they are. Flat timing after the ECO gives +12.0 ps on
the same payload path (record Arbiter ECO on the signed-off section).

At the 900 ps grade every partition port takes half of the faster period, 450 ps of input
and 450 ps of output delay, in func. The result stream keeps the top's 450 ps port budget and
100 ps for the strip wire, so the aggregation partition's result pins take 550 ps outside
and keep 350 ps, as at 1.0 GHz: in release 1.0's layout the wire from the ``res_ready`` pin
to the partition took about 70 ps at SS. The top's own port budgets do not change (650 ps on
the lanes, 450 ps on the result stream, 4 ns on the ring), nor do the scan budgets and the
shift mode. The lane paths then keep 250 ps inside the unit, and the entry clock-gate
enables behind ``lane_valid`` miss it by up to 12.8 ps at SS in the grade's top (record The
900 ps grade: first timing, fixes and sign-off, section Fixes, each at its cause).

Power
-----

Partitions have their supply pins on M6. The top carries M7 straps where it meets
the partitions, and M8 and M9 straps above everything. The unit is fed from the
chip's bump array above it: a bump of each rail every 40 um, each modelled as feed
points on the M9 straps under a 16 um pad. The static drop is split as 2.5% of the
supply for the top and 0.5% inside each partition, because their drops add and a
partition fed over its M6 pins drops far less than the top's thin M9. The macro powers
for the analysis are 3 mW per 256 x 64 bank, 2 mW per 128 x 64 regfile and 1 mW per
32 x 46 ring, 120 mW in all.

RTL freeze
----------

The RTL is frozen at commit 5873930, the last commit that changed ``rtl/``. Every level
is routed from it. A later change to the RTL needs a reason from a
sign-off report, a review or a failing test, named in its commit message. The late
change to the section arbiter is taken as an ECO on the frozen design: the RTL and
testbench changes are patches in ``eco/``, which make applies to a copy of the sources, so
the frozen design still builds from the tree as it stands. The ECO brings the new
next-state logic of the arbiters' pointer registers into the routed section, keeping its
outline, pins and every cell that stands in place.
