# Kuopio-NR

Kuopio-NR is the region-adaptive wavelet luma denoiser of the camera SoC's ISP, built as one flat ASAP7 hard macro, `kuopio_nr`. It takes one 12-bit pixel a clock at 1.06 GHz (943 ps) in stripes up to 512 pixels wide, measures the noise of every 64x64 tile, regularizes the 60x34 noise grid between frames, and denoises each stripe with a two-level CDF 9/7 lifting transform whose detail coefficients are soft-shrunk by a threshold interpolated from the grid and scaled by the region class of each 16x16 block. The output is delay-matched to the input at a fixed latency. Nine SRAMs hold the line stores, the detail store, the double-buffered grid, the patch sums and the tile histograms.

![Routed layout: nine SRAMs along the north edge, signal wiring in the four channels below them](runs/kuopio_nr_routed.png)

The picture is the routed design of run r21, the signed-off layout of the repaired pairing of the first frame after a pixel reset (cell and SRAM outlines, signal wiring on M2 to M7, M9 supply straps). The placed design of run r13 (the same picture as that of run r11), with its cells coloured by unit, is in `runs/kuopio_nr_placed.png`.

## Status

Main is **not signed off**, because the project's stage-slack script still fails, although the sign-off command passes. Run r21 laid out the class buffer's repaired pairing of the first frame after a pixel reset, with the flow's new clock slew stage, from a clean checkout with an empty build folder on 8 threads. On its database the sign-off gives **SIGNOFF PASS** at commit ded73f3: 28 checks pass, `rtl` among them with the 6 clones of enable registers paired, so no `tool:` row stands. The clock slew stage gave each of r20's two slow gated nets (66.7 and 65.4 ps at TT) a second gate for half of its flops, and the worst clock pin is now 52.2 ps. The layout began at commit e39a3b2 and went on from the stage that stopped twice: once when the out-of-memory killer ended its detailed routing while a second flow routed beside it, and once on a unit error of the clock slew stage, which commit 8c467b5 mends. Commit ded73f3 removes the two pending rows of the TT clock slew, under which the sign-off found nothing, and `make signoff` at ded73f3 ran the whole sign-off again on the same database. The flow inputs of every later commit up to the one that states these figures are those of ded73f3. One target of the specification is missed and stands in `signoff/pending` with its figures: the stage-slack window, with lane two's input stage and the column engine's sum stage of both lanes above it, so `make signoff` ended with `1 of 9 steps failed`, `stage_slack`. The figures below are those of r21 unless the table names another run, and the run table and its records are in `runs/`. The flow's ECO and clock slew stages are its own generic ones, so no ECO script or metal patch of an earlier layout stands in the tree.

Release 1.1 (run r17) is the last tagged release. Run r21 is not tagged as a release.

The RTL is frozen. Since run r08 it changed under the freeze four times, with the reason in each commit: the threshold lanes look up their horizontal weights ahead of the input register (stage slack), four control registers got a reset (the four-state run of the r08 netlist read an SRAM at an unknown address), the class buffer discards the classes a stripe is still owed after the next stripe starts (a fault that put the class stream out of step for good), and the class buffer pairs the first marked class after a pixel reset with the first frame that starts after the reset, however late it comes, discarding the classes owed to that frame's ended stripes (a first frame whose classes came more than a stripe late left every later frame one frame behind). A fifth change, the column engine's rounding moved into its sum stage for stage slack, was laid out in run r22 and reverted.

