# Metal shapes of a routed block, for the hand-off check, the keep-out report
# and the floorplan's pin checks

# Routing-layer boxes of a via placed at x y, as {layer x0 y0 x1 y1}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Every wire, via and pin shape on the given layers, as a dict from layer to
# a list of {net kind x0 y0 x1 y1} in database units. Kind is signal for
# routed wires, supply for special wires and pin for block pins.
proc layout_shapes {block layers} {
  set shapes [dict create]
  foreach layer $layers {
    dict set shapes $layer {}
  }

  foreach net [$block getNets] {
    set name [$net getName]

    # Routed wires
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            set boxes [via_boxes $via $x $y]
          } else {
            set box [$shape getBox]
            set boxes [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          }
          foreach box $boxes {
            set layer [lindex $box 0]
            if {[dict exists $shapes $layer]} {
              dict lappend shapes $layer [list $name signal {*}[lrange $box 1 end]]
            }
          }
        }
      }
    }

    # Supply wires
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          set boxes [via_boxes $via $x $y]
        } else {
          set boxes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        foreach box $boxes {
          set layer [lindex $box 0]
          if {[dict exists $shapes $layer]} {
            dict lappend shapes $layer [list $name supply {*}[lrange $box 1 end]]
          }
        }
      }
    }
  }

  # Block pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $shapes $layer]} {
          dict lappend shapes $layer [list [$bterm getName] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# Signal pin boxes of a block, as {pin layer x0 y0 x1 y1} in database units
proc signal_pin_boxes {block} {
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
