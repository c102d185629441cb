Mutants at every level
======================

The sign-off command's mutants check ran at each level on the RTL of commit 1c68e30
(``signoff run signoff/LEVEL.toml --only mutants``). A partition's mutants are drawn from
its own modules and run through the top-level testbench.

===============  ==========  ======================  =========  ========
Level            Result      Caught, all modules     Survivors  Time (s)
===============  ==========  ======================  =========  ========
``sja_section``  pass        within both bars        6          459
``sja_agg``      pass        within both bars        4          347
``sja_top``      fail        24 of 30 (bar 26)       8          1,088
===============  ==========  ======================  =========  ========

Survivors at the top::

    survivor 0 (all): rtl/sja_section_bank.sv:66: bit 0 of 'cross_bit | ...' stuck at 1, in the logic of u_section3.g_bank[6].u_bank.cross_bit
    survivor 12 (all): rtl/sja_clock_gate.sv:9: ...clk stuck at 1 at pin CLK of u_section1.u_seeds.g_row[26].u_gate.u_cell
    survivor 21 (all): rtl/sja_sram_256x64.sv:11: u_section1.g_bank[1].u_bank.address[2] stuck at 0 at pin addr_in
    survivor 22 (all): rtl/sja_rf_32x46.sv:12: g_lane[1].u_lane.u_ring.read_enable stuck at 1 at pin ren_in
    survivor 23 (all): rtl/sja_reset_sync.sv:10: u_core_reset_sync.first_stage stuck at 1
    survivor 26 (all): rtl/sja_section_bank.sv:138: 'stage_bit == BIT_W'(position)' stuck at 1, in u_section3.g_bank[3]
    survivor 93 (control): rtl/sja_bank_arbiter.sv:55: u_section1.g_bank[3].u_arbiter.grant_pointer[1] inverted
    survivor 108 (control): rtl/sja_lane.sv:154: '!command_pending' inverted, in g_lane[0].u_lane.epoch_open

Diagnosis
---------

Most survivors change where a bit lands in a bank without changing whether builds and
probes of the same key agree: a wrong bit index, a word address bit stuck, or a write
that sets the whole word. The random workload then sees only a few more false
positives, which its totals cannot tell from the model's. Two others change the
arbitration order, which the bench never held to the pointer rule, and one holds a seed
row of one section at zero, which the bench never read back in full. The ring's read
enable stuck at 1 and the reset synchronizer's first stage stuck at 1 change no port
behaviour that the specification defines.

The cure is directed: probes of never-built keys one word bit and one bit-index bit away
from built keys in every bank, a read-back of every seed row, and arbitration-order
checks at the lane credits.

Second run at the top
---------------------

The testbench gained a tenth run, ``aliasing``, in which each section in turn decides
alone whether a probe survives (the other three hold zero seeds). Two keys are built per
bank, every key one index bit away from a built key must miss, every other bit of one
built word per bank must miss, and keys that the seeds map onto a built index must hit.
``core_reset`` now reads back all 128 seed rows and checks the arbitration order of each
bank at the ports, and ``hot_group`` backs up all four aggregation banks at once.

===============  ======================  ====================  ========
Level            Caught, all modules     Caught, control       Time (s)
===============  ======================  ====================  ========
``sja_top``      28 of 30 (bar 26)       19 of 20 (bar 14)     986
===============  ======================  ====================  ========

The mutants of the first run were repeated against the new testbench one by one:

=========  =========  ===================================================================
Level      Mutant     Result
=========  =========  ===================================================================
top        0, 21, 26  caught by ``aliasing``
top        12         caught by ``aliasing`` and by the seed read-back
top        93         caught by the arbitration order in ``core_reset``
top        22         not caught: the ring's read port reads the head again every cycle,
                      so extra reads while a lane is empty change no output
top        23         not caught: no port shows a fixed cycle after ``rst_n`` rises, so a
                      reset synchronizer that releases one edge early is not observable
top        108        not caught: a row held in ``IDLE`` issuing during the mode change
                      takes the same operation, and only the change's own end moves
section    2, 92      caught by the arbitration order in ``core_reset``
section    100        caught by ``aliasing``
section    23         caught by ``contention`` (below). The bursts in ``core_reset`` ask
                      once per lane, and a pointer held at lane 0 serves them in the same
                      order
section    18         caught by the phases of ``contention`` with a second bank (below)
section    91         not caught: a waiting port asks for the lowest bank it holds, which
                      moves credits by a cycle or two that no bound can tell (below)
