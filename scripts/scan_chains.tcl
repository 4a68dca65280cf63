# Scan chain description, traced from SI to QN in the netlist of a placed or final database

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "scan_chains: FAIL  $message"
}

# Database, ports and targets. Whole chains may differ by the
# specification's 2%, and this level's own parts of them by one flop.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set in_port [setting SCAN_IN_PORT scan_in]
set out_port [setting SCAN_OUT_PORT scan_out]
set scan_clocks [setting SCAN_CLOCKS {clk ring_clk}]
set sync_first_stages [setting SCAN_SYNC_FIRST_STAGES {*sync?meta*}]
set segment_spread [setting SCAN_SEGMENT_SPREAD 1]
set length_pct [setting SCAN_LENGTH_PCT 2]

# Chains of hardened blocks from their own descriptions
set block_chains [dict create]
foreach entry [setting SCAN_BLOCK_CHAINS ""] {
  lassign [split $entry =] master path
  set handle [open $path]
  set chain ""
  foreach line [split [read $handle] "\n"] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      chain { set chain [lindex $words 1] }
      length { dict set block_chains $master $chain length [lindex $words 1] }
      inversions { dict set block_chains $master $chain inversions [lindex $words 1] }
    }
  }
  close $handle
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root port and branch (nearest clock gate, else the root) of a clock pin
set clock_cache [dict create]
proc clock_of {iterm} {
  global clock_cache
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {none none}
  }
  if {[dict exists $clock_cache $net]} {
    return [dict get $clock_cache $net]
  }
  set start $net
  set gate ""
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      set root "undriven:[$net getName]"
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # The tree step copies a gate at its register groups (u_icg_copyN),
      # each copy on the same enables, so the copies are one branch.
      if {$gate eq ""} {
        regsub {_copy[0-9]+$} [$inst getName] {} gate
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set input [$pin getNet]
        }
      }
      set net $input
    } else {
      set root "cell:[$inst getName]"
      break
    }
  }
  if {$gate eq ""} {
    set gate $root
  }
  set result [list $root "$root/$gate"]
  dict set clock_cache $start $result
  return $result
}

# Scan loads of a net, through buffers and inverters, each with the number
# of inverters on the way. The search stops at 1,024 nets: on run 11's top a
# synchronizer's output reached its scan load through 11 hold buffers while
# its functional buffer tree filled the earlier limit of 64.
proc scan_loads {net} {
  global in_port out_port
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$out_port\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match "$in_port\\\[*" $pin]} {
          lappend found [list block $iterm $inversions]
        }
      } elseif {[regexp {^SDF[HL]x} $master_name]} {
        if {$pin eq "SI"} {
          lappend found [list flop $iterm $inversions]
        }
      } elseif {[regexp {^D[HL]Lx} $master_name]} {
        lappend found [list lockup $iterm $inversions]
      } elseif {[regexp {^(BUF|HB)} $master_name] && [dict size $seen] < 1024} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $inversions]
        }
      } elseif {[regexp {^(INV|CKINV)} $master_name] && [dict size $seen] < 1024} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + 1}]]
        }
      }
    }
  }
  return $found
}

