r19: the repaired class stream, laid out
========================================

The region-class buffer had two faults that put the class stream out of step with the stripes for good. At a stripe start it set its receive counters to zero whatever the stripe before still owed, so a late block row that came after the next stripe's first pixel was stored as the new stripe's row 0. After a pixel reset it paired a marked class that came after its frame's first pixel with the following frame, so the stream ran one frame behind with no status bit. Commit 3c40114 counts each stripe's classes and discards the ones still owed before the new stripe's own, and pairs a marked class with the frame whose first stripe runs when it arrives. The bench runs ``class_spill`` and ``class_lag`` fail on the RTL before the repair and pass after it, and so does the class buffer's unit bench.

The repaired RTL needs a new layout. One ``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a fresh clone of commit 895f9a3 with an empty build folder, on 8 threads. Its flow inputs (RTL, constraints, flow scripts and settings) are those of every later commit up to f0e389f, which add tests, checks and documents only. Once the views were written, the make was stopped and ``make signoff`` ran again in the same clone at f0e389f: every flow stage kept its result, because its inputs were unchanged by content, and the sign-off and the project's scripts ran on the same database. The flow is that of run r14, and its ECO stage is the flow's own generic one, so no script or patch of an earlier layout is left over.

=================  ========  ==================================================================
stage              time (s)  result
=================  ========  ==================================================================
synthesis          79        109,189 cells
floorplan to grid  113       the fixed outline, 53.9% starting utilization
place to stitch    324       15 keep registers cloned, 17,639 scan flops in 16 chains of 1,158 to
                             1,186 flops and 73
clock tree         636       1,083 hold buffers
global routing     1,059     no overflow; SS setup -17.8 ps, FF hold +6.4 ps after repair
detailed routing   2,752     0 violations
extraction         39
ECO                2,347     1 slew miss, 20 nets rerouted to 0 violations; FF hold +5.0 ps
finish to views    665       the GDS and the hand-off views
=================  ========  ==================================================================

The whole flow took 136 minutes from synthesis to the hand-off views, with the clock tree, both routings and the ECO close to r17's times. The clone stage cloned 15 keep registers where r11 to r17 cloned 7, and the clock tree inserted 1,083 hold buffers, global routing 81 and the ECO 9.

Sign-off
--------

At f0e389f, the last lines of the sign-off::

  OPEN  rtl          5 of 6 items passed, 1879 s
          fail registers: 759 of 17723 registers' next states differ from the RTL: u_lane1.pass_column[0], ...
  PASS  routing      6 of 6 items passed, 2303 s
  SIGNOFF OPEN kuopio_nr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off at bc7431d, before the ``tool:`` row and the clone check were committed, ended ``SIGNOFF FAIL`` on the same ``rtl`` item with every other check passed, and with the same figures.

=================================  ==================  ==================
figure                             r17                 r19
=================================  ==================  ==================
setup WNS at SS                    +14.854 ps          +8.844 ps
hold WNS (worst mode and corner)   +2.591 ps (FF)      +4.612 ps (FF)
static IR drop at SS               2.19% (13.8 mV)     2.19% (13.8 mV)
DRC markers beyond stock classes   0 (43,690 stock)    0 (43,502 stock)
clock pin slew at TT               51.3 ps             50.9 ps
power at SS on the workload        79.17 mW            79.37 mW
synthesized cells                  109,096             109,189
placed cells                       113,642             114,378
wire length                        566,723 um          572,403 um
mutants caught (all, control)      28 of 30, 16 of 20  28 of 30, 15 of 20
=================================  ==================  ==================

The power splits into 41.27 mW in the SRAM macros, 21.44 mW sequential, 8.54 mW in the clock network and 8.12 mW combinational, with 2.74 mW of leakage. The bench passed 16 of 16 items with the two new runs, coverage was 99.1% of lines and 97.4% of branches, and the gate-level runs passed 24 of 24 items.

The rtl check and the clones
----------------------------

The sign-off's ``rtl`` check failed on 759 registers, 104 of them differing and 655 unmatched, in lane one's input and column registers, the stripe control's slot counters and most datapath stages of the vertical filters. Its list of registers found only in the final netlist held the 13 clones of enable registers of the vertical filters (``pair_one``, ``pair_two``, ``alpha_twice``, ``pair_before_last`` and bit 0 or 1 of ``slot_count``) and the 12 bits of ``u_l2a_v.slot_count``. Each such clone takes its original's D net, and that net reads the original's output through the hold multiplexer of the enable. The two clones of lane one's ``stripe_phase``, which has no enable, were paired. r11 to r17 cloned 7 registers and the check passed there.

