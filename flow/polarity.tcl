# Capture engine trigger-polarity change on spare cells

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

# Read the routed base from its DEF
# The wires of every unchanged net are made special further down, which crashes on a database that
# was read from the base's .odb.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# A net that the change keeps comes with its wires above Metal3 as special wiring of its own.
read_def $::env(POLARITY_BASE_DEF)
set block [ord::get_db_block]

# Read the change
set change_file $::env(POLARITY_CHANGE)
set lines [split [exec python3 -c {
import json, sys
change = json.load(open(sys.argv[1]))
for name in change["new_nets"]:
    print("net", name, sep="\t")
for instance, pin, net in change["connect"]:
    print("connect", instance, pin, net, sep="\t")
for entry in change["rerouted_nets"]:
    keep = isinstance(entry, dict) and entry.get("keep", False)
    print("reroute", entry["name"] if isinstance(entry, dict) else entry, int(keep), sep="\t")
} $change_file] "\n"]

# Make the new nets and move the pins
# A pin leaves its present net, a spare's tie net or an endpoint's old net, and both nets are routed
# again. No cell is added, removed or moved.
set changed [dict create]
set expected [dict create]
set kept [dict create]
set moved 0
foreach line $lines {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "polarity: the new net [lindex $fields 1] exists in the base"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "polarity: no pin $inst_name/$pin in the base"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "polarity: no net $net_name for $inst_name/$pin"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set changed $net_name 1
      incr moved
    }
    reroute {
      dict set expected [lindex $fields 1] 1
      if {[lindex $fields 2]} {
        dict set kept [lindex $fields 1] 1
      }
    }
    default {
      error "polarity: unreadable change line '$line'"
    }
  }
}
set missing {}
foreach name [dict keys $changed] {
  if {![dict exists $expected $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "polarity: the change does not list the nets $missing among those to route"
}
puts "polarity: $moved pins moved, [dict size $changed] nets to route"

# Take the wires off the changed nets and write the open layout
# A net that only gains pins and runs above Metal3 in the base keeps its wires: the router loads its
# lower wires as they are and extends them to the new pins, and leaves its upper wires, which it
# reads as special wiring.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && ![dict exists $kept $name]} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "polarity: [dict size $kept] nets keep their base wires: [dict keys $kept]"
foreach name [dict keys $kept] {
  set net [$block findNet $name]
  if {[llength [$net getSWires]] == 0} {
    error "polarity: the kept net $name has no held wires above Metal3"
  }
  $net clearSpecial
}
write_def $build/polarity_open.def

# Hold every other net as special wiring
# The router then sees the wires of the base as fixed shapes of their own nets and routes only the
# changed nets, so no wire of the base moves on any layer.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "polarity: $held nets held as special wiring"

# Route the changed nets on Metal1 to Metal3
set_routing_layers -signal $polarity_min_layer-$polarity_max_layer
set start [clock seconds]
global_route -verbose
detailed_route -output_drc $build/polarity_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $polarity_max_layer -droute_end_iter $route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "polarity: [dict size $changed] nets routed in [expr {[clock seconds] - $start}] s, $violations violations"

# Leave out the area markers at the kept nets' held vias
# The router sees the Metal3 end of a held Via3 apart from the ordinary wire that meets it, so it reads
# that end as too small. The splice gives the via back to the net's ordinary wires, as in the base.
set held_vias {}
foreach name [dict keys $kept] {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        lappend held_vias [list $name $x $y]
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set artifacts 0
set handle [open $build/polarity_drc.rpt]
set report [read $handle]
close $handle
foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $report] {
  if {$type ne "Min Area" || $layer ne "Metal3" || [llength $sources] != 1} continue
  set name [string range [lindex $sources 0] 4 end]
  set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
  foreach via $held_vias {
    lassign $via via_net via_x via_y
    if {$via_net eq [string map {\\ {}} $name] && abs($via_x - $x) <= 300 && abs($via_y - $y) <= 300} {
      incr artifacts
      break
    }
  }
}
set violations [expr {$violations - $artifacts}]
puts "polarity: $artifacts area markers at held vias of kept nets left out, $violations violations remain"

# Drop the held wiring again and write the routes of the changed nets
# Some held shapes cannot be written as special wiring, and only the changed nets are taken from
# this layout.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    odb::dbNet_destroySWires $net
    $net clearSpecial
  }
}
foreach name [dict keys $kept] {
  odb::dbNet_destroySWires [$block findNet $name]
}
write_def $build/polarity_routed.def

# List the routed nets for the splice
set handle [open $build/polarity_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
set handle [open $build/polarity_kept.txt w]
puts -nonewline $handle [join [lsort [dict keys $kept]] "\n"]
close $handle
if {$violations > 0} {
  error "polarity: $violations detailed routing violations, see $build/polarity_drc.rpt"
}
