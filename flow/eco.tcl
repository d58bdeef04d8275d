# Kuopio-NR timing ECO

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage_dir $::env(STAGE_DIR)
load_corners $stage_dir/11_clock.odb
set block [ord::get_db_block]
file mkdir $stage_dir/reports

# read the routed wires' parasitics
# They are extracted in a session of their own: routed after extraction in one session, the
# repair found 1.7 million violations and ran out of memory.
read_wires $stage_dir/11_clock.spef

# time the routed block with scan_en free, as the tree and routing stages repaired it
# The wires are read first, so that the port budgets take their reference register from the
# extracted tree, as the sign-off does. Read the other way round in run r14, the ECO's own hold
# slack was +2.0 ps at FF while the sign-off failed scan_in[2] into chain 2 at -6.2 ps.
read_tree_constraints
report_corners eco_before

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance misses"
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco: no setup, hold, slew or capacitance miss, nothing to change"
  save_stage $stage_dir/12_eco.odb
  exit
}

# repair against the extracted wires
set before [net_pins]
global_route -start_incremental
# Repair slew on the extracted wires too. In run r11 four nets that cross both detail SRAMs
# unbuffered reached 354 ps at SS against 320, which the estimate at global routing had missed.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -hold_margin 5 -verbose
repair_timing -hold -setup_margin 5 -hold_margin 5 -verbose
detailed_placement -max_displacement {100 50}
check_placement -verbose

# route again the nets whose pins changed or moved, and save
route_changed_nets eco $before $stage_dir/12_eco.odb

# time the result on freshly extracted wires, after the database is saved
extract_wires $stage_dir/reports/eco_after.spef
read_wires $stage_dir/reports/eco_after.spef
report_corners eco_after
