Kuopio-NR design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets, and reported only the faults that they could show. The plan was then fixed. A second review of the plan added the cases N1 to N4, and the cases found while the specification was written and verified are listed as S1 to S4. The cases H1 to H7 were found by a reading of release 1.0, run r14 and the hand-off views. The last column names the bench run, script or sign-off check that covers each row. A row whose cover does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - Four lines of vertical lifting state do not hold a standard lifting step, since after an odd line a column needs five values (40,960 bits at a width of 512 against 32,768 in one 256x128 SRAM). If both output rows leave on one line, the level-one lane gets 1.5 coefficients a cycle.
     - serious
     - Every vertical step adds its two products separately, each rounded when its operand arrives, so partial sums wait in the SRAM. The low row leaves on the pair's second line and the high row on the next line. See S1 for how the high row's line of delay fits in four words.
     - bench run ``workload`` at a width of 512, bit-exact; lane rate assertions in ``knr_thresh_lane``
   * - R2
     - One stripe descriptor serves units working on two stripes, so the tail of a stripe uses the next stripe's offset or the next stripe starts with the old one.
     - serious
     - Shadow registers, armed by the last write and committed at the next stripe's first pixel with a status bit. The committed copy stays fixed for the stripe and its tail, and the next stripe starts only after the tail, so no unit sees two stripes.
     - bench run ``stripes``
   * - R3
     - The first grid regularization after reset steps from an unwritten buffer, and the first histograms start from power-up counts.
     - serious
     - A grid-valid bit cleared by the pixel reset; ``DEFAULT_SIGMA`` until the first regularization, which steps from it. Histograms cleared after reset, first line of a patch row written, a defined level for every tile.
     - bench runs ``frames`` and ``reset_pix``; gate-level runs from random states in sign-off ``gatesim``
   * - R4
     - Clock gates enabled only by valid or busy stay closed during a reset in blanking, so gated registers keep stale counters.
     - serious
     - Every clock gate of a domain is also enabled by that domain's synchronized reset, and a reset lasts at least four cycles.
     - bench run ``reset_pix`` (four-cycle reset in blanking); the four-state reset simulation (not written yet)
   * - R5
     - Power and IR at the typical corner read about 1.24 times lower drop than at SS.
     - serious
     - The limits set the power corner to SS.
     - sign-off ``power`` and ``ir`` (not run yet)
   * - R6
     - Stages that only catch SRAM data would sit far above the 190 ps slack window.
     - serious
     - A pipeline stage is a register bank that every coefficient or coordinate passes. The line state, staging words, grid window and class buffer are storage and are listed in the specification. The stage that reads them carries the first arithmetic step.
     - stage-slack script on the routed design (not written yet)
   * - R7
     - The active grid SRAM has a second user, the grid unit, while the lanes still fetch from it during the last stripe's tail.
     - minor
     - Fetchers have priority and the grid unit uses free cycles. Each lane holds the grid values it needs in a window that its fetcher fills ahead of the coefficients.
     - assertion in ``knr_thresh_lane`` that no coefficient reaches a window column before it is loaded, in every bench run
   * - R8
     - Fixed even and odd SRAM slots have no reference when the line period is odd.
     - minor
     - Each SRAM's access cycles count from the first column of its own stream's row.
     - bench run ``cadence`` with an odd line period
   * - R9
     - A TVALID gap inside a line is legal AXI4-Stream but breaks the fixed cadence.
     - minor
     - The interface document narrows the protocol, and the block samples against its own count: a missing beat is taken as 0 and sets ``CADENCE_ERR``.
     - bench run ``cadence``
   * - R10
     - No deadline was stated for region classes.
     - minor
     - The last class of block row ``b`` must be taken by the edge that samples the first pixel of input line ``16b + 4``, or the row takes ``DEFAULT_CLASS`` and sets ``CLASS_UNDERRUN``. The buffer holds four block rows, and the classes a stripe is still owed when the next one starts are discarded before that stripe's own.
     - bench runs ``late_classes`` and ``class_spill``, the class buffer's unit bench
   * - R11
     - An SRAM used by several units has no single gated branch that covers them all.
     - minor
     - Each SRAM's clock is gated by the OR of its users' requests inside its wrapper.
     - gate-level runs in sign-off ``gatesim``; the power check's activity
   * - R12
     - The grid fits only densely packed.
     - minor
     - Value ``34c + r`` in word ``(34c + r) >> 3``.
     - bench run ``grid_4k``
   * - R13
     - The sizing rule could choose a width of 384, where 4K100 is not shown.
     - minor
     - A width below 512 is taken only if 4K100 is shown again at that width.
     - the sizing record in the run table
   * - R14
     - A planned size of 100,000 cells lets synthesis reach 150,000.
     - minor
     - Not changed, because the figure is a ceiling of twice the estimate. The design is sized to 50,000 and the planned size recorded.
     - sign-off ``size``; the sizing record
   * - R15
     - Each fakeram's own Liberty power is added to the SRAM powers of the requirements.
     - minor
     - Kept, since it is stricter. The grid is sized for the sum.
     - sign-off ``ir`` (not run yet)
   * - N1
     - Region classes stay misaligned for good after a reset of the pixel domain alone, since a class's block is known only by counting.
     - serious
     - A ``region_user`` input marks the first class of each frame. After a reset the block discards classes until a marked one and pairs it with the first frame that starts after the reset, however late it comes: it holds it until that frame starts, or, if stripes of that frame have already ended, discards the classes still owed to them. It uses ``DEFAULT_CLASS`` meanwhile.
     - bench runs ``reset_pix``, ``class_lag`` and ``class_spill``, the class buffer's unit bench
   * - N2
     - A Catmull-Rom undershoot between a flat and a noisy tile gives a negative threshold, which amplifies the coefficient.
     - serious
     - The interpolated sigma is clamped at zero before the gain, in the specification, the model and the RTL.
     - bench run ``undershoot``; unit test of ``knr_thresh_lane``
   * - N3
     - A half-written descriptor can be committed with no sign of it.
     - serious
     - A write to ``LINE_PERIOD`` arms the whole set, only an armed set is committed, and a stripe without one sets ``DESC_MISSING`` and reuses the previous set.
     - bench run ``stripes``
   * - N4
     - An x offset that is not a multiple of 16 splits class blocks, so the class count per row is ambiguous.
     - minor
     - The offset must be a multiple of 16, a block row carries exactly ``W / 16`` classes, and any other offset sets ``DESC_ERR``.
     - bench run ``offset``
   * - S1
     - The fix of R1 as first written still needs five words while the high row waits its line: after the pair's second line each of the four partial sums is live, and so is the high-row value.
     - serious
     - The high-row value takes the word of the first step's partial sum, and the next line recomputes that partial sum's input from the other three words before it adds the new row. The recovery is exact integer arithmetic, and the model runs the same schedule, so results stay bit-exact even where a sum saturated. Synthesis does the same in reverse.
     - model check against the direct lifting form; unit tests of ``knr_lift_v``; bench run ``workload``
   * - S2
     - A stripe whose next stripe starts inside its tail would need two descriptors and two line timings in the back half of the pipeline.
     - minor
     - The next stripe starts at least ``(H + 26)`` line periods after the first pixel of the stripe before it. The 4K100 budget still holds with 4.5% to spare.
     - specification, 4K100 arithmetic; bench run ``stripes`` at the minimum gap
   * - S3
     - The threshold path as planned computes all sixteen vertical products for every coefficient, although the vertical weights are the same for a whole coefficient row. At one coefficient a cycle that is sixteen multipliers a lane for repeated results, and it made the lanes the largest units.
     - minor
     - Each lane's column engine interpolates the window columns vertically once per coefficient row, ahead of the row, and the path from coordinates to shrunk value holds the horizontal interpolation, gain, band constant and shrink in 10 cycles. The values are the model's bit for bit, and the latency stays fixed, so the delay matching is kept.
     - assertion in ``knr_thresh_lane`` that every coefficient reads column values of its own row; unit test of ``knr_thresh_lane``; every bench run
   * - S4
     - The register port's request level powers up at a random value and is cleared only by the register-port reset. If the pixel domain leaves reset first, it can take that level as a request and write a random register. A four-state run of the synthesized netlist showed every pixel-side register going unknown.
     - serious
     - No logic can tell a real request held through a pixel reset from a power-up level, since the block has no asynchronous reset. The interface requires ``rst_pix_n`` to stay low until ``rst_csr_n`` has been low for four ``clk_csr`` cycles at power-up.
     - ``scripts/xcheck`` on the netlist, whose reset order follows the rule, and which fails with the pixel reset released first
   * - P1
     - Power grid review: the SRAM supply pins lie on M4 at the SRAM's own pitch, which nothing ties to the M8 lines at the row pitch, so a pin stack can stand under a line of the other net and short, or in a gap with no landing.
     - serious
     - The stacks are built first, and every M8 line is then cut 50 nm clear of each pad that it does not cover, so a stack never meets the other net. The stacks run one row of up to four cuts along the pin, not across it.
     - the grid stage's own checks (``check_power_grid`` on each net, no floating shape); DRC of the grid stage's stream in six windows (run r10); sign-off ``lvs`` and ``drc`` (run r11)
   * - P2
     - Power grid review: the M8 lines stand 70 nm apart, which breaks the deck's spacing rules for long M8 edges. ``M8.S.8`` asks 1 um between an M8 edge of 1 um or longer and any other M8 that faces it, a stack pad included.
     - serious
     - None in the grid. Narrow lines at the long-edge spacing do not meet the rule alone, because a stack pad within 1 um of a line is flagged too. Run r16 tried lines 1.89 um wide over every 15th rail, with the rails near them stacked only in staggered gaps of the lines. It cleared ``M8.S.6`` and ``M8.S.8`` in four windows and added no rule class inside them, but the SRAM stack pads keep M8 1 um away, so M8 over the SRAMs fell from 48% to 7% of their area and the drop rose to 7.7% on VDD. A grid that meets both the rule and the 3% limit needs the SRAM stacks thinned into the lines' gaps, which was not tried. The markers stay counted as stock markers in the sign-off's report.
     - sign-off ``drc`` (stock markers, run r17); run r16 (the grid stage in four windows with the kit's deck, and OpenROAD's grid analysis of the placed design, current grid against the trial)
   * - P3
     - Power grid review: the disc formula for the mesh drop assumed 35 um to the farthest point and 10.4 mA a bump. The die corners lie 70 to 80 um from the nearest bump of a rail, the northern bumps carry up to 15.5 mA, and a solve of the mesh gives up to 9.9 mV, not 5 mV. Other registrations of the bump grid give 10 to 20 mV.
     - moderate
     - The plan now gives the solved figure and states the registration of the bump array (centred on the die). The IR analysis of the placed design with the bumps as feed points is the judge, and the integration notes tell the integrator how to recompute the drop for another registration.
     - OpenROAD's grid analysis of the placed r08 design with the new grid (run r10); sign-off ``ir`` (run r11)
   * - P4
     - Power grid review: the requirements share the IR limit between the levels of a hierarchy, but the plan gave the whole 3% to the block.
     - moderate
     - The 3% is the block's own limit from its bumps, as the specification states it. The plan and the integration notes give the block's measured drop, so that the SoC can budget the bumps and package on top.
     - sign-off ``ir`` (run r11); integration notes
   * - P5
     - Power grid review: the rail stacks start at V2, so the M1 rail would be open without a via between the rails.
     - minor
     - The rails are joined by V1 along their whole length, as the grid script already builds; the plan now says so.
     - sign-off ``lvs``
   * - F1
     - Generic synthesis merged the grid unit's window into 128-bit words, so its 1,136 flops carried word and bit indices. On the routed design of run r08 the RTL comparison left 272 registers unmatched (128 window bits and the 144 stage-2 taps), and the configuration listed the window as retimed, which it was not.
     - moderate
     - Synthesis maps the window to flops per entry ahead of generic synthesis, and the retimed entry is removed.
     - sign-off ``rtl`` on the synthesized netlist (no window register open); on the routed design in run r11
   * - F2
     - The four-state run of the r08 netlist read ``u_grid0`` with an unknown address, and later drove the tile histogram and grid SRAMs with unknown enables. No check counted SRAM controls. The cause was control registers without reset (the lane's ``fetch_column``, the statistics search position) whose synthesized next-state logic keeps a power-up unknown although every state loads them before use.
     - moderate
     - Those registers are reset. ``scripts/xcheck`` now fails on an unknown SRAM enable, write enable or enabled address after reset; it failed on the r08 netlist with 7 pins and passes on a synthesis with the fix.
     - ``scripts/xcheck`` on the final netlist (run r11)
   * - F3
     - The placed layout picture showed only cells and straps, so the floorplan could not be read against the data flow.
     - minor
     - The picture colours the cells by unit, with a legend.
     - ``make image`` (run r11)
   * - H1
     - Run r14's sign-off passed on a build folder that held two commits, a136492 through the extraction and ed1a965 from the ECO on. No single run from a clean checkout showed that one commit rebuilds the passing design.
     - moderate
     - A clean checkout of c5b2728 was built with one ``make signoff`` on 8 threads and gave SIGNOFF PASS with every recorded figure equal to run r14's. Release 1.1 is built the same way from its own commit.
     - one ``make signoff`` from a clean checkout with an empty build folder (run r17)
   * - H2
     - The README and the integration notes gave neither the sign-off's split of the power by group nor the registers that its ``rtl`` check leaves undecided, so an integrator could not see what the 79.2 mW and the netlist comparison rest on.
     - minor
     - The integration notes give the power by group (SRAM macros, sequential, clock network, combinational) with the leakage, and name the undecided registers with the random runs that cover them. The README gives both figures.
     - sign-off ``power`` and ``rtl`` (run r17)
   * - H3
     - The Liberty models, ``scripts/check_handoff_timing.tcl``, ``scripts/stage_slack.tcl`` and ``scripts/clock_report.tcl`` read the SDC before the SPEF, unlike the ECO and the sign-off, so the port budgets could take another reference register.
     - moderate
     - Each reads the SPEF first, and ``stage_slack.tcl`` marks the tree as built when it reads a SPEF, as the sign-off does. The run record of r17 gives the figures that moved.
     - run r17, whose figures are compared with run r14's
   * - H4
     - Each model gave one clock-to-output delay per output, the late one. The early delay of the same output was up to 18.8 ps shorter at FF (``scan_out[14]``, run r14), so a hold check at the top from the model was optimistic by that much.
     - serious
     - Each corner gets an early model beside the late one, with each output's clock-to-output lowered by its measured spread. ``scripts/check_handoff_timing.tcl`` holds the late and the early clock-to-output of every output to the block's own timing at both corners. It failed on a set of views whose early model held the late arcs only.
     - ``make check-handoff`` (run r17)
   * - H5
     - The abstract obstructs M1 to M8 with one rectangle of the whole outline each, over the M4 and M5 signal pins, and nothing showed that a router at the top can reach a pin.
     - minor
     - None to the abstract. OpenROAD's detailed router reaches every pin on its own layer through the obstruction, because it accepts an overlap with an obstruction that lies inside a pin shape of the wire's own net. Run r15 found 511 access points, all in the pins' plane, and routed 149 of 149 pins to 0 violations. The integration notes say so, and that a router which reports every such overlap as a short cannot reach the pins through this abstract. The trial failed on an abstract whose obstructions reached 0.010 um past the outline.
     - ``scripts/check_pin_access.tcl`` in ``make check-handoff`` (runs r15 and r17)
   * - H6
     - This table broke after row S4, whose last cell ran into row P1.
     - minor
     - The rows S1 to S4 end where the next row begins and stand in order.
     - a parse of this document with docutils 0.19, which gives 38 rows of five cells, R1 to H7 in order
   * - H7
     - The README counted 107 of 108 stages in the stage-slack window, while the record of run r14 counted 118 checks inside and one outside.
     - minor
     - The README and the run records give what ``scripts/stage_slack.tcl`` prints: its passed and failed checks, of which the stage rows are a part.
     - ``scripts/stage_slack.tcl`` (run r17)
