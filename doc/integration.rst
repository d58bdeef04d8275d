Kuopio-NR integration notes
===========================

Kuopio-NR is delivered as one flat ASAP7 hard macro, ``kuopio_nr``, for each of the two ISP pipes. The ports and registers are described in the interface document, and the arithmetic and timing rules in the specification. Figures marked with a run come from that run of the flow. Run r17 is the release run of release 1.1, whose views these notes describe.

Views
-----

``make handoff`` builds every view from the final database into ``build/flow/handoff``, and ``make check-handoff`` checks the views against each other and routes the abstract at the top (see `Checks of the views`_).

=========================  ======  =====  =======================================================================
file                       corner  mode   content
=========================  ======  =====  =======================================================================
``kuopio_nr.gds``                         layout with fill, as streamed for sign-off
``kuopio_nr.lef``                         abstract with the outline, signal pins, M9 supply pins and obstructions
``kuopio_nr.v``                           final netlist with taps, fill and supply connections, for LVS
``kuopio_nr_sim.v``                       final netlist without taps and fill, for simulation
``kuopio_nr.spef``                        parasitics of the final extraction
``kuopio_nr_SS.lib``       SS      func   late timing model at SS, 0.63 V, 100 C, for setup
``kuopio_nr_SS_min.lib``   SS      func   early timing model at SS, for hold
``kuopio_nr_FF.lib``       FF      func   late timing model at FF, for setup
``kuopio_nr_FF_min.lib``   FF      func   early timing model at FF, for hold
``kuopio_nr_func.sdc``             func   the block's constraints in the functional mode
``kuopio_nr_shift.sdc``            shift  the block's constraints in scan shift
``MANIFEST.txt``                          each file with its corner, mode, source and commit
=========================  ======  =====  =======================================================================

``MANIFEST.txt`` names the flow stage and file that each view was written from and the commit of the working tree at the time. A commit marked ``+changes`` had uncommitted edits, and such views must not be released.

Each timing model is written in an OpenROAD session of its own, because with several corners loaded the fast model would take the slow clock-to-output delays. The models are timed on the propagated clock tree, without the SDC's port drivers (so your drivers are not counted twice) and without derates. Apply your own on-chip-variation derates at the top. Every port is registered inside the block, so no port arc passes through an SRAM.

Each corner has two models with the same cell, ports and input arcs. The late model (``kuopio_nr_SS.lib``, ``kuopio_nr_FF.lib``) gives each output the late clock-to-output delay, and the early model (``kuopio_nr_SS_min.lib``, ``kuopio_nr_FF_min.lib``) the early one. Read the late model for setup and the early model for hold at the same corner, for example with ``read_liberty -corner FF -max`` and ``-min`` in OpenSTA. The model writer gives the late delay only, so the early model is the late one with each output's table lowered by the spread between its late and early arrival in the block, up to 34.1 ps at SS (``region_ready``) and 18.0 ps at FF (``scan_out[14]``) in run r20. The early tables keep the late tables' slope against load, and the spread is measured without load on the pin.

Note two limits of the models. The clock-to-output delays leave out the short wire from the output buffer to the pin, which adds about 3 ps in the block's own timing, so the models may lie up to 5 ps below the block's own timing there, never above it in the early model. The models cover the functional mode only.

Hold inside the block is met with little to spare, +0.8 ps in run r21 under the block's own 5% on-chip variation and 8 ps hold uncertainty. If your sign-off applies larger derates or uncertainty, time the block alone from its netlist and SPEF with the hand-off SDC and your margins, because the models do not show its internal paths.

The SDC files are the block's own constraints for timing the block flat from its netlist and SPEF. They read no other file. Their port delays name a register inside the block as the reference pin, so they cannot be used at the top.

Placement
---------

The outline is 403.596 x 137.700 um. Place the macro unrotated (orientation N). The abstract declares no symmetry, and the pin layers suit only that orientation. The long edges face north and south, with the demosaic block on the south edge and the tone mapper on the north edge.

