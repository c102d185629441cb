Putney-SJA interface
====================

This note gives what is seen at the ports and at the software-visible registers of
every level, with enough detail to verify the unit from its pins. Cycles are cycles of
``clk`` unless a ring cycle is named. A transfer on a valid/ready pair happens at a
rising edge of its clock at which both are high. All core-side outputs come straight
from registers, except ``res_valid``, which is the AND of two registers.

Top level (``sja_top``)
-----------------------

Ports
~~~~~

==================  ===  =====  ============  ==========================================
Port                Dir  Width  Clock         Use
==================  ===  =====  ============  ==========================================
``clk``             in   1                    core clock, 1.0 GHz
``rst_n``           in   1      async         core reset, asserted low
``ring_clk``        in   1                    register ring clock, 100 MHz, asynchronous
``ring_rst_n``      in   1      async         ring reset, asserted low
``lane_valid``      in   8      ``clk``       one row per lane and cycle
``lane_key``        in   256    ``clk``       lane ``l`` in ``[32l+31:32l]``
``lane_payload``    in   368    ``clk``       lane ``l`` in ``[46l+45:46l]``
``lane_credit``     out  8      ``clk``       one pulse grants one row on that lane
``res_valid``       out  1      ``clk``       result record valid
``res_data``        out  128    ``clk``       result record
``res_ready``       in   1      ``clk``       receiver takes the record
``ring_in_valid``   in   1      ``ring_clk``  ring word valid
``ring_in_data``    in   32     ``ring_clk``  ring word
``ring_out_valid``  out  1      ``ring_clk``  ring word valid, to the next unit
``ring_out_data``   out  32     ``ring_clk``  ring word, to the next unit
``scan_en``         in   1                    scan shift enable
``scan_in``         in   51                   scan chain inputs
``scan_out``        out  51                   scan chain outputs
==================  ===  =====  ============  ==========================================

A payload holds the group code in bits [45:32] and the value in bits [31:0].
Scan chains 0 to 9 are the top's own ``clk`` chains and chain 10 its ``ring_clk`` chain.
Chains 11 to 42 are those of ``u_section0`` to ``u_section3`` (eight each, in that order),
and chains 43 to 50 those of ``u_agg``.

Lanes and credits
~~~~~~~~~~~~~~~~~

The sender may put a row on lane ``l`` (``lane_valid[l]`` high for one cycle with its
key and payload) only while it holds a credit for that lane, and the row uses the
credit. Each cycle in which ``lane_credit[l]`` is high gives the sender one credit.
After a core reset the sender holds no credits, and the sender's count must be
cleared together with the unit's core reset. The unit sends a credit for a lane only
while the mode is ``BUILD`` or ``PROBE``, and only while a key-queue entry (8 per lane)
and a ring slot (32 per lane) are free for every credit outstanding. A row sent on a
valid credit is never refused, whatever the mode. A credit may be used at the earliest in
the cycle after its pulse. Section Resets gives the edges around a core reset.

A row takes the operation of the mode in which it is accepted (``BUILD`` builds,
``PROBE`` probes) and the command epoch then current. A row accepted while the mode is
``IDLE`` (on a credit granted before the change to ``IDLE``) is held at the head of its
lane unissued. It takes the operation and epoch of the next ``BUILD`` or ``PROBE`` once
that mode is in force, and it does not count against the drained condition.

Rows of one lane retire in the order they were accepted. A probe row survives when
its bit is set in all four sections. Survivors go to the aggregation partition and
rows that do not survive are dropped, so the result stream shows only aggregates.

Result stream
~~~~~~~~~~~~~

``res_valid`` stays high with ``res_data`` unchanged until the record is taken.
``res_ready`` may change in any cycle.

================  ==========================================================
Bits              Field
================  ==========================================================
[127:64]          sum of the values (64 bits, unsigned, never wraps in practice)
[63:32]           count of survivors
[31:18]           group code
[17:2]            zero
[1:0]             kind: 1 eviction, 2 flush drain, 3 end marker
================  ==========================================================

An eviction record carries the partial aggregate that a slot held before a survivor
of another group took the slot, or before a survivor found the slot at the largest
count (so a count never wraps). A flush drain record carries a slot emptied by
``FLUSH``. The end marker closes a ``FLUSH`` and carries zeros in every other field.
For every group, the counts and sums of its eviction and drain records add up to the
totals of the survivors of that group since the last ``CLEAR`` or core reset, once a
``FLUSH`` has ended.

