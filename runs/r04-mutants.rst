r04: bench and mutants on the RTL
=================================

``signoff run signoff/kuopio_nr.toml --only lock,design,bench`` and then ``--only mutants`` (six threads), on the RTL and bench of commit c078d6a. Both passed. The ``workload`` run printed ``FIGURE pixels_per_kcycle 1000``, and the bench took 26 s.

The mutant run before this one left eight survivors. Two of them showed real gaps in the bench, which now has a check for each:

- A clock gate of the class unit stuck open was invisible, because the bench never looked at ``region_ready`` while the block idles. The bench now requires ``region_ready`` to keep its value while no stripe runs and no class is offered, and ``late_classes`` gains a stripe whose last class arrives after its tail, so that the block idles owing a class.
- A register read captured at the wrong time survived, because no read was acknowledged inside a pixel-domain reset. ``reset_pix`` now reads a register just before a reset and expects the value from before it.

In this run the general draw caught 28 of 30 mutants (93.3%, against a bar of 85%) and the control draw 16 of 20 (80%, against 70%). The command proved one more control mutant equivalent (95) and set one aside by its own rule (99). The six survivors, both runs together, are argued below to be equivalent at the ports. None was removed, and the design was not changed for any of them.

=====  ==========================================  ===============================================================
id     mutant                                      why no port can show it
=====  ==========================================  ===============================================================
14     ``u_class.stripe_open`` stuck at 1          Both of its uses also need the class stream to be locked, and
                                                   the lock is taken only at a start of frame, which opens the
                                                   stripe in the same cycle.
19     ``u_detail.mem1_we`` stuck at 1             Each read of the second detail SRAM also writes the staging
                                                   word to the address being read. The SRAM reads before it
                                                   writes, and the word is rewritten before it is read again,
                                                   since both pointers step through each band's ring together.
93     level-two lane ``engine_active`` inverted   The column engine then issues every other cycle. At that rate
                                                   it still finishes each column long before the next low row
                                                   needs it, and its repeated results are identical. The
                                                   assertion on the column rows fires on it, but mutants run
                                                   without assertions.
105    grid unit clock-gate enable stuck at 1      The gate closes only between stripes with nothing pending,
                                                   when every register already holds its idle value, and every
                                                   event that loads a register also opens the gate.
107    level-two lane ``engine_grid_valid`` at 1   The extra valid terms always carry tap 0, which restarts the
                                                   column sum and never writes a column value.
111    level-two lane ``engine_term_valid`` at 1   As for 107: the sum reloads on tap 0, and the real taps 1 to 3
                                                   follow on consecutive cycles.
=====  ==========================================  ===============================================================

The arguments rest on reading the RTL against the specification. None of them was proved by a formal tool.

Addendum: the survivors by tool
-------------------------------

``signoff run signoff/kuopio_nr.toml --only mutants`` was repeated on the RTL of commit 6102b2b. It left the same six survivors, three of them under new numbers (105, 107 and 111 became 104, 106 and 110):

::

  PASS  mutants      2 of 2 items passed, 428 s
  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

Mutant 14 is now proved equivalent. ``tests/mutants/run`` builds a miter of the class buffer against a copy whose ``stripe_open`` is tied high and proves with ABC's PDR that every output agrees in every cycle from a reset. The miter passes only with the assumption that ``frame_start`` never rises without ``stripe_start``, and a second proof shows that the stripe control keeps to it, since both come from the same register stage. Each proof has a control that must fail, a ``stripe_open`` tied low and the converse of the assumption, and both fail. Without the assumption, the miter fails at step 4.

The sign-off configuration has no list of proved mutants. ``mutants.keep`` takes a whole module out of the draw, so it was not used, and mutant 14 still counts as a survivor in the figures above.

=======  =========================  =====================================================  =====================
mutant   unit                       how settled                                            result
=======  =========================  =====================================================  =====================
14       ``u_class``                ``class_buffer.sby`` task ``stuck_at_1``, under        PASS in 22 to 49 s,
                                    ``stripe_control.sby`` task ``frame_implies_stripe``   controls FAIL
