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
core reset from a register of its own in the top and registers it again at its pin. The
top's own registers are reset from ``core_rst_n``, which is cleared asynchronously by the
synchronizer's output and released from a copy of the partitions' reset registers. So the
top enters reset at the first edge after ``rst_n`` falls and leaves it on the same edge as
the partitions, and nothing that a partition launched before the reset reaches the top
after it. Like the synchronizers, ``core_rst_n`` is left off the scan chains. The result
stream is gated by a register that follows ``core_rst_n``, so ``res_valid`` is low, and the
aggregation partition sees no record taken, while the top is in reset.
A clock gate in front of registers with a reset value has the core reset in its
enable, so those registers are reset too. Registers that carry only data behind a
valid bit (key-queue entries, issue and survivor payloads, result FIFO entries) have
no reset, and their gates have no reset term in the enable.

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

Hold repair at route reads both corners in one session, and on the top laid out after the
core reset repair it left many lane input paths with 40 to 80 ps of hold at FF behind five or
six hold cells, which flat setup could not spare (``lane_payload`` 8.9 ps short). Release
1.0's top therefore ends with the hold ceiling stage that the 900 ps grade uses (see
"Key-queue load at the 900 ps grade"), with a ceiling of 35 ps and a floor of 25 ps in the
router's reading, which ran 15 ps above sign-off's on these paths, and with the write
pointers, which take ``lane_valid`` through their increment, named as endpoints
(``flow/sja_top_ceiling.tcl``).

The 900 ps grade keeps this structure with three changes at the top's lane ports, where
the lanes' 650 ps budget leaves 250 ps of a 900 ps cycle inside the unit (record The 900 ps
grade: first timing, fixes and sign-off):

- Each key-queue entry's clock gate, an SLVT ``ICGx5``, drives its 35 registers through one
  ``BUFx12f``, with no tree of its own below it. The eight gates of a lane share one feed. In
  release 1.1's grade the enable is ``lane_valid`` ANDed with the decoded write pointer. In
  the grade's revision of the lane it comes from the pointer registers alone.
- Registers that take a lane pin with no logic between (the eight entries and the payload
  and valid input registers of a lane) stand ahead of the top's mean register arrival at SS,
  and the write pointer, behind its increment, near the mean. Release 1.1's grade sets the
  entries 12 ps and the input registers 25 ps ahead and the write pointer at the mean. The
  revision's targets are given in "Key-queue load at the 900 ps grade".
- Hold from the zero minimum input delay is met by the top's hold repair, not by the clock
  positions alone. In run 12 the worst ``lane_key`` and ``lane_payload`` paths carry 101.7 and
  98.8 ps of hold cells at SS (record The 900 ps grade: first timing, fixes and sign-off).
- The feeds of these groups tap the tree where it passes, through at most two clock buffers,
  and are set against both corners, since a chain of long wires keeps its SS delay at FF.
- In the revised top each group's feed is trimmed again after routing, on the extracted wires,
  by the drive of its feed buffer and a trim buffer ahead of it, and once more after the hold
  ECO, whose wires move the mean. The valid input register has a feed of its own.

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
from the aggregation partition's output registers, through the result gate on
``res_valid`` and ``res_ready``: its pins take the top's 450 ps port budget plus the
200 ps of wire to the east edge, so the partition keeps 350 ps and the budget outside
it is 650 ps. In scan shift every clock runs at 100 MHz,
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
900 ps grade: first timing, fixes and sign-off, section Fixes, each at its cause). The grade's
revision of the lane takes ``lane_valid`` out of those enables, moves the clocks of the
entries, the lane input registers and the write pointer 1 to 4 ps later at SS, and holds the
hold repair of the lane input paths to a ceiling (see "Key-queue load at the 900 ps grade").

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

