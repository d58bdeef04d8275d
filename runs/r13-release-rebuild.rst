r13: clean rebuild of the release commit
========================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ce53e9c with an empty build folder, on 8 threads, and took 222 minutes from synthesis to the end of the sign-off and the project's scripts. No commit was taken in while it ran. The design inputs of ce53e9c are those of 2a93f4b, the commit of run r12, and the commits between them change documents and run records only.

=================  ========  ==================================================================
stage              time (s)  result
=================  ========  ==================================================================
synthesis          130       109,096 cells
floorplan, taps    22        the fixed outline, 53.9% starting utilization
power grid         114
place to stitch    335       17,586 scan flops in 16 chains
clock tree         371       4,384 hold buffers
global routing     1,146     no overflow; SS setup -7.4 ps, FF hold -1.6 ps after repair
detailed routing   3,843     25,103, 1,735, 694, 16, 0 violations; peak 39.9 GB
extraction         60
ECO                3,496     5 slew buffers, 59 hold buffers, 180 nets rerouted to 0 violations
finish, GDS, views  ~560      9 files in the manifest, each of commit ce53e9c
sign-off, scripts  3,240     the sign-off beside the scripts
=================  ========  ==================================================================

The run reproduced run r12 exactly. The final netlist and DEF are identical byte for byte to those of r12, whose tree and global routing came from run r11, and every figure of the sign-off's report is the same except the time of the RTL simulation. ``runs/signoff.csv`` was written again with no change.

Sign-off
--------

::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF PASS kuopio_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             r12                 r13
=================================  ==================  ==================
setup WNS at SS                    +8.6 ps             +8.6 ps
hold WNS (worst mode and corner)   +0.4 ps             +0.4 ps (FF)
static IR drop at SS               2.19% (13.8 mV)     2.19% (13.8 mV)
DRC markers beyond stock classes   0 (44,140 stock)    0 (44,140 stock)
power at SS on the workload        79.3 mW             79.3 mW
placed cells                       117,392             117,392
die area                           55,575 um2          55,575 um2
=================================  ==================  ==================

The project's scripts: the feed points (40 VDD and 38 VSS), the floorplan check (20 of 20, SLVT 8.3%), the threshold latency (10 cycles), ``xcheck`` on the final netlist (9,098 cycles, 9 SRAMs with 11 ports, 0 pins unknown), ``scan_shift`` (16 chains) and ``make check-handoff`` (3 of 3) passed. ``stage_slack`` failed as in r11 and r12, with 117 stages passed and 2 failed: lane two's stage 0 at 265.4 ps and its stage 6 at 217.1 ps. The make target therefore ended with ``1 of 8 steps failed``. The timing checks of the views noted an early clock-to-output up to 34.1 ps (SS) and 17.6 ps (FF) below the models' (``region_ready``).

Release run
-----------

``signoff run signoff/kuopio_nr.toml --release`` then ran on r13's database with its own output folder, on 8 threads, in 64 minutes. It applies the release bars, under which an open item fails, and adds the ``record`` check, which compares ``runs/signoff.csv`` with the run's figures.

::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS kuopio_nr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own ``stage_slack`` row stays in ``signoff/pending``, which the release bars do not judge, so the design is not signed off against that target.

Figures of the integration notes were taken again on this run: ``scripts/clock_report.tcl`` at SS and FF gave the insertion delays and skews of run r11 to within 0.1 ps, and ``scripts/pin_table.py`` gave the same pin table from the abstract.