The signal pins stand on the outline, M5 pins (0.024 x 0.084 um) on the south and north edges and M4 pins (0.084 x 0.024 um) on the west and east edges, at a pitch of 0.096 um. The table gives each group's span, measured at the pin centres from the south-west corner of the outline, along x on the south and north edges and along y on the west and east edges. The bits of a bus do not stand in numeric order, so take each bit's position from the abstract.

.. Generated by scripts/pin_table.py from the hand-off abstract of run r13 (the pins of runs r08, r11, r14, r17 and r19 are the same).

=====  ======================  =====  =====  ==================
edge   pins                    layer  count  position (um)
=====  ======================  =====  =====  ==================
south  ``s_axis_tdata[11:0]``  M5     12     69.324 to 70.668
south  ``s_axis_tvalid``       M5     1      69.420
south  ``s_axis_tuser``        M5     1      69.516
south  ``s_axis_tlast``        M5     1      69.612
south  ``clk_pix``             M5     1      201.708
south  ``rst_pix_n``           M5     1      201.804
north  ``m_axis_tdata[11:0]``  M5     12     324.492 to 325.836
north  ``m_axis_tlast``        M5     1      325.548
north  ``m_axis_tuser``        M5     1      325.644
north  ``m_axis_tvalid``       M5     1      325.740
west   ``region_data[3:0]``    M4     4      68.556 to 69.036
west   ``region_ready``        M4     1      68.652
west   ``region_user``         M4     1      68.748
west   ``region_valid``        M4     1      69.132
east   ``csr_wdata[31:28]``    M4     4      2.220 to 2.508
east   ``scan_in[15:0]``       M4     16     2.604 to 4.044
east   ``clk_csr``             M4     1      40.908
east   ``scan_out[15:0]``      M4     16     41.004 to 42.444
east   ``scan_en``             M4     1      42.540
east   ``rst_csr_n``           M4     1      42.636
east   ``csr_we``              M4     1      42.732
east   ``csr_wdata[27:0]``     M4     28     42.828 to 45.420
east   ``csr_req``             M4     1      45.516
east   ``csr_rdata[31:0]``     M4     32     45.612 to 48.588
east   ``csr_addr[7:0]``       M4     8      48.684 to 49.356
east   ``csr_ack``             M4     1      49.452
=====  ======================  =====  =====  ==================

The block drives ``csr_rdata[31:28]`` low and does not read ``csr_wdata[31:28]``, since no register has those bits.

Keep-outs
---------

The abstract obstructs M1 to M8 over the whole outline, the signal pins included. The block routes its signals on M2 to M7 and its supply mesh on M8 and M9, so you can route over it only on M9, in the gaps between its straps. The block's own cells stay 2.16 um inside the outline on every side, so no halo is needed for them.

Each signal pin is reached on its own layer from outside the outline, in line with the pin, along M4 on the west and east edges and along M5 on the south and north edges. OpenROAD's detailed router accepts a wire that overlaps an obstruction where the overlap lies inside a pin shape of the wire's own net, so it ends the wire on the pin. The obstruction keeps it from dropping a via onto the pin or from running beside the pin inside the outline, where the block's own wires are. In the pin access trial of run r15, the router found only planar access points on the 149 signal pins, none by a via, and it routed every pin from a port in front of it with no violations. You therefore need no keep-out in front of the pins beyond your router's own spacing. If your router reports a wire's overlap with an obstruction as a short even over a pin, it cannot reach the pins through this abstract, so check that before you route.

Power
-----

The supply pins are the block's M9 straps, which run north to south over the whole core, 1.6 um wide, with VDD and VSS alternating every 2.7 um. The abstract lists every strap as a rectangle of the pin ``VDD`` or ``VSS``. The straps reach the cell rails and the SRAM supply pins through the M8 lines and via stacks of the block.

