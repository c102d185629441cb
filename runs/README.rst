Runs
====

One row per run that decided something. Setup slack is at the slow corner (SS) with
the SDC's derates and uncertainty: on placed layouts with ideal clocks and wire
estimates from placement, and on routed layouts with the tree and extracted wires. Hold
is at the fast corner (FF). Hold, overflow and DRC have no figure before the clock tree
and routing. Area is standard-cell area from placement, macros left out. Cells are the
synthesized standard cells of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - `Trial synthesis <trial_synthesis.rst>`_
     - 46e4d71
     - all
     - synthesis
     - met at every level
     - 0
     - n/a
     - n/a
     - n/a
     - 22,770 / 10,322 / 32,870
     - n/a
   * - `Trial placement <trial_placement.rst>`_, depth 8
     - b8b2164, RTL at depth 8
     - section / agg / top
     - placement
     - +293.9 / +116.1 / +102.5
     - 0 / 0 / 0
     - not run
     - top 67 edges (trial route by hand)
     - not run
     - 25,366 / 10,335 / 32,308
     - 48.5% / 54.1% / n/a
   * - `Placement from a clean checkout <placement_c9843d3.rst>`_
     - c9843d3
     - section / agg / top
     - placement
     - +240.3 / +116.1 / +63.5
     - 0 / 0 / 0
     - not run
     - not run
     - not run
     - 28,444 / 10,335 / 25,034
     - 49.3% / 54.1% / n/a
   * - `Routed partitions <partition_route_202a8c0.rst>`_
     - 202a8c0
     - section / agg
     - routed, GDS, views
     - +277.2 / +28.8
     - 0 / 0
     - +5.2 / +4.1 at FF
     - 10 / 5 tracks, last route
     - 0 / 0
     - 28,444 / 10,335
     - not measured
   * - `Whole sign-off, section <signoff_section_202a8c0.rst>`_
     - 202a8c0
     - section
     - sign-off, 22 checks passed, 5 failed
     - +277.2
     - 0
     - +5.2 at FF
     - n/a
     - 0
     - 28,444
     - 70.4% with macros
   * - `Whole sign-off, aggregation <signoff_agg_82746f7.rst>`_
     - 82746f7
     - aggregation
     - sign-off, 24 checks passed, 3 failed
     - +64.1
     - 0
     - +5.1 at FF
     - n/a
     - 0
     - 10,335
     - 75.1% with macros
   * - `Second sign-off of the partitions <signoff_partitions_second.rst>`_
     - b4fd168 / e2108b1
     - section / agg
     - sign-off, only stale pending rows failed
     - +281.6 / +45.4
     - 0 / 0
     - +4.8 / +4.9 at FF
     - n/a
     - 0 / 0
     - 28,444 / 10,335
     - 70.4% / 75.6% with macros
   * - `Sign-off of the partitions <signoff_partitions_pass.rst>`_
     - 7baae2e
     - section / agg
     - SIGNOFF PASS at both
     - +271.6 / +46.7
     - 0 / 0
     - +10.4 / +8.6 at FF
     - n/a
     - 0 / 0
     - 28,444 / 10,335
     - 70.5% / 76.7% with macros
   * - `Top layout <top_layout.rst>`_
     - 732b19c
     - top
     - routed, GDS, views
     - +20.3
     - 0
     - +7.2 at FF
     - no edge short of tracks
     - 0
     - 25,034
     - n/a
   * - `Whole sign-off, top <signoff_top_732b19c.rst>`_
     - 732b19c
     - top
     - sign-off, 28 checks passed, ir failed
     - +19.4
     - 0
     - +6.7 at FF
     - n/a
     - 0
     - 25,034
     - n/a
   * - `Flat timing <flat_timing.rst>`_
     - 732b19c, partitions 7baae2e
     - flat
     - flat timing, func and shift
     - +15.1
     - 0
     - +7.2 at FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Closing sign-off run <signoff_c10be65.rst>`_
     - d235519 (partitions), c10be65 (top, layout of de9c190)
     - section / agg / top
     - SIGNOFF PASS at every level
     - +271.6 / +46.7 / +22.4
     - 0 / 0 / 0
     - +10.4 / +8.6 / +7.0 at FF
     - n/a
     - 0 / 0 / 0
     - 28,444 / 10,335 / 25,034
     - 70.5% / 76.7% with macros / n/a
   * - `Flat timing, closing layouts <signoff_c10be65.rst>`_
     - d235519 (partitions), de9c190 (top)
     - flat
     - flat timing, func and shift
     - +12.5
     - 0
     - +7.1 at FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Arbiter ECO <eco_c10be65.rst>`_
     - 6316409 and later, on the closing layouts
     - section after the ECO / flat
     - SIGNOFF PASS (section); top frozen and timing checks only
     - +250.1 / flat +12.0
     - 0
     - +10.4 / flat +7.1 at FF
     - n/a
     - 0 (router)
     - 28,385 (patched synthesis)
     - n/a
   * - `Release sign-off run <signoff_2823926.rst>`_
     - 2823926, clean checkout
     - section / agg / top, frozen and after the ECO; flat
     - SIGNOFF PASS at every level, frozen and after the ECO
     - +271.6 / +46.7 / +22.4; after the ECO +250.1 / +22.4; flat +12.5 and +12.0
     - 0
     - +10.4 / +8.6 / +7.0 at FF; flat +7.1
     - n/a
     - 0 at every level
     - 28,444 / 10,335 / 25,034; 28,385 after the ECO
     - 70.5% / 76.7% with macros / n/a
   * - `900 ps grade <g900_c9be49e.rst>`_
     - c9be49e, working build
     - section / agg / top at 900 ps; flat
     - SIGNOFF OPEN at every level: the lane gate enables and the locked bench's ring_reset run
     - +150.1 / +37.7 / -12.8; flat -21.9
     - top -175.2
     - +10.4 / +9.9 / +7.0 at FF; flat +7.0
     - n/a
     - 0 / 0 / 0
     - 28,385 (the ECO section) / 10,419 / 24,741
     - unchanged outlines; agg 61.9% at the end
   * - `Release 1.1 run <release11_1fb37e6.rst>`_
     - 1fb37e6, clean checkout
     - release 1.0 (every level, frozen and after the ECO; flat) and the 900 ps grade
     - release 1.0: SIGNOFF PASS at every level, files byte-equal; grade: SIGNOFF OPEN at
       every level, flat timing fails
     - release 1.0 as in the row above; grade +150.1 / +37.7 / -12.8, flat -21.9
     - grade top -175.2
     - release 1.0 as above; grade +10.4 / +9.9 / +7.0 at FF, flat +7.0
     - n/a
     - 0 at every level
     - release 1.0 as above; grade 28,385 / 10,419 / 24,741
     - unchanged outlines
   * - `Release 1.2 run <release12_1b76cb9.rst>`_
     - 1b76cb9, clean checkout
     - release 1.0 (every level, frozen and after the ECO; flat) and the 900 ps grade
     - release 1.0: SIGNOFF PASS at every level, files byte-equal; grade: SIGNOFF PASS at
       section and agg, release bars pass there; top SIGNOFF OPEN on setup, flat timing fails
     - release 1.0 as above; grade +150.1 / +37.7 / -12.8, flat -21.9
     - grade top -175.2
     - release 1.0 as above; grade +10.4 / +9.9 / +7.0 at FF, flat +7.0
     - n/a
     - 0 at every level
     - release 1.0 as above; grade 28,385 / 10,419 / 24,741
     - unchanged outlines
   * - `Release 1.3 run <release13_80f058a.rst>`_
     - 80f058a, clean checkout
     - release 1.0 (every level, frozen and after the ECO; flat) and the 900 ps grade with the
       revised lane
     - release 1.0: SIGNOFF PASS at every level, files byte-equal; grade: SIGNOFF PASS at all
       three levels, release bars pass at all three; flat timing fails on one hold path
     - release 1.0 as above; grade +150.1 / +37.7 / +5.0, flat +4.8
     - 0
     - release 1.0 as above; grade +10.4 / +9.9 / +1.6 at FF, flat -3.5 (func), -5.5 (shift)
     - n/a
     - 0 at every level
     - release 1.0 as above; grade 28,385 / 10,419 / 24,930
     - unchanged outlines
   * - `Release 1.4 run <release14_5915253.rst>`_
     - 5915253, working checkout
     - every level of release 1.0, after the ECO and of the 900 ps grade, with the core reset
       repair; flat
     - SIGNOFF PASS at all eight levels; partitions byte-equal; tops laid out again; grade flat
       timing fails in shift on hold; rebuilt from an empty build folder with the same figures,
       release bars pass at all six levels after the ECO and of the grade
     - section / agg / top +271.6 / +46.7 / +16.9, ECO section +250.1; grade +150.1 / +37.7 /
       +9.7; flat +5.8, ECO +3.8, grade +6.3
     - 0
     - +10.4 / +8.6 / +5.0, grade +10.4 / +9.9 / +0.9 at FF; flat +7.1, grade +0.2 (func), -2.9
       (shift)
     - n/a
     - 0 at every level
     - 28,444 / 10,335 / 24,993; grade 28,385 / 10,419 / 25,052
     - unchanged outlines
   * - `Mutants <mutants.rst>`_
     - 1c68e30
     - all
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Testbench core_reset <bench_core_reset.rst>`_
     - 0540d12
     - top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Ring frame bench <ring_frame_694ad25.rst>`_
     - 694ad25
     - top, after the ECO and of the 900 ps grade
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

The cell counts are given as section / aggregation / top.
