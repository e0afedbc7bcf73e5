# Insertion delay and skew of every clock in every mode, one corner of a sign-off run

set report $::env(REPORT)
set paths_report $::env(PATHS_REPORT)
source [file join [file dirname [info script]] signoff_session.tcl]

set modes {func shift capture mbist}
foreach mode $modes {
  if {![file readable $constraints_dir/$mode.sdc]} { error "clock_trees: no constraints for mode $mode in $constraints_dir" }
}
set clocks {clk cmd_clk spi_clk rsp_clk}
set memory_pin_names {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# Late arrivals at a pin, one entry per clock edge at the source: clock, edge, rise, fall
# The body runs in the redirect's own frame, so the pin goes in by value.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  set number {(-?[0-9]+\.[0-9]+|---)}
  foreach line [split [string trim $text] \n] {
    if {[regexp "^\\((\\S+) (\\^|v)\\) r $number:$number f $number:$number\$" $line -> clock edge - rise - fall]} {
      lappend found [list $clock $edge [string map {--- ""} $rise] [string map {--- ""} $fall]]
    } elseif {![regexp "^\\s*r $number:$number f $number:$number\$" $line]} {
      error "clock_trees: unparsed arrival at [get_full_name $pin]: $line"
    }
  }
  return $found
}

# Late rising arrival at a pin from the rising edge of a clock, or "" where that clock does not reach it
proc rising_arrival {pin clock} {
  foreach entry [arrivals $pin] {
    lassign $entry name edge rise
    if {$name eq $clock && $edge eq "^"} {
      if {$rise eq ""} { error "clock_trees: $clock reaches [get_full_name $pin] inverted" }
      return $rise
    }
  }
  return ""
}

# Drivers that the parasitics leave unannotated
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} { error "clock_trees: unparsed annotation report: $text" }
  return $count
}

proc ns {value} { if {$value eq ""} { return - } else { return [format %.3f $value] } }

set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_pins {}
foreach memory $memories {
  foreach name $memory_pin_names {
    set pin [get_pins -quiet [get_full_name $memory]/$name]
    if {[llength $pin]} { lappend memory_pins $pin }
  }
}
if {[llength $memory_pins] == 0} { error "clock_trees: no memory clock pin in the layout" }

set forwarded_port [get_ports rsp_clk]
set forwarded_pad [get_cells -of_objects [get_pins -of_objects [get_nets rsp_clk]]]
set forwarded_pad_pin [get_pins -quiet -of_objects $forwarded_pad -filter "name == c2p"]
if {[llength $forwarded_pad_pin] != 1} { error "clock_trees: no pad input found for rsp_clk" }
set forwarded_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $forwarded_pad_pin] -filter "direction == output"]]
set forwarded_tap [get_pins -quiet -of_objects $forwarded_driver -filter "direction == input"]
if {[llength $forwarded_tap] != 1} { error "clock_trees: the rsp_clk pad is not driven by a one-input cell" }

