Arbiter ECO on the signed-off section
=====================================

The late change moves each bank arbiter's grant pointer past whichever lane is granted.
In the frozen RTL it advances only when the lane it points at is granted, so an idle lane
at the pointer leaves the bank in fixed priority and the other lanes can starve. The change
is taken as an ECO on the routed ``sja_section`` partition, so all four placements take it,
with the outline, pins and macro placement kept. The frozen RTL, testbench and scripts stay
as they are, and ``make`` still builds the frozen design.

The ECO was built on the closing run's frozen databases. The working build's section,
aggregation partition and top were rebuilt from committed files, and their final DEF and
netlists are byte for byte those of the clean checkout at d235519 (md5 compared) for both
partitions; the top is the one signed off at de9c190 (record Closing sign-off run).

The patch
---------

``eco/sja_bank_arbiter.patch`` (the testbench patch ``eco/sja_bench_starvation.patch`` adds
``starvation`` to the default runs)::

       // POINTER
    +  // The pointer moves past whichever lane is granted, so no requesting lane waits more than
    +  // seven grants.
       always_comb begin
         pointer_next = grant_pointer;
    -    if (grant[grant_pointer]) begin
    -      pointer_next = grant_pointer + 3'd1;
    +    for (int lane = 0; lane < LANES; lane++) begin
    +      if (grant[lane]) begin
    +        pointer_next = 3'(lane) + 3'd1;
    +      end
         end
       end

``make eco`` applies the patches to a copy of the sources under ``build/eco``, synthesizes
the patched section (28,385 cells against the frozen 28,444), and takes the next-state
logic of the 24 pointer registers (``*u_arbiter.grant_pointer*``) into the routed database
(``flow/eco_cone.tcl``, then ``flow/eco.tcl``):

- The patched netlist's cone of the 24 registers has 489 cells and 106 leaf nets, all of
  them outputs of registers that the routed section holds under the same names.
- 155 cone cells equal a cell that stands in the routed section (same function and the
  same inputs behind buffers), so their outputs are reused. 334 cells are added.
- The registers' D pins move to the new logic, and 96 cells of the old logic that then
  drive nothing are removed.
- The new cells start at the mean of the cells they connect to and are legalized with
  every other cell locked. Repair added 9 cells and resized none.
- Only the nets on new cells and the nets that lost a pin are routed again, then fill,
  extraction, GDS and the views of each corner, each in a session of its own.

What the ECO changed
--------------------

===========================  ======  ===========  ==========================================
Figure                       Stage   Sign-off     Goal in the ECO section's configuration
===========================  ======  ===========  ==========================================
cells added                  343     343          at most 540 (the cone and a tenth for repair)
cells removed                96      96           at most 490 (the frozen cone)
cells resized                0       0            at most 50
cells moved                  0       0            0
nets routed again            649     786          at most 1,100 (every net of both cones)
router violations            0       0
===========================  ======  ===========  ==========================================

The stage counts the nets whose wires it destroyed; the sign-off's frozen check counts
every net whose wires differ from the start, which includes nets whose route the router
changed around them. The new cells sit beside the arbiters in the section's spine
(``doc/images/sja_section_eco_cells.png``).

The frozen check of ``signoff/sja_section_eco.toml`` keeps ports, pins, pin order, outline
and the clock tree (0 changes each). The section's abstract after the ECO equals the frozen
one byte for byte, which ``make eco-section`` checks at every build::

    eco: the section's abstract after the ECO equals the frozen one (outline, pins and obstructions)

Slack and IR before and after
-----------------------------

The ECO section was signed off whole at commit c10be65 (``signoff run
signoff/sja_section_eco.toml -j 14 --record``; later commits change documents only)::

    PASS  coverage     3 of 3 items passed, 236 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  frozen       5 of 5 items passed, 268 s
    PASS  routing      6 of 6 items passed, 391 s
    PASS  lvs          7 of 7 items passed, 398 s
    PASS  drc          3 of 3 items passed, 945 s
    PASS  power        3 of 3 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sja_section_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Frozen
     - After the ECO
     - Run
   * - section setup SS / hold FF
     - +271.6 / +10.4 ps
     - +250.1 / +10.4 ps
     - whole sign-off runs of each
   * - section IR drop, VDD / VSS
     - 0.406% / 0.313%
     - 0.406% / 0.313%
     - whole sign-off runs of each
   * - section power at the workload
     - 54.1 mW
     - 54.1 mW
     - whole sign-off runs of each
   * - section mutants, all / control
     - 28 / 30, 19 / 20
     - 30 / 30, 19 / 20
     - whole sign-off runs of each (the ECO run has ``contention`` and ``starvation``)
   * - top setup SS / hold FF
     - +22.4 / +7.0 ps
     - +22.4 / +7.0 ps
     - whole run (frozen); ``--only timing,frozen`` with the ECO section's views
   * - top IR drop, VDD / VSS
     - 1.69% / 1.98%
     - not run
     - whole run (frozen)
   * - flat setup SS / hold FF, func and shift
     - +12.5 / +7.1 ps
     - +12.0 / +7.1 ps
     - ``make check-flat-timing``, ``make eco-flat-timing``

