# Kuopio-NR clock leaves
# The trunk, the channel taps and a leaf driver for every group of registers are built here,
# ahead of the scan stitching, so that the stitcher can link the flops of one leaf in a row.

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set stage_dir $::env(STAGE_DIR)
load_corners $stage_dir/8_placed.odb
clock_globals
set core [$block getCoreArea]

# find the SRAM clock gates
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName] is clocked through [$gate getName], not a clock gate"
    }
    if {$gate ni $sram_gates} { lappend sram_gates $gate }
  }
}


# channels and the south strip
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}] }
}
set tap_xs {}
foreach gap [sram_gaps] {
  lassign $gap x0 x1
  if {$x1 - $x0 >= $channel_min_um * $dbu} { lappend tap_xs [expr {($x0 + $x1) / 2}] }
}
if {[llength $tap_xs] < 2} { error "found [llength $tap_xs] channels in the SRAM row" }

proc channel_of {x} {
  set best 0
  for {set index 1} {$index < [llength $::tap_xs]} {incr index} {
    if {abs($x - [lindex $::tap_xs $index]) < abs($x - [lindex $::tap_xs $best])} { set best $index }
  }
  return $best
}


# Place a gate outside the halo beside the SRAM clock pins that it drives
# Global placement leaves a gate near its enable logic, up to 130 um from the SRAM, which then
# clocks 115 ps after the registers of its channel.
proc place_beside_pins {gate} {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set halo [expr {round($::macro_halo_um * $::dbu)}]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      lappend xs [expr {[$macro xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
      lappend xs [expr {[$macro xMax] + $halo}]
    }
    lappend ys [expr {min(([$pin yMin] + [$pin yMax]) / 2, [[$::block getCoreArea] yMax] - $::row_height)}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set core [$::block getCoreArea]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($::site_width)) * $::site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($::row_height)) * $::row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Split pins into groups of at most size pins and span um across, halving along the longer side
proc split_loads {loads size span} {
  set points [lmap load $loads { list {*}[[$load getInst] getLocation] $load }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $span * $::dbu} { return [list $loads] }
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] { lindex $point 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size $span] [split_loads [lrange $sorted $half end] $size $span]]
}

# Drive unconnected pins from a net through a tree of buffers with at most fanout loads each
proc buffer_tree {net pins fanout master} {
  while {[llength $pins] > $fanout} {
    set inputs {}
    foreach group [split_loads $pins $fanout 1e9] {
      set name [$net getName]_tree_[incr ::tree_buffers]
      set group_net [odb::dbNet_create $::block ${name}_net]
      set buffer [odb::dbInst_create $::block $master $name]
      place_among $buffer $group
      [$buffer findITerm Y] connect $group_net
      foreach pin $group { $pin connect $group_net }
      lappend inputs [$buffer findITerm A]
    }
    set pins $inputs
  }
  foreach pin $pins { $pin connect $net }
}

# build the trunk along the south strip
# The root and the two trunk buffers are marked as the tree builder's own, so that it passes
# through them and builds below each channel tap instead of buffering the trunk again.
set trunk_buffer BUFx12f[cell_suffix $primary_vt]
set clock_port [$block findBTerm clk_pix]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
foreach iterm $sinks { $iterm disconnect }
set trunk_y [expr {([$core yMin] + $strip_top) / 2}]
set trunk_net [clock_net clk_pix_trunk]
place_clock_buffer clk_pix_root $trunk_buffer $port_x [expr {[$core yMin] + $row_height}] $port_net $trunk_net TIMING
set tap_nets {}
foreach side {west east} {
  set members {}
  foreach tap_x $tap_xs {
    if {($side eq "west") == ($tap_x < $port_x)} { lappend members $tap_x }
  }
  if {![llength $members]} continue
  set side_net [clock_net clk_pix_$side]
  set side_x [expr {([tcl::mathop::+ {*}$members]) / [llength $members]}]
  place_clock_buffer clk_pix_trunk_$side $trunk_buffer $side_x $trunk_y $trunk_net $side_net TIMING
  foreach tap_x $members {
    set channel [expr {[lsearch $tap_xs $tap_x] + 1}]
    set net [clock_net clk_pix_channel_$channel]
    place_clock_buffer clk_pix_tap_$channel $trunk_buffer $tap_x [expr {$strip_top - 2 * $row_height}] $side_net $net NETLIST
    dict set tap_nets [expr {$channel - 1}] $net
  }
}