19       ``u_detail``, pin of       argued only                                            open
         ``u_detail1``
93       ``u_lane2``                argued only                                            open
104      top, ``u_gate_grid``       argued only                                            open
106      ``u_lane2``                argued only                                            open
110      ``u_lane2``                argued only, a free-input miter did not finish         open
=======  =========================  =====================================================  =====================

The three lane mutants need the order of the lane's input stream. A miter of the level-two lane against mutant 110 with free inputs ran for 25 minutes in PDR without a verdict and was stopped. Mutants 106 and 110 can show only if the column engine stalls inside a column, so the level-two lane alone was also checked for the property that a valid term of tap 1 to 3 always follows a valid term. With free inputs it fails at step 28, where a later LH coefficient of the row lies in an earlier window column and lowers ``pass_column`` while the engine is at tap 1. With high-band columns assumed in order within a row and the descriptor held, PDR gave no verdict in 15 minutes. A stripe that starts while the engine works would also stall it, which matters for 106. No assumption for that was written. Mutants 19 and 104 were not tried by tool. Mutant 19 rests on the FIFO order of the detail SRAM's words. For mutant 104 a plain miter of the grid unit would compare ``fetch1_data`` in every cycle, while the lanes read it only in the cycle after a grant.

All ten bench runs were also repeated with assertions on, with each mutant written into a copy of the RTL. Every run passes for 14, 19, 104 and 110. For 106 the check that a row is armed only after the previous one fires in every run, because ``engine_term_valid`` stays high. For 93 the check of column generations fires in ``workload``, in row 0 of a stripe while the lane's ``grid_valid`` is low, and the other nine runs pass. The engine keeps cycling through the columns and flips each generation bit twice, but it rewrites every column from the same window and weights, so no value changes.

No test was added, because none of the six can reach a port, and the bench and the cases are unchanged.

Addendum: mutants 19, 104 and 110 by tool
-----------------------------------------

``tests/mutants/run`` now holds three more sets of proofs beside the one for mutant 14. Each runs SymbiYosys on one unit read by ``read_slang``, and each has a control that must fail. You run all of them with ``bash tests/mutants/run OUT``. On the RTL of commit 397f776 the script printed ``12 passed, 0 failed`` in 4 minutes.

Mutant 19 is proved equivalent. The harness lets the solver pick any word of ``u_detail1`` and flags it whenever the mutant would write the staging word into it, which happens at every read. The next real write of the word clears the flag. The proof asserts that no read outside a reset finds the flag set, so the word read is the same in the design and the mutant. A read in a reset cycle is left out, since the reset clears the capture flags and the word is dropped. The detail store's own occupancy and staging checks are taken as assumptions. The bench asserts them in every run, and they state the FIFO order that the written argument relied on. Invariants that tie the ring pointers, the waiting word and the read in flight to the occupancy counts let k-induction (yices, depth 4) close in 17 s. The control drops the assumptions and fails at step 11, where a word is read twice with no write between the reads.

Mutant 104 is proved equivalent. Two copies of the grid unit share every input. One runs on the free clock, as in the mutant. The other runs behind a latch model of the ICG with the enable of ``u_gate_grid``, and SymbiYosys runs with ``multiclock on``. The harness compares, in every cycle, the SRAM pins where the SRAM takes them, the grants, ``level_ack``, ``grid_valid``, ``event_grid_late`` and ``busy``. It compares ``fetch1_data`` and ``fetch2_data`` only in the cycle after a grant, which is when a lane writes them into its window. The window is read as plain registers (``--no-implicit-memories``), so that the invariants can name it. The invariants state that every register of the two copies agrees, with three exceptions that the gate makes:

- ``frame_columns`` and ``frame_rows`` agree while a regularization is pending, the only time they are used.
- ``read_select`` agrees in the cycle after an open edge.
- The data of each regularization stage agrees while the stage holds a valid value.

