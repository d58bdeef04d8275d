r20: the late first frame after a pixel reset, laid out
=======================================================

After a pixel reset the class buffer paired the first marked class with the frame whose first stripe was running when it came, and else with the next start of frame. A first frame whose classes came more than a stripe late was therefore paired with a later frame, and every frame after it ran on the classes of the frame before, with ``CLASS_SYNC`` clear and no status bit. Commit 3bced71 pairs the first marked class after a reset with the first frame that the block starts after the reset, however late it comes. From that frame's start the buffer counts the classes of every stripe that ends as owed, and the lock discards them as in a stream in step. The class buffer's unit bench pairs by the same rule and adds both shapes of the failure at lags 5, 30 and 300. It fails all 3 seeds on the RTL before the repair and passes all 3 after it. The bench run ``class_spill`` gains the same six cases (29ad77d). On the RTL before the repair it fails at stripe 6 in each case, run one case at a time, and on the repaired RTL it passes in 1.3 s. The specification and the interface state the rule in the same words (0263a08).

One ``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a fresh clone of commit 29ad77d with an empty build folder, on 8 threads. Its flow inputs (RTL, constraints, flow scripts and settings) are those of every later commit up to 7b46b66, which add documents, a hand-run script and pending rows only. The ECO stage is the flow's own generic one, so no script or patch of an earlier layout is left over.

=================  ========  ==================================================================
stage              time (s)  result
=================  ========  ==================================================================
synthesis          80        108,958 cells
floorplan to grid  106       the fixed outline, 53.8% starting utilization
place to stitch    274       6 keep registers cloned, 17,630 scan flops in 16 chains of 1,152 to
                             1,189 flops and 73
clock tree         599       979 hold buffers
global routing     926       no overflow; SS setup -0.4 ps, FF hold +5.2 ps after repair
detailed routing   2,419     0 violations
extraction         40
ECO                2,010     45 nets routed again; FF hold -3.2 ps before, +0.8 ps after
finish to views    490       the GDS and the hand-off views
=================  ========  ==================================================================

The flow took 116 minutes from synthesis to the hand-off views.

Sign-off
--------

The last lines of the sign-off at 29ad77d::

  FAIL  clocks       14 of 16 items passed, 1273 s
          fail slew/func/TT: 66.655 ps (at most 60), u_stats.last_row[1]$_DFF_P_/CLK; 35 of 17630 pins over
          fail slew/shift/TT: 66.655 ps (at most 60), u_stats.last_row[1]$_DFF_P_/CLK; 35 of 17630 pins over
  PASS  rtl          7 of 7 items passed, 2135 s
          note: not a full proof: 29 of 54923 compare points rest on 20000 random cycles (u_l1a_h.stage10_product[3], ...)
          note: nothing fails under the pending row kuopio_nr:rtl:registers in signoff 1.6d: remove the row if its fault is mended
  SIGNOFF FAIL kuopio_nr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             r19                 r20
=================================  ==================  ==================
setup WNS at SS                    +8.844 ps           +9.508 ps
hold WNS (worst mode and corner)   +4.612 ps (FF)      +0.807 ps (FF)
clock pin slew at TT               50.9 ps             66.7 ps (limit 60)
static IR drop at SS               2.19% (13.8 mV)     2.19% (13.8 mV)
DRC markers beyond stock classes   0 (43,502 stock)    0 (44,173 stock)
power at SS on the workload        79.37 mW            79.25 mW
synthesized cells                  109,189             108,958
placed cells                       114,378             113,939
wire length                        572,403 um          570,569 um
clones                             15                  6
mutants caught (all, control)      28 of 30, 15 of 20  28 of 30, 15 of 20
=================================  ==================  ==================

The power splits into 41.27 mW in the SRAM macros, 21.44 mW sequential, 8.52 mW in the clock network and 8.02 mW combinational, with 2.70 mW of leakage. The bench passed 16 of 16 items, coverage was 99.1% of lines and 97.4% of branches, the gate-level runs passed 24 of 24 items, and the mutants were the same seven survivors as in r19 (4, 19, 90, 94, 105, 107, 111), whose proofs passed 50 of 50 on this RTL. The worst hold path at FF runs from ``u_l2a_v.even_state[43]`` to the write data of ``u_l2_line``, 4.2 ps under the ECO's repair margin of 5 ps.

The project's scripts in ``make signoff``: the feed points, the floorplan and chain check (26 passed), the clone check (6 passed), the threshold latency (10 cycles), the X check of the netlist, the scan shift of all 16 chains and the hand-off checks passed. ``stage_slack`` printed ``124 passed, 3 failed``: lane two's stage 0 at 260.8 ps, and the column engine's sum stage at 201.6 ps (lane one) and 215.4 ps (lane two). ``make signoff`` ended ``2 of 9 steps failed``, those two.

The rtl check
-------------

The clone stage cloned 6 registers this time, all enable registers of the vertical filters (``pair_one``, ``pair_last`` and bit 0 of ``slot_count``), and the sign-off's ``rtl`` check paired them all and passed 7 of 7 items on r20's own database. The same check on r19's database, run again in this session with the same sign-off version, failed 759 registers as before; a probe that gave each of r19's clones a copy of its original's hold logic fed from its own output failed 749. So the check pairs some clones of enable registers and not others, and what separates them was not found. The ``tool:`` row is removed, and ``scripts/check_clones.py`` still runs in ``make signoff``. ``scripts/merge_clones.py`` now writes the copy with the clones merged back that r19's evidence used; on r20's final database the check passed 7 of 7 on that copy too.

Clock slew at TT
----------------

Two gated leaf nets of the leaf stage end above the sign-off's 60 ps clock slew limit at TT: ``clk_stats_40`` (29 flops of ``u_stats`` on the ICGx5 ``u_gate_stats.u_icg_40``) at 66.7 ps and ``clk_lane_56`` (30 flops of both lanes on ``u_gate_lane.u_icg_56``) at 65.4 ps, 35 pins in all. The next gate reaches 52.2 ps. The flow times the slow and fast corners only, so no stage saw them. A probe on the ECO database, timed at TT with the route's SPEF, gave the same 66.7 ps and, with both gates swapped to the SLVT flavour of the same footprint, 63.3 and 60.7 ps: not enough. At TT with the final SPEF, the gates' own outputs are at 44.3 ps (``u_icg_40``) and 54.6 ps (``u_icg_56``), and their clock inputs at 21 ps, so most of the rise is in the wires: 22 ps on ``clk_stats_40``, whose wire is 8.5 fF, against 9 ps on ``clk_grid_129`` (7.5 fF, 30 flops, 52.2 ps). A stronger gate helps little there, and ICGx5 is the largest single-row gate. The fixes left are a second gate for half of each net's flops, placed among them, or rerouting the two nets on wider or higher layers, each a placement or routing ECO with its own sign-off, and a TT slew check in the flow's clock stages. A probe on r20's ECO database then gave each of the two gates a second ICGx5 for the farther half of its flops, legalized only the four gates and routed the 10 changed nets again to 0 violations: the four nets reached 23.4 to 30.8 ps at TT on extracted wires and the worst clock pin of the block 52.2 ps; its hold and setup were not timed, and the split is not yet a stage of the flow or signed off. Both items stand in ``signoff/pending``.