# give every group of registers its own leaf driver
# A tree below a clock gate clocks the gate early, and its enable path loses that time. Each
# gate is therefore copied for every group of up to 32 of its registers within 40 um, and each
# copy sits among its group and drives it directly. A copy takes scan_en from its group's flops.
# The copies are ICGx5: with ICGx4 the farthest of 32 registers saw 64.5 ps of clock slew at TT.
# Ungated registers get a buffer for each group in the same way, and each SRAM gate is sized up
# to ICGx8DC for the SRAM's clock pin, which loads as much as 50 flops.
set gate_master [[ord::get_db] findMaster ICGx5[cell_suffix $primary_vt]]
set leaf_master [[ord::get_db] findMaster BUFx4f[cell_suffix $primary_vt]]
set gated [dict create]
set ungated [dict create]
set enables [dict create]
set leaves {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set gate_output [$inst findITerm GCLK]
  if {$gate_output eq "NULL"} {
    dict lappend ungated [channel_of [centre_x $inst]] $iterm
    continue
  }
  if {$inst in $sram_gates} continue
  set gated_net [$gate_output getNet]
  set groups [dict create]
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} { dict lappend groups [channel_of [centre_x [$load getInst]]] $load }
  }
  if {![dict size $groups]} { error "clock gate [$inst getName] drives no register" }
  set enable [[$inst findITerm ENA] getNet]
  set copy 0
  dict for {channel loads} $groups {
    foreach group [split_loads $loads 32 40] {
      if {$copy == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $gate_master [$inst getName]_$copy]
        set group_net [clock_net [$gated_net getName]_$copy]
        [$gate findITerm GCLK] connect $group_net
        foreach load $group {
          $load disconnect
          $load connect $group_net
        }
      }
      $gate swapMaster $gate_master
      [$gate findITerm CLK] connect [dict get $tap_nets $channel]
      set scan_enable [$gate findITerm SE]
      if {[$scan_enable getNet] ne "NULL"} { $scan_enable disconnect }
      $scan_enable connect [[[[lindex $group 0] getInst] findITerm SE] getNet]
      set enable_pin [$gate findITerm ENA]
      if {[$enable_pin getNet] ne "NULL"} { $enable_pin disconnect }
      dict lappend enables $enable $enable_pin
      place_among $gate $group
      dict lappend gated $channel {*}$group
      lappend leaves $gate
      incr copy
    }
  }
}
dict for {channel loads} $ungated {
  foreach group [split_loads $loads 32 40] {
    set name clk_pix_leaf_[llength $leaves]
    set leaf [odb::dbInst_create $block $leaf_master $name]
    [$leaf findITerm Y] connect [clock_net ${name}_net]
    foreach load $group { $load connect [[$leaf findITerm Y] getNet] }
    [$leaf findITerm A] connect [dict get $tap_nets $channel]
    place_among $leaf $group
    lappend leaves $leaf
  }
}
foreach gate $sram_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC[cell_suffix $primary_vt]]
  place_beside_pins $gate
  [$gate findITerm CLK] connect [dict get $tap_nets [channel_of [centre_x $gate]]]
  lappend leaves $gate
}
foreach channel [lsort -integer [dict keys $tap_nets]] {
  set registers [dict create gated 0 ungated 0]
  foreach kind {gated ungated} {
    if {[dict exists [set $kind] $channel]} { dict set registers $kind [llength [dict get [set $kind] $channel]] }
  }
  puts "cts: channel [expr {$channel + 1}] tap drives [dict get $registers gated] gated and\
    [dict get $registers ungated] ungated registers"
}
puts "cts: [llength $leaves] leaf drivers, [llength $sram_gates] of them SRAM gates"

# buffer the enables of the copies
set tree_buffers 0
dict for {enable pins} $enables {
  buffer_tree $enable $pins 12 [[ord::get_db] findMaster BUFx4f[cell_suffix $primary_vt]]
}
puts "cts: $tree_buffers buffers in the clock gate enable trees"

# The new cells are legalized with the tree.
save_stage $stage_dir/9_leaves.odb