Further invariants bound the regularization itself: no stage is valid outside a run, the slot of each stage follows from ``next_index``, and the feed and previous streams have fetched exactly the words the window has taken. With them k-induction (yices, depth 6) closes in 150 s. Without them ABC's PDR ran 28 minutes with no verdict. The control leaves ``measured`` out of the enable and fails at step 5 on ``busy`` and ``event_grid_late``.

Mutant 110 is proved for the level-two lane alone, under an order of its input stream that is assumed and not proved for the driver, so it stays open. The proof has two steps:

1. ``stall_free`` shows that the column engine, once past tap 0 of a column, issues in every cycle until the column ends. An invariant ties ``pass_column`` to the last high-band column taken while a pass is open. Both hold by k-induction (depth 6) within a second.
2. ``stuck_at_1`` assumes the first result and rebuilds the mutant's ``engine_sum``, which loads on every cycle, next to the lane. It proves (depth 8, 4 s) that the two sums agree at every valid term of tap 1 to 3, which are the only terms that read the sum. The column values and every later stage therefore match.

The stream assumptions are that the LH and HH columns of a high row never decrease, that every high row ends with ``in_last``, and that a stripe start and a descriptor change come only between rows. A stripe start must also wait until no high value is in the lane's input register, because the lane skips its pass update in that cycle. The first assumption matches the column counter of the level-two analysis filter, which only steps up or restarts on a row's first value, but that was read and not proved. The closing of every high row and the spacing of stripe starts against the lane's input would need the stripe control and both analysis levels in one proof, which was not tried. Without the assumptions the engine waits inside a column at step 17. A rebuilt sum that reloads on tap 1 instead of tap 0 differs at step 21.

Mutants 93 and 106 were not tried by tool. Mutant 106 needs the same stream order as 110, and one case more. A stripe start while the engine is at tap 3 leaves the pipeline writing ``column_value`` of that column for 16 cycles, and only the refill of the next stripe, checked by the lane's column generations, keeps that value from being read. A proof would have to follow ``column_value``, which Yosys maps to unnamed flip-flops. Mutant 93 changes the issue timing of the engine, so its proof would also have to compare column values rather than control.

=======  =============  ====================================================  ===============================
mutant   unit           how settled                                           result
=======  =============  ====================================================  ===============================
14       ``u_class``    ``class_buffer.sby``, under ``stripe_control.sby``    proved, 39 s
19       ``u_detail``   ``detail_store.sby``, under the unit's own            proved, 17 s
                        occupancy checks
93       ``u_lane2``    argued only                                           open
104      top            ``grid_gate.sby``                                     proved, 150 s
106      ``u_lane2``    argued only                                           open
110      ``u_lane2``    ``lane_engine.sby``, under an assumed input order     open, proved for the lane alone
=======  =============  ====================================================  ===============================

The sign-off still counts all six as survivors, because it has no list of proved mutants. The bench, the cases and the RTL are unchanged, so the bench and the mutant check were not run again.

Addendum: mutants 93, 106 and 110 of lane two
---------------------------------------------

``signoff run signoff/kuopio_nr.toml --only mutants -j 3`` was repeated on the RTL of commit ce53e9c and drew the same six survivors in 513 s. Its notes name the three lane mutants exactly:

::

  survivor 93 (control): rtl/knr_thresh_lane.sv:256: u_lane2.engine_active inverted
  survivor 106 (control): rtl/knr_thresh_lane.sv:326: u_lane2.engine_grid_valid stuck at 1
  survivor 110 (control): rtl/knr_thresh_lane.sv:372: u_lane2.engine_term_valid stuck at 1 as the
      condition of 'engine_sum <= engine_total;', in the logic of u_lane2.engine_sum

Mutant 106 is therefore not the same change as 110. It holds the product and term valid bits of the engine high, except in the two cycles after a reset or a stripe start, so the column sum loads on every cycle as in 110, and a column value is also written on every term of tap 3.

Mutants 106 and 110 are now proved equivalent at the ports, and mutant 93 still rests on argument. ``tests/mutants/run`` holds 16 more proofs for them, each with a control that must fail. On the tests of commit 640e85f and the unchanged RTL it printed ``28 passed, 0 failed`` in 224 s, and the same in 198 s at 6047d1f, whose proofs differ only in a comment.