The RTL was frozen at commit 5873930. It has changed once since, for the core reset: the
top's reset and result gate (commit 7b973f7), after a test in which a short ``rst_n`` pulse
hung a lane, and the partitions' overflow assertions, which synthesis leaves out (commit
7602e7b). Every level is routed from ``rtl/`` as it now stands. A later change to the RTL
needs a reason from a sign-off report, a review or a failing test, named in its commit
message. The late
change to the section arbiter is taken as an ECO on the frozen design: the RTL and
testbench changes are patches in ``eco/``, which make applies to a copy of the sources, so
the frozen design still builds from the tree as it stands. The ECO brings the new
next-state logic of the arbiters' pointer registers into the routed section, keeping its
outline, pins and every cell that stands in place.

Key-queue load at the 900 ps grade
----------------------------------

At the 900 ps grade each key-queue entry's clock gate takes its enable from ``lane_valid``,
which arrives 650 ps after the mean clock arrival. The top's sign-off finds 19 of the 64
enables short by up to 12.8 ps at SS. Flat timing finds them up to 21.9 ps short, and
``lane_key`` and ``lane_payload`` paths short by up to 5.7 and 3.6 ps (record The 900 ps grade:
first timing, fixes and sign-off, section Fixes, each at its cause). In run 12 the gates' clock
pins stand about 70 ps ahead of the top's mean register arrival at SS and 34 ps ahead at FF,
some 60 and 29 ps ahead of their own registers. These registers take ``lane_key`` straight from
the pins and must stand ahead of the mean for hold with a zero minimum input delay. The gate
cannot be clocked later, so no layout closes the enable. The grade therefore takes a revision
of ``sja_lane`` that takes the pin out of the enable. Release 1.0 keeps the frozen lane.

Candidates
~~~~~~~~~~

We weighed three revisions:

1. An input stage on every lane pin. ``lane_valid``, ``lane_key`` and ``lane_payload`` are
   registered at the west edge, and the frozen lane logic runs a cycle later from those
   registers. Every pin then ends at a single register, and the gate enables and the write
   pointer start at registers.
2. The key held a cycle. A 32-bit key register per lane takes ``lane_key`` at the pins, and
   the entry is written from it a cycle later, under a gate enabled by ``input_valid`` and the
   decoded write pointer. The write pointer advances on ``input_valid``. The payload input
   register and the ring write stay as they are.
3. The entry at the write pointer loads on every cycle in which the queue is not full. Its gate
   enable comes from the two pointers alone, and ``lane_valid`` only advances the write pointer.
   The entries still take ``lane_key`` straight from the pins.

=======================  ====================  ====================  ====================
Cost                     Input stage (1)       Key held (2)          Load while not full
                                                                     (3)
=======================  ====================  ====================  ====================
Registers added          632 (8 valid, 256     256 (key)             none
                         key, 368 payload)
Area                     about 260 um2         about 105 um2         about 5 um2
Survivor latency         14 cycles             14 cycles             13 cycles
Lane credit loop         one cycle longer      one cycle longer      unchanged
Rate at depth 10         model to be run       model to be run       6.51 keys per cycle
Clock power, TT          about 1.2 mW          about 0.5 mW          about 0.11 mW, at
                                                                     most 0.57 mW
Gate enable              from a register       from ``input_valid``  from the pointers
Loads on a key pin       1                     1                     8, as released
=======================  ====================  ====================  ====================

Areas count an SDFHx1 (0.365 um2) and the inverter that synthesis adds behind it, and for
candidate 3 about 40 gates of 0.06 to 0.13 um2 (the full comparison and the new enables of
eight lanes). Clock power counts each added register's clock pin in every cycle and an
estimated 0.6 fJ a cycle for its share of the tree, and for candidate 3 the added entry loads
at the sustained workload's rate and, as the bound, in every cycle (see "Clock power" below).
Candidates 1 and 2 move every issue a cycle later. The survivor latency then equals the
requirement of 14 cycles and leaves no cycle for a long wire, and the credit that an issued
row returns reaches the sender a cycle later, so the rate at ``LANE_QUEUE_DEPTH`` 10 would have
to be shown again with the cycle model. Candidate 3 changes nothing at the ports and adds no
register. It costs the clock of one entry per lane on idle cycles. We take candidate 3.

Logic
~~~~~