The block's IR figure holds for one arrangement of the SoC's bumps over it. The bumps stand on a 50 um grid of 8 columns and 3 rows, centred on the outline, at x = 26.798 + 50 i um (i = 0 to 7) and y = 18.850 + 50 j um (j = 0 to 2). VDD is at the south-west bump, and VDD and VSS alternate along every row and column, so a bump is VDD where i + j is even. Each bump has a 16 um pad and feeds every M9 strap of its rail that lies at least partly under the pad, at the middle of the overlap. Under that assumption the block's own static drop at SS must stay within 3% of each rail, and the drop in your bumps and package comes on top. Run r21 dropped 2.19% (13.8 mV) at worst, at a register file, so about 5 mV of the 3% is left for your bumps and package if you hold the block to the same limit. An earlier grid of straps 10.8 um apart (run r08) dropped 26.0%. If your bumps lie otherwise over the block, compute the block's drop again with your bump positions as the feed points, which ``scripts/feed_points.py`` writes for the grid above.

The block drew 79.26 mW at SS on the sustained workload in run r21, as the sign-off's power check measures it from the workload's activity. The table splits it by group.

=========================  ==========
group                      power (mW)
=========================  ==========
SRAM macros                41.27
sequential cells           21.43
clock network              8.53
combinational cells        8.02
whole block                79.26
=========================  ==========

Leakage is 2.70 mW of the whole. The SRAM figure rests on the specification's power for each macro size and the macros' own Liberty, so it is an estimate. The activity comes from a run without cell delays, so glitch power is left out.

Clocks
------

``clk_pix`` runs at 943 ps and ``clk_csr`` at 10 ns, asynchronous to each other. Both enter as plain clock pins with no generated clock inside. In scan shift both run at 10 ns. The tree of ``clk_pix`` runs along the south strip from the pin at the middle of the south edge.

The insertion delay is the arrival of the rising edge at a register's clock pin after an ideal edge at the block's pin, midway between the early and late analysis, without derates, as in the timing models. The table gives it at the port registers, which are the registers that the ports' paths start or end on, and at every register of each clock. Skew is the spread between the earliest and latest register of a row. Clock gates and SRAMs are not counted. The figures come from ``scripts/clock_report.tcl`` on the final database of run r21. Each SRAM is clocked ahead of the registers that write it, so that its inputs meet hold (10 to 78 ps ahead of the mean of its channel's registers before routing, in run r14).

========  ======================  =========  ==============================  ==============================
clock     registers               count      SS, min / mean / max (ps)       FF, min / mean / max (ps)
========  ======================  =========  ==============================  ==============================
clk_pix   pixel inputs            15         284.1 / 289.9 / 291.5           187.1 / 190.7 / 191.8
clk_pix   pixel outputs           15         284.5 / 286.7 / 288.0           188.9 / 190.7 / 192.0
clk_pix   region port             7          277.9 / 285.7 / 298.4           183.2 / 189.3 / 201.6
clk_pix   scan ports 0 to 14      30         262.7 / 275.1 / 298.5           171.3 / 181.7 / 199.1
clk_pix   reset synchronizer      1          270.9                           181.4
clk_pix   all port registers      68         262.7 / 281.9 / 298.5           171.3 / 186.5 / 201.6
clk_pix   every register          17,557     258.0 / 291.1 / 328.6           166.2 / 192.9 / 222.9
clk_csr   all port registers      70         55.3 / 58.9 / 62.7              36.6 / 39.8 / 43.6
clk_csr   every register          73         55.3 / 58.9 / 62.7              36.6 / 39.8 / 43.6
========  ======================  =========  ==============================  ==============================

