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
