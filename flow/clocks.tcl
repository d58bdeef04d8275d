# Kuopio-NR clock tree procedures

# Set the globals that the procedures below read, once the database is loaded
proc clock_globals {} {
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Place a cell at the mean location of the instances of some pins
proc place_among {inst pins} {
  set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}

# Place a clock buffer on the site grid between two nets
proc place_clock_buffer {name master x y input output source} {
  set core [$::block getCoreArea]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($::site_width)) * $::site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($::row_height)) * $::row_height}]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType $source
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  return $inst
}

# Callers give buffered nets a _net suffix, since Verilog gives instances and nets one name space
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Put count delay buffers in front of an input pin
proc delay_input {pin count} {
  for {} {$count > 0} {incr count -1} {
    set name clk_delay_[incr ::delays]
    set input [$pin getNet]
    set delayed [clock_net ${name}_net]
    $pin disconnect
    $pin connect $delayed
    lassign [[$pin getInst] getLocation] x y
    place_clock_buffer $name $::delay_buffer $x [expr {$y - $::row_height}] $input $delayed NETLIST
  }
}
