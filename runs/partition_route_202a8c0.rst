Routed partitions from a clean checkout at 202a8c0
==================================================

Both partitions were taken from synthesis through the clock tree, routing, fill, GDS
and their per-corner views in a fresh clone of commit 202a8c0
(``make final-LEVEL gds-LEVEL views-LEVEL``). The sign-off command then judged timing
on the routed layouts with its own extraction, in both modes and at every corner
(``signoff run signoff/LEVEL.toml --only slack,electrical,clocks``).

=======================================  ===============  ===============
Figure                                   ``sja_section``  ``sja_agg``
=======================================  ===============  ===============
setup slack, SS (ps)                     +277.2           +28.8
hold slack, FF (ps)                      +5.2             +4.1
clock latency (ps)                       162              204
clock skew (ps)                          19               28
port register skew to the mean (ps)      6.0              15.6
clock-pin slew at TT (ps, limit 60)      30.0             28.5
global route overflow, last route        10 tracks        5 tracks
detailed route and fill DRC markers      0                0
=======================================  ===============  ===============

Lines from the sign-off reports::

    sja_section: PASS electrical 13 of 13, PASS slack 36 of 36, PASS clocks 10 of 10
    figures: period_ns=1 setup_slack_ns=0.27722 hold_slack_ns=0.005245
    sja_agg: PASS electrical 13 of 13, PASS slack 36 of 36, PASS clocks 10 of 10
    figures: period_ns=1 setup_slack_ns=0.028835 hold_slack_ns=0.004139
    note: paths that touch fakeram_256x64 are estimates: the timing views are typical only

The global router's overflow left after the last incremental route (every edge with
free tracks, as the router reports it) was cleared by the detailed router, which ended
with no marker. The aggregation partition's overflow sits in the 14 um gap between its
two columns of regfiles. Its setup margin is thin: the worst path runs from ``res_ready``,
with 650 ps of budget outside, into the merge's clock-gate enable.

Fixes that this flow needed, each in the clock-tree step: the east column of macros was
moved 18 nm west onto the M5 track grid (1,266 DRC markers at their pins before), ports
whose nets also feed logic got a buffer, the scan chains were reordered by clock leaf in
runs of 32 flops (about 450 fewer hold cells), hold repair may use the delay cells, and
each macro's clock pin hangs on its own leaf buffer of the register tree.

Figures that rest on the macros' typical-only timing views are estimates. Not run here:
placement, routing, antenna, grid, power, IR drop, DRC and LVS checks of sign-off, and
flat timing.
