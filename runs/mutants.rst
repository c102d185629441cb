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
section    23         not caught, cause not found: the pointer's reset looks forced, yet
                      every bank served in the specified order with the mutant on
section    18, 91     not attempted: the dispatch port's choice of bank shows at the pins
                      only as timing under contention
agg        90         caught by the back-pressure phase of ``hot_group``
agg        13         not caught: a stalled drain goes back over slots already empty,
                      which only lengthens the flush
agg        26         not caught: in zero-delay simulation a FIFO entry with an inverted
                      clock loads the same value half a cycle early
agg        97         not caught: the extra ``cfg_done`` needs a bank busy at the end of a
                      clear, and nothing reaches the banks during one
=========  =========  ===================================================================

The section and aggregation levels were not run through the sign-off mutants check again.
