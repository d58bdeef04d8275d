# Kuopio-NR clock slew ECO at TT
# The clock stages time the slow and fast corners only, and the sign-off holds every clock pin to
# 60 ps of slew at TT. In run r20 two gated leaf nets reached 66.7 and 65.4 ps there, most of it
# in their wires (the gates' own outputs were at 44.3 and 54.6 ps). This stage times the routed
# database at TT on its extracted wires, and each clock gate with a pin above the margin gets a
# second gate of the same cell for the half of its flops farther along the net's longer side.
# Both gates move to the middle of their flops, only they are legalized, and the nets whose pins
# changed are routed again. It runs ahead of the timing ECO, which then repairs setup and hold
# with the split gates in place.

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# The sign-off's limit is 60 ps; the margin leaves room for its own extraction.
set clock_slew_margin_ps 56

# time the clock pins at TT
load_stage $stage_dir/11_route.odb TT
set block [ord::get_db_block]
# The extract stage read the routed database in a session of its own. Extracting here would drop
# the router's patches from the database that this stage routes and saves.
read_spef $stage_dir/11_route.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

proc worst_sink_slew {gate} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    # The property is already in the user's time unit (ps).
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set gates {}
set worst_all 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slew [worst_sink_slew $inst]
  set worst_all [expr {max($worst_all, $slew)}]
  if {$slew > $clock_slew_margin_ps} {
    lappend gates $inst
    puts [format "clock_slew: %s at %.1f ps, over the %d ps margin" [$inst getName] $slew $clock_slew_margin_ps]
  }
}
puts [format "clock_slew: worst clock pin %.1f ps at TT, %d gates over the margin" $worst_all [llength $gates]]
if {![llength $gates]} {
  save_stage $stage_dir/11_clock.odb
  file copy -force $stage_dir/11_route.spef $stage_dir/11_clock.spef
  exit
}

# split each gate's flops along the longer side of their spread
read_tree_constraints
set before [net_pins]
global_route -start_incremental
set moved {}
foreach gate $gates {
  set name [$gate getName]
  set master [$gate getMaster]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} { error "clock_slew: $name drives [llength $sinks] clock pins, too few to split" }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far [lrange $sinks $half end]
  if {[$block findInst ${name}_split] ne "NULL" || [$block findNet [$net getName]_split] ne "NULL"} {
    error "clock_slew: ${name}_split or its net already exists"
  }
  set copy [odb::dbInst_create $block $master ${name}_split]
  # The scan enable net is marked dont-touch, and odb refuses to connect a pin to such a net.
  foreach pin {CLK ENA SE} {
    set pin_net [[$gate findITerm $pin] getNet]
    set held [$pin_net isDoNotTouch]
    $pin_net setDoNotTouch 0
    [$copy findITerm $pin] connect $pin_net
    $pin_net setDoNotTouch $held
  }
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach pair [list [list $gate $near] [list $copy $far]] {
    lassign $pair inst group
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]) - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
  puts "clock_slew: $name keeps [llength $near] flops, ${name}_split takes [llength $far]"
}

# legalize the gates alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {100 50}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# route again the nets whose pins changed or moved, and save
route_changed_nets clock_slew $before $stage_dir/11_clock.odb

# time the clock pins again on freshly extracted wires
extract_wires $stage_dir/11_clock.spef
read_spef $stage_dir/11_clock.spef
set worst_after 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set worst_after [expr {max($worst_after, [worst_sink_slew $inst])}]
}
puts [format "clock_slew: worst clock pin %.1f ps at TT after the split" $worst_after]
if {$worst_after > $clock_slew_margin_ps} { error "clock_slew: a clock pin is still above the margin" }
