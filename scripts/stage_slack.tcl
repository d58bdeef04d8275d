# Stage setup slack

source [file join [file dirname [info script]] .. flow platform.tcl]
set thread_count 4
set window_ps 190.0

proc stop {message} {
  puts "stage_slack: FAIL $message"
  puts "0 passed, 1 failed"
  exit 1
}

# units in the window, by kind
set units {
  u_l1a_h lift_h
  u_l1a_v lift_v
  u_lane1 lane
  u_l2a_h lift_h
  u_l2a_v lift_v
  u_lane2 lane
  u_l2s_v lift_v
  u_l2s_h lift_h
  u_l1s_v lift_v
  u_l1s_h lift_h
}

# stage numbers of each kind
set stage_range {lane {0 9} lift_h {1 12} lift_v {1 10}}

# Stages named by their pipeline step, with their sidebands. The lanes' column engine passes each
# grid value on through operand, product, term and sum registers, one cycle each.
set named_stages {
  lane {
    engine_grid {^engine_grid(_valid|_column|_tap|_weight)?$}
    engine_product {^engine_product_(valid|column|tap|high|low)$}
    engine_term {^engine_term(_valid|_column|_tap)?$}
    engine_sum {^engine_sum$}
  }
  lift_h {}
  lift_v {}
}

# Storage and control patterns match the register name inside its unit, bit indices removed.
# The names are listed whole, so that a register named after a wire it only feeds matches nothing.
set storage_patterns {
  lane {
    {lane grid window, column values and row weights}
    {^(window|window_loaded|window_key|column_value|column_generation|engine_weight)$}
    {stripe descriptor, register file}
    {^(stripe_phase|stripe_column|last_grid_column|last_grid_row|window_columns|local_(default_sigma|band_hl|band_lh|band_hh|grid_valid))$}
  }
  lift_h {}
  lift_v {
    {vertical filters' column words between SRAM accesses}
    {^(line_word|even_state|level_two\.odd_state)$}
  }
}
set control_patterns {
  lane {^(start_pending|start_count|fetch_(state|req|addr|column|grid_column|grid_row|base|word_last|offset|second_word)|response_(valid|final|column|mask|offset)|engine_(active|column|tap|generation|row_position)|previous_(row_position|valid)|pass_(done|column))$}
  lift_h {^(phase|fresh|next_odd)$}
  lift_v {^(slot_count|stripe_seen|row_(odd|emit|real|first|index)|column_count|read_pending|write_address|level_two\.write_pending|(analysis|synthesis)\.u_datapath\.(row_odd|row_virtual|value_zero|alpha_enable|beta_enable|delta_enable|alpha_twice|p1_takes_s1|pair_zero|pair_one|pair_two|pair_before_last|pair_last))$}
}
set top_registers {region_data_q region_user_q region_valid_q}

# inputs
set odb [file join $flow_root build flow 8_placed.odb]
if {[info exists ::env(ODB)]} { set odb $::env(ODB) }
set spef ""
if {[info exists ::env(SPEF)]} { set spef $::env(SPEF) }
foreach input [concat [list $odb] $spef] {
  if {![file isfile $input]} { stop "no file $input" }
}

# load the slow corner in the functional mode
# With a SPEF, the wires go in before the constraints and the tree counts as built, so that the
# port budgets take their reference register from the extracted tree, as in the sign-off.
puts "stage_slack: loading $odb at SS, mode func"
if {[catch { load_stage $odb SS } message]} { stop "cannot load $odb: $message" }
set block [ord::get_db_block]

# The estimate needs every cell placed, or it times zero-length wires.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} { stop "$unplaced instances are not placed in $odb" }

# collect the flops
# A plain flop lacks the scan mux in front of D, so a database from before the scan swap
# reports a setup slack that the built block never has.
set flops {}
set plain {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} continue
  if {![string match SDF* $master]} { lappend plain [get_full_name $cell] }
  lappend flops $cell
}
if {[llength $plain] > 0} {
  stop "[llength $plain] flops are not scan flops, first [join [lrange $plain 0 2] {, }]"
}
puts "stage_slack: [llength $flops] flops"

# set the parasitics
if {$spef eq ""} {
  puts "stage_slack: estimating placement parasitics"
  if {[catch { read_constraints func } message]} { stop "cannot read the constraints: $message" }
  set_wire_parasitics
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
  estimate_parasitics -placement
} else {
  # A SPEF belongs with the routed database, and its slack counts the clock tree's own delays.
  foreach iterm [[[$block findBTerm clk_pix] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master]} { stop "clk_pix drives $master directly, no clock tree in $odb" }
  }
  puts "stage_slack: reading $spef"
  if {[catch { read_spef $spef } message]} { stop "cannot read $spef: $message" }
  set ::clock_tree_built 1
  if {[catch { read_constraints func } message]} { stop "cannot read the constraints: $message" }
  set_propagated_clock [all_clocks]
}

