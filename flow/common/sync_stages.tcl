# Synchronizer stages stay adjacent
#
# A synchronizer's second stage reads its first through at most the
# inverter that the scan flop's QN output needs. Repair must not put hold
# buffers between them, which would eat the time that a metastable first
# stage has to settle: every net from a first stage (an instance named
# *sync*.meta*) to the second, and the inverter between them, are set
# dont_touch before the repairs. Returns the number of nets so marked.
proc sync_stages_dont_touch {} {
  set block [ord::get_db_block]
  set nets 0
  foreach inst [$block getInsts] {
    if {![string match {*sync*.meta*} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      $net setDoNotTouch 1
      incr nets
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {![string match INV* [[$cell getMaster] getName]]} continue
        set output [$cell getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        $cell setDoNotTouch 1
        [$output getNet] setDoNotTouch 1
        incr nets
      }
    }
  }
  return $nets
}
