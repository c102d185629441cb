Trial synthesis and the lane queue depth
========================================

The first synthesis of every level ran at 1.0 GHz at the slow corner with the lane
queue depth of the plan (8). Every level met its clock at synthesis, on the
synthesizer's own wire estimate.

==================  ==========  ================  =================================
Level               Estimate    First synthesis   Later at this commit range
==================  ==========  ================  =================================
``sja_section``     22,000      22,770            25,366 (depth 8), 28,444 (depth 10)
``sja_agg``         20,000      10,322            10,335
``sja_top``         14,000      32,870            24,907 after the top's RTL was reworked
==================  ==========  ================  =================================

The cycle model gave 5.81 keys per cycle at depth 8, below the required six, and first
reached six at depth 10 (6.04). The plan's figure of 6.1 to 6.2 at depth 8 matches a
grant pointer that moves past the granted lane, which is the arbiter after the ECO, not
the one the unit is built with. The section was then synthesized at each depth that
reaches six:

=====  ===============  ===============
Depth  Keys per cycle   Section cells
=====  ===============  ===============
10     6.04             28,444
11     6.11             29,667
12     6.14             30,564
=====  ===============  ===============

Depth 10 is nearest the section's estimate of 22,000 cells, so ``LANE_QUEUE_DEPTH`` was
set to 10. The testbench's workload then measured 6.08 keys per cycle on the RTL.

The aggregation partition is half its estimate because its slot tables are macros and
its four update pipelines are narrow. The top came out larger than its estimate, mostly
in the eight lanes (about 2,400 cells each: key queues, scoreboards and retire) and the
survivor steering (2,600). About 5,000 of its cells are the inverters that keep every
register in its RTL polarity.

Not checked here: timing with placed wires (see the placement records).
