# Kuopio-NR finishing

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage_dir $::env(STAGE_DIR)
load_corners $stage_dir/12_eco.odb

# fill every row
# Decap cells are left out, since their metal can break spacing to the routed wires.
# The filler placer fills beside each cell with the filler of its threshold voltage.
set fillers {}
foreach vt $vt_flavours { lappend fillers FILLER[cell_suffix $vt] FILLERxp5[cell_suffix $vt] }
filler_placement $fillers
connect_supplies
check_supplies
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's patches.
save_stage $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL[cell_suffix $primary_vt]] $stage_dir/final.v
puts "saved $stage_dir/final.def and $stage_dir/final.v"

# extract
extract_wires $stage_dir/final.spef

# time the routed block in the functional mode, wires first as in the ECO
read_wires $stage_dir/final.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
report_corners final
foreach corner {SS FF} {
  report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -scenes $corner -group_path_count 5 -format end
}
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