The skew at the port registers of ``clk_pix`` is 35.8 ps at SS and 30.3 ps at FF, and that of ``clk_csr`` is 7.4 ps and 7.1 ps. Balance your tree to the mean insertion delay of every register, which is also the reference of the port budgets below. The timing models give the earliest and latest arrival at any clock pin of the block, SRAMs and clock gates included, as the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` values.

Port budgets
------------

Each budget is the part of the clock period that lies outside the block, counted from the mean insertion delay of every register of the port's clock. An input budget is the latest arrival at the pin, and an output budget is the time from the pin to your capturing register. The least delay outside is 0 in every case. The scan ports keep a budget in the functional mode too, because the first and last flop of each chain are functional flops.

==========================  ========  ==================  ==================  ====================
ports                       clock     func                shift               neighbour
==========================  ========  ==================  ==================  ====================
``s_axis_*``                clk_pix   380 ps              380 ps              demosaic block
``m_axis_*``                clk_pix   380 ps              380 ps              tone mapper
``region_*``                clk_pix   520 ps              520 ps              segmentation engine
``csr_*``                   clk_csr   5 ns                5 ns                register bus
``scan_in``, ``scan_out``   clk_pix   380 ps              5 ns                test controller
bits 0 to 14
``scan_in``, ``scan_out``   clk_csr   5 ns                5 ns                test controller
bit 15
``scan_en``                 clk_pix   held low            5 ns                test controller
==========================  ========  ==================  ==================  ====================

``scan_en`` is timed in shift only, against the shift clock of ``clk_pix``. Its path into the ``clk_csr`` chain is bounded to one shift period (10 ns) with no hold check, so you must change it half a shift period before the next shift edge of both clocks.

The resets are asynchronous at the pin. Each path from a reset pin to its synchronizer is bounded to one period of its own clock and has no hold check.

Resets
------

Each reset passes a two-stage synchronizer in its own domain and then resets that domain synchronously, so its clock must run while the reset is asserted. The reset takes effect at the ports within three cycles of its own clock after the pin falls and ends there within three cycles after the pin rises, and it must be held low for at least four cycles of that clock.

At power-up you must assert both resets, and hold ``rst_pix_n`` low until ``rst_csr_n`` has been low for at least four cycles of ``clk_csr``. The register port's request powers up at a random level and only the register-port reset clears it, so a pixel domain that leaves reset first can take a spurious write with a random address and data. Later, either domain can be reset alone, in any order.

A reset of one domain alone affects only that domain's ports.

=================  ===============================================================================
reset              outcome at the ports
=================  ===============================================================================
``rst_pix_n``      ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` and ``region_ready`` go
                   low. ``m_axis_tdata`` is not defined while ``m_axis_tvalid`` is low. After the
                   reset the block drops input beats until one with ``s_axis_tuser`` high starts a
                   frame, and drops classes until one with ``region_user`` high. The register file
                   takes its reset values. A register request that arrives during the reset is
                   acknowledged after it ends and acts on the reset register file.
``rst_csr_n``      ``csr_ack`` goes low and the handshake returns to idle. ``csr_rdata`` is valid
                   only while ``csr_ack`` is high, and the register file and the pixel ports are
                   not touched. A write whose request had already reached the pixel domain takes
                   effect. A request raised in the first cycle after the reset is served normally.
=================  ===============================================================================

Test
----

Every flop is a scan flop, and every clock gate opens while ``scan_en`` is high. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``clk_pix`` flops and chain 15 holds the ``clk_csr`` flops, so no chain mixes clocks. Shift at up to 100 MHz on both clocks. The kit's scan flop has only an inverted output, so a bit shifted into a chain leaves it inverted when the chain's length is odd. The flow writes each chain's flops in shift order into ``build/flow/scan_chains.json``. The stitcher links the flops of one clock leaf in a row, so the chains differ in length by up to 37 flops. The lengths below are those of runs r20 and r21 and change with each run of the flow.

