r22: rounding in the column engine's sum stage
===============================================

The column engine's sum stage of both lanes ended run r20 above the stage-slack window, at 201.6 ps in lane one and 215.4 ps in lane two. It held only the 20-bit add of a term to the running sum, while the term stage before it formed, rounded and negated the weighted grid value. Commit 27efc8c moved the rounding and the negation of the outer taps into the sum stage. The term stage kept the product's bits from 2^9 up with a sticky bit for the bits below, and the sum stage rounded, negated and added. The result is bit-exact: the old and new terms agree for every product below 2^27 of both tap kinds (an exhaustive comparison), the lane's unit bench passed 3 of 3 seeds bit-exact, and the same bench fails all 3 seeds when the sticky bit is dropped from the outer taps' rounding. The sign-off's bench, coverage and mutants passed on it with the same seven survivors, and the mutant proofs passed 50 of 50 once the lane engine harness read the new registers (39531c7).

One ``make signoff`` of 27efc8c ran on 8 threads beside run r21 and was stopped in detailed routing, after the out-of-memory killer had ended r21's detailed routing (each held 28 to 39 GB of the machine's 48 GB). The change had failed before that, at global routing.

At placement, before the clock tree, the sum stage came inside the window, but the column-value write went down with it. That write takes the same total as ``engine_sum``, saturates it and fans the 16-bit result out to the 12 column registers, about 200 ps more than the sum register's own path. The figures are worst setup slack at SS with wires estimated from placement:

=========================================  ================  ================
endpoint                                   RTL of r21        27efc8c
=========================================  ================  ================
``u_lane1.engine_sum``                     228.0 ps          135.9 ps
``u_lane2.engine_sum``                     218.7 ps          122.0 ps
``u_lane1.engine_term``                    56.6 ps           77.6 ps
``u_lane2.engine_term``                    35.9 ps           142.9 ps
``u_lane1.column_value``                   47.4 ps           8.8 ps
``u_lane2.column_value``                   14.6 ps           5.3 ps
=========================================  ================  ================

At global routing the repair stopped on the column values, and the hold buffers that followed took it further down:

::

  final |      16 |     708 |      845 |     18 |   126 |    +0.3% |  -17.815 |   -20595.8 |     -368.0 |    114 | u_lane2.column_value\[9\]\[14\]$_DFFE_PP_/D
  timing grt_repair SS: setup WNS -35.8 ps, TNS -547.9 ps, hold WNS 11.6 ps, TNS 0.0 ps

Run r21, with the RTL before the change, ended the same step at -0.4 ps. A second form, with the outer taps negated as a ones' complement and the rounding folded into the carry, so that the sum stage held one carry chain less, was only placed: the column-value write was at 17.5 ps in lane one and 2.5 ps in lane two, and the sum stage at 114.8 and 86.3 ps, so it gained nothing.

The sum stage therefore cannot be filled while the column-value write shares its cycle, because any logic added in front of the adder is also in front of the saturation and the 12-way fan-out. Filling it would need the column write moved one cycle later, which changes when a column value becomes ready relative to the rows that read it, a change of the engine's schedule and of its proofs that no run has tried. Commit 63ef2b3 reverts the change, and the sum stage stays in ``signoff/pending`` with r20's figures. No sign-off ran on this layout.
