Runs
====

Each row is one run of the flow or of the sign-off on the full design. Slack
is the worst at the slow corner (setup) and at the fast corner (hold), in ps.
Overflow counts global-route overflow, DRC the router's violations, and area
is that of the standard cells and macros as the flow reports it (the sign-off
rows leave out tap cells). The records beside this file describe
the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - RTL of ``47336be``
     - synthesis
     - +9 (estimate)
     - 0
     -
     -
     -
     - 19,516
     - ``01_first_synthesis.rst``
   * - first layout
     - ``445ad6e``
     - detailed routing, GDS
     - placed -7.0, routed +21.8
     - placed -7.0, routed 0
     - +9.0
     - 0
     - 0
     - 22,768
     - ``02_first_layout.rst``
   * - sign-off of the first layout
     - ``445ad6e``
     - timing, layout, logic and decks groups
     - +30.1
     - 0
     - -68.8 (shift)
     - 0
     - 0
     - 22,613
     - ``02_first_layout.rst``
   * - port buffers and chain-head hold
     - ``7658797``
     - detailed routing, GDS
     - placed +51.7, routed +17.3
     - 0
     - +11.2
     - 0
     - 0
     - 22,840
     - ``02_first_layout.rst``
   * - release-1, whole sign-off
     - ``097354e``
     - sign-off, stopped after ir failed
     - +17.3 (router)
     - 0
     - +11.2 (router)
     - 0
     - 0
     - 22,840
     - ``04_whole_signoff.rst``
   * - release-2, whole sign-off
     - ``61280c3``
     - SIGNOFF PASS
     - +36.5
     - 0
     - +9.7
     - 0
     - 0
     - 22,685
     - ``04_whole_signoff.rst``
   * - throughput change, 13-row pool
     - RTL of ``3ff3656``
     - detailed routing
     - placed +26.8, routed +13.7
     - 0
     - +7.8 (router)
     - 0
     - 0
     - not kept (start 66.38%)
     - ``05_throughput_change.rst``
   * - throughput change, header ids and hand-over
     - RTL of ``d0cbe50``
     - detailed routing
     - placed +24.9, routed +8.1
     - 0
     - +1.9 (router)
     - 0
     - 0
     - 24,422
     - ``05_throughput_change.rst``
   * - throughput change, merged RTL
     - ``a236c47``
     - detailed routing, sign-off slack and electrical
     - +41.2
     - 0
     - +7.7
     - 0
     - 0
     - 24,538
     - ``05_throughput_change.rst``
   * - release-3, whole sign-off
     - ``1a692f7``
     - SIGNOFF FAIL (gatesim of the spread run, not yet pending)
     - +41.2
     - 0
     - +7.7
     - 0
     - 0
     - 24,383
     - ``07_release_1_0.rst``
   * - release-4, whole sign-off, release 1.0
     - ``34387e7``
     - SIGNOFF OPEN, every miss pending
     - +41.2
     - 0
     - +7.7
     - 0
     - 0
     - 24,383
     - ``07_release_1_0.rst``
   * - two registers, release on reads in flight and read lookahead
     - ``45af0ab``
     - detailed routing
     - placed +25.4, routed +15.6
     - 0
     - +9.4 (router)
     - 0
     - 0
     - 24,110 (placed)
     - ``09_stage2_rates.rst``
   * - three registers per bank
     - ``29be1a2``
     - detailed routing
     - placed +19.9, routed +10.4
     - 0
     - +9.6 (router)
     - 0
     - 0
     - 27,185
     - ``09_stage2_rates.rst``
   * - dry-1.1, three registers, release-1.0 stage-1 hold
     - ``5bac319`` and read-back fixes
     - own checks, whole sign-off
     - placed +26.6, routed +17.6
     - 0
     - +11.2 (router)
     - 0
     - 0
     - 27,332
     - ``09_stage2_rates.rst``
   * - release-5, whole sign-off, release 1.1
     - ``f9225c8``
     - SIGNOFF PASS
     - +29.5
     - 0
     - +7.0
     - 0
     - 0
     - 27,178
     - ``10_release_1_1.rst``
   * - release-6, whole sign-off, release 1.1 (the equivalence job corrected)
     - ``6cb6c43``
     - SIGNOFF PASS
     - +29.5
     - 0
     - +7.0
     - 0
     - 0
     - 27,178
     - ``10_release_1_1.rst``
   * - release-7, whole sign-off, release 1.2 (gate-level runs of the synthesized netlist failed)
     - ``d941d52``
     - SIGNOFF FAIL
     - +30.6
     - 0
     - +5.9
     - 0
     - 0
     - 26,821
     - ``12_release_1_2.rst``
   * - release-8, whole sign-off, release 1.2
     - ``0f4b039``
     - SIGNOFF PASS
     - +30.6
     - 0
     - +5.9
     - 0
     - 0
     - 26,821
     - ``12_release_1_2.rst``
   * - area-base-power, power of release 1.2's layout (``--only power``)
     - ``7775c8f`` (RTL of ``0f4b039``)
     - power at TT
     - 
     - 
     - 
     - 
     - 
     - 
     - ``14_area_and_power.rst``
   * - area-base, flow of release 1.2 rebuilt on this machine
     - ``3cdff50`` (RTL of ``0f4b039``)
     - detailed routing
     - placed +11.9, routed +14.5
     - 0
     - +5.5 (router)
     - 1,611 gcells over the adjusted capacity, no overflow
     - 0
     - 23,145 (synthesis)
     - ``14_area_and_power.rst``
   * - area-a1, clock gates on the row stores
     - ``827b8e2``
     - detailed routing
     - placed +15.5, routed +45.6
     - 0
     - +3.9 (router)
     - 2,620 gcells over the adjusted capacity, no overflow
     - 0
     - 21,449 (synthesis)
     - ``14_area_and_power.rst``
   * - area-a2, operand pick in the vertex lanes (not kept)
     - ``e3829f1``
     - detailed routing
     - placed -1.1, routed +30.5
     - placed -1.1, routed 0
     - -0.8 (router)
     - 3,132 gcells over the adjusted capacity, no overflow
     - 0
     - 21,382 (synthesis)
     - ``14_area_and_power.rst``
   * - area-a3, lookahead compare
     - ``01036ec``
     - detailed routing, own checks, equivalence
     - placed +39.8, routed +66.5
     - 0
     - +7.2 (router)
     - 2,115 gcells over the adjusted capacity, no overflow
     - 0
     - 21,292 (synthesis)
     - ``14_area_and_power.rst``
   * - area-a3-check, mutants and coverage on the new RTL
     - ``01036ec``
     - ``--only design,bench,mutants,coverage``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``15_release_1_3.rst``
   * - release-9, whole sign-off, release 1.3
     - ``01036ec``
     - SIGNOFF PASS
     - +82.0
     - 0
     - +6.5
     - 2,115 gcells over the adjusted capacity, no overflow
     - 0
     - 25,241
     - ``15_release_1_3.rst``
   * - base-1200, release 1.3's layout timed at the 1.2 GHz grade
     - ``4fb2337`` (RTL and flow of ``01036ec``)
     - ``--only timing``, grade's configuration
     - -37.0 (403 endpoints)
     - -4,607.8
     - +6.5
     - 
     - 
     - 
     - ``17_grade_1200_start.rst``
   * - grade-a1, flow aimed at 833 ps
     - ``aca863c``
     - detailed routing, routed repair (nothing to repair), own checks
     - placed -73.7, routed +11.4 at 833 ps
     - placed -1,264.6, routed 0
     - +5.6 (extracted)
     - 1,957 gcells over the adjusted capacity, no overflow
     - 0
     - 21,532 (synthesis)
     - ``18_grade_1200_closure.rst``
   * - grade-a1-1200 and grade-a1-1050, sign-off timing of grade-a1
     - ``aca863c``
     - ``--only timing`` and ``slack,electrical,clocks``
     - +18.9 at 833 ps, +137.9 at 952 ps
     - 0
     - +5.0
     - 
     - 
     - 
     - ``18_grade_1200_closure.rst``
   * - eco-test, routed repair forced below 10 ps of hold (not kept)
     - ``aca863c``
     - routed repair and detailed routing
     - +11.3 (flow)
     - 0
     - +10.8 (flow)
     - 
     - 0
     - 2,032 hold buffers added
     - ``18_grade_1200_closure.rst``
   * - grade-a1-full, whole sign-off of the grade
     - ``aca863c``
     - SIGNOFF FAIL: power (workload at 952 ps), ir, record
     - +18.9
     - 0
     - +5.0
     - 
     - 0
     - 21,039
     - ``18_grade_1200_closure.rst``
   * - release-10, whole sign-off of both levels, release 1.4
     - ``312926b``
     - SIGNOFF PASS at ``hexham_hae`` and ``hexham_hae_1200``
     - +137.9 at 952 ps, +18.9 at 833 ps
     - 0
     - +5.0
     - 1,957 gcells over the adjusted capacity, no overflow
     - 0
     - 21,039
     - ``19_release_1_4.rst``
   * - eco1-a1, change with new flops stitched before the nearest stage of the shortest chains (flow, 833 ps)
     - working tree before ``a5b72db``
     - routed change
     - -100.1
     - -1,159.9
     - -1.8
     - 8 after incremental global route, before its reroute passes
     - 0
     - 
     - ``21_overflow_eco.rst``
   * - eco1-a2, chain shares by distance, scan input straight on the stage before
     - working tree
     - routed change
     - -15.4
     - -17.6
     - -12.5
     - 
     - 0
     - 
     - ``21_overflow_eco.rst``
   * - eco1-a3, link buffers, drain registered per lane, targeted hold buffers
     - working tree, as ``a5b72db``
     - routed change
     - +11.2
     - 0
     - +5.5
     - 4 before the reroute passes
     - 0
     - 
     - ``21_overflow_eco.rst``
   * - t1200 and e1200, sign-off timing and electrical of the grade on the change
     - working tree, as ``a5b72db`` and ``ffd65c0``
     - sign-off ``--only timing``, then ``--only electrical``
     - slack passed; 8 pins over the slew limit, then none after the repeaters
     - 
     - 
     - 
     - 
     - 
     - ``21_overflow_eco.rst``
   * - release-11, whole sign-off of four levels, release 1.5
     - ``6f6b917``
     - SIGNOFF PASS at all four levels
     - +137.8 at 952 ps, +18.8 at 833 ps (ECO)
     - 0
     - +4.4 (ECO, shift)
     - 1,957 gcells over the adjusted capacity in the released route; the change's incremental route 4 before its reroute passes
     - 0
     - 21,119 (ECO)
     - ``22_release_1_5.rst``
   * - reset-base, release 1.4's sources laid out again for a comparison (833 ps)
     - ``767e7b8``
     - detailed routing
     - routed +11.4
     - 0
     - +5.6
     - 1,957 gcells over the adjusted capacity, no overflow
     - 0
     - 25,688
     - ``24_reset_faults.rst``
   * - reset-a1, overflow flags in the RTL and both reset mends, release 1.4's flow
     - ``4cfcff2``
     - detailed routing, stopped with violations
     - placed +33.9, tree +12.5
     - 0
     - +10.0 (tree)
     - 3,297 gcells over the adjusted capacity, no overflow
     - 486
     - 25,487 (tree)
     - ``24_reset_faults.rst``
   * - reset-a2, as reset-a1 with the placer's routability mode
     - working tree
     - placement, stopped (placement equal to reset-a1's)
     - placed +33.9
     - 0
     - 
     - 
     - 
     - 
     - ``24_reset_faults.rst``
   * - reset-a3, a 60% density cap around the issue unit's slot registers
     - ``0147238``
     - routed repair
     - placed +23.0, routed +13.2
     - 0
     - +8.4
     - 1,580 gcells over the adjusted capacity, no overflow
     - 0
     - 25,552
     - ``24_reset_faults.rst``
   * - release-12, whole sign-off of both levels, release 1.6
     - ``0fadee9``
     - SIGNOFF PASS at ``hexham_hae`` and ``hexham_hae_1200``
     - +138.2 at 952 ps, +19.2 at 833 ps
     - 0
     - +7.5
     - 1,580 gcells over the adjusted capacity, no overflow
     - 0
     - 20,903
     - ``25_release_1_6.rst``
   * - count-a1, counts of 9 bits, release 1.6's flow
     - ``83584ab``
     - routed repair (nothing to repair)
     - placed -22.0, routed +17.5
     - placed -30.5, routed 0
     - +6.2
     - 2,701 gcells over the adjusted capacity, no overflow
     - 0
     - 25,738
     - ``27_degree_count.rst``
   * - count-a1-slack, sign-off slack group of count-a1 at 833 ps
     - ``83584ab``
     - ``--only slack``, SIGNOFF PARTIAL, slack passed
     - +23.4
     - 0
     - +1.8 (shift, FF)
     - 
     - 
     - 
     - ``27_degree_count.rst``
   * - release-13, whole sign-off of both levels, release 1.7
     - ``e9fcd46``
     - SIGNOFF PASS at ``hexham_hae`` and ``hexham_hae_1200``
     - +142.4 at 952 ps, +23.4 at 833 ps
     - 0
     - +1.8 (shift, FF)
     - no overflow
     - 0
     - 21,089
     - ``27_degree_count.rst``
