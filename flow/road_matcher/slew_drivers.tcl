# Slew that repair_design leaves on the routed top
#
# With the routed wires' SPEF loaded and no estimate, repair_design times
# each net that it considers without its wire (EST-0027) and mends nothing:
# run 11's ECO left place14533/Y, a BUFx2 that drives 48 fF of wire to
# three tiles' trk_phi[6], at 321.87 ps against the 320 ps limit, and its
# last ECO read it so as well. Each driver of a pin still over its limit
# takes the smallest cell of its family and Vt (the same function, not on
# the don't-use list) whose slew at that pin comes within the limit less
# margin percent; a driver that no such cell mends is left and named.
# Returns the number of drivers resized.

# {pin limit}: every pin over its max_slew limit, from the checker's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      dict set found $name $limit
    }
  }
  return $found
}

# The net's driving instance pin for a pin, or "" for a port
proc slew_driver {pin} {
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return $driver
  }
  return ""
}

proc repair_slew_drivers {margin dont_use} {
  set resized 0
  dict for {name limit} [slew_violators] {
    set pin [get_pins $name]
    set driver [slew_driver $pin]
    if {$driver eq ""} {
      eco::note "slew at $name: no cell drives it, left alone"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      eco::note "slew at $name: driver $cell is no standard cell, left alone"
      continue
    }
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    if {![regexp {^([A-Za-z0-9]+?)x} $cell -> family]} {
      eco::note "slew at $name: driver $cell has no drive strength in its name, left alone"
      continue
    }
    set own_lib_cell [lindex [get_lib_cells */$cell] 0]
    set candidates {}
    set seen {}
    foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
      set other [get_name $lib_cell]
      if {[dict exists $seen $other]} continue
      dict set seen $other 1
      if {![sta::equiv_cells $own_lib_cell $lib_cell]} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $other]} { set barred 1 }
      }
      if {$barred} continue
      set master [[ord::get_db] findMaster $other]
      if {$master eq "NULL"} continue
      set area [expr {[$master getWidth] * [$master getHeight]}]
      lappend candidates [list $area $other]
    }
    set own_area [expr {[[[ord::get_db] findMaster $cell] getWidth] * [[[ord::get_db] findMaster $cell] getHeight]}]
    set mended ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate area other
      if {$area <= $own_area || $other eq $cell} continue
      replace_cell $inst $other
      set slew [get_property $pin slew_max]
      if {$slew <= $target} {
        set mended $other
        break
      }
    }
    if {$mended eq ""} {
      replace_cell $inst $cell
      eco::note "slew at $name: no stronger $cell twin brings it under $target ps, left alone"
      continue
    }
    eco::note [format "slew at %s: %s %s to %s, %.2f ps against %.2f ps" $name \
      [get_full_name $inst] $cell $mended [get_property $pin slew_max] $limit]
    incr resized
  }
  return $resized
}
