r14: hold repaired at its cause
===============================

Up to run r13 the tree stage inserted 4,384 hold buffers, global routing 357 and the ECO 59. Two classes made most of them: the chain links into ``SI``, and the SRAM inputs. A trial timed r13's tree before its repair, as the tree stage times it, and sorted the endpoints under the repair's 10 ps hold margin at FF. Of r13's flop-to-flop chain links, 10,530 joined two flops of one clock leaf driver and 4,776 crossed between leaves. All 1,989 links under the margin were crossings, with up to 30 ps of skew, because the stitcher linked neighbouring flops before the leaf drivers existed. The SRAM inputs had 1,132 pins under the margin, 710 of them below zero: an SRAM input holds for 50 ps at every corner, against about 20 ps of clock-to-output of a register at FF, and each SRAM was clocked with the registers that write it.

Fix
---

Commit a136492 builds the clock leaf drivers (gate copies and leaf buffers) in a stage of their own between detailed placement and the stitching. The stitcher groups each band's flops by their leaf, walks each leaf nearest first, and changes leaf once per leaf, which leaves 633 crossings. In the tree stage each SRAM's gate then moves up its channel's tree, one buffer level at a time, while its inputs miss hold by less than 10 ps of margin, as long as their setup slack keeps a floor. The SRAM is then clocked ahead of its writers, and its read paths gain the same time.

The trial ran the new stages on r13's placed database with a setup floor of 30 ps, and the run with the repair's margin of 20 ps, which let ``u_l2_line`` move one level too. Figures are before the tree stage's repair, in its own timing.

=================================================  ===========  ============  ============
tree stage, before repair                          r13          trial         r14
=================================================  ===========  ============  ============
endpoints under the 10 ps hold margin              3,246        553           545
chain links into ``SI`` under the margin (below 0) 1,989 (267)  179 (37)      not sorted
SRAM inputs under the margin (below 0)             1,132 (710)  156 (119)     not sorted
hold TNS at FF                                     -7,617 ps    -1,899 ps     -1,088 ps
hold buffers inserted by the stage                 4,384        931           724
=================================================  ===========  ============  ============

In r14 each SRAM moved up one to three levels. Before routing, the SRAMs were clocked 10 to 78 ps ahead of the mean of their channel's registers, where r13 had them within 10 ps of it. ``u_l2_line`` stopped after one level at a setup slack of 27.0 ps on ``wd_in``, and ``u_grid0`` after one at 64.0 ps, so their inputs kept a few hold misses that the repair buffered.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of a136492 with an empty build folder, on 8 threads, in 184 minutes.

=================  ========  ==================================================================
stage              time (s)  result
=================  ========  ==================================================================
synthesis          59        109,096 cells, as in r13
place to leaves    377       822 leaf drivers, 9 of them SRAM gates
stitch             2         16 chains of 1,141 to 1,194 flops (36 mm flop to flop, r13: 42 mm)
clock tree         584       545 hold misses, 724 hold buffers (r13: 3,246 and 4,384)
global routing     1,077     no overflow; SS setup -12.1 ps, FF hold +1.7 ps after repair, 103 hold buffers (r13: 357)
detailed routing   2,893     0 violations
ECO                2,689     2 slew misses, 50 hold buffers (r13: 59), 117 nets rerouted
=================  ========  ==================================================================

The sign-off failed on hold alone::

  FAIL  slack        34 of 36 items passed, 1430 s
        fail hold/func/FF: -0.006202 ns (at least 0), scan_in[2] to u_l2s_h.stage11_product[5]$_DFFE_PP_/SI; 2 of 37366 endpoints miss, by 0.008396 ns in all
  SIGNOFF FAIL kuopio_nr (not signed off): 27 passed; failed: slack

The first flop of chain 2 sits on a leaf clocked 29 ps after the reference register of the port budgets. The ECO's own timing had read +2.0 ps of hold at FF after its repair, because it read the SDC before the extracted wires, and the port budgets take their reference register from the clock arrivals at that moment. The sign-off reads the wires first. Commit ed1a965 makes the ECO (and the finish stage's report) read them in the same order.

Every other check passed, among them setup (+14.9 ps at SS, r13: +8.6), IR, DRC, clocks and the routing.

ECO again
---------

``make signoff SIGNOFF_FLAGS=--record`` then ran at ed1a965 in the same clone and build folder, on 8 threads, in 88 minutes. The stages up to extraction kept their results, because their inputs were unchanged by content, and the ECO and every later stage ran again. A clean checkout of ed1a965 would build the same stages before the ECO, since their inputs are the same files, but that was not run.

Timed against the sign-off's reference register, the ECO now found hold misses at SS too (-5.4 ps, against -0.0 before). It repaired 47 endpoints with 56 hold buffers, rerouted 128 nets to 0 violations, and read +2.6 ps of hold at FF and +14.9 ps of setup at SS afterwards. The sign-off agreed::

  PASS  slack        36 of 36 items passed, 1442 s
  SIGNOFF PASS kuopio_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             r13                 r14
=================================  ==================  ==================
setup WNS at SS                    +8.6 ps             +14.9 ps
hold WNS (worst mode and corner)   +0.4 ps (FF)        +2.6 ps
hold buffers, tree to ECO          4,800               883
static IR drop at SS               2.19% (13.8 mV)     2.19% (13.8 mV)
DRC markers beyond stock classes   0 (44,140 stock)    0 (43,690 stock)
clock pin slew at TT               52.7 ps             51.3 ps
power at SS on the workload        79.3 mW             79.2 mW
placed cells                       117,392             113,642
cell area                          16,959 um2          16,689 um2
wire length                        572,694 um          566,723 um
=================================  ==================  ==================

The project's scripts passed the feed points, the floorplan check (20 of 20, SLVT 8.3%), the threshold latency, ``xcheck`` on the final netlist, ``scan_shift`` (16 of 16) and ``make check-handoff`` (3 of 3). ``stage_slack`` failed with 118 stages inside and one outside: lane two's stage 0 at 269.8 ps (r13: 265.4). Lane two's stage 6, at 217.1 ps in r13, came inside at 53.1 ps, and lane one's stage 0 moved from 69.6 to 43.4 ps. The make target therefore ended with ``1 of 8 steps failed``. The timing checks of the views noted an early clock-to-output up to 34.8 ps (SS, ``region_ready``) and 18.8 ps (FF, ``scan_out[14]``) below the models'.

The clock tree's mean insertion delay at every ``clk_pix`` register rose from 281.6 to 290.9 ps at SS, since the SRAM gates now load higher levels of the tree. ``runs/signoff.csv`` was written by this run, and ``signoff --release`` was not run on it.
