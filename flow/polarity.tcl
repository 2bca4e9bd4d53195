# Capture engine trigger-polarity change on spare cells

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

# Read the routed base from its DEF
# The wires of every unchanged net are made special further down, which crashes on a database that
# was read from the base's .odb.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/final.def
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
    print("reroute", entry["name"] if isinstance(entry, dict) else entry, sep="\t")
} $change_file] "\n"]

# Make the new nets and move the pins
# A pin leaves its present net, a spare's tie net or an endpoint's old net, and both nets are routed
# again. No cell is added, removed or moved.
set changed [dict create]
set expected [dict create]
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
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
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

# Drop the held wiring again and write the routes of the changed nets
# Some held shapes cannot be written as special wiring, and only the changed nets are taken from
# this layout.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    odb::dbNet_destroySWires $net
    $net clearSpecial
  }
}
write_def $build/polarity_routed.def

# List the routed nets for the splice
set handle [open $build/polarity_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
if {$violations > 0} {
  error "polarity: $violations detailed routing violations, see $build/polarity_drc.rpt"
}
