# Clock tree report

# Read the early and late arrival of a rising clock edge at a pin
proc edge_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    return [list $early $late]
  }
  return {}
}

# List the masters that are hard blocks
proc block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Collect the register clock pins of a clock, macros and clock gates aside
proc register_clock_pins {clock} {
  set skipped [concat [block_masters] $::clock_gate_cells]
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $skipped} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the registers that start or end a path at a data port
proc port_registers {clock} {
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {[llength [get_clocks -quiet $name]] || [string match *rst_n $name] || $name in {scan_en test_mode}} continue
    lappend data_inputs $port
  }
  set names {}
  foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells] {
    lappend names [get_full_name $inst]
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    lappend names [get_full_name $inst]
  }
  set names [lsort -unique $names]
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[lsearch -exact -sorted $names [get_full_name [$pin instance]]] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Write latency, skew, port register spread and the SRAM clock advance by clock and corner
# Latency is taken midway between the early and late arrival, as the port budgets count it.
proc write_clock_report {file} {
  set handle [open $file w]
  puts $handle "Clock trees by clock and corner, estimated or extracted wires as loaded (ns)"
  puts $handle ""
  puts $handle [format "%-12s %-5s %6s %8s %8s %8s %8s %9s %9s %8s %8s" \
      clock corner sinks "min lat" "mean lat" "max lat" skew "port regs" "port dev" limit "SRAM adv"]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set period [get_property $clock_object period]
    set limit [expr {max(0.02 * $period, 0.3)}]
    set pins [register_clock_pins $clock]
    set port_pins [port_registers $clock]
    set macro_pins {}
    set blocks [block_masters]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [$pin instance] ref_name] in $blocks} {
        lappend macro_pins $pin
      }
    }
    foreach corner {slow fast} {
      set latencies {}
      foreach pin $pins {
        set times [edge_arrival $pin $clock $corner]
        if {[llength $times] == 2} {
          dict set latencies [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
        }
      }
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set deviation 0.0
      foreach pin $port_pins {
        set name [get_full_name $pin]
        if {[dict exists $latencies $name]} {
          set deviation [expr {max($deviation, abs([dict get $latencies $name] - $mean))}]
        }
      }
      set advance "-"
      if {[llength $macro_pins]} {
        set earliest 1e9
        set latest -1e9
        foreach pin $macro_pins {
          set times [edge_arrival $pin $clock $corner]
          set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
          set earliest [expr {min($earliest, $middle)}]
          set latest [expr {max($latest, $middle)}]
        }
        set advance [format "%.3f-%.3f" [expr {$mean - $latest}] [expr {$mean - $earliest}]]
      }
      set line [format "%-12s %-5s %6d %8.3f %8.3f %8.3f %8.3f %9d %9.3f %8.3f %8s" \
          $clock $corner [llength $values] $low $mean $high [expr {$high - $low}] \
          [llength $port_pins] $deviation $limit $advance]
      puts $handle $line
      puts "clock_report: $line"
    }
  }
  puts $handle ""
  puts $handle "Port registers must lie within the limit of the mean latency, 2% of the period or 300 ps,"
  puts $handle "whichever is larger. SRAM advance is the mean register latency less the SRAM clock arrival."
  puts $handle ""
  close $handle
  report_clock_skew -digits 3 >> $file
  report_clock_latency -digits 3 >> $file
}
