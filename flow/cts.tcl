# Kuopio-NR clock tree

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set stage_dir $::env(STAGE_DIR)
load_corners $stage_dir/9_stitched.odb
clock_globals

# Leave scan_en free in this session, so that the chain links get hold repair with the rest.
read_constraints func
unset_case_analysis [get_ports scan_en]
set_wire_parasitics
set_flow_dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max

# find the leaf drivers that the leaf stage hung on each channel tap
set tap_nets [dict create]
for {set channel 1} {[$block findNet clk_pix_channel_$channel] ne "NULL"} {incr channel} {
  dict set tap_nets [expr {$channel - 1}] [$block findNet clk_pix_channel_$channel]
}
if {[dict size $tap_nets] < 2} { error "found [dict size $tap_nets] channel taps" }
set gated [dict create]
set ungated [dict create]
set leaves {}
set sram_gates {}
set sram_channel [dict create]
dict for {channel net} $tap_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [$iterm getInst]
    lappend leaves $leaf
    set output [$leaf findITerm GCLK]
    if {$output eq "NULL"} { set output [$leaf findITerm Y] }
    set loads {}
    set drives_sram 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lappend loads $load
      if {[[[$load getInst] getMaster] isBlock]} { set drives_sram 1 }
    }
    if {$drives_sram} {
      lappend sram_gates $leaf
      dict set sram_channel $leaf $channel
    } elseif {[$leaf findITerm GCLK] ne "NULL"} {
      dict lappend gated $channel {*}$loads
    } else {
      dict lappend ungated $channel {*}$loads
    }
  }
}
puts "cts: [llength $leaves] leaf drivers on [dict size $tap_nets] channel taps, [llength $sram_gates] of them SRAM gates"

# build the tree to the leaf drivers and on clk_csr
# The leaf drivers' arcs are disabled meanwhile, so that the builder takes each as a sink and
# builds nothing below it. Without insertion delays the builder balances all of them as sinks
# of one tree, and strings no delay buffers in front of the gates.
set leaf_cells [get_cells [lmap leaf $leaves { $leaf getName }]]
set_disable_timing $leaf_cells
set clock_buffer BUFx12f[cell_suffix $primary_vt]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -no_insertion_delay
unset_disable_timing $leaf_cells

# time against the built tree
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Mean clock arrival of some registers, read on their leaf nets
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach name [lsort -unique [lmap iterm $iterms { [$iterm getNet] getName }]] {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# compare gated and ungated registers
foreach channel [lsort -integer [dict keys $tap_nets]] {
  if {![dict exists $ungated $channel]} continue
  puts [format "cts: channel %d gated registers at %.1f ps, ungated at %.1f ps" [expr {$channel + 1}] \
    [mean_arrival [dict get $gated $channel]] [mean_arrival [dict get $ungated $channel]]]
}

# delay the early taps
# The four channel trees differ in depth. A BUFx2 in front of a tap adds about 24 ps, and an
# early tap gets one for each 24 ps of its lag, rounded up from 17 ps.
set delay_buffer BUFx2[cell_suffix $primary_vt]
set delays 0
set means [dict create]
foreach channel [lsort -integer [dict keys $tap_nets]] {
  dict set means $channel [mean_arrival [dict get $gated $channel]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts "cts: channel mean arrivals [join [lmap {channel mean} $means { format %.1f $mean }] {, }] ps"
dict for {channel mean} $means {
  delay_input [[$block findInst clk_pix_tap_[expr {$channel + 1}]] findITerm A] [expr {round(($latest - $mean) / 24.0 - 0.2)}]
}
estimate_parasitics -placement
foreach channel [dict keys $means] {
  dict set means $channel [mean_arrival [dict get $gated $channel]]
}
puts "cts: $delays delay buffers, channel mean arrivals [join [lmap {channel mean} $means { format %.1f $mean }] {, }] ps"

# clock each SRAM ahead of the registers that launch into it
# An SRAM input holds for 50 ps at every corner, against about 20 ps of clock-to-output of a
# register at FF, so an SRAM clocked with its launching registers missed hold on its inputs by up
# to 41 ps at this point of run r13 (before repair), and took hold buffers on hundreds of inputs.
# Each SRAM gate therefore moves up its channel's tree, one buffer level at a time, while its
# inputs miss the hold target, as long as their setup slack keeps the repair's setup margin.
# The SRAM's read paths gain what its inputs lose. The channel tap is the highest point.
set sram_hold_target 10
set sram_setup_floor $repair_setup_margin
proc sram_input_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_nets -quiet -of_objects $pin] eq ""} continue
      lappend pins $pin
    }
  }
  return $pins
}
proc worst_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}
foreach gate $sram_gates {
  set pins [sram_input_pins $gate]
  set hold [worst_of $pins slack_min]
  set setup [worst_of $pins slack_max]
  set start [format "hold %.1f ps, setup %.1f ps" $hold $setup]
  set moves 0
  while {$hold < $sram_hold_target} {
    set clock_pin [$gate findITerm CLK]
    set below [$clock_pin getNet]
    set driver [[$below getFirstOutput] getInst]
    if {[string match clk_pix_tap_* [$driver getName]] || [$driver findITerm A] eq "NULL"} break
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set new_setup [worst_of $pins slack_max]
    if {$new_setup < $sram_setup_floor} {
      $clock_pin disconnect
      $clock_pin connect $below
      estimate_parasitics -placement
      break
    }
    set hold [worst_of $pins slack_min]
    set setup $new_setup
    incr moves
  }
  puts [format "cts: %s moved up %d tree levels, inputs from %s to hold %.1f ps, setup %.1f ps" \
    [$gate getName] $moves $start $hold $setup]
}

# SRAM clock arrivals
foreach gate $sram_gates {
  set channel [dict get $sram_channel $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    puts [format "cts: %s clocked at %.1f ps, channel %d registers at %.1f ps" \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [arrival $iterm] \
      [expr {$channel + 1}] [dict get $means $channel]]
  }
}

# buffer the chain links and the enable trees
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# tree figures
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_corners cts

# legalize the tree
detailed_placement
estimate_parasitics -placement

# repair timing at both corners
repair_timing -setup -setup_margin 10 -hold_margin 10 -verbose
repair_timing -hold -setup_margin 10 -hold_margin 10 -verbose

# legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners repair

connect_supplies
check_supplies
save_stage $stage_dir/10_cts.odb