The revision changes the enable of the eight entry gates of each lane and nothing else::

   assign queue_full = (queue_write_pointer[QUEUE_INDEX_W] != queue_read_pointer[QUEUE_INDEX_W])
       && (queue_write_index == queue_read_index);
   assign entry_load[entry] = !queue_full && (queue_write_index == QUEUE_INDEX_W'(entry));

==========================  ==================================================================
Signal or register          Revised lane
==========================  ==================================================================
``queue_full``              new, combinational from the pointer registers
``entry_load[entry]``       new, one per entry, the enable of that entry's gate in place of
                            ``lane_valid && (queue_write_index == entry)``
entry ``key``, ``op``,      load under the entry's gate as released (``lane_key``, mode is
``epoch``, ``held``         ``BUILD``, ``accept_epoch``, mode is ``IDLE``)
``queue_write_pointer``     advances on ``lane_valid`` as released
``queue_read_pointer``      advances on ``issue`` as released
``input_valid`` and the     as released
input registers
credits, ring, retirement   as released
==========================  ==================================================================

No register is added. The index comparison of ``queue_full`` is shared with
``candidate_valid``.

An entry that loads on idle cycles never disturbs a row, for these reasons:

- A row arrives only while the queue is not full. ``queue_free`` starts at 8, falls with each
  credit sent and rises with each issue, so it equals 8 less the occupied entries less the
  credits outstanding. A row uses a credit whose pulse came at least a cycle earlier, and
  ``queue_free`` counts that credit from the cycle of its pulse. In the cycle of the row at
  least one credit is outstanding, so at most seven entries are occupied.
- While the queue is not full, the entry at the write pointer lies outside the occupied entries
  (from the read pointer up to the write pointer) and holds no row. When ``lane_valid`` is high,
  the same edge loads the row and moves the pointer, and the entry's enable falls in the next
  cycle. The entry keeps the row with the fields that the frozen lane writes.
- When the queue is empty, the read index equals the write index, so ``candidate_key`` and the
  other candidate fields show the entry that is loading. ``candidate_valid`` is low, so
  ``candidate_ready`` and ``issue`` are low and the issue registers, whose gate takes ``issue``,
  keep their contents. The candidate fields reach nothing else.
- A row held since ``IDLE`` waits at the read pointer with ``held`` set. It can stand at the
  write index only when the queue is full, and then no entry loads.

A row sent while the queue is full breaks the queue. With the read pointer at 0000 and the
write pointer at 1000, a row X loads no entry and moves the write pointer to 1001. In the next
cycle the queue reads as not full, and entry 1, which holds row R1, takes the pins while R0
issues. The queue is then full again, and the lane issues the pin data in entry 1, R2 to R7
and then R0 a second time. X is lost, R1 is replaced, R0 is issued twice, and ``queue_free``
stands one above the truth. Verification must therefore show that ``lane_valid`` is never high
while ``queue_full`` is. The check is an assertion in the revised ``sja_lane`` itself, inside
the patch in ``eco/g900/``, so it elaborates only with the revision and every bench run of the
grade's levels makes it. The bench lists that the grade shares with release 1.0 do not change.

Cycle behaviour at the lane ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing changes at the lane ports. Credits are granted by the same rule from the same
``queue_free`` and ``ring_free``. A row is written into its entry at the edge that ends its
cycle and is a candidate in the next cycle, as in the frozen lane. The rate at
``LANE_QUEUE_DEPTH`` 10 stays the ECO's 6.51 keys per cycle (see "Throughput and queue depth"),
and the survivor latency stays 13 cycles against the 14 required. The interface note needs no
change. The cycle model counts cycles, none of which moves, so it was not run again.

Resets, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Core reset (``rst_n``) holds both pointers at zero, so entry 0's gate is enabled and entry 0
  loads the pins in every cycle of the reset. The entries have no reset, as before, and entry 0
  holds no row while the pointers are equal. No row arrives on a credit from before the reset,
  because the interface note requires the sender's credit count to be cleared together with
  the unit's core reset (interface note, section Lanes and credits). A sender that kept its
  credits across the reset could fill the queue past eight rows. A row sent during the reset
  is dropped as in the frozen lane, because the write pointer and ``input_valid`` are held in
  reset.
