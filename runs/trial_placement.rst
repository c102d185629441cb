Trial placement of every level
==============================

The first run of the layout flow placed all three levels from the netlists of the
trial synthesis (queue depth 8), with the flow scripts as first committed.

================  ==================  ==========  ===========  ========================================
Level             Outline (um)        WNS (ps)    Utilization  Worst path
================  ==================  ==========  ===========  ========================================
``sja_section``   76.4 x 181.2        +293.9      48.5%        arbiter ``grant_pointer`` to a lane's pick
``sja_agg``       37.1 x 179.8        +116.1      52.0%        sum macro read data to ``write_sum``
``sja_top``       461.2 x 235.7       +102.5      n/a          ``lane_valid`` to the lane input register
================  ==================  ==========  ===========  ========================================

What the run showed:

- The top's 7,176 ``clk`` flops did not fit eight chains of 800, and the stitch made
  chains of 897. The top now has ten ``clk`` chains (51 scan ports in all).
- ``rst_n`` and ``ring_rst_n`` have no input delay, because they are asynchronous and
  bounded by ``set_max_delay``. The placement timing step listed them as incomplete
  constraints. The step now accepts the inputs that a level names as asynchronous.
- ``res_data[17:2]`` of the top had no timing path, because the aggregation partition
  drives them low and its timing view has no arc to them. The top's SDC now carries the
  constant out by case analysis on the partition's pins.
- A global route of the top, tried by hand outside the flow, left 67 gcell edges over
  their adjusted capacity in the upper part of the strip between x = 57 and 260 um. At
  the placed positions 1,351 nets crossed x = 140 um, against the 1,129 of the strip's
  sizing, because the placer pulls the lane logic south into the strip instead of beside
  the rings. A blockage that held the lane logic in the west column made it worse
  (-437 ps and heavy overflow), so it was taken out. Routing of the top is still open.
