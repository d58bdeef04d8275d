# Two-corner sessions

# Read the database with the slow and the fast Liberty
# The fast Liberty has extra non-unate arcs on XOR, XNOR and HA cells (STA-1111), which the slow
# one lacks; the shared arcs match. The SRAM views serve both corners (STA-1140).
proc load_corners {odb} {
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty -corner $corner $lib }
  }
  read_db $odb
  set_thread_count $::thread_count
}

# Print setup and hold slack at each corner
proc report_corners {step} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $step $corner {*}$values]
  }
}

# Time against the built tree in the functional mode with scan_en free, so that the chain links
# get hold repair with the rest
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set_wire_parasitics
  set_flow_dont_use
  set_routing_layers -signal $::route_layer_min-$::route_layer_max -clock $::clock_layer_min-$::route_layer_max
}

# Extract the routed wires into a SPEF
# The kit has one set of extraction rules, so one SPEF serves both corners. Extraction drops the
# router's patches, so a database must be saved before it and not routed after it.
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  puts "saved $spef"
}

proc read_wires {spef} {
  foreach corner {SS FF} { read_spef -corner $corner $spef }
}

# Each net's pins and their places, to find the nets that an ECO touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Unroute the nets whose pins changed or moved since net_pins gave `before`; returns their count
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name items} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  return $count
}

# Route again the nets whose pins changed since net_pins gave `before`, in global and then in
# detailed routing, connect the supplies and save the database; stops on a routing violation.
# Reports go to STAGE_DIR/reports under the stage's name.
proc route_changed_nets {name before odb} {
  set reports [file join $::env(STAGE_DIR) reports]
  set rerouted [unroute_changed_nets $before]
  puts "$name: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt
  detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "$name: $violations violations after detailed routing"
  connect_supplies
  check_supplies
  save_stage $odb
  if {$violations > 0} { error "$violations routing violations, see $reports/${name}_drc.rpt" }
}