Register ring
~~~~~~~~~~~~~

The units of a chip form one ring on ``ring_clk``. Each unit passes every word on one
ring cycle later. A frame is two words, a header and a data word, on consecutive ring
cycles, and frames are separated by at least one idle ring cycle.

==========  ==================================================================
Header bit  Field
==========  ==================================================================
[31:28]     hop count: the unit that receives the frame with hop 0 takes it
[27]        1 write, 0 read
[26:25]     status, sent as 0 by the master
[24:16]     zero
[15:0]      register address
==========  ==================================================================

A unit that receives a header with status 0 and hop 0 takes the frame, sets the status
and, for a completed read, puts the read data into the data word. Only a read of
``SNAPSHOT`` or ``NODE_STATUS`` answered ``done`` changes the data word. The unit passes
every other frame on with the hop count decremented (not below zero) and the rest
unchanged. A header followed by an idle ring cycle starts no access, and the status that
it carries means nothing.

======  =========  ============================================================
Status  Name       Meaning
======  =========  ============================================================
0       untaken    no unit took the frame
1       done       a ring-side read returned its data, or a core access started
2       busy       the unit is still crossing an earlier access, nothing was done
3       error      unknown ring-side address, a write to ``SNAPSHOT`` or
                   ``NODE_STATUS``, or a core access while the core is in reset
======  =========  ============================================================

Core registers (addresses below ``0x8000``) are reached by a crossing into ``clk``.
A write to one starts the crossing and returns ``done`` at once. A read of one starts a
crossing that takes a snapshot of the register into ``SNAPSHOT`` and returns ``done``.
The master then reads ``SNAPSHOT``. Until a crossing has finished, every access to the
unit that would start or read a crossing returns ``busy``. ``NODE_STATUS`` can be read
at any time. The outcome of the last core access is kept in ``NODE_STATUS``.

===========  ================  ====  ===========================================================
Address      Register          Acc   Content
===========  ================  ====  ===========================================================
``0x0000``   ``MODE``          RW    [1:0] 0 ``IDLE``, 1 ``BUILD``, 2 ``PROBE``
``0x0001``   ``COMMAND``       W     [1:0] 1 ``CLEAR``, 2 ``FLUSH``
``0x0002``   ``STATUS``        R     [0] command pending, [1] drained,
                                     [2] the aggregation partition's clear after reset has ended
``0x0010``   ``ROWS_IN``       R     rows accepted on all lanes
``0x0011``   ``ROWS_OUT``      R     rows retired
``0x0012``   ``SURVIVORS``     R     probe rows that survived
``0x0013``   ``RECORDS``       R     records taken from the result stream
``0x0100``   ``SEED``          RW    row ``r`` of section ``s`` at ``0x0100 + 32s + r``,
                                     [16:0]
``0x8000``   ``SNAPSHOT``      R     value of the last core read (ring side)
``0x8001``   ``NODE_STATUS``   R     [0] crossing pending, [2:1] last core access:
                                     0 none, 1 done, 2 refused, 3 abandoned
===========  ================  ====  ===========================================================

Bits above a register's field are ignored on write and read as zero. Counters are 32
bits wide, wrap, and are cleared by a core reset. Each counts what happened up to two
cycles before the snapshot. A write to a read-only or unknown core address, a read of
``COMMAND`` or of an unknown core address, a seed write while the unit is not ``IDLE``
and drained, a mode value of 3, a command value other than 1 or 2, any command or mode
change while a command is pending, and a seed read while a command is pending are
refused. ``RECORDS`` counts the end marker too. A refused access changes nothing and
leaves ``SNAPSHOT`` at zero for a read. Writing the mode that is already in force
changes nothing and is not a command.

Commands and epochs
~~~~~~~~~~~~~~~~~~~

A mode change, ``CLEAR`` and ``FLUSH`` are commands, and one runs at a time. Each
starts a new epoch for the rows accepted after it. No row of the new epoch issues
until every row of the old epoch on every lane has retired. Then:

- A mode change ends at once.
- ``FLUSH`` sends a flush token on each survivor port behind the last survivor. Each
  aggregation bank empties its pipeline, then emits every valid slot in slot order as a
  drain record and invalidates it. When all four banks have drained, one end marker
  follows. The command ends when the marker has been taken from the result stream.
- ``CLEAR`` waits until no survivor is left in the top and the aggregation pipelines are
  empty. It then writes zeros to every word of every filter bank (256 cycles) and
  invalidates every aggregation slot. Partial aggregates still in the slots are lost;
  records already evicted still go out.
  The command ends when every section and the aggregation partition report
  ``cfg_done``.

Lane credits keep flowing while a command runs, as the mode allows.
The unit is drained when no row accepted outside ``IDLE`` is waiting or in flight and
no command is pending.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asserted asynchronously, by a low pulse of any width, and
released through their own synchronizers, two clock edges after the pin rises. The core
leaves reset at the sixth rising edge of ``clk`` after ``rst_n`` rises. ``lane_credit`` and
``res_valid`` are low at every rising edge of ``clk`` from the second after ``rst_n`` falls up
to and including that sixth edge. The first edge after the fall can still show the value
from before the reset, also where ``rst_n`` has risen again before it, so the sender counts no
credit and the receiver takes no record before the seventh edge after ``rst_n`` rises. From
that edge on, nothing launched before the reset shows at a port. Edges count from the first
one that the fall reaches, and the path from the pin is bounded to one clock period.

A core reset alone loses the rows in flight, the survivors in the top and the records not
yet taken from the result stream, returns the mode to ``IDLE``, the seeds to zero and
the counters to zero, and leaves the filter contents as they were. The aggregation
partition then invalidates its 128 slots per bank, which takes 128 cycles, and accepts
no survivor and no command before that ends. A mode change written meanwhile takes
effect at once and its survivors wait; ``CLEAR`` and ``FLUSH`` stay pending until the
clear ends. While the core is in reset the ring node
answers core accesses with ``error``. A core access whose crossing is open when a core
reset arrives is never performed after the reset. It ends with its own outcome
(``done`` or ``refused``) if the core performed it before the reset, and ``abandoned``
without effect if not. The crossing logic then waits for the ring side to withdraw the
request before it takes a new one. A command that the reset cuts short is cancelled
like any other command in flight, and a ``CLEAR`` so cut leaves the filter partly
cleared.

A ring reset alone drops the frame inside the ring node and abandons a crossing in
progress. Such a write may or may not have taken effect, so the master reads the
register back. The ring reset returns ``NODE_STATUS[2:1]`` to none, and core registers
keep their values. The ring outputs are low from the first ``ring_clk`` edge in ring
reset. A node leaving ring reset drops words until it has seen an idle ring cycle.

Section partition (``sja_section``)
-----------------------------------

Every port is registered next to its pin inside the partition. Lane ``l`` uses bit
``l`` of the one-bit-per-lane buses. Half ``h`` (0 for banks 0 to 3, 1 for banks 4 to 7)
of lane ``l`` uses bit ``2l+h`` of the two-bit-per-lane buses.

=================  =====  =====  ==================================================
Port               Dir    Width  Use
=================  =====  =====  ==================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset from the top, asserted low
``req_valid``      in     8      request of lane ``l``
``req_key``        in     256    key, ``[32l+31:32l]``
``req_tag``        in     40     ring slot of the row, ``[5l+4:5l]``
``req_op``         in     8      1 build, 0 probe
``req_credit``     out    16     one queue entry of lane ``l`` freed by half ``h``
``rsp_valid``      out    16     response of lane ``l`` from half ``h``
``rsp_tag``        out    80     its tag, ``[5(2l+h)+4:5(2l+h)]``
``rsp_hit``        out    16     the filter bit (probe), or the bit before the build
``cfg_valid``      in     1      configuration command, one cycle
``cfg_op``         in     2      0 seed write, 1 seed read, 2 ``CLEAR``
``cfg_row``        in     5      seed row
``cfg_wdata``      in     17     seed row value
``cfg_rdata``      out    17     seed row read, valid with ``cfg_done``
``cfg_done``       out    1      one-cycle pulse when a command has finished
``scan_en``        in     1      scan shift enable
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ==================================================