=====  =======  ======  ===============
chain  clock    length  at ``scan_out``
=====  =======  ======  ===============
0      clk_pix  1175    inverted
1      clk_pix  1189    inverted
2      clk_pix  1152    as shifted in
3      clk_pix  1181    inverted
4      clk_pix  1166    as shifted in
5      clk_pix  1165    inverted
6      clk_pix  1183    inverted
7      clk_pix  1172    as shifted in
8      clk_pix  1159    inverted
9      clk_pix  1168    as shifted in
10     clk_pix  1173    inverted
11     clk_pix  1177    inverted
12     clk_pix  1183    inverted
13     clk_pix  1159    inverted
14     clk_pix  1155    inverted
15     clk_csr  73      inverted
=====  =======  ======  ===============

Estimates
---------

The SRAMs have a typical view only, which every corner reads. Their timing is derated by 10% each way at every corner, so the internal paths through them are estimates, while the port arcs are not, since every port is registered. Their power (41.3 mW of the 79.3 mW in run r21) and the IR drop that rests on it are estimates too.

Netlist against the RTL
-----------------------

The sign-off's ``rtl`` check compares the routed netlist with the RTL, with ``scan_en`` low. On the final database of run r21 it proved every output, every register's clock and reset and every SRAM input equal, the 6 clones of enable registers among the registers, and left 29 points undecided: product bits of the four horizontal lifting filters' multipliers (``u_l1a_h.stage10_product``, ``u_l1s_h.stage1_product``, ``u_l2a_h.stage10_product``, ``u_l2s_h.stage1_product``) and bits of each lane's ``engine_weight``; six register bits of the RTL (of the lanes' ``column_offset`` and ``u_grid.stage5_outer``) have no partner in the netlist. The undecided points rest on 64 random runs of 20,000 cycles, which showed no difference, and on the gate-level bench runs. The scan outputs are not compared. Each clone takes its original's D net on a copy of its original's clock gate, which ``scripts/check_clones.py`` checks for every clone. On run r19's database the same check paired none of 13 such clones and failed; ``scripts/merge_clones.py`` writes a copy with the clones merged back, on which it passed there.

Checks of the views
-------------------

``make check-handoff`` runs three scripts, four checks in all, and ``make signoff`` runs it beside the other project scripts. ``scripts/check_handoff_layout.py`` compares the abstract with the GDS. The outline must equal the LEF's ``SIZE``, and every pin, the supplies included, must have the same layer and rectangles in both, with its label in the GDS. Each signal pin must touch the outline, and the obstructions must cover M1 to M8 only. It does not compare anything inside the block, pin directions or antenna data.

``scripts/check_handoff_timing.tcl`` compares each corner's late and early models with the block's own timing of the final database and SPEF at that corner, in the functional mode, timed as the models are written. Outputs get a load of 5.76 fF, one of the models' load indices. Setup and hold at every input must agree within 0.5 ps in both models. The late clock-to-output must lie within 5 ps of the late arrival, and the early clock-to-output between 5 ps below and 0.5 ps above the early arrival, so that a hold check at the top is never optimistic by more than 0.5 ps. Both clocks must have arcs. It does not compare the shift mode, transitions, pin capacitances, loads other than 5.76 fF or the clock pins' tree latencies.

``scripts/check_pin_access.tcl`` routes the abstract at the top with OpenROAD. It places ``kuopio_nr.lef`` in a wrapper with a margin of 8.64 um on every side, which is a whole number of tracks on M2 to M9, so the pins stay on the wrapper's tracks. The wrapper has one port for each signal pin, a copy of the pin's shape on the die edge straight out from the pin, and one net from each port to its pin. The wrapper is routed on M2 to M7, globally and in detail, on 2 threads. The check passes when every signal pin is connected to its port, every net's wire runs unbroken from the port's shape to the pin's shape, and the detailed router ends with no violations. It fails if the router stops with an error or gives no result within 600 s. In run r15 it connected and routed all 149 signal pins with no violations in about 6 s, and it failed on a copy of the abstract whose M4 and M5 obstructions reached 0.010 um past the outline, because the router then found no access point. The trial tries only a straight approach on the pin's layer, one net per pin and no other wires at the top. It leaves the supply pins unrouted and does not show how your router treats the obstructions.
