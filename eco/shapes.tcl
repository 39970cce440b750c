# Shapes of wires and pins

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

# Shapes of a wire, each a via with its place or a layer with a rectangle
proc wire_shapes {wire} {
  set shapes {}
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    set box [$::shape getBox]
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set via_box [$via getBBox]
      lappend shapes [list via $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}]]
    } else {
      lappend shapes [list rect [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Layers and rectangles of a via at its place
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc term_shapes {term} {
  set shapes {}
  if {[$term getTypeName] eq "dbITerm"} {
    foreach {layer rect} [join [$term getGeometries]] {
      lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  } else {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc term_name {term} {
  if {[$term getTypeName] eq "dbITerm"} {
    return [$term getName]
  }
  return "PIN [$term getName]"
}

proc touches {layer x_min y_min x_max y_max shapes} {
  foreach shape $shapes {
    lassign $shape shape_layer x1 y1 x2 y2
    if {$shape_layer eq $layer && $x_min <= $x2 && $x1 <= $x_max && $y_min <= $y2 && $y1 <= $y_max} {
      return 1
    }
  }
  return 0
}

# Opens of a net: its pins, wires and vias must form one connected shape
proc net_pieces {net} {
  set pieces {}
  foreach term [concat [$net getBTerms] [$net getITerms]] {
    lappend pieces [term_shapes $term]
  }
  if {[$net getWire] ne "NULL"} {
    foreach item [wire_shapes [$net getWire]] {
      if {[lindex $item 0] eq "rect"} {
        lappend pieces [list [lrange $item 1 end]]
      } else {
        lappend pieces [via_boxes {*}[lrange $item 1 end]]
      }
    }
  }
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {![$box isVia]} {
        lappend pieces [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set via_box [$via getBBox]
      lappend pieces [via_boxes $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}]]
    }
  }
  return $pieces
}
proc open_count {net} {
  set pieces [net_pieces $net]
  set count [llength $pieces]
  for {set index 0} {$index < $count} {incr index} {
    set group($index) $index
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      foreach box [lindex $pieces $first] {
        if {[touches {*}$box [lindex $pieces $second]]} {
          set from $group($second)
          set to $group($first)
          foreach index [array names group] {
            if {$group($index) == $from} {
              set group($index) $to
            }
          }
          break
        }
      }
    }
  }
  return [expr {[llength [lsort -unique [lmap index [array names group] {set group($index)}]]] - 1}]
}
