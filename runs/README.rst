Kuopio-NR runs
==============

Each row is one run that decided something. Slack is at the slow corner (SS) in the functional mode, hold at the fast corner (FF), in picoseconds. Before the clock tree, clocks are ideal and wires are estimated from placement, so these figures are estimates. The SRAMs have a typical view only, which every corner reads with a 10% derate. A record of each run is in the file named in the first column. The RTL is frozen at commit cc8e9f2, the RTL of run r08, and a later RTL change names its reason in its commit. ``signoff.csv`` holds the sign-off's main figures and is written by ``make signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `r01 <r01-unit-synthesis.rst>`_
     - 91ab108 to c0aebab (RTL)
     - synthesis of single units
     - lanes about -120, vertical filters -121 to -152
     - not kept
     - not run
     - not run
     - not run
     - per unit
     - per unit
   * - `r02 <r02-first-synthesis.rst>`_
     - c0aebab (RTL)
     - synthesis of the whole design
     - not run
     - not run
     - not run
     - not run
     - not run
     - 100,156
     - 26,325 (cells 13,248)
   * - `r03 <r03-trial-placement.rst>`_
     - e2f5077
     - detailed placement
     - -21.7
     - -144.1
     - -14.8 (before hold repair)
     - not run
     - not run
     - 109,429 synthesized, 107,188 placed
     - 53,263 core, 54.0% used
   * - `r04 <r04-mutants.rst>`_
     - c078d6a
     - bench and mutants on the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
     - RTL
   * - `r05 <r05-placement-then-repair.rst>`_
     - 1bac917
     - detailed placement
     - +15.2
     - 0
     - -16.2 (before hold repair)
     - not run
     - not run
     - 109,429 synthesized, 111,191 placed
     - 53,263 core, 54.8% used
   * - `r06 <r06-stage-balance.rst>`_
     - cc8e9f2
     - detailed placement
     - +11.2
     - 0
     - -16.1 (before hold repair)
     - not run
     - not run
     - 109,292 synthesized, 111,169 placed
     - 53,256 core
   * - `r07 <r07-trial-clock-tree-and-route.rst>`_
     - placement of r03, stages before commit
     - global routing (detailed routing stopped)
     - +1.5
     - 0
     - -2.0
     - 0
     - not run
     - 114,677
     - not recorded
   * - `r08 <r08-first-full-pass.rst>`_
     - fbda945 to 806bd5a (flow), cc8e9f2 (RTL)
     - GDS and the whole sign-off in both modes
     - +11.7 (extracted)
     - 0
     - -35.4 (shift, SS), -26.9 (func, FF)
     - 0
     - 3,151 markers in the grid's via stacks
     - 109,283 synthesized, 116,192 routed
     - 53,255 core, 16,838 cells
   * - `r09 <r09-lane-input-stage.rst>`_
     - 3225744 to cc8e9f2 (flow), three RTL changes of the lane
     - detailed placement, five placements
     - +11.2 to -64.5 (placed)
     - not kept
     - not run
     - not run
     - not run
     - 109,132 synthesized (kept change)
     - not kept
   * - `r10 <r10-power-grid.rst>`_
     - 64bdb6b (grid), on databases of r08
     - grid stage: DRC windows of the stream, grid analysis of the placed design
     - not run
     - not run
     - not run
     - not run
     - stock classes only in the windows checked
     - as r08
     - as r08
   * - `r11 <r11-clean-rebuild.rst>`_
     - ba4287f to 7bfc34c, from a clean checkout
     - GDS, views and the whole sign-off (238 minutes)
     - +8.6 (extracted)
     - 0
     - +1.6 (FF, both modes)
     - 0
     - 0 beyond the stock classes
     - 109,096 synthesized, 117,376 placed
     - 53,255 core, 16,957 cells
   * - `r12 <r12-eco-slew.rst>`_
     - 2a93f4b, on r11's routed database
     - ECO, GDS, views and the whole sign-off: SIGNOFF PASS
     - +8.6 (extracted)
     - 0
     - +0.4
     - 0
     - 0 beyond the stock classes
     - 117,392 placed
     - 53,255 core, 16,959 cells
   * - `r13 <r13-release-rebuild.rst>`_
     - ce53e9c, from a clean checkout
     - GDS, views and the whole sign-off (222 minutes): SIGNOFF PASS, the same as r12
     - +8.6 (extracted)
     - 0
     - +0.4
     - 0
     - 0 beyond the stock classes
     - 109,096 synthesized, 117,392 placed
     - 53,255 core, 16,959 cells
   * - `r14 <r14-hold-at-cause.rst>`_
     - a136492 from a clean checkout (184 minutes), then ed1a965 from the ECO on (88 minutes)
     - GDS, views and the whole sign-off: SIGNOFF FAIL on hold at a136492 (-6.2 ps at FF, ``scan_in[2]``), SIGNOFF PASS at ed1a965
     - +14.9 (extracted)
     - 0
     - +2.6
     - 0
     - 0 beyond the stock classes
     - 109,096 synthesized, 113,642 placed
     - 53,255 core, 16,689 cells
   * - `r15 <r15-pin-access.rst>`_
     - 6fd6b45 (flow build on 11 threads), trial script of 4720bb6
     - the hand-off abstract routed at the top
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the trial's routing
     - 149 signal pins
     - wrapper around the abstract
   * - `r16 <r16-m8-grid.rst>`_
     - 6fd6b45 (flow build on 11 threads), trial grid not committed
     - grid stage and placed design with a trial M8 grid
     - not timed
     - not timed
     - not timed
     - not run
     - M8.S.6 and M8.S.8 gone in four windows, no new class inside them; static drop 7.7% on VDD against 1.5% for the current grid in the same analysis, so not adopted
     - placed design of the build
     - unchanged
   * - `r17 <r17-release-1.1.rst>`_
     - 097a965 from a clean checkout on 8 threads (177 minutes), release 1.1
     - GDS, views and the whole sign-off: SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +14.9 (extracted)
     - 0
     - +2.6
     - 0
     - 0 beyond the stock classes
     - 109,096 synthesized, 113,642 placed
     - 53,255 core, 16,689 cells
   * - `r18 <r18-power-measure.rst>`_
     - 6fd6b45 (flow build on 11 threads), power check of 097a965
     - sign-off power check only, and its split by unit
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as r17
     - as r17; 79.17 mW at SS on the workload
   * - `r19 <r19-class-stream.rst>`_
     - 895f9a3 from a clean checkout on 8 threads (136 minutes to the views), signed off at f0e389f
     - GDS, views and the whole sign-off: SIGNOFF OPEN, with ``rtl`` on a ``tool:`` row; stage slack outside the window in three stages
     - +8.8 (extracted)
     - 0
     - +4.6
     - 0
     - 0 beyond the stock classes
     - 109,189 synthesized, 114,378 placed
     - 53,255 core, 16,729 cells
   * - `r20 <r20-late-first-frame.rst>`_
     - 29ad77d from a clean checkout on 8 threads (116 minutes to the views)
     - GDS, views and the whole sign-off: SIGNOFF FAIL on ``clocks`` (TT clock slew 66.7 ps on two gated nets); ``rtl`` passes; stage slack outside the window in three stages
     - +9.5 (extracted)
     - 0
     - +0.8
     - 0
     - 0 beyond the stock classes
     - 108,958 synthesized, 113,939 placed
     - 53,255 core, 16,702 cells
   * - `r21 <r21-clock-slew.rst>`_
     - e39a3b2 from a clean checkout on 8 threads, the clock slew stage from 8c467b5 on; sign-off again at ded73f3
     - GDS, views and the whole sign-off: SIGNOFF PASS; stage slack outside the window in three stages
     - +9.5 (extracted)
     - 0
     - +0.8
     - 0
     - 0 beyond the stock classes
     - 108,958 synthesized, 113,853 in the final design
     - 53,255 core, 16,703 cells
   * - `r22 <r22-engine-sum.rst>`_
     - 27efc8c from a clean checkout on 8 threads, stopped in detailed routing
     - global routing: the column-value write of both lanes below zero with the term's rounding in the sum stage; reverted
     - -35.8 (global route)
     - -547.9
     - +6.3
     - 0
     - not run
     - 108,908 synthesized
     - not measured
