# Scan inputs reach only scan data pins, through buffers and inverters
#
# The false paths from scan_in outside shift rest on this: with scan_en held
# low, a scan flop takes D, so a net that ends only on SI pins (or on a
# hardened block's scan_in pins, whose own run checks them the same way)
# reaches nothing that a functional or capture cycle takes. Run in openroad
# with LOADS_DB and, optionally, LOADS_PORTS (a glob of port names, default
# scan_in*) and LOADS_BLOCK_PINS (a glob of block pin names, default
# scan_in*). Exits with 1 on any other load or on a port that reaches no SI.

read_db $::env(LOADS_DB)
set block [ord::get_db_block]
set port_glob [expr {[info exists ::env(LOADS_PORTS)] ? $::env(LOADS_PORTS) : "scan_in*"}]
set block_pin_glob [expr {[info exists ::env(LOADS_BLOCK_PINS)] ? $::env(LOADS_BLOCK_PINS) : "scan_in*"}]

proc pass_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set failures {}
set ports 0
set scan_pins 0
set block_pins 0
foreach bterm [$block getBTerms] {
  if {![string match $port_glob [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  incr ports
  set ends 0
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[pass_through $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$inst getMaster] isBlock] && [string match $block_pin_glob $pin]} {
        incr ends
        incr block_pins
      } elseif {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        incr ends
        incr scan_pins
      } else {
        lappend failures "[$bterm getName] reaches [$inst getName]/$pin ([[$inst getMaster] getName])"
      }
    }
  }
  if {!$ends} {
    lappend failures "[$bterm getName] reaches no scan data pin"
  }
}
if {!$ports} {
  lappend failures "no port matches $port_glob"
}

foreach failure $failures {
  puts "scan_in_loads: FAIL  $failure"
}
puts "scan_in_loads: $ports ports, $scan_pins SI pins, $block_pins block scan pins"
if {[llength $failures]} {
  exit 1
}
puts "scan_in_loads: passed"
exit 0
