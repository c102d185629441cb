Placement from a clean checkout at c9843d3
==========================================

Every level was synthesized and placed from a fresh clone of commit c9843d3 with an
empty build folder (``make place-sja_section place-sja_agg place-sja_top``), then held to
the floorplan and scan targets and the project's own checks. Timing is at the slow corner
with ideal clocks and placement wire estimates.

================  ==================  ==========  ===========  ========  =================
Level             Outline (um)        WNS (ps)    TNS (ps)     Cells     Utilization
================  ==================  ==========  ===========  ========  =================
``sja_section``   82.0 x 181.2        +240.3      0            28,444    48.0% / 49.3%
``sja_agg``       37.1 x 179.8        +116.1      0            10,335    52.0% / 54.1%
``sja_top``       483.7 x 235.7       +63.5       0            25,034    n/a
================  ==================  ==========  ===========  ========  =================

Utilization is given at the floorplan and after placement. Lines from the checks::

    check-floorplan-sja_section: 32 passed, 0 failed
    check-floorplan-sja_agg: 30 passed, 0 failed
    check-floorplan-sja_top: 36 passed, 0 failed
    channel u_section0-u_section1  sja_top  3_place  11.86 um  0 to 12 um  PASS
    strip wires at x = 46.08 um    sja_top  3_place  817 nets, 50.0 um high  75 % of 1712 M4 and M6 tracks = 1284  PASS
    SLVT share                     unit              1.6 % of 162936  at most 32 %  PASS
    PASS scan sja_top: 51 chains, 28332 flops, 110 to 661 a chain, 14 inverting
    PASS reset-x: 29 control signals known from 10 core and 3 ring cycles after release

The first top placement of this series failed its floorplan check on chain 8, which
ended on a synchronizer's first stage: the stitch rotated such a flop from one end of a
chain to the other. The stitch now puts every first stage behind the chain's first
ordinary flop, and the check passed on the next run.

The worst paths are the lane input registers at the top (650 ps of input delay),
the lane queue heads into the bank request registers in a section, and the one-cycle slot
update in the aggregation partition. The section grew by 5.6 um in width with the
deeper queues, and the top by 22.5 um.

Not run: clock trees, routing, extraction, and any sign-off check behind placement.