The section's worst setup path now runs through the new pointer logic (+250.1 ps), which
the synthesis of the patched RTL built without the routed section's repairs; hold is
unchanged. The mutant survivor of the ECO run is section 91, the request pointer of a lane
queue's port held at its reset value, which the record Mutants at every level explains.

The top after the ECO keeps its own netlist, placement, clock tree and every layer's wires
(``signoff/sja_top_eco.toml``, frozen check 24 of 24, start the top's routed database
before fill, because sign-off refuses a start equal to the final layout). Its slack with
the ECO section's views (+22.4 / +7.0 ps) equals the frozen top's.

Flat timing with the ECO section's netlist and SPEF in all four places (``make
eco-flat-timing``)::

    session      setup worst    setup TNS  violators   hold worst     hold TNS  violators  endpoints  unconstrained
    func.slow           12.0          0.0          0        19.9          0.0          0      60623              0
    func.fast          151.7          0.0          0         7.1          0.0          0      60623              0
    shift.slow        5552.1          0.0          0        21.5          0.0          0      89207              0
    shift.fast        5748.6          0.0          0         7.1          0.0          0      89207              0
    PASS

The worst flat paths stay in the top (a lane payload input, +12.0 ps). The worst path out
of a section into the top is +154.8 ps and into a section +187.7 ps.

Starvation before and after
---------------------------

``make eco-starvation`` runs ``starvation`` (lanes 1 to 7 on bank 0 of every section, lane 0
idle, every active lane granted within seven consecutive grants) on the frozen RTL, on the
frozen section netlist in all four places (gate level, kit cell models without timing), on
the patched RTL and on the ECO's final netlist, and fails unless the frozen design fails and
the ECO design passes::

    design           expected  bench  grants  longest run without a grant, lanes 1 to 7
    frozen-rtl       fail      fail   1175    1071 681 494 884 1175 1175 1175
    frozen-netlist   fail      fail   1175    1071 681 494 884 1175 1175 1175
    eco-rtl          pass      pass   1200    6 6 6 6 6 6 6
    eco-netlist      pass      pass   1200    6 6 6 6 6 6 6
    starvation: PASS

The judge was seen to fail with the expectations swapped (``frozen-netlist=pass``,
``eco-netlist=fail``), with a missing log, and once on a fairness line that the testbench
had reworded (the run was taken as not reaching the check).

Rate and latency after the ECO
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 14 36

   * - Figure
     - Goal
     - Frozen
     - After the ECO
     - Run
   * - Keys per cycle, testbench ``workload``
     - >= 6
     - 6.08
     - 6.49
     - sign-off bench of each configuration
   * - Survivor latency, uncontended (cycles)
     - <= 14
     - 13
     - 13
     - sign-off bench of each configuration
   * - Keys per cycle, cycle model, depth 10
     - >= 6
     - 6.04
     - 6.51
     - ``model/sja_cycle_model.py``

Hand-off
--------

``make handoff`` collected the section after the ECO, the aggregation partition and the top
with the ECO section (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC of each mode and
of the views) and both flat timing sets in ``build/handoff`` with its manifest (39 files).
Nothing of it is committed.

What failed or went unchecked
-----------------------------

The whole runs owed below were made later, from a clean checkout at commit 2823926 (record
Release sign-off run): the top after the ECO gave ``SIGNOFF PASS`` there, with every figure
of this record unchanged. The list stands as it was at this run.

- The top after the ECO has not had a whole sign-off run: only its frozen check and its
  timing group (slack, corners, electrical, parasitics) ran, and the run was stopped before
  its clocks, sdc, constrained and exceptions checks ended. Its levels check passes on the
  ECO section's run (``--only levels``). Its power, IR drop, DRC, LVS and function checks
  are owed.
- The frozen section's sign-off ran the testbench without ``contention`` (clean checkout at
  d235519); the ECO section's ran it with ``contention`` and ``starvation``.
- ``make signoff`` with the ECO steps has not run from a clean checkout; the ECO was built
  in the working build on databases equal to the clean checkout's.
- The gate-level starvation runs use the kit's cell models without timing.
- ``signoff run --release`` was not run at any level.

