# Gaultheria-SRC ECO routing: held nets

# The detailed router changes kept wires even without guides: it rerouted
# every clock net with the tree's non-default rule, and the neighbours of
# its repairs, and on writing its result it destroys every net's wires
# and writes them again from its own copy. So every net that keeps its
# wires is held while the router runs: its wires are detached from it, it
# becomes a special net, and special wires with the exact shapes of its
# wires, ends truncated, stand in for them. The router reads a special
# net's special wires as fixed shapes, routes it never and writes nothing
# back to it, except that it writes each special net's stand-ins back as
# ordinary wires, which are dropped. After routing, each held net gets its
# own wires back, loses the special wires, and is an ordinary net again;
# eco_release stops with an error if any held net's wires then
# differ from before. A rectangle whose sides are both odd in
# database units is widened by one unit in its stand-in, which only makes
# the stand-in a little larger than the wire.

# the wire's encoding, opcode and data, entry by entry
proc eco_wire_form {wire} {
  set form {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend form [$wire getOpcode $i] [$wire getData $i]
  }
  return $form
}

# Give a net special wires with its wires' shapes, and make it special.
# Returns the number of shapes.
proc eco_hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set point [$pshape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        if {$dx % 2 && $dy % 2} {
          incr y2
          incr dy
        }
        set direction [expr {($dy % 2 == 0 && ($dx % 2 || $dy <= $dx)) ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 COREWIRE $direction
      }
      incr count
    }
  }
  $net setSpecial
  return $count
}

# Hold every ordinary net with wires that is not a key of the dict
# changed. Returns the held nets as a list of net, wire and form.
proc eco_hold {block changed} {
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set form [eco_wire_form $wire]
    incr shapes [eco_hold_net $net]
    $wire detach
    lappend held $net $wire $form
  }
  puts "eco_hold: [expr {[llength $held] / 3}] nets held with $shapes shapes"
  return $held
}

# Give each held net its own wires back, and check them.
proc eco_release {held} {
  set changed {}
  set dropped 0
  foreach {net wire form} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr dropped
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if {[$net getWire] eq "NULL" || [eco_wire_form [$net getWire]] ne $form} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    error "eco_release: [llength $changed] held nets changed: [lrange $changed 0 19]"
  }
  puts "eco_release: [expr {[llength $held] / 3}] held nets have their own wires again;\
    the router's copies of $dropped were dropped"
}