- Ring reset (``ring_rst_n``) reaches only the ring node. The lane runs on ``clk`` alone and is
  not affected.
- The enables need no reset term, since the entries carry only data behind the pointers (see
  "Clocks and resets").
- The gates keep ``scan_en`` as their test enable, so every entry is clocked in shift as
  before. No flop is added or removed, and the layout flow stitches the top's own chains as
  before. In capture the enables now come from scan flops, not from a pin.

Clock power
~~~~~~~~~~~

The revision clocks one entry per lane in every cycle in which its queue is not full, where the
frozen lane clocks it only for a row. A load is added only in a cycle without a row. The energy
of one entry load at TT is about 64 fJ:

===============================  ===========  ============================================
Part                             fJ per load  Source
===============================  ===========  ============================================
35 clock pins of SDFHx1          40           library clock-pin energy at TT and 20 ps
                                              slew, about 1.1 fJ a cycle on VDD and VSS
                                              together
gated clock net and its          22           sign-off power of the grade's top (run 12),
``BUFx12f``                                   14.7 uW in the 64 gated buffers at 1.04e7
                                              loads per second each
output side of the ``ICGx5``     2            library, enabled against disabled state,
                                              and the 2 to 3 fF net to the buffer
===============================  ===========  ============================================

The library figure agrees with the sign-off power of a register clocked every cycle with quiet
data (``input_epoch`` of lane 2, 1.29 uW at 1.11 GHz, 1.16 fJ a cycle).

The activity for power is that of the sustained workload, the testbench's ``workload`` run,
which takes 6.49 keys per cycle in the grade's sign-off. (The 6.51 keys per cycle quoted above
is the cycle model's rate at depth 10 after the ECO.) A lane then has a row in 81% of cycles,
and an idle entry loads in at most the other 19%. Eight lanes add at most 8 x 0.19 x 64 fJ at
1.11 GHz, about 0.11 mW of clock power. The loading entry also captures the pins, whose key bits
toggle in half the cycles of that run. At about 1.6 fJ per captured toggle (``input_payload[5]``
of lane 2 against ``input_epoch``), the key bits add about 0.04 mW, 0.15 mW in all.

The sign-off power analysis of the top takes its activity over the whole ``workload`` run of
17,036 cycles, in which ``lane_valid`` is high in 7.5% of cycles. Its reading of the revision is
estimated at about 0.53 mW of clock and 0.74 mW in all, 0.2% of the top's 380.7 mW at the grade.
The clock part cannot exceed 0.57 mW, one load per lane in every cycle. Gating the enable on an
outstanding credit would save nothing, because the sender holds its credits while idle
(``lane_credit`` is high in as many cycles as ``lane_valid`` in that run). These figures are
estimates, and no power analysis was run on the revision.

Measured in the sign-off power of the revised top (record Release 1.4: the core reset
repaired, laid out and signed off, at commit 5915253): the top takes 382.2 mW against run 12's
380.7 mW. The 64 gated entry buffers take 186.9 uW against run 12's 14.7 uW, 12.7 times the
loads, and the entry gates, their buffers and the 2,240 entry registers take 1.51 mW in all.
The same sum over release 1.2's report gave about 0.74 mW, from a build that was not kept, so
the change of about +0.77 mW stands beside the estimated 0.74 mW but cannot be rebuilt from
this run alone. The rest of the 1.5 mW rise comes with the new layout and its hold cells.

Budgets at 900 ps
~~~~~~~~~~~~~~~~~

With the enables off the pin, the entry gates no longer set where the entries stand. The grade's
clock arrangement stays (an SLVT ``ICGx5`` per entry driving its 35 registers through one
``BUFx12f``, one feed per lane). Each lane register group is then set between setup at SS,
which wants it late, and hold at FF, which wants it early.

