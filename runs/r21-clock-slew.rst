r21: the late first frame with the clock slew stage, signed off
================================================================

Run r20 laid out the class buffer's repaired pairing of the first frame after a pixel reset and failed the sign-off on the clock slew at TT only. Two gated leaf nets, ``clk_stats_40`` and ``clk_lane_56``, reached 66.7 and 65.4 ps against the limit of 60 ps, most of it in their wires, and the flow timed no TT corner. Commit e39a3b2 adds a stage, ``clock_slew``, between extraction and the timing ECO. It times the routed database at TT on its extracted wires, and each clock gate with a clock pin above 56 ps gets a second gate of the same cell for the farther half of its flops along the longer side of their spread. Both gates move to the middle of their flops, only they are legalized, and the changed nets are routed again. The timing ECO then repairs setup and hold with the split gates in place. The rerouting that the ECO and this stage share moved into ``flow/corners.tcl``.

One ``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a fresh clone of e39a3b2 with an empty build folder, on 8 threads. It was restarted twice, each time from the stage that stopped, since every stage is stamped by the content of its inputs:

- Detailed routing was ended by the out-of-memory killer after 1,795 s, while a second flow (run r22) routed beside it. Each held 28 to 39 GB of the machine's 48 GB. The second flow was stopped and the route ran again alone.
- The new stage failed at its first run. It scaled the slew property, which is already in ps, by 10^12, put all 771 gates over the margin, and stopped on a domain error while placing a gate's halves, most likely a gate with one flop and so an empty half (not traced further). Commit 8c467b5 reads the property as it is and stops the stage on a gate with fewer than two clock pins. The clone was brought to that commit, which changes no other flow input.

The sign-off found nothing under the two pending rows of the clock slew, so commit ded73f3 removed them, and the sign-off ran again on the same database from ``make signoff`` in the clone at ded73f3. The figures below are from that last run.

=================  ========  ==================================================================
stage              time (s)  result
=================  ========  ==================================================================
synthesis          86        108,958 cells
floorplan to grid  115       the fixed outline, 53.8% starting utilization
place to stitch    299       6 keep registers cloned, 17,630 scan flops in 16 chains
clock tree         603       979 hold buffers
global routing     1,050     no overflow; SS setup -0.4 ps, FF hold +5.2 ps after repair
detailed routing   2,705     0 violations (the run alone, after the stopped one)
extraction         42
clock slew         2,233     2 gates split, 10 nets routed again to 0 violations
ECO                2,095     34 nets routed again; FF hold -1.9 ps before, +0.8 ps after
finish to views    534       the GDS and the hand-off views
=================  ========  ==================================================================

The stage's own lines::

  clock_slew: u_gate_stats.u_icg_40 at 66.7 ps, over the 56 ps margin
  clock_slew: u_gate_lane.u_icg_56 at 65.4 ps, over the 56 ps margin
  clock_slew: u_gate_stats.u_icg_40 keeps 14 flops, u_gate_stats.u_icg_40_split takes 15
  clock_slew: u_gate_lane.u_icg_56 keeps 15 flops, u_gate_lane.u_icg_56_split takes 15
  clock_slew: 10 nets to route again
  clock_slew: 0 violations after detailed routing
  clock_slew: worst clock pin 52.2 ps at TT after the split

Timed at TT on the sign-off's own TT extraction, the worst clock pin of the final design is 52.2 ps, at ``u_grid.window[28][0]``, the figure of the next worst gate in r20.

Sign-off
--------

The last lines of the sign-off at ded73f3::

  PASS  clocks       16 of 16 items passed, 2008 s
  PASS  rtl          7 of 7 items passed, 2343 s
          note: not a full proof: 29 of 54923 compare points rest on 20000 random cycles
  PASS  routing      6 of 6 items passed, 2658 s
  SIGNOFF PASS kuopio_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             r20                 r21
=================================  ==================  ==================
verdict                            SIGNOFF FAIL        SIGNOFF PASS
clock pin slew at TT               66.7 ps (limit 60)  52.2 ps
setup WNS at SS                    +9.508 ps           +9.508 ps
hold WNS (worst mode and corner)   +0.807 ps (FF)      +0.807 ps (FF)
static IR drop at SS               2.19% (13.8 mV)     2.19% (13.8 mV)
DRC markers beyond stock classes   0 (44,173 stock)    0 (44,178 stock)
power at SS on the workload        79.25 mW            79.26 mW
synthesized cells                  108,958             108,958
wire length                        570,569 um          570,606 um
clones                             6                   6
mutants caught (all, control)      28 of 30, 15 of 20  28 of 30, 15 of 20
=================================  ==================  ==================

The split adds two ICGx5 gates and changes nothing on the data paths: setup and hold slack are those of r20 to the femtosecond. The ``rtl`` check paired the 6 clones of enable registers and passed 7 of 7 items on r21's own database, so no ``tool:`` row returns. The mutants were the same seven survivors (4, 19, 90, 94, 105, 107, 111), whose proofs passed 50 of 50 in CI at ded73f3.

The project's scripts in ``make signoff``: the feed points, the floorplan and chain check (26 passed), the clone check (6 passed), the threshold latency (10 cycles), the X check of the netlist, the scan shift of all 16 chains and the hand-off checks (4 of 4) passed. ``stage_slack`` printed ``124 passed, 3 failed`` with r20's figures: lane two's stage 0 at 260.8 ps and the column engine's sum stage at 201.6 ps (lane one) and 215.4 ps (lane two), which stay in ``signoff/pending``. ``make signoff`` ended ``1 of 9 steps failed in 44 minutes``, that one. The power splits into 41.27 mW in the SRAM macros, 21.43 mW sequential, 8.53 mW in the clock network and 8.02 mW combinational, with 2.70 mW of leakage, and 10,181 of the 113,853 cells of the final design are SLVT (8.9%).