The top sends a request on a lane only while it holds a queue credit of that lane in
this section, starting from ``LANE_QUEUE_DEPTH`` credits after reset. It sends the next
configuration command only after ``cfg_done`` for the last one, and never while a
request of a row is outstanding when the command is ``CLEAR``. A response never waits,
so every request gives exactly one response. An uncontended request at the pins in
cycle ``t`` gives its response at the pins in cycle ``t+7`` and its credit in cycle
``t+4``. ``CLEAR`` gives ``cfg_done`` after 256 writes per bank. Seed rows reset to zero.

Lanes that hold entries for one bank are granted one at a time by that bank's
arbiter, which takes the first requesting lane at or after its grant pointer (lane
order wraps from 7 to 0). The pointer resets to lane 0.

=====================  ==================================================================
Arbiter                Pointer after a grant
=====================  ==================================================================
frozen RTL             moves to the next lane only when the lane at the pointer is
                       granted, and otherwise stays
after the arbiter ECO  the lane after the granted lane, whichever lane that is
=====================  ==================================================================

After the ECO a lane that keeps requesting a bank is granted within seven grants of
that bank, which the credits at the top show. With the frozen rule an idle lane at the
pointer leaves the bank in fixed priority from the pointer, and a requesting lane can
wait without bound.

Aggregation partition (``sja_agg``)
-----------------------------------

Survivor port ``p`` takes survivors whose group code bits [1:0] equal ``p``.

=================  =====  =====  ==================================================
Port               Dir    Width  Use
=================  =====  =====  ==================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset from the top, asserted low
``sv_valid``       in     4      survivor or flush token on port ``p``
``sv_ready``       out    4      port ``p`` takes a transfer
``sv_flush``       in     4      the transfer is a flush token, not a survivor
``sv_group``       in     56     group code, ``[14p+13:14p]``
``sv_value``       in     128    value, ``[32p+31:32p]``
``res_valid``      out    1      result record valid
``res_ready``      in     1      receiver takes the record
``res_data``       out    128    result record, as at the top
``cfg_valid``      in     1      configuration command, one cycle
``cfg_op``         in     2      2 ``CLEAR``, other values ignored
``cfg_done``       out    1      one-cycle pulse when a clear or a flush has ended
``scan_en``        in     1      scan shift enable
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ==================================================

A sender keeps ``sv_valid`` and the data unchanged until the transfer. ``sv_ready`` is
low during the clear after reset and during ``CLEAR``. The post-reset clear and every
``CLEAR`` end with a ``cfg_done`` pulse, and so does a ``FLUSH`` once its end marker has
been taken. A flush token must arrive on all four ports before the drain starts.
A survivor held in the partition's survivor register in cycle ``c`` that evicts an
aggregate gives its eviction record on ``res_`` in cycle ``c+4``, when the result path
is empty and ``res_ready`` is high. This is the fixed eviction latency.

Where requests meet
-------------------

============================================  =====================================================
Case                                          Outcome
============================================  =====================================================
Two builds of one word in one bank            Both bits are set, in either order.
Build and probe of one key, across a          The probe sees the build, because the probe's epoch
mode change                                   issues only after the build's has retired.
Rows accepted in ``IDLE``                     Issued with the next ``BUILD`` or ``PROBE``, in lane order.
Survivors of one group in consecutive         Each is counted once, and a hot group updates every
cycles                                        cycle.
Survivors of two groups for one slot          The one that arrives later evicts the other's partial
                                              aggregate. Which one that is, is free.
``FLUSH`` against survivors                   Every survivor of a row accepted before ``FLUSH`` is in
                                              a record before the marker, every later one after it.
``CLEAR`` against ``FLUSH``                   A ``CLEAR`` written while the flush runs is refused.
``CLEAR`` against survivors                   Older survivors are aggregated before the clear.
Ring access to a busy unit                    Returns ``busy`` and does nothing. The master retries.
Seed write while not idle and drained         Refused.
Lanes requesting one bank                     Granted in round-robin order from the arbiter's pointer
                                              (see "Section partition"). After the arbiter ECO each
                                              requesting lane is granted within seven grants.
Responses of one lane                         Leave the sections in any order. Rows retire in order.
Records of different aggregation banks        Merged round robin. Their order is free.
============================================  =====================================================