# sort the flops into units and classes
set unit_kind [dict create {*}$units]
set records {}
set outside {}
foreach cell $flops {
  set name [get_full_name $cell]
  regsub {\$_.*$} $name {} register
  regsub -all {\[[0-9]+\]} $register {} register

  if {![regexp {^(u_\w+)\.(.+)$} $register -> unit path]} {
    set port [regsub {\$_.*$} $name {}]
    if {$register ni $top_registers && [$block findBTerm $port] eq "NULL"} { lappend outside $register }
    continue
  }
  if {![dict exists $unit_kind $unit]} continue
  set kind [dict get $unit_kind $unit]

  set leaf [lindex [split $path .] end]
  if {[regexp {^stage([0-9]+)_} $leaf -> stage]} {
    set pin [$cell find_pin D]
    set slack [get_property $pin slack_max]
    lappend records [list $unit stage [scan $stage %d] $slack $name]
    continue
  }

  set named ""
  foreach {stage pattern} [dict get $named_stages $kind] {
    if {[regexp $pattern $path]} { set named $stage ; break }
  }
  if {$named ne ""} {
    set pin [$cell find_pin D]
    set slack [get_property $pin slack_max]
    lappend records [list $unit stage $named $slack $name]
    continue
  }

  set class ""
  foreach {label pattern} [dict get $storage_patterns $kind] {
    if {[regexp $pattern $path]} { set class [list storage $label] ; break }
  }
  if {$class eq "" && [regexp [dict get $control_patterns $kind] $path]} { set class [list control {}] }
  if {$class eq ""} { set class [list unclassified {}] }
  lappend records [list $unit {*}$class $path $name]
}

# worst slack of each stage
set passed 0
set failed 0
set stage_rows {}
foreach record $records {
  lassign $record unit class stage slack name
  if {$class ne "stage"} continue
  set key [list $unit $stage]
  if {![dict exists $stage_rows $key]} {
    dict set stage_rows $key [dict create count 0 worst "" endpoint "" open 0]
  }
  dict with stage_rows $key {
    incr count
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      incr open
    } elseif {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint $name
    }
  }
}

puts ""
puts [format "%-8s %14s %9s %11s  %-28s %s" unit stage registers "slack (ps)" result "worst endpoint"]
foreach {unit kind} $units {
  lassign [dict get $stage_range $kind] first last
  set stages {}
  for {set stage $first} {$stage <= $last} {incr stage} { lappend stages $stage }
  lappend stages {*}[dict keys [dict get $named_stages $kind]]
  foreach stage $stages {
    set key [list $unit $stage]
    if {![dict exists $stage_rows $key]} {
      puts [format "%-8s %14s %9d %11s  %-28s" $unit $stage 0 - "FAIL no registers"]
      incr failed
      continue
    }
    dict with stage_rows $key {
      if {$worst eq ""} {
        set result "FAIL unconstrained"
        set shown -
      } else {
        set shown [format %.1f $worst]
        if {$worst < 0} {
          set result "FAIL below 0"
        } elseif {$worst > $window_ps} {
          set result "FAIL above [format %.0f $window_ps]"
        } else {
          set result PASS
        }
        if {$open > 0} { append result ", $open unconstrained" }
      }
      puts [format "%-8s %14s %9d %11s  %-28s %s" $unit $stage $count $shown $result $endpoint]
    }
    if {[string match PASS* $result]} { incr passed } else { incr failed }
  }
}

# Stage numbers outside the expected range mean a renamed or misread register.
dict for {key row} $stage_rows {
  lassign $key unit stage
  if {![string is integer -strict $stage]} continue
  lassign [dict get $stage_range [dict get $unit_kind $unit]] first last
  if {$stage < $first || $stage > $last} {
    puts [format "%-8s %14s %9d %11s  %-28s" $unit $stage [dict get $row count] - "FAIL stage out of range"]
    incr failed
  }
}

# list the other registers by class
proc summarize {names} {
  set counts [dict create]
  foreach name $names { dict incr counts $name }
  set words {}
  foreach name [lsort [dict keys $counts]] { lappend words "$name ([dict get $counts $name])" }
  return [join $words ", "]
}

foreach {heading class} {
  "storage, left out of the window" storage
  "control, not in the storage table" control
  "unclassified" unclassified
} {
  puts ""
  puts $heading
  set listed 0
  foreach {unit kind} $units {
    set groups [dict create]
    foreach record $records {
      lassign $record record_unit record_class label path
      if {$record_unit ne $unit || $record_class ne $class} continue
      dict lappend groups $label $path
    }
    if {[dict size $groups] > 0} { set listed 1 }
    dict for {label paths} $groups {
      set title [expr {$label eq "" ? $unit : "$unit, $label"}]
      set count [llength $paths]
      puts "  $title: $count [expr {$count == 1 ? "register" : "registers"}]"
      puts "    [summarize $paths]"
    }
    if {$class eq "unclassified"} {
      if {[dict size $groups] > 0} { incr failed } else { incr passed }
    }
  }
  if {!$listed} { puts "  none" }
}

# Registers named after no unit may be stage registers that lost their names in synthesis.
puts ""
puts "outside every unit"
if {[llength $outside] > 0} {
  puts "  [llength $outside] registers"
  puts "    [summarize $outside]"
  incr failed
} else {
  puts "  none"
  incr passed
}

puts ""
puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