A probe merged the 15 clones back into their originals on a copy of the final database (each clone's loads moved to its original and the clone removed, nothing else changed) and ran the same check on it alone::

  PASS  rtl          7 of 7 items passed, 584 s
        note: not a full proof: 28 of 54893 compare points rest on 20000 random cycles

So the failure lies in the pairing of these clones, which the check's own description counts among the cases it handles, and the row ``kuopio_nr:rtl:registers`` in ``signoff/pending`` holds it with a reason that starts with ``tool:``. ``scripts/check_clones.py`` stands in for the clones: every clone must have its original's cell, D net, clock gate (the sources of the gate's enable and clock) and scan enable. It printed ``6 passed, 0 failed`` with 15 clones on the final database, and failed on a copy with one clone's D moved to another register's D net and on a missing database. The sign-off's ``[[retimed]]`` list, which lets moved registers rest on the random runs, was tried in a probe configuration and not kept: its patterns must name registers of the RTL as the check reads it, where the vertical filters' ``slot_count`` did not match, and it would have set their whole fan-out on random runs instead of proofs.

Stage slack
-----------

``stage_slack.tcl`` now gives the lanes' column engine four stage rows of its own (``engine_grid``, ``engine_product``, ``engine_term``, ``engine_sum`` with their sidebands), so each lane has 14 rows and the check 116. On the final database it printed ``124 passed, 3 failed``, and these three rows are the check failing on a database where such a stage lies outside the window::

  u_lane1      engine_sum        20       236.8  FAIL above 190               u_lane1.engine_sum[16]$_DFFE_PP_
  u_lane2               0        74       272.8  FAIL above 190               u_lane2.stage0_weight3[5]$_DFF_P_
  u_lane2      engine_sum        20       259.1  FAIL above 190               u_lane2.engine_sum[19]$_DFFE_PP_

The other engine stages lie inside, from 22.9 ps (``u_lane1`` ``engine_grid``) to 51.8 ps. The sum stage holds only the 20-bit add of a term to the running sum. Moving the term's rounding from ``engine_term`` into it would fill it, which changes the engine's pipeline and the proofs of mutants 94, 107 and 111, so it was not tried in this layout, and the row stands in ``signoff/pending`` with lane two's stage 0.

Scan chains in CI
-----------------

``make check-floorplan`` now reads the placed database for the floorplan checks and the stitched one for the chains, and CI runs the flow through ``make stitch``. On r19 it printed ``26 passed, 0 failed`` there and on the final database, with chains of 1,158 to 1,186 flops and 73 and 1,012 buffers and inverters on the final links. It failed on a chain file with one flop moved to another chain, with a chain dropped, cut off or missing, on the placed database given a chain file, and on stitched copies with one scan input reconnected, two flops of different clocks swapped, chain 15 ending on a synchronizer's first stage or cut after it, and one inverter added. The keep-out check fails on the stitched database itself, because the leaf stage's gates and enable buffers stand unlegalized until the tree stage, so it keeps reading the placed one. The leaf and stitch stages took 13 s.

Other scripts
-------------

The project's scripts passed the feed points (40 VDD and 38 VSS points), the floorplan and chain check (26 of 26), the clone check (6 of 6), the threshold latency (10 cycles), ``xcheck`` on the final netlist (9,098 cycles, 9 SRAMs with 11 ports, 0 pins unknown), ``scan_shift`` (16 of 16 chains) and ``make check-handoff`` (0 of 4 checks failed: the layout check 7 of 7, the timing checks 7 of 7 at SS and at FF, the pin access trial 149 of 149 pins routed to 0 violations). The early models lower each output by at most 30.1 ps at SS (``region_ready``) and 17.7 ps at FF (``scan_out[14]``). ``stage_slack`` failed as above, so ``make signoff`` ended with ``make signoff: 1 of 9 steps failed in 39 minutes``. ``clock_report.tcl`` on the final database gave the table of the integration notes, and the pin table written from the abstract by ``scripts/pin_table.py`` is unchanged. ``bash .ci/run`` passed 6 of 6 steps at 9c45d8e in 12.4 minutes beside this sign-off.

No ECO or metal patch of an earlier layout exists: the flow's ECO stage is its generic timing repair, run on every layout.
