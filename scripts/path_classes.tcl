# Endpoints of one mode at one corner of a sign-off run, counted by path class

set mode $::env(MODE)
set report $::env(REPORT)
set near_ns [expr {[info exists ::env(NEAR_NS)] ? $::env(NEAR_NS) : 1.0}]
source [file join [file dirname [info script]] signoff_session.tcl]

set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# The session must time what sign-off timed
set out [open $report w]
foreach check {max min} {
  puts $out [format "path_classes: %s %s worst %s %.5f" $mode $corner $check [worst_slack -$check]]
}

# Class of a path, from its start and end
proc memory_kind {name} {
  foreach {pattern kind} {*.u_table*.u_sram table *.u_gather*.u_sram gather *.u_context*.u_sram context} {
    if {[string match $pattern $name]} { return $kind }
  }
  return ""
}
proc path_class {path} {
  global mode
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[llength [get_ports -quiet $start_name]] == 1}]
  set end_port [expr {[llength [get_ports -quiet $end_name]] == 1}]
  set start_memory [expr {$start_port ? "" : [memory_kind [get_full_name [get_cells -of_objects $start]]]}]
  set end_memory [expr {$end_port ? "" : [memory_kind [get_full_name [get_cells -of_objects $end]]]}]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$end_port && [string match rsp_* $end_name]} {
    return [expr {$mode eq "capture" ? "scan-out at a response pad" : "response output"}]
  }
  if {$end_port} { return "other output" }
  if {$start_port && [string match cmd_* $start_name]} { return "command capture" }
  if {$start_port} { return "other input" }
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} { return "crossing" }
  if {$start_memory ne ""} {
    return [expr {$mode eq "mbist" ? "MBIST read ($start_memory)" : "$start_memory read"}]
  }
  if {$end_memory ne ""} { return "$end_memory input" }
  return "other logic"
}

# Every timed endpoint, one path each
set worst_paths(setup) {}
set worst_paths(hold) {}
set port_slacks {}
foreach {check kind} {max setup min hold} {
  set counts [dict create]
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e30 -sort_by_slack]
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $counts $class]} {
      dict set counts $class [list 0 0 0 0.0 $slack]
      lappend worst_paths($kind) $class [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
    }
    lassign [dict get $counts $class] timed near failing total worst
    incr timed
    if {[string match *response* $class]} {
      lappend port_slacks [format "path_classes: %s %s %s port %s %.4f" $mode $corner $kind \
        [get_full_name [get_property $path endpoint]] $slack]
    }
    if {$slack < $near_ns} { incr near }
    if {$slack < 0} { incr failing; set total [expr {$total + $slack}] }
    dict set counts $class [list $timed $near $failing $total $worst]
  }
  foreach {class start end} $worst_paths($kind) {
    lassign [dict get $counts $class] timed near failing total worst
    puts $out [format "path_classes: %s %s %s | %s | timed %d near %d failing %d tns %.3f worst %.4f | %s to %s" \
      $mode $corner $kind $class $timed $near $failing $total $worst $start $end]
  }
  if {[llength $paths] == 0} { error "path_classes: no timed $kind path in $mode at $corner" }
}

# Each response pad's own slack
puts $out [join [lsort $port_slacks] \n]

# Worst path of each class in full
close $out
foreach {check kind} {max setup min hold} {
  foreach {class start end} $worst_paths($kind) {
    set out [open $report a]
    puts $out "\n=== $mode $corner $kind: $class"
    close $out
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay $check -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} \
      -digits 3 >> $report
  }
}
