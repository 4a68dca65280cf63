# Internal clock latency of the tile from its Liberty view

# Internal latency of a tile clock pin from a corner's Liberty view (ps),
# as {early late} of the rising edge
proc tile_latency {pin_name {corner ""}} {
  if {$corner eq ""} {
    set corner [lindex $::env(CORNERS) 0]
  }
  set file [open $::env(TILE_VIEWS)/road_tile_$corner.lib]
  set text [read $file]
  close $file
  regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    utl::error FLW 81 "The tile view has no pin $pin_name."
  }
  set group [string range $text $start [expr {[string first "\n    pin(" $text [expr {$start + 1}]] - 1}]]
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $group -> value]} {
      utl::error FLW 82 "The tile view gives no ${side}_clock_tree_path for $pin_name."
    }
    lappend found [expr {$value * $scale}]
  }
  return $found
}
