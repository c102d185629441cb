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
- Each bank's arbiter (``sja_bank_arbiter``) grants one requesting lane with a
  round-robin grant pointer that advances only when the lane it points at is granted.
- The granted entry crosses the 8 x 8 crossbar into the bank request register.
- A build reads the word, ORs in its bit and writes the word back in the cycle after
  the read data returns. The bank's arbiter grants nobody in the cycle after a build,
  so a following read of the same word sees the update without forwarding.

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
Every clock-gate enable includes the core reset, so gated registers are reset too.

Scan
----

Scan is full. Flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. A chain never mixes ``clk`` and
``ring_clk``, holds at most 800 flops, and starts and ends at its own level's
``scan_in`` and ``scan_out`` ports. Clock gates take ``scan_en`` as their test enable.
Both partitions have eight chains. The top has eight ``clk`` chains and one
``ring_clk`` chain of its own, and brings the partitions' chains out to its ports.