A group's feed is made later by its cells, a trim buffer or a tap on a later tree net, but the
wire to the tap grows with it, and run 12 shows no single ratio between the corners. A feed's
cells there take 0.63 to 0.83 of their SS delay at FF (the gated ``BUFx12f`` and the trim
``BUFx2``, flat timing of run 12), the write pointer stands 1.9 ps ahead of the mean at SS and
2.0 ps behind it at FF, and a long wire keeps its SS delay at FF. Hold is therefore budgeted
with a move at FF equal to the move at SS. A register 1 ps later at SS gains 0.95 ps of setup
there and loses 1 ps of hold at FF.

At that ratio the clocks alone cannot close ``lane_key`` flat. Flat setup wants the entries at
least 6.0 ps later than in run 12, and top hold at FF allows at most 4.2 ps before it falls
under the 3 ps that the grade's hold ECO repairs. What closes it is the surplus hold delay that
run 12's lane input paths carry. The worst ``lane_key`` path (``lane_key[247]`` to an entry of
lane 7) has a port buffer and three hold cells (101.7 ps at SS, 52.2 ps at FF) and keeps 27.7
ps of hold at FF at the top, 34.3 ps flat and 61.5 ps at SS. The worst ``lane_payload`` path
keeps 22.0 ps at FF at the top and 29.8 ps flat, and 1,995 of the 2,048 key endpoints keep more
than 12 ps. The hold repair of the revised top is therefore held to a ceiling: no lane input
path keeps more than 12 ps of hold at FF at the top. Delay taken out gives about 1.75 ps of
setup at SS per ps of hold at FF (the HB2 cell of that path, 49.1 ps at SS and 28.0 ps at FF),
and its HB1 cells give 2.2. The repair stages that placed run 12's cells judged both corners at
once and at SS read a hold need of some 30 ps on every lane input path (record The 900 ps
grade: first timing, fixes and sign-off, section First timing of release 1.0's layouts at 900
ps). The revised top keeps to it after routing, in a stage of its own that reads hold at FF
alone, as sign-off does: a lane register is moved ahead of a hold cell, and a hold cell is
taken out or given a faster master, wherever the path keeps more than 12 ps of hold, as far as
a floor of 7 ps allows. The floor is what flat timing needs (below). With it, 2,286 of the
2,391 lane input endpoints still keep more than 12 ps at FF in the router's reading, each
behind a hold cell whose next faster step would take a path through the same cell under the
floor, and the most is 29.7 ps (release 1.4's layout, record Release 1.4: the core reset
repaired, laid out and signed off, at commit 5915253). The router's reading of these paths
runs up to 10 ps above sign-off's, so the hold ECO after the ceiling takes endpoints under
12 ps in that reading.

The targets move as follows, and the mean of each group over the eight lanes must land within
2 ps of its target at SS:

====================  ================  ============  ===============  =========  =============
Registers             Takes             Target now    Now SS / FF      Revised    Measured
                                        (SS)          (mean, ps)       target     SS / FF
====================  ================  ============  ===============  =========  =============
key-queue entries     ``lane_key``      -12           -10.3 / -5.0     -9         -8.0 / -3.1
payload input         ``lane_payload``  -25           -27.0 / -12.9    -21        -20.8 / -8.4
valid input           ``lane_valid``    -25           -24.0 / -10.1    -21        -20.7 / -9.4
write pointer         ``lane_valid``    0             -1.9 / +2.0      +2         +3.0 / +4.5
``lane_credit``       drives the pin    tree          +2.0 / +3.0      tree       +1.9 / +5.8
====================  ================  ============  ===============  =========  =============

Positions are clock arrivals against the top's mean register arrival (312.6 ps at SS and
189.2 ps at FF) in the sign-off of the grade's top (run 12). The payload and valid input
registers share one target, as now. Each lane keeps its place about its group's mean as in
run 12, where the lanes' entries spread from 21 ps ahead of the mean to on it at SS. Release
1.1's trims (to within 5 ps, by delay only) are coarser than this band, so the revised feeds
need finer ones.