agg        90         caught by the back-pressure phase of ``hot_group``
agg        13         not caught: a stalled drain goes back over slots already empty,
                      which only lengthens the flush
agg        26         not caught: in zero-delay simulation a FIFO entry with an inverted
                      clock loads the same value half a cycle early
agg        97         not caught: the extra ``cfg_done`` needs a bank busy at the end of a
                      clear, and nothing reaches the banks during one
=========  =========  ===================================================================

The section and aggregation levels were not run through the sign-off mutants check again.

Arbitration in the section
--------------------------

The testbench gained an eleventh run, ``contention``. All eight lanes send probes of one
bank of every section, each bank in turn. In the order of the credit pulses every lane
must get a credit within eight consecutive grants. With every lane requesting, a grant
pointer that advances only when its own lane is granted steps on at every grant, so each
lane waits exactly seven. Two more phases hold bank 4 and bank 2 and send one row in eight
to bank 6 and bank 0. The dispatch port must take such a row at the latest after the
lane's next grant in the held bank, and every lane must then get a credit within 24
grants.

Section survivors 23, 18 and 91 were repeated against this testbench on the sign-off
command's instrumented netlist of the section. It carries the mutant in all four
sections, as the check does, and every register started at ones, as in the check. Each
change was also made in a scratch copy of the RTL, where it reaches every bank or every
lane queue. The figures are the longest run without a grant of any lane in each phase, in
grants:

=======================  =========  ===============  ===============  =========
Phase                    No mutant  23               18               91
=======================  =========  ===============  ===============  =========
each bank alone          7          265 (bank 6)     7                7
bank 4, rows for bank 6  10         10               118 (lane 1)     10
bank 2, rows for bank 0  10         10               10               10
=======================  =========  ===============  ===============  =========

Without a mutant the run passed with seeds 1 to 5 on the RTL and on the netlist. The
scratch copies gave the same verdicts: the arbiter held at lane 0 failed in every phase, the
queue that stays on its bank failed in both phases with a second bank (longest runs 26 to
113), and the queue whose pointer never moves passed.

Survivor 23 holds the grant pointer of bank 6 at lane 0, so the bank serves in a fixed
order from lane 0. The bursts in ``core_reset`` start from reset with each lane requesting
once, and the fixed order is then the round-robin order, which is why it survived. Here
lane 0 takes every grant until its rows run out, then lane 1, and lanes 5 to 7 wait::

    ERROR at 8153.0 ns: all lanes on bank 6: lane 0 had no credit in the 8 grants up to cycle 7865
    all lanes on bank 6: 265 grants; longest run without a grant per lane 0-7: 265 179 93 172 258 265 265 265

Survivor 18 turns the pointer step of lane 1's upper port from one to zero, so after a
grant the port stays on the same bank while it holds entries there. Lane 1's row for bank
6 then waits behind every later bank 4 row, the lane's 32 ring slots fill behind it and its
credits stop::

    ERROR at 10053.0 ns: all lanes on bank 4, one row in eight on bank 6: lane 1 had no credit in the 24 grants up to cycle 9817
    all lanes on bank 4, one row in eight on bank 6: 343 grants; longest run without a grant per lane 0-7: 33 118 10 15 30 31 32 33

Survivor 91 turns off the update of the request pointer of lane 7's lower port, so the
pointer stays at bank 0 from reset on. The port's choice straight after a grant starts
from the served bank and does not change. Only in a cycle without a grant does the port
ask for the lowest bank it holds instead of the first bank after the one it last served.
Every entry is still served, rows of one bank leave in order and rows of one lane retire in
order. At the ports a row of a lower bank leaves a few cycles earlier, and a bank pointer
waiting on lane 7 may pass one grant to another lane. In a trial that was not kept, all
lanes held bank 2 and lane 7 sent every other row to bank 0. The mutant moved lane 7's
second credit in each round from one cycle after its first to three, and lanes 0 to 6 kept
the same longest runs. The specification states that the pointer moves past a granted
bank, but not in which cycle a port makes its choice. Whether a row waits therefore
depends on the cycle in which it reaches the queue, so a check would need a cycle-exact
model of the queues, the arbiters and the credit loop, which neither the specification
nor the bench has. The survivor stays.

Not run: the sign-off mutants check at any level, so the counts in the tables above are
still those of the earlier runs, the top and aggregation survivors against ``contention``,
and gate-level runs of ``contention``.