| target | specification | measured | run, commit |
|---|---|---|---|
| pixel clock, slow corner (SS, 0.63 V, 100 C), OCV 5%, setup uncertainty 28 ps | 943 ps | routed, extracted: setup WNS +9.5 ps, TNS 0, in every mode and corner | r21 at ded73f3 |
| hold at every corner, uncertainty 8 ps | met | +0.8 ps at the worst mode and corner (FF), `u_l2a_v.even_state[43]` to the write data of `u_l2_line` | r21 at ded73f3 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | r21 at ded73f3 |
| clock pin slew at TT | at most 60 ps | 52.2 ps at worst (`u_grid.window[28][0]`), on the sign-off's TT extraction; the clock slew stage split the gates of r20's two nets (66.7 and 65.4 ps there) | r21 at ded73f3 |
| static IR drop at SS, bumps on the 50 um grid | at most 3% a rail | 2.19% (13.8 mV) at a register file; an estimate, since the SRAMs have a typical view only | r21 at ded73f3 |
| DRC | no class beyond a stock block's | 0 markers beyond the stock classes (44,178 in the stock classes, most of them the deck's long-edge M8 spacing between the grid's M8 lines; a grid within that rule dropped 7.7% in run r16) | r21 at ded73f3 |
| LVS, routing, antennas | clean | clean (the kit has no antenna rules) | r21 at ded73f3 |
| power at SS on the workload | estimate | 79.3 mW: 41.3 mW in the SRAM macros, 21.4 mW sequential, 8.5 mW in the clock network and 8.0 mW combinational, with 2.7 mW of leakage in all | r21 at ded73f3 |
| netlist against the RTL (sign-off `rtl`) | equal | equal: 7 of 7 items, with 29 points on 64 random runs of 20,000 cycles; the 6 clones of enable registers are paired; `scripts/check_clones.py` passes 6 of 6 | r21 at ded73f3 |
| throughput of the sustained workload | 1000 pixels per 1000 cycles | 1000 | signoff `bench`, r21 at ded73f3 |
| mutants caught | 85% of all, 70% of control logic (sign-off's bars) | 93.3% (28 of 30) and 75% (15 of 20); all seven survivors are proved equivalent by `make prove-mutants` | r21 at ded73f3; proofs at ded73f3 |
| outline | about 3:1, die at most 55,600 um2 | core 399.276 x 133.380 um (2.99:1), die 403.596 x 137.700 um (55,575 um2) | r21 at ded73f3 |
| starting utilization | 54% | 53.8% | r21 at ded73f3 |
| SLVT share | at most 28% of cells | 8.9% of 113,853 cells | r21 at ded73f3 |
| cells | about 50,000 planned, 100,000 as the specification's planned size | 108,958 after synthesis, 113,853 in the final design | r21 at ded73f3 |
| RTL coverage | 90% of lines and branches | 99.1% of lines, 97.4% of branches | signoff `coverage`, r21 at ded73f3 |
| threshold path latency | at most 21 cycles | 10 cycles through each lane, input and output registers included | r21 at ded73f3 |
| per-stage worst setup slack of the threshold lanes and lifting filters | 0 to 190 ps | `stage_slack` prints `124 passed, 3 failed`: 113 of its 116 stage rows inside, no unclassified register in its 10 units and none outside them; lane two's stage 0 at 260.8 ps (three attempts, run r09), and the column engine's sum stage at 201.6 ps in lane one and 215.4 ps in lane two (one attempt, run r22 at 27efc8c: with the term's rounding moved into it, the column-value write that shares its adder fell below zero, so it was reverted) | r21 at ded73f3, open |
| keep registers cloned from placed timing | each clone recorded | 6 registers cloned, each held to its original by `scripts/check_clones.py` | r21 at ded73f3 |

`bash .ci/run` passed 6 of 6 steps from a clean clone with an empty environment in 14.6 minutes at commit ded73f3, while the sign-off of run r21 ran beside it; later commits add documents and run records only. The design is one flat level with no hierarchy, so no flat-timing script is needed.

## The project's own checks

The sign-off command judges most targets. These scripts cover the rest, and `make signoff` runs them after the whole sign-off. Each prints its progress and fails when it cannot run.

| script | what it checks | latest result (run r21, final design) |
|---|---|---|
| `scripts/check_floorplan.py` | utilization, outline, SRAM row and orientation, keep-outs, pin sides, routing layers, supply straps, scan flops, SLVT share, and the traced scan chains against the chain file: 16 chains, 0 to 14 on `clk_pix` and 15 on `clk_csr`, every scan flop on exactly one, none ending on a synchronizer's first stage | 26 of 26; in CI on the placed and stitched databases |
| `scripts/stage_slack.tcl` | worst setup slack of each stage of the lanes and lifting filters at SS, the lanes' column engine among them, with the storage list | `124 passed, 3 failed`: lane two's stage 0 and both lanes' engine sum above the window |
| `scripts/check_clones.py` | every clone register against its original: cell, D net, clock gate and scan enable | 6 of 6, 6 clones |
| `scripts/merge_clones.py` | run by hand: writes a copy of a database with every clone merged back into its original, for the sign-off's `rtl` check | 6 clones merged on r20's final database; the check passed 7 of 7 on the copy |
| `scripts/threshold_latency` | cycles through each threshold lane, measured in simulation | 10 cycles, bound 21 |
| `scripts/xcheck` | four-state Icarus run in which no control output and no SRAM enable, write enable or enabled address is unknown after reset | passes on the final netlist (9 SRAMs, 11 ports); fails on the r08 netlist with 7 pins |
| `scripts/scan_shift` | shift through every scan chain of a netlist | 16 of 16 chains on the final netlist |
| `scripts/feed_points.py` | IR feed points on the 50 um bump grid, written into the sign-off configuration | 40 VDD and 38 VSS points; `make check-feed-points` holds the committed set to the power grid |
| `scripts/check_handoff_layout.py`, `scripts/check_handoff_timing.tcl`, `scripts/check_pin_access.tcl` | the LEF's outline and pins against the GDS; the late and early Liberty models' port arcs against the block's own timing at SS and FF; the abstract routed at the top by OpenROAD (`make check-handoff`) | 4 of 4 on the views of r21: 7 of 7 timing checks at each corner, 149 of 149 pins routed to 0 violations |
| `scripts/clock_report.tcl` | insertion delay and skew of both clocks at the port registers, for the integration notes | run on r21's final database |
| `tests/mutants/run` | equivalence proofs of surviving mutants, and of the input order and row gaps of lane two from the stripe control on, each with a control that must fail (`make prove-mutants`) | 50 of 50 at ded73f3 in CI (mutants 4, 19, 90, 94, 105, 107, 111) |

## Release 1.1

Release 1.1 is commit 097a965, tagged `release-1.1`. Its hand-off views are those of run r17 (`build/flow/handoff`, listed in `MANIFEST.txt`, every file of commit 097a965), built by one `make signoff` from a clean checkout of that commit with an empty build folder, on 8 threads. On that database the sign-off gave SIGNOFF PASS, and so did `signoff run signoff/kuopio_nr.toml --release`. Against release 1.0 it meets hold at its cause, gives each corner an early timing model beside the late one for hold at the top, and routes the abstract at the top in `make check-handoff`. The stage-slack target of lane two is missed and stays in `signoff/pending`.

To build a release from its tag, clone the repository into an empty folder, check out the tag and run the whole build on 8 threads, the thread count of the release runs:

```
git clone REPOSITORY kuopio-nr && cd kuopio-nr
git checkout release-1.1        # or release-1.0
FLOW_THREADS=8 make signoff
```

## Release 1.0

Release 1.0 is commit ce53e9c, tagged `release-1.0`, with the hand-off views of run r13, built the same way. Its layout repairs hold with 4,800 buffers and meets it by +0.4 ps, and its models carry the late clock-to-output only. `git checkout release-1.0` and `make signoff` rebuild it, with the documents of that commit.

## Known weaknesses

- The grid's M8 lines stand 70 nm apart, under the deck's long-edge M8 spacing of up to 1 um. The sign-off counts that rule among the classes that stock blocks break, and the technology's own 40 nm is met. Run r16 tried M8 lines 1.89 um wide at the long-edge spacing: they cleared the rule in four windows, but the SRAM stack pads keep such lines off the SRAMs and the drop rose to 7.7% on VDD, so the grid stays as it is (design review P2).
- Each SRAM moves up its channel's tree only while its inputs keep 20 ps of setup slack before the tree stage's repair. `u_l2_line` and `u_grid0` stop there with inputs still under the 10 ps hold margin, which the repair buffers, and the SRAMs' gates load the higher levels of the tree, whose mean insertion delay rose by 9 ps in r14. The stitched chains differ in length by up to 28 flops.
- No test kills mutants 4, 90, 94, 107 and 111, so they rest on their proofs. Those of 94, 107 and 111 hold for armed descriptors that keep the frame-height and line-period rules, and those of 107 and 111 for `rst_pix_n` held low for four cycles, as the specification and the interface require. The proofs of 94 and 107 take a fetch of lane two as granted by its third cycle, which rests on the grid unit's grant logic as read, not as proved. The row gaps and column bounds of lane two's input that the proof of 94 needs are proved from the stripe control on, counted in cycles of the gated unit clocks. Mutants 4 and 90 differ only for a committed frame height of zero, which breaks the descriptor rules and whose stripe timing the specification leaves undefined.
- A class with `region_user` that belongs to a frame whose first pixel came before a pixel reset, or to a frame whose first stripe the block drops because its first pixel comes within the three cycles in which the reset ends, is paired with the next frame that the block starts, and the stream then stays one frame behind until the next reset. The interface tells the engine not to send one. The bench case `class_lag` covers 8 of the 41 lags from -40 to 0 (the bench's pixel memory holds no more), and the class buffer's unit bench covers every lag of the sweep.
- After a pixel reset the count of classes owed to the first frame's ended stripes saturates at 65,535, 1.77 frames of the 4K100 stripes (272 classes a block row, 36,992 a frame of 2176 lines); a first frame whose marked class comes later than that leaves the stream out of step until the next reset of the pixel domain. A late first frame is covered by `class_spill` at lags 5, 30 and 300, in frames of two 64-pixel stripes and of one, and by the class buffer's unit bench at the same lags; no longer lag is run.
- The IR figure holds for the 8 by 3 bump array centred on the die (the integration notes say how to recompute it), and the SRAM currents rest on their typical view.
- Hold inside the block is met by +0.8 ps in the sign-off of r21, below the ECO's 5 ps repair margin; the ECO left the path from `u_l2a_v.even_state[43]` to `u_l2_line` there.
- The flow's clock tree and routing stages time the slow and fast corners only. Its clock slew stage times the routed design at TT and splits a gate whose clock pins pass 56 ps, but it cannot mend a tree buffer's net, and its margin of 4 ps under the sign-off's 60 ps rests on the flow's own extraction, which matched the sign-off's at 52.2 ps in r21.
- The early models are the late ones with each output's table lowered by one measured spread, so they keep the late tables' slope against load and their late transitions. `check_handoff_timing.tcl` compares them at one load (5.76 fF) only.
- The pin access trial routes each pin straight out on its own layer with no other wires at the top, and only with OpenROAD's router, which accepts a wire's overlap with the abstract's obstruction inside the pin. A router that reports every such overlap as a short cannot reach the pins through this abstract.
- The sign-off's `rtl` check failed on r19's clones of enable registers and passed on r20's and r21's, which are of the same kind (each takes its original's D net); what separates them was not found, so a later layout may fail it again. `scripts/check_clones.py` runs in `make signoff`, and `scripts/merge_clones.py` writes a copy with the clones merged back for the check. The check leaves 29 points undecided on r20 and on r21 (multiplier product bits of the horizontal filters and bits of the lanes' `engine_weight`), which rest on its random runs and the gate-level bench runs. The flow's clone stage cloned 7 registers in r11 to r17, 15 in r19 and 6 in r20 and r21, and the check passed on r21's own database.
- The column engine's sum stage holds only a 20-bit add and ends above the stage-slack window in both lanes. Moving the term's rounding into it (run r22) took the column-value write, which shares its adder, below zero, so the stage can only be filled by writing the column values a cycle later, which has not been tried.

## Using it

You need the installed tools of the ASAP7 flow on your PATH: OpenROAD, Yosys (with `read_slang`), KLayout, Icarus Verilog or Verilator, SymbiYosys for the mutant proofs, Python 3, and the sign-off command `signoff`, which is required: it is the project's sign-off, and nothing in this repository replaces it. `FLOW_HOME` must point at the OpenROAD flow scripts, whose ASAP7 platform gives the cells and SRAM views.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow through the scan stitching, the early sign-off on the placed database, the floorplan and chain check, the unit benches and the mutant proofs; it ends with `N passed, N failed` |
| `make flow` | synthesis to the scan stitching, timing reports at SS and FF in both modes, the layout picture and the floorplan and chain check |
| `python3 tests/unit/NAME/run*.py` | the unit bench of one unit against its own reference, seconds each |
| `signoff run signoff/kuopio_nr.toml --only lock,design,bench --out build/signoff-bench` | the self-checking bench on the RTL, about 30 seconds |
| `signoff run signoff/kuopio_nr.toml` | the whole sign-off, about 50 minutes |
| `make signoff` | the whole design from the RTL through routing, the timing ECO, the GDS and the hand-off views, then the whole sign-off beside the scripts above (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), about three hours from a clean checkout on 8 threads; detailed routing holds up to 39 GB, so run one at a time on a 48 GB machine |
| `make handoff`, `make check-handoff` | the hand-off views in `build/flow/handoff` with their manifest, and the checks of the views against each other |
| `make prove-mutants` | the mutant equivalence proofs, about eight minutes |

Build results go to `build/`, which is never committed. Every flow stage is run again only when the content of one of its inputs changes.

## Documents

- `doc/plan.rst`, the specification: number formats, lifting arithmetic, units and their pipelines, stripe and line timing, floorplan and clocking.
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan, each case with its fix and its covering test or run.
- `doc/integration.rst`: placing, feeding, clocking and testing the macro in the SoC, and the hand-off views.
- `model/knr_model.py`: the bit-exact reference model; `tests/cases/gen_cases.py` writes the bench's inputs and expected outputs from it.
