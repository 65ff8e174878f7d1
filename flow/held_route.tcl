# HELD ROUTING
# Routes the named nets up to top_layer while every other signal net keeps
# its wires. Those wires are copied into special wiring for the routers,
# which treat special wiring as fixed, and the copies are deleted after, so
# each held net leaves with the wire it came with. The copies are ROUTED,
# because FIXED wiring stalls the detailed router.
proc hold_nets {names} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set held {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    $net setSpecial
    lappend held $net
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# A fingerprint of each held net's wire, to show that it is unchanged.
proc wire_prints {nets} {
  set prints [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set prints [$net getName] none
    } else {
      dict set prints [$net getName] [list [$wire getLength] [$wire count] [[$wire getBBox] xMin] [[$wire getBBox] yMin]]
    }
  }
  return $prints
}

proc route_held {names top_layer drc_report} {
  global min_layer route_iterations
  set block [ord::get_db_block]
  set held [hold_nets $names]
  set before [wire_prints $held]
  puts "Nets held: [llength $held], nets to route: [llength $names]"

  set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer
  set failed [catch {
    global_route -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
      -bottom_routing_layer $min_layer -top_routing_layer $top_layer -verbose 1
  } message]
  release_nets $held
  if {$failed} {
    error $message
  }
  set after [wire_prints $held]
  set changed 0
  dict for {name print} $before {
    if {[dict get $after $name] ne $print} {
      puts "Held net changed: $name"
      incr changed
    }
  }
  if {$changed > 0} {
    error "$changed held nets came out of the route with other wires"
  }
  set open {}
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "nets left without wires: $open"
  }
}
