# Drivers without extracted parasitics, from OpenSTA's annotation report
#
# parasitic_misses returns {missing unconnected}: the driver pins that
# drive a net but carry no parasitics, fully or in part, and the driver
# pins that drive no net at all or a net without loads. The tree builder's
# dummy loads (clkload*) have their outputs left open, and the tiles'
# outputs that the top does not read (rank_last, and the event number of
# all tiles but one) drive a net of their own pin only: such a pin has no
# wire to extract, so it is counted apart and listed. A report that does not parse is an error, never
# an empty list.
proc parasitic_misses {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set sections [regexp -all -inline -indices {Found (\d+) (unannotated|partially unannotated) drivers\.} $text]
  if {[llength $sections] != 6} {
    error "parasitic_misses: the annotation report does not parse:\n$text"
  }
  set missing {}
  set unconnected {}
  set starts {}
  foreach {whole count kind} $sections {
    lappend starts [lindex $whole 0] [lindex $whole 1] [string range $text {*}$count]
  }
  lassign $starts first_start first_end first_count second_start second_end second_count
  set listed [concat \
    [split [string trim [string range $text [expr {$first_end + 1}] [expr {$second_start - 1}]]] "\n"] \
    [split [string trim [string range $text [expr {$second_end + 1}] end]] "\n"]]
  set names [lsearch -all -inline -not -exact [lmap line $listed {string trim $line}] ""]
  if {[llength $names] != $first_count + $second_count} {
    error "parasitic_misses: [llength $names] pins listed, [expr {$first_count + $second_count}] counted"
  }
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && ([$pin net] eq "NULL" || ![net_has_load [$pin net]])} {
      lappend unconnected $name
    } else {
      lappend missing $name
    }
  }
  return [list $missing $unconnected]
}

# Whether a net has a pin other than its drivers
proc net_has_load {net} {
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      $pins finish
      return 1
    }
  }
  $pins finish
  return 0
}
