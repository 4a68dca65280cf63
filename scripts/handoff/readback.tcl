# Read-back of one hand-off view in OpenROAD (abstracts) or OpenSTA (netlist, SPEF, SDC)
#
# scripts/handoff/readback.py runs one session a view, with READBACK_STEP set
# to lef, liberty or timing, and reads the "readback:" lines printed here.
# A session that stops before "readback: end" has failed.

proc report {args} {
  puts "readback: [join $args]"
}

proc names_of_ports {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] name]
      }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $ports finish
  return $names
}

# Worst slack and endpoint count of report_checks, from its end format
proc checked_paths {delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -format end -group_path_count 1
  set text [sta::redirect_string_end]
  set count 0
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  report paths $delay $count [expr {$worst eq "" ? "none" : $worst}]
}

set step $::env(READBACK_STEP)
set cell_name $::env(READBACK_CELL)

if {$step eq "lef"} {
  read_lef $::env(READBACK_TECH_LEF)
  read_lef $::env(READBACK_LEF)

  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    report missing $cell_name
    exit 1
  }
  set supplies {}
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend signals [$mterm getName]
    }
  }
  report lef [$master getType] [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [llength $signals] [llength $supplies]
  foreach name [lsort $signals] {
    report pin $name
  }
  foreach name [lsort $supplies] {
    report supply $name
  }

} elseif {$step eq "liberty"} {
  read_liberty $::env(READBACK_LIBERTY)

  set library [sta::find_liberty $::env(READBACK_LIBRARY)]
  if {$library eq "NULL"} {
    report missing $::env(READBACK_LIBRARY)
    exit 1
  }
  set cell [$library find_liberty_cell $cell_name]
  if {$cell eq "NULL"} {
    report missing $cell_name
    exit 1
  }
  set names [names_of_ports $cell]
  report liberty [get_property [get_lib_cells $::env(READBACK_LIBRARY)/$cell_name] area] [llength $names]
  foreach name [lsort $names] {
    report pin $name
  }

} elseif {$step eq "timing"} {
  foreach liberty $::env(READBACK_LIBERTIES) {
    read_liberty $liberty
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design $cell_name
  report linked [llength [get_cells *]]

  # Parasitics, with their unannotated drivers sorted into those that
  # drive a load and those that drive nothing (the tree's dummy loads,
  # unused ports and tile outputs)
  set spef [expr {[info exists ::env(READBACK_SPEF)] ? $::env(READBACK_SPEF) : ""}]
  if {$spef ne ""} {
    if {![read_spef $spef]} {
      report spef_failed
      exit 1
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set loaded {}
    set idle 0
    foreach line [lrange [split $listing "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        report unknown_driver $name
        exit 1
      }
      set net [$pin net]
      if {$net eq "NULL" && [$pin is_top_level_port] && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
      }
      set loads 0
      if {$net ne "NULL"} {
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
          if {[[$pins next] is_load]} {
            incr loads
          }
        }
        $pins finish
      }
      if {$loads} {
        lappend loaded $name
      } else {
        incr idle
      }
    }
    if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]} {
      report unparsed_annotation
      exit 1
    }
    report spef $unannotated $idle [llength $loaded] {*}[lrange $loaded 0 4]

    # Routed views carry their tree, so the SDC's mean arrivals are measured.
    set ::clock_tree_built 1
  }

  # The SDC sources its neighbours by paths from the level's folder.
  cd $::env(READBACK_SDC_DIR)
  read_sdc $::env(READBACK_SDC)
  if {$spef ne ""} {
    set_propagated_clock [all_clocks]
  }
  report clocks {*}[lsort [lmap clock [all_clocks] {get_name $clock}]]

  checked_paths max
  checked_paths min

} else {
  report unknown_step $step
  exit 1
}

report end