The order of lane two's input is now proved on the units that feed it, one unit at a time. Each proof assumes what the one before it proves, and the latencies that link them are added up below the table. The monitor of a row stream (``row_stream.sv``) states what every link carries: rows that open after a gap, take a value every one or two cycles and close with their last value.

==================================  ================================================  =====================================
task                                proves                                            assumes
==================================  ================================================  =====================================
``stripe_control`` ``rows``         pixel rows of exactly the committed width,        armed descriptors keep the frame
                                    32 cycles apart, descriptor changed only by a     height and line period rules
                                    stripe start or a reset, 320 quiet cycles and
                                    no open row before every stripe start, no pixel
                                    between a reset and the next stripe start
``lift_delay`` ``full``             level-one horizontal analysis delays every        rows 24 cycles apart
                                    flag by 12 cycles
``lift_rows`` ``level_one``         LL1 rows leave every other cycle, 24 cycles       rows of the width, 32 cycles apart,
                                    apart, and close on column ``W/2 - 1``,           width changed only between rows
                                    9 cycles behind the input
``lift_delay`` ``half``             level-two horizontal analysis delays every        rows every other cycle, 24 cycles
                                    flag by 23 cycles                                 apart
``lift_rows`` ``level_two``         the lane's order: LH and HH columns of a row      rows every other cycle, 16 cycles
                                    never decrease, each high row closes within       apart
                                    9 cycles of its input row, 9 cycles latency
``lane_requests`` ``two_cycles``    lane one requests the grid for two cycles         the grid grants lane one at once
                                    running at most
``lane_engine`` ``engine_rests``    lane two's engine rests 176 cycles after its      the lane's order, a fetch granted
                                    last high row or stripe start, and from a reset   in its third cycle, no value between
                                    to the next stripe start                          a reset and the next stripe start
==================================  ================================================  =====================================

The latencies from the pixel rows to lane two's input add up to 12 + 9 + 23 + 9 = 53 cycles, so the lane's input has been quiet for at least 267 cycles, with its last row closed, at every stripe start. That covers the lane proof's assumption about stripe starts and the 256 quiet cycles that mutant 106 needs. The grid unit grants lane two only while lane one does not request (``fetch2_grant = fetch2_req && !fetch1_req``), so a lane-two fetch waits two cycles at most. The analysis units and both lanes run on clocks gated by the same enable, which closes only after the stripe control has stopped running, so the quiet cycles counted above are clock cycles of those units too.

Mutant 110 is proved by ``lane_engine.sby`` tasks ``stall_free`` and ``stuck_at_1`` as before, now under proved input order. Mutant 106 is proved by task ``grid_valid_at_1``. It rebuilds the mutant's valid bits and column sum beside the lane and proves that the mutant writes a column value exactly where the lane does, from the same sum. It needs the stall-free engine, the engine at rest at every stripe start (task ``engine_rests`` with the stripe timing above) and a reset of two cycles or more. Without the quiet cycles before a stripe start, the mutant writes a column the lane does not write at step 31 of the control.

The remaining assumptions are rules of the specification and of the interface, not properties of the design:

- An armed descriptor keeps the frame-height rule (16 to 2176) and the line-period rule (at least ``W + 32`` and 160). A descriptor that breaks them is used with only its offset and width corrected, and no proof covers it.
- ``rst_pix_n`` is held low for four cycles at least, as the interface requires, which the synchronizer turns into two or more cycles of ``rst_pix``.

=======  ===================================  ===========================================  ========================
mutant   before                               now                                          control that fails
=======  ===================================  ===========================================  ========================
93       argued only                          proved under two assumed row gaps, by        ``control_short_gap`` and
                                              ``inverted_control`` (7 s),                  ``inverted_short_gap``
                                              ``inverted_lane_values`` (21 s),             step 36, both
                                              ``inverted_mutant_values`` (19 s) and        ``*_values_wrong_sum``
                                              ``inverted_active`` (5 s), with the engine   steps 30 and 33,
                                              copy ``inverted_rebuild`` (38 s)             ``rebuild_unmutated``
                                                                                           step 1