# Every mode in turn
# Modes read side by side into this timer's scenes lost their clocks once a
# second SDC was read, so each mode is read alone. Clearing the constraints
# also drops the parasitics, which are then read again.
set ::clock_tree_built 1
set annotation [unannotated]
set clock_rows {}
set pad_rows {}
array set memory_cells {}
foreach mode $modes {
  if {$mode ne [lindex $modes 0]} {
    sta::clear_sta
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    if {[unannotated] != $annotation} { error "clock_trees: the parasitics read again for mode $mode annotate other drivers" }
  }
  read_sdc $constraints_dir/$mode.sdc
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} { error "clock_trees: no clock $clock in mode $mode" }
  }
  set_propagated_clock [all_clocks]

  # Register clock pins of each clock, without macros, clock gates and spare flops
  set typical ""
  foreach clock $clocks {
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match RM_IHPSG13_* $master] || [string match sg13g2_*gcp* $master] || [string match spare_* $name]} continue
      set arrival [rising_arrival $pin $clock]
      if {$arrival eq ""} { error "clock_trees: register pin [get_full_name $pin] of $clock has no arrival in mode $mode" }
      lappend latencies [list $arrival $name $pin]
    }
    if {$clock ne "rsp_clk" && [llength $latencies] == 0} { error "clock_trees: $clock reaches no register in mode $mode" }
    set count [llength $latencies]
    if {$count} {
      set sorted [lsort -real -index 0 $latencies]
      set low [lindex $sorted 0 0]
      set high [lindex $sorted end 0]
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / $count}]
      set skew [expr {$high - $low}]
    } else {
      lassign {"" "" "" ""} low mean high skew
    }
    set period [get_property [get_clocks $clock] period]
    puts [format "clock_trees: %s %s %s period %s registers %d insertion %s %s %s skew %s" \
      $mode $corner $clock [ns $period] $count [ns $low] [ns $mean] [ns $high] [ns $skew]]
    lappend clock_rows [list $mode $clock [ns $period] $count [ns $low] [ns $mean] [ns $high] [ns $skew]]

    # The registers of clk nearest the mean and latest, for the path excerpts
    if {$clock eq "clk"} {
      set nearest ""
      foreach entry $latencies {
        set distance [expr {abs([lindex $entry 0] - $mean)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance; lassign $entry - typical typical_pin }
      }
      lassign [lindex $sorted end] - latest latest_pin
    }
  }

  # Memory clock pins, with whichever clocks reach them
  foreach pin $memory_pins {
    set reached {}
    foreach clock $clocks {
      set arrival [rising_arrival $pin $clock]
      if {$arrival ne ""} { lappend reached "$clock [ns $arrival]" }
    }
    if {$reached eq {}} { set reached {{unclocked}} }
    set memory_cells([get_full_name $pin],$mode) [join $reached ", "]
    puts [format "clock_trees: %s %s memory %s %s" $mode $corner [get_full_name $pin] [join $reached " "]]
  }

  # Forwarded clock: clk at the tap and at the pad input, and rsp_clk at the
  # pin, where the generated clock takes over from clk
  set tap_arrival [rising_arrival $forwarded_tap clk]
  set pad_arrival [rising_arrival $forwarded_pad_pin clk]
  set port_arrival [rising_arrival $forwarded_port rsp_clk]
  if {$tap_arrival eq "" || $pad_arrival eq "" || $port_arrival eq ""} { error "clock_trees: no clock arrival at the rsp_clk pad in mode $mode" }
  puts [format "clock_trees: %s %s rsp_clk_pad tap %s c2p %s pin %s" $mode $corner [ns $tap_arrival] [ns $pad_arrival] [ns $port_arrival]]
  lappend pad_rows [list $mode [ns $tap_arrival] [ns $pad_arrival] [ns $port_arrival]]

  # Full clock paths in func: from the typical and the latest clk register and from a table memory
  if {$mode eq "func"} {
    set out [open $paths_report w]
    puts $out "Launch clock to $typical, the clk register nearest the mean insertion"
    close $out
    report_checks -from $typical_pin -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $paths_report
    set out [open $paths_report a]
    puts $out "Launch clock to $latest, the clk register with the latest arrival"
    close $out
    report_checks -from $latest_pin -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $paths_report
    set out [open $paths_report a]
    puts $out "Launch clock to u_core.u_table0.u_sram/A_CLK"
    close $out
    report_checks -from [get_pins u_core.u_table0.u_sram/A_CLK] -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $paths_report
  }
}

# Table of the corner
set out [open $report w]
puts $out "Clock trees of $signoff/layout/final.odb at $corner, constraints $constraints_dir"
puts $out "Late rising arrival in ns from each clock's source pin, with the SDC's derates; spare flops, clock gates and macros left out"
puts $out ""
puts $out [format "%-8s %-8s %8s %9s %8s %8s %8s %8s" mode clock period registers min mean max skew]
foreach row $clock_rows { puts $out [format "%-8s %-8s %8s %9s %8s %8s %8s %8s" {*}$row] }
puts $out ""
puts $out "Memory clock pins, late rising arrival in ns of each clock that reaches them"
puts $out ""
puts $out [format "%-44s %-14s %-14s %-14s %-14s" pin {*}$modes]
foreach pin $memory_pins {
  set name [get_full_name $pin]
  puts $out [format "%-44s %-14s %-14s %-14s %-14s" $name {*}[lmap mode $modes { set memory_cells($name,$mode) }]]
}
puts $out ""
puts $out "rsp_clk pad, late rising arrival in ns of clk at the tap ([get_full_name $forwarded_tap]) and the pad input, and of rsp_clk at the pin"
puts $out ""
puts $out [format "%-8s %8s %8s %8s" mode tap c2p pin]
foreach row $pad_rows { puts $out [format "%-8s %8s %8s %8s" {*}$row] }
close $out