The measured positions are those of the revised top, from the project's clock groups check on
its final netlist and extraction (mean register arrival 325.4 ps at SS and 201.6 ps at FF,
record Release 1.4: the core reset repaired, laid out and signed off, at commit 5915253).
Every group's mean lands within 1.0 ps of its target at SS. On estimated wires the groups had
come out on target, and on the extracted ones 5 to 25 ps early, so the feeds are trimmed after
routing, and trimmed again where the hold ECO's wires move a group. The lanes still spread
about each mean, the entries from -9.5 to -5.9 ps and the write pointer from +1.7 to +4.6 ps
at SS, since a trim can add delay or change a
feed buffer's drive but not move a late lane's tap.

Flat timing counts the lane budget from the clock pin nearest the whole unit's mean, a
retirement register of lane 3 at SS, which run 12 clocks 8.3 ps after the top's mean. Lane
input paths therefore read 9 to 11 ps less setup flat than at the top, and about 7 ps more hold
at FF. The figures below keep every data path as laid out in run 12, move the clocks to the
worst edge of the 2 ps band (early for setup, late for hold) and apply the ceiling:

==============================  ==============  ==============  =============  =============
Port group and endpoints        Setup SS, top   Setup SS, flat  Hold FF, top   Hold FF, flat
==============================  ==============  ==============  =============  =============
``lane_valid``, entry gates     -12.8, no pin   -21.9, no pin   +39.7, no pin  +46.4, no pin
                                path after      path after      path after     path after
``lane_valid``, write pointer   +8.2 to +10.8   -1.9 to +2.4    +9.4 to +3.5   +15.8 to +9.9
``lane_valid``, input register  +9.5 to +26.2   -0.2 to +14.8   +11.7 to +5.7  +18.4 to +12.4
``lane_key``, entries           +4.6 to +12.1   -5.7 to +2.6    +7.2 to +3.9   +14.1 to +10.8
``lane_payload``, input         +6.8 to +13.8   -3.6 to +3.3    +10.0 to +4.0  +17.1 to +11.1
registers
``lane_credit``, its register   +24.1           +30.3           +56.0          +50.5
==============================  ==============  ==============  =============  =============

Each cell gives run 12 and then the estimate (ps). The top's figures come from the sign-off of
the grade's top. The flat ones are the grade's flat timing of run 12 (record The 900 ps grade:
first timing, fixes and sign-off, section Project checks on the grade), taken again on the same
netlists, parasitics and constraints with the worst path to every lane endpoint listed. The
estimated worst slack of each group is then +10.8 and +2.4 ps for ``lane_valid``, +12.1 and
+2.6 ps for ``lane_key``, +13.8 and +3.3 ps for ``lane_payload`` and +24.1 and +30.3 ps for
``lane_credit``, at the top and flat. Hold at FF is then at least +3.5 ps at the top and +9.9
ps flat. Without the ceiling, the clock moves alone would leave ``lane_key`` 6.4 ps,
``lane_payload`` 1.7 ps and the write pointer 0.1 ps short flat at the early edge of the band.

The revised top measures as follows (ps), at the top from the lane paths report
(``make report-lane-paths``, one session a corner on the final netlist) and flat from the
project's flat timing (record Release 1.4: the core reset repaired, laid out and signed off, at
commit 5915253):

==================  ==============  ==============  =============  =============
Port group          Setup SS, top   Setup SS, flat  Hold FF, top   Hold FF, flat
==================  ==============  ==============  =============  =============
``lane_valid``      +14.8           +11.8           +5.2           +3.6
``lane_key``        +9.3            +6.3            +3.0           +1.4
``lane_payload``    +12.4           +9.4            +1.8           +0.2
``lane_credit``     +75.6           +78.6           +42.0          +43.6
==================  ==============  ==============  =============  =============