106      argued only                          proved, ``grid_valid_at_1`` (2 s) with       ``stripe_while_active``,
                                              ``engine_rests`` (3 s) and the input-order   step 31
                                              proofs
110      proved for the lane under an         proved, ``stuck_at_1`` (3 s) with            ``free_order`` step 17,
         assumed input order                  ``stall_free`` and the input-order proofs    ``wrong_reload`` step 21
=======  ===================================  ===========================================  ========================

Mutant 93 makes the engine issue on every other cycle at most, and in the mutation check's netlist it stops at the first unloaded column after its last one (in a Verilator run of an RTL copy, the read of ``window_loaded`` beyond column 11 is undefined and the engine cycles on, which explains the generation check seen in the first addendum). The engine computes the same columns from the same window and weights, only later. It falls behind only on the last four columns of a pass, which follow the row's last value, and on the fill at a stripe start. A probe of the unmodified lane measured the least time from a column write to its first read: 217 cycles in ``workload`` and ``stripes``, 245 in ``grid_4k``, and 185 in a stream of 128 pixels at the least period of 160 cycles. The mutant loses about 17 cycles on those columns. Streams of three frames at widths 64 and 128 with a period of 160, 192 with 224, and 512 with 544 were run on the mutation check's own bench with ``+signoff_mutant=93``, and each passed, so none of them was added. Mutants 106 and 110 passed them too. An RTL copy of mutant 93 that reads ``window_loaded`` as the netlist does gave the same ``m_axis_tdata`` as the unmodified RTL in every cycle of ``workload``, ``stripes``, ``grid_4k`` and ``frames``, valid or not. A proof of 93 would compare column values between two lanes, which yosys can build with ``mutate -mode inv`` on ``$driver$engine_active``, and it would need the gap between a high row and the next low row, which the input-order proofs do not carry yet. The attempt at that proof follows.

Mutant 93 was then tried by tool, and it stays open. ``lane_engine.sby`` builds the mutant's engine, its three pipeline stages and its own column values beside the unmodified lane, fed from the lane's window, weights, loaded flags and pass. Task ``inverted_rebuild`` proves (k-induction, depth 2, 24 s) that this copy follows the lane in every cycle once Yosys has inverted the output of the ``engine_active`` register for all its readers with ``mutate -mode inv``, which is how the mutation check builds the mutant. Against the unmutated lane, ``rebuild_unmutated`` fails at step 1. Task ``inverted_active`` compares the four column values that every HL, LH and HH value reads. It assumes the input order above, a width that is a multiple of 16 with every column inside it, and that a row opens, or a low value arrives, only 128 cycles after the last high value and 256 cycles after the last pass was armed. The line-period rule gives about 192 and 320 cycles there, but the input-order proofs carry neither gap, so both would remain assumptions. With both cut to 16 cycles (``inverted_short_gap``), BMC finds a read at step 36 that gets the mutant's old column value, so a gap is needed. The invariants bound the fetch after an arm and the mutant's work left once the row has closed, and they tie every pipeline stage, the column sums and the written column values to the window and weights. k-induction at depth 3 still ends in a counterexample to induction, most recently on the count of columns the mutant has written when both engines stand at the same position, after 1 to 8 minutes a run, and the time ran out there. Both tasks stay in ``lane_engine.sby`` and ``tests/mutants/run`` does not run them. The script runs the copy and its control, and at bd0dc9e it printed ``30 passed, 0 failed`` in about 300 s.

A second attempt proves mutant 93 equivalent at the ports, under the same assumptions. The miter is split into four tasks of ``lane_engine.sby``, each proved by k-induction at depth 2, and each task assumes only what an earlier one proves:

==============================  ============================================================  ======
task                            proves                                                        time
==============================  ============================================================  ======
``inverted_control``            where both engines stand, which columns each has written in   7 s
                                the pass, and that a value reads only columns that both
                                engines wrote in the pass or that neither has rewritten
