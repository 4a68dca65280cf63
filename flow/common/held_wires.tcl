# Held wires for an ECO's detailed route
#
# The detailed router, run on a routed database, routes the whole die
# again: on run 6's top, an ECO that had changed 1,347 nets came out with
# 18,388 of 36,777 nets wired differently, 1,188 of them clock nets, and
# the fast corner's hold went from +5.0 ps after the repair to -16.2 ps
# after the route. The router leaves special nets alone and routes around
# their shapes, so each net that the ECO did not change is held: its wire
# is decoded into special boxes of the same shapes (segments with their
# extensions, vias and patches), the net is made special, and its regular
# wire is detached. After the route the special boxes go and the wire is
# attached again, as it was, with its global-route guides.

namespace eval held {
  variable nets {}
}

# Layer width of a segment under a rule (NULL for the default)
proc held::segment_width {layer rule} {
  if {$rule ne "NULL" && $rule ne ""} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > 0} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Special boxes of one regular wire, as {layer x1 y1 x2 y2} and
# {via|techvia object x y}. Fails on an opcode it does not know.
proc held::wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set points {}
  set layer ""
  set rule NULL
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch $op {
      0 {
        # PATH
        set layer [$decoder getLayer]
        set rule NULL
        set previous ""
      }
      1 - 2 - 3 {
        # JUNCTION, SHORT, VWIRE: a new path from an earlier point
        set layer [$decoder getLayer]
        set rule NULL
        set junction [$decoder getJunctionValue]
        if {![dict exists $points $junction]} {
          error "held: junction $junction of [[$wire getNet] getName] names no earlier point"
        }
        lassign [dict get $points $junction] x y ext
        set previous [list $x $y $ext]
        if {$op == 3} {
          # A virtual wire joins without metal.
          set previous ""
        }
      }
      4 - 5 {
        # POINT, POINT_EXT
        set width [segment_width $layer $rule]
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        dict set points [$decoder getJunctionId] [list $x $y $ext]
        if {$previous ne ""} {
          lassign $previous px py pext
          set half [expr {$width / 2}]
          if {$px == $x} {
            set low [expr {min($py, $y)}]
            set high [expr {max($py, $y)}]
            set low_ext [expr {$py <= $y ? $pext : $ext}]
            set high_ext [expr {$py <= $y ? $ext : $pext}]
            lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$low - $low_ext}] \
              [expr {$x + $half}] [expr {$high + $high_ext}]]
          } elseif {$py == $y} {
            set low [expr {min($px, $x)}]
            set high [expr {max($px, $x)}]
            set low_ext [expr {$px <= $x ? $pext : $ext}]
            set high_ext [expr {$px <= $x ? $ext : $pext}]
            lappend shapes [list [$layer getName] [expr {$low - $low_ext}] [expr {$y - $half}] \
              [expr {$high + $high_ext}] [expr {$y + $half}]]
          } else {
            error "held: diagonal segment in [[$wire getNet] getName]"
          }
        }
        set previous [list $x $y $ext]
      }
      6 - 7 {
        # VIA, TECH_VIA at the current point; the path goes on in the
        # via's other layer
        if {$previous eq ""} {
          error "held: via without a point in [[$wire getNet] getName]"
        }
        lassign $previous x y
        if {$op == 6} {
          set via [$decoder getVia]
          lappend shapes [list via $via $x $y]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        } else {
          set via [$decoder getTechVia]
          lappend shapes [list techvia $via $x $y]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        }
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        set width [segment_width $layer $rule]
        dict set points [$decoder getJunctionId] [list $x $y [expr {$width / 2}]]
        set previous [list $x $y [expr {$width / 2}]]
      }
      8 {
        # RECT, relative to the current point
        # The decoder's getRect has no Tcl binding: the patch's four
        # offsets are the data of its opcode and of the three after it.
        lassign $previous x y
        set index [$decoder getJunctionId]
        lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] dx1 dy1 dx2 dy2
        lappend shapes [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      9 - 10 {
        # ITERM, BTERM: connectivity only
      }
      11 {
        set rule [$decoder getRule]
      }
      default {
        error "held: opcode $op in [[$wire getNet] getName]"
      }
    }
  }
  return $shapes
}

# Hold every routed signal net whose name is not in free (a dict)
proc held::hold {free} {
  variable nets
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set nets {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      switch [lindex $shape 0] {
        via - techvia {
          lassign $shape kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
        }
        default {
          lassign $shape layer_name x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
        }
      }
      incr boxes
    }
    $wire detach
    # The router reads every net's global-route guides and stops on those
    # of a net it does not route (DRT-0218): a held net's guides are kept
    # aside and put back on release, since a net freed later (a retry, an
    # antenna diode) is routed within them.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    # The router's write-back of pin access points crashes on the pins of
    # special nets (SIGSEGV or a double free in dbITerm::setAccessPoint,
    # seen on the tile and the top), so a held net also leaves its pins
    # for the route and keeps only its shapes.
    # A dont_touch net or cell (the synchronizers' inner nets and their
    # inverter, sync_stages.tcl) refuses the disconnect (ODB-0372 and
    # ODB-0370, run 9's first route session): a net's mark is lifted while
    # held and put back on release, a cell's around each disconnect and
    # connect.
    set touch [$net isDoNotTouch]
    if {$touch} {
      $net setDoNotTouch 0
    }
    set terms {}
    set cells {}
    foreach iterm [$net getITerms] {
      lappend terms $iterm
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend cells $inst
      }
      $iterm disconnect
    }
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    $net setSpecial
    lappend nets $net [list $wire $guides $terms $touch]
  }
  return [list [expr {[llength $nets] / 2}] $boxes]
}

# Give every held net its wire back
proc held::release {} {
  variable nets
  foreach {net kept} $nets {
    lassign $kept wire guides terms touch
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $terms {
      set inst [$iterm getInst]
      set cell_touch [$inst isDoNotTouch]
      if {$cell_touch} {
        $inst setDoNotTouch 0
      }
      $iterm connect $net
      if {$cell_touch} {
        $inst setDoNotTouch 1
      }
    }
    if {[$net getWire] ne "NULL"} {
      error "held: [$net getName] was routed while held"
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
    if {$touch} {
      $net setDoNotTouch 1
    }
  }
  set count [expr {[llength $nets] / 2}]
  set nets {}
  return $count
}
