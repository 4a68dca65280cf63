# Clock nets with a register clock pin over a slew limit (ps), as a dict of
# net name and pin count; read by the top's ECO and its last session

proc clock_slew_nets {limit} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict incr nets [[$iterm getNet] getName]
  }
  return $nets
}