``inverted_lane_values``        every column value that the lane writes, or holds from the    21 s
                                pass, is the saturated sum of the window and weights
``inverted_mutant_values``      the same for the mutant's engine copy                         19 s
``inverted_active``             every HL, LH and HH value reads the same four column values   5 s
                                in the lane and in the mutant
==============================  ============================================================  ======

Three changes let the induction close. The control invariants were first proved without the data, where a run takes seconds, and the counterexamples to induction named what was missing: the mutant's pipeline running ahead of the lane's while both stand at the same position, and a count of free cycles that restarted on high values of a row that never armed the pass. Several invariants did not hold in every state that the assumptions allow (in the cycle of an arm, for a row of one value, and while a stripe start is pending), and were corrected. A value in the lane's input in the cycle of a stripe start is now excluded by assumption, since the stripe control keeps 320 cycles without a pixel before every stripe start and the lane sits 53 cycles behind it. Next, the data invariants follow one window column that the solver chooses freely, instead of all twelve. Last, they hold only while that column holds rows and weights equal to free constants, and the products of those factors are free constants too, tied by assumption to every product an engine forms from the same factors. Every earlier run had spent its time proving two multipliers equal on equal inputs, and with the constants no check needs that. The proof holds for every choice of the constants, so it holds for the true products. ``inverted_active`` then takes the watched column's value in each cycle as one free value, which the two value tasks imply.

Every task has a control that must fail, and all of them fail. With the gaps cut to 16 cycles, ``control_short_gap`` and ``inverted_short_gap`` fail at step 36, the second under the same assumptions as ``inverted_active``. With a sum that drops its last term, ``lane_values_wrong_sum`` and ``mutant_values_wrong_sum`` fail on the written value at steps 30 and 33. ``tests/mutants/run`` now runs all of them, and on the tests of commit d12ab36 it printed ``38 passed, 0 failed`` in 679 s.

The two row gaps stay assumptions. The line-period rule gives about 192 and 320 cycles there, but no proof carries the gaps from the stripe control through both analysis levels, and that was not tried. Mutant 93 is therefore proved for lane two alone, under the proved input order and the two gaps.

The bench, the cases and the RTL are unchanged. The sign-off still counts all six as survivors, because it has no list of proved mutants.

Addendum: the row gaps of lane two's input
------------------------------------------

The proof of mutant 93 assumed three things about lane two's input that no proof carried from the design: a new row or a low value comes only 128 cycles after the last high value and 256 cycles after the last pass was armed, and a stripe start finds no value in the lane's input or its input register. All three are now proved from the stripe control on, on the unchanged RTL, by six new tasks with a control each. Each task assumes at its input exactly the rules that the task before it proves at its output. Both sides use one monitor, ``stripe_stream.sv``, with the same parameters, so the chain can be checked by reading the parameter lists.

The monitor extends the row rules of ``row_stream.sv`` by a line period (a row opens and closes only so many ticks after the row before it) and by the stripe starts: no value before the first one, rows only so many ticks after one, and a stripe start only with no row open, after so many quiet ticks, and at a distance from the start before it. At the pixel stream it also holds every row to the committed width, which changes only with a stripe start, and it requires ``first_row`` on exactly the first row of each stripe.

The monitor counts ticks of the clock of the unit it watches. The lifting filters and both lanes run on clocks gated by the stripe control's ``busy`` or the reset, so the stripe control's task counts only the cycles in which that enable is high, and it checks that every pixel and every stripe start falls on one of them. The other tasks count their own clock. The earlier argument that the gate closes only after the stripe control has stopped is therefore part of the proof now.

==============================  ===============================================================  ======  =======================================
task                            proves at the unit's output                                      time    control that fails
==============================  ===============================================================  ======  =======================================
``stripe_control line_gaps``    pixel rows of the committed width, opening and closing 160       4 s     ``line_gaps_below_160``, a period of
                                ticks apart and 32 ticks after the row before, ``first_row``             ``W + 32`` below 160, step 100
                                with every stripe start, 320 quiet ticks before a stripe start
                                and 320 ticks between stripe starts