proc first_stage {name} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops whose D a synchronizer's first stage reaches through inverters and
# buffers. Hold repair can string several buffers there: the routed top's
# ring request synchronizer had seven between its stages.
proc second_stage {name} {
  global block
  set found {}
  set nets [list [[[$block findInst $name] findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$load getName]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [[output_iterm $load] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Scan flops on the shift clocks, each of which must be in one chain
set unvisited [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set root [lindex [clock_of [$inst findITerm CLK]] 0]
    if {$root in $scan_clocks} {
      dict set unvisited [$inst getName] 1
    }
  }
}
set scan_flops [dict size $unvisited]

# Trace
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "$in_port\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain: no port $in_port\[$chain\] with a net"
    lappend chains [list $chain - - 0 0 0 0 {}]
    continue
  }
  set net [$bterm getNet]
  set cells {}
  set own 0
  set total 0
  set inversions 0
  set lockups 0
  set scan_out ""
  set where "$in_port\[$chain\]"
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      fail "chain $chain is broken after $where: [$net getName] reaches no SI, latch, block or port"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {
        expr {[lindex $load 0] eq "port" ? [[lindex $load 1] getName] : "[[[lindex $load 1] getInst] getName]/[[[lindex $load 1] getMTerm] getName]"}
      }]
      fail "chain $chain forks after $where into [join $names {, }]"
      break
    }
    lassign [lindex $loads 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set scan_out [$target getName]
      break
    }
    set inst [$target getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$kind eq "flop"} {
      if {![dict exists $unvisited $name]} {
        fail "chain $chain reaches $name again, or a flop off the shift clocks"
        break
      }
      dict unset unvisited $name
      incr own
      incr total
      incr inversions
      set clock_pin [$inst findITerm CLK]
      lassign [clock_of $clock_pin] root branch
      lappend cells [list $total flop $name $master [[$clock_pin getNet] getName] $root $branch]
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      set clock_pin [$inst findITerm CLK]
      lassign [clock_of $clock_pin] root branch
      incr lockups
      lappend cells [list - lockup $name $master [[$clock_pin getNet] getName] $root $branch]
      set net [[$inst findITerm Q] getNet]
    } else {
      regexp {\[(\d+)\]} [[$target getMTerm] getName] -> block_chain
      if {![dict exists $block_chains $master $block_chain length]} {
        fail "chain $chain enters $name chain $block_chain, and no description of $master gives its length"
        break
      }
      set length [dict get $block_chains $master $block_chain length]
      incr inversions [dict get $block_chains $master $block_chain inversions]
      set first [expr {$total + 1}]
      incr total $length
      lappend cells [list "$first-$total" block $name $master "chain $block_chain" - "$name/$block_chain"]
      set net [[$inst findITerm "$out_port\[$block_chain\]"] getNet]
    }
    set where $name
    if {$net eq "NULL"} {
      fail "chain $chain is broken after $name: its output has no net"
      break
    }
  }
  if {$scan_out ne "" && $scan_out ne "$out_port\[$chain\]"} {
    fail "chain $chain runs from $in_port\[$chain\] to $scan_out"
  }
  if {$scan_out eq ""} {
    set scan_out -
  }

  # Lockups at every change of branch and ahead of a block, each on the
  # launching flop's branch. Ahead of a block, the ungated clock of the
  # launching flop's root serves too: the tree step takes those lockups off
  # their gates, which scan_en holds open while shifting, and shift-mode
  # timing checks the latch against its launching flop. A synchronizer's
  # first stage feeds the next flop of its branch directly and takes SI
  # from its own clock.
  set previous ""
  set between {}
  foreach cell $cells {
    lassign $cell position kind name master clock_net root branch
    if {$kind eq "lockup"} {
      lappend between $cell
      continue
    }
    if {$previous ne ""} {
      foreach lockup $between {
        set lockup_branch [lindex $lockup 6]
        set launching [lindex $previous 6]
        set ungated "[lindex $previous 5]/[lindex $previous 5]"
        if {$lockup_branch ne $launching && !($kind eq "block" && $lockup_branch eq $ungated)} {
          fail "chain $chain: lockup [lindex $lockup 2] is on $lockup_branch, not on the launching branch $launching"
        }
      }
    }
    if {$previous ne "" && [lindex $previous 1] eq "flop"} {
      set change [expr {$kind eq "block" || [lindex $previous 6] ne $branch}]
      if {$change && ![llength $between]} {
        fail "chain $chain: no lockup between [lindex $previous 2] ([lindex $previous 6]) and $name ($branch)"
      }
      if {[first_stage [lindex $previous 2]] && ($kind ne "flop" || [llength $between] || $name ni [second_stage [lindex $previous 2]])} {
        fail "chain $chain: synchronizer stage [lindex $previous 2] passes scan data to $name, not straight to its own second stage"
      }
    }
    if {$kind eq "flop" && [first_stage $name] && $previous ne "" && [lindex $previous 5] ne $root} {
      fail "chain $chain: synchronizer stage $name takes SI from the other clock ([lindex $previous 2])"
    }
    set previous $cell
    set between {}
  }
  if {$previous ne "" && [lindex $previous 1] eq "flop" && [first_stage [lindex $previous 2]]} {
    fail "chain $chain ends on synchronizer stage [lindex $previous 2]"
  }
  lappend chains [list $chain "$in_port\[$chain\]" $scan_out $own $total $lockups $inversions $cells]
}

if {[dict size $unvisited]} {
  fail "[dict size $unvisited] of $scan_flops scan flops are in no chain, such as [lrange [dict keys $unvisited] 0 2]"
}

# Lengths
set owns [lmap entry $chains {lindex $entry 3}]
set totals [lmap entry $chains {lindex $entry 4}]
if {[llength $chains] == $chain_count && [llength $owns]} {
  set low [tcl::mathfunc::min {*}$owns]
  set high [tcl::mathfunc::max {*}$owns]
  if {$high - $low > $segment_spread} {
    fail "this level's parts of the chains hold $low to $high flops, more than $segment_spread apart"
  }
  set low [tcl::mathfunc::min {*}$totals]
  set high [tcl::mathfunc::max {*}$totals]
  if {$low == 0 || 100.0 * ($high - $low) / $low > $length_pct} {
    fail "chains hold $low to $high flops, more than $length_pct% apart"
  }
}

set lockup_total [tcl::mathop::+ 0 {*}[lmap entry $chains {lindex $entry 5}]]
puts [format "scan_chains: %d chains, %s to %s flops (%d of this level's own), %d lockup latches" \
  $chain_count [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals] $scan_flops $lockup_total]

set report [setting SCAN_REPORT ""]
if {[llength $failures]} {
  if {$report ne ""} {
    file delete $report
  }
  puts "scan_chains: [llength $failures] failures"
  exit 1
}

# Description
if {$report ne ""} {
  set handle [open $report w]
  puts $handle "# Scan chains of [$block getName], traced from the netlist of [file tail $::env(SCAN_DB)]"
  puts $handle "# Positions count flops from scan_in. A lockup latch takes no shift cycle."
  puts $handle "# Every scan flop drives QN, so a chain inverts once for each flop."
  foreach entry $chains {
    lassign $entry chain scan_in scan_out own total lockups inversions cells
    puts $handle ""
    puts $handle "chain $chain"
    puts $handle "scan_in $scan_in"
    puts $handle "scan_out $scan_out"
    puts $handle "length $total"
    puts $handle "lockups $lockups"
    puts $handle "inversions $inversions"
    foreach cell $cells {
      lassign $cell position kind name master clock_net root branch
      puts $handle [format "  %-9s %-6s %s %s %s" $position $kind $name $master $clock_net]
    }
    puts $handle "end"
  }
  close $handle
  puts "scan_chains: wrote $report"
}
