First whole sign-off of the aggregation partition at 82746f7
============================================================

The aggregation partition, routed again from a clean checkout at 82746f7 (after the
scan-tie and port-buffer fixes and without the RTL's internal assertions), went through a
whole run of the sign-off command (``signoff run signoff/sja_agg.toml``, 4 cores,
25 minutes). It passed 24 checks and failed three. Excerpt::

    PASS  equiv        6 of 6       PASS  rtl          6 of 6       PASS  gatesim     20 of 20
    PASS  lvs          7 of 7       PASS  drc          3 of 3       PASS  routing      6 of 6
    PASS  slack       36 of 36      PASS  clocks      10 of 10      PASS  coverage     3 of 3
    PASS  mutants      2 of 2       PASS  crossings    2 of 2       PASS  power        3 of 3
    FAIL  structure    fail constant_output: 16 constant outputs ...: res_data[10] ...
                       fail unread_input: 8 unread inputs ...: sv_group[0], sv_group[14] ...
    FAIL  ir           fail drop/VDD: 0.62143 % (at most 0.5), 4.35 mV at
                       g_bank[3].u_bank.u_sum_table.u_macro (31.82, 162.096)
    ERROR record       runs/signoff.csv has no row for sja_agg
    figures: setup_slack_ns=0.064104 hold_slack_ns=0.0051 power_mw=61.777 ir_drop_pct=0.621
             lines_percent=100 branches_percent=98.8 mutants_percent=93.3 control_mutants_percent=95

Causes and what follows
-----------------------

- structure: bits [17:2] of every result record are zero by the record format, and a
  survivor port does not read its group code's bits [1:0], which equal the port number.
  Both are by design, so the configuration now lists them under ``[[allow]]`` with their
  reasons. Not run again.
- ir: the drop reaches 0.62% against the partition's 0.5% share, at the north end of the
  east column of regfiles, which is fed only over the partition's M6 pins. Of the 61.8 mW,
  60.1 mW is macro power: the specification's 2 mW per regfile added to the power that the
  regfiles' own view gives for the workload, which makes this figure pessimistic for a
  macro whose view is a placeholder. The partition's grid over the regfile columns needs
  more M5 and M6 straps. Open.
- record: as for the section, written by a clean run with ``--record``. Open.

The routed partition met setup by 64 ps at SS and hold by 5.1 ps at FF in this run.