``lift_delay full_gaps``        the same 12 ticks later: first row 12 ticks after the stripe     < 1 s   ``full_gaps_free_period``, input rows
                                start, 308 quiet ticks before it                                         without the line period, step 109
``lift_rows level_one_gaps``    LL1 rows of ``W / 2`` values open and close 320 ticks apart,     4 s     ``level_one_gaps_short_rows``, rows of
                                open 192 ticks after the row before, the first 661 ticks after           any length 8 ticks apart, step 59
                                a stripe start, 299 quiet ticks
``lift_delay half_gaps``        the same 23 ticks later (684 and 276 ticks)                      1 s     ``half_gaps_early_rows``, LL1 rows one
                                                                                                         tick after a stripe start, step 26
``lift_rows level_two_gaps``    lane two's rows with the same timing 9 ticks later (693 and      1 s     ``level_two_gaps_short_rows``, rows 8
                                267 ticks), each row in LH and HH or in LL and HL only, with             ticks apart from a stripe start,
                                one row number, and every column inside the stripe width                 step 52
``lane_gaps lane_input``        the three assumptions of the ``inverted_*`` tasks word for       < 1 s   ``lane_input_early_rows``, rows 32
                                word, a high row that keeps its row number, and no value                 ticks after a stripe start, step 34
                                before the first stripe start
==============================  ===============================================================  ======  =======================================

Two facts carry the gaps. An odd row of the pixel stream lies between any two LL1 rows, so the LL1 gap is 32 ticks of blanking plus one line period (192), whatever the width, and two line periods separate the LL1 row starts (320). In the lane, a high row arms the pass only with its first value, because all its values carry one row number and the arm moves the engine's row on. The counts of ``lane_engine_proof.sv`` then reach at least 191 and 318 cycles at every low value or new row, and 267 quiet cycles at every stripe start after the first, against the 128, 256 and 256 that the proof of mutant 93 needs. The task asserts these margins too.

Every control fails in the monitor at the unit's output, except ``lane_input_early_rows``, which fails on the assumption of mutant 93 itself, with the quiet count and the count since the arm both at 15. The controls of the deeper links cut the row timing so that a row reaches the output in under 60 steps, because a bounded search from a reset needs more than 660 steps to reach the first LL1 row of a stripe. A control that only dropped the line period ran 15 minutes in ABC's BMC without a verdict and was stopped. The control of the stripe control and ``full_gaps_free_period`` use ABC's BMC, which reaches step 100 in about 35 s where yices took 11 minutes.

The same task proves the other assumptions about stripe starts that lane two's proofs made: a stripe start finds no high row open and no high value in the input or its register (every task of ``lane_engine.sby`` that assumes the input order), no value comes before the first stripe start (the tasks with the fetch bound), and every later stripe start follows 256 quiet cycles (``grid_valid_at_1``). The last one had rested on adding up the stripe control's 320 quiet cycles and the 53-cycle latency by reading.

``tests/mutants/run`` runs the twelve new tasks after the proof of mutant 93. On the tests of commit e473050 it printed ``50 passed, 0 failed`` in 435 s, and 537 s on an earlier run while the machine was busier. Four of the controls take 27 to 37 s each, most of it in bounded searches of 50 to 110 steps, and the other two about 2 s.

The level-two analysis filter raises ``out_first`` and ``out_last`` without ``out_valid`` on the rows it does not emit (slots 0 to 3). The lane reads these flags only with a value, so the monitor of lane two's input counts them the same way. No other finding came up, and no proof found a counterexample in the design.

The proof of mutant 93 also assumed that the width is a multiple of 16 and every column of lane two's input lies inside it (``4 * in_col < W``). Task ``level_two_gaps`` proves that as well, since the rows keep exactly ``W / 2`` values from the pixel stream on. What the proof still takes as given is that a lane-two fetch is granted in its third cycle at the latest, which rests on the grant logic of the grid unit as described above, and, as for mutants 106 and 110, the descriptor rules and the reset length.
