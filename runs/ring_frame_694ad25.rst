Ring frame bench: a ring reset right after a header
===================================================

A ring node whose reset leaves the header flag (``previous_header``) as it was passes every
run of the unit testbench. We planted that fault as ``tests/faults/ring_node_header_kept.patch``
(line 79 of ``rtl/sja_ring_node.sv`` removed) on commit 194824f and ran the testbench's
eleven runs in Verilator. All eleven printed ``BENCH PASS``.

Cause
-----

The flag marks the word after a header. It shows only when a ring reset lands right after a
header and a valid word reaches the node at its first ring edge out of reset, the third after
``ring_rst_n`` rises. The node then passes that word on as the frame's data word, where the
interface note (section Resets) has it drop words until it has seen an idle ring cycle. No run
of the unit testbench makes that combination.

Fix
---

No RTL changed. The second bench ``sja_ring_frame_tb`` (``tests/``, commit 694ad25) asserts
the ring reset after an idle cycle, right after a header and right after a data word, streams
words across every release and compares every ring cycle with the expected word.
``make ring-frame-bench`` runs it with seeds 1 to 3 and is a CI step. The three tops'
sign-off configurations name it as a second bench for coverage and mutants, and the faults
check of ``sja_top`` plants the fault and runs ``make ring-frame-bench``.

=============================  ============================  ===============================
Design                         Unit testbench (11 runs)      Ring frame bench (seeds 1 to 3)
=============================  ============================  ===============================
RTL as committed               11 pass                       45 of 45 trials pass per seed
``ring_node_header_kept``      11 pass, not caught           15 of 45 trials fail per seed
=============================  ============================  ===============================

From the faults check, seed 1::

    BENCH FAIL ring cycle 218, trial 15, reset after the header as a pulse between two edges,
      words streaming through, then a NODE_STATUS read: ring_out_valid 1 with word b02763e2, none expected
    BENCH FAIL 15 ring checks failed
    pass ring_node_header_kept: the command exited with 2 and printed 'BENCH FAIL'

Runs at commit 694ad25
----------------------

- ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`` at
  ``sja_top``, ``sja_top_eco`` and ``sja_top_g900``, side by side (16 minutes each): every
  check passed.
- ``signoff run signoff/sja_top.toml --only faults -j 8``: 2 of 2 faults caught (188 s).
- ``make ring-frame-bench``: seeds 1 to 3 pass, 45 trials over about 680 ring cycles each.

==================  ==================  ==================  ===================  ==================
Level               Lines               Branches            Mutants, all         Mutants, control
==================  ==================  ==================  ===================  ==================
``sja_top``         940 of 940          352 of 353          29 of 30 (22)        19 of 20 (108)
``sja_top_eco``     941 of 941          352 of 353          29 of 30 (22)        19 of 20 (108)
``sja_top_g900``    937 of 937          344 of 345          29 of 30 (22)        19 of 20 (107)
==================  ==================  ==================  ===================  ==================

The survivors, in parentheses, are the same as in release 1.4's run. The unit testbench alone
reaches the same line and branch figures, as the coverage check notes. None of the 50 drawn
mutants at a top is on the ring node's header flag, and the mutants table names no run of
the second bench as the one that caught a mutant.

Not run
-------

- The second bench on a netlist. The gate-level runs of sign-off take the unit testbench
  alone, and the bench was not run on a netlist by hand.
- A whole sign-off. The RTL, constraints and layouts are those of commit 5915253, whose
  figures stand.
- The faults check at ``sja_top_g900``, which does not list this fault.