Setup and hold are met everywhere in func. Flat timing reads the lane input paths 3 ps longer
for setup and 1.6 ps shorter for hold than the top, since the register nearest the whole
unit's mean stands ahead of the top's. In scan shift, flat timing counts the lane budgets
from a section's register and misses hold at FF by up to 2.9 ps on 185 lane input endpoints
(``lane_payload[125]`` into lane 2's input register), which the hold ECO can't buffer, since
those paths keep less than 25 ps of setup at SS. The miss stands in ``signoff/pending``.

The registers that move also launch paths, and each of those loses up to 0.95 ps of setup at SS
per ps of move. The worst setup slack at SS of the paths that each moved group launches, taken
on the run-12 databases with the sign-off's parasitics at the top and with the flat netlists
and parasitics, and the estimate at the late edge of the band:

=========================  ==============================  =============  =============
Launched by                Worst endpoint                  Top, run 12    Flat, run 12
                                                           / estimate     / estimate
=========================  ==============================  =============  =============
entry ``key``              ``scan_out`` of the top's       +432.8 /       +438.4 /
                           chain, then the issue           +429.7         +435.3
                           registers
entry ``op``, ``epoch``,   issue register gate enable      +166.9 /       +164.3 /
``held``                                                   +163.8         +161.2
payload input registers    ring slot write                 +228.1 /       +217.0 /
                                                           +222.4         +211.3
valid input registers      lane row count                  +63.3 /        +56.8 /
(``input_valid``)          (``waiting_rows``)              +57.6          +51.1
write pointer              read pointer, issue credit      +191.5 /       +179.0 /
                           count                           +185.9         +173.4
=========================  ==============================  =============  =============

In the revised top, the lane paths report gives the worst setup at SS of the paths that each
group launches as +148.9 ps for the entries (from an entry's ``epoch`` to an issue gate
enable), +213.5 ps for the payload input registers, +102.2 ps for the valid input registers
(to the lane row count) and +144.1 ps for the write pointer, all at the top (release 1.4's
layout). Flat, no path between the top's own registers has less than +22.6 ps of setup.

Notes on the estimate:

- The gate enable path starts at the pointer registers. In run 12 its worst setup from the
  write pointer is +437.7 ps at the top and +429.2 ps flat. The revision adds the full
  comparison (about two gates) and moves the write pointer up to 5.9 ps later, so the enable is
  estimated at about +370 ps of setup. It has no pin in it. - No lane endpoint falls under the
  hold ECO's 3 ps in the estimate, so the ECO adds nothing there. Hold at SS at the top keeps
  at least +12 ps on every lane input path after the ceiling, counting 2.2 ps of SS hold per ps
  of FF hold taken out. Hold into the moved registers from the top's own registers is at least
  +7.4 ps at FF in run 12, on scan-in paths whose setup leaves room for a hold buffer. - The
  revised top was synthesized and laid out again, and its measured figures stand beside the
  estimates above. In release 1.4's layout the hold ECO added 1,041 buffers after the ceiling
  and 26 after the second trim, and sign-off reads at least +8.8 ps of hold at SS on the lane
  input paths at the top.

Two versions of the lane
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 and its ECO levels build from ``rtl/`` as before. The revision is one patch of ``sja_lane`` in a folder of its own,
``eco/g900/``. Make applies only ``eco/*.patch`` to the ECO copy, which release 1.0's ECO
levels use, so the ECO copy never takes the revision. The grade's make copies the ECO copy into
the grade's build folder and applies ``eco/g900/`` there. Its design descriptions take every
file from the ECO copy as now, except ``sja_lane``, which they take from the grade's copy. This
applies to the top's file list and to the bench lists of all three levels, whose benches
simulate the whole unit.

Only the top contains ``sja_lane``. The synthesis lists of the section and the aggregation
partition do not name it, so their netlists, layouts and views stay as signed off for the
grade, and only the top is synthesized and laid out again. The grade's settings of the top move
the three targets in the table above and hold the lane input paths to the hold ceiling. The
grade's constraints and sign-off settings do not change. The reason that "RTL freeze" asks for
is the top's setup at SS on the entry gate enables in the grade's sign-off.

The partitions of release 1.0, the section after the ECO and the grade's partitions rebuild
byte-equal to the checksums in the grade record (section Release 1.0 unchanged). The top of
each grade is laid out again after the core reset repair, so its files differ from that
record's.