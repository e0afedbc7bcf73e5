# Clock trees of amasya_chip, spare sets, and timing repair at the slow and fast corners

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage_procs.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/place/5_detail.odb"}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/cts"}]
file mkdir $results
set_thread_count $threads

# Placed design at both corners
load_layout $placed
read_mode func
set block [ord::get_db_block]
set clock_root [[[pad_of clk] findITerm p2c] getNet]

# Spare sets
source $flow_dir/spares.tcl
global_connect
detailed_placement
write_db $results/1_spares.odb

# Memory clock pins
# Every memory clock pin, the BIST pins behind the collars' clock gates too,
# gets a latency that the tree builds as skew, so that the memories are
# clocked ahead of the registers that feed them.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set lead $memory_clock_lead_ns
  foreach {pattern memory_lead} $memory_clock_leads {
    if {[string match $pattern [$inst getName]]} { set lead $memory_lead }
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  if {$lead != $memory_clock_lead_ns} { puts "cts: [$inst getName] clocked $lead ns early" }
  set_clock_latency -$lead $pins
  lappend memory_clock_pins {*}$pins
}
puts "cts: [llength $memory_clock_pins] memory clock pins, $memory_clock_lead_ns ns early unless given"

# Forwarded clock
# The tree builder takes the rsp_clk pad for a plain leaf beside the
# registers, and heeds no latency on it. The spare flop nearest the pad
# stands in for it: its clock pin gets the lead, and after the tree a buffer
# beside it drives the pad from the same net.
set forwarded_pad [pad_of rsp_clk]
lassign [[$forwarded_pad findITerm c2p] getAvgXY] found pad_x pad_y
set marker ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
  if {$marker eq "" || $distance < $marker_distance} { set marker $inst; set marker_distance $distance }
}
puts [format "cts: rsp_clk taps the tree at %s, %.0f um from its pad, %.2f ns early" \
  [$marker getName] [expr {$marker_distance / 1000.0}] $forwarded_clock_lead_ns]
set_clock_latency -$forwarded_clock_lead_ns [get_pins [$marker getName]/CLK]

# Trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -latency_as_skew
report_cts

set forwarded_pin [$forwarded_pad findITerm c2p]
$forwarded_pin disconnect
lassign [$marker getLocation] x y
place_inst -name rsp_clk_driver -cell sg13g2_buf_8 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
set driver [$block findInst rsp_clk_driver]
set forwarded_net [odb::dbNet_create $block rsp_clk_forwarded]
$forwarded_net setSigType CLOCK
[$driver findITerm X] connect $forwarded_net
$forwarded_pin connect $forwarded_net
[$driver findITerm A] connect [[$marker findITerm CLK] getNet]
set_dont_touch rsp_clk_driver
detailed_placement
write_db $results/2_tree.odb

# Repair in every mode, with the constraints read again now that port
# budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
repair_modes -placement
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $results/amasya_cts.odb
write_def $results/amasya_cts.def

# Reports
estimate_parasitics -placement
report_design_area
proc pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return "" }
  expr {($early + $late) / 2}
}
foreach scene {func_slow func_fast} {
  foreach clock {clk cmd_clk spi_clk} {
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {[[$inst getMaster] isBlock] || [string match sg13g2_*gcp* [[$inst getMaster] getName]]} continue
      if {[regexp {^spare_} [$inst getName]]} continue
      set latency [pin_arrival $pin $scene]
      if {$latency ne ""} { lappend latencies $latency }
    }
    set latencies [lsort -real $latencies]
    puts [format "cts: %s %-7s %4d registers, latency %.3f to %.3f ns, mean %.3f ns" $scene $clock [llength $latencies] \
      [lindex $latencies 0] [lindex $latencies end] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  }
  set latencies [lsort -real [lmap pin $memory_clock_pins { pin_arrival $pin $scene }]]
  puts [format "cts: %s memory clock pins, latency %.3f to %.3f ns" $scene [lindex $latencies 0] [lindex $latencies end]]
}
report_scenes cts

# Buffer tree of scan_en, from its pad
set pending [list [[[pad_of scan_en] findITerm p2c] getNet] 0]
set buffers 0
set depth 0
set widest 0
while {[llength $pending]} {
  set pending [lassign $pending net level]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set load [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
      incr buffers
      lappend pending [[lindex [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet] [expr {$level + 1}]
    }
  }
  set depth [expr {max($depth, $level)}]
  set widest [expr {max($widest, $loads)}]
}
puts "cts: scan_en tree of $buffers buffers, $depth levels, at most $widest loads a net"
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $results/paths_max.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $results/paths_min.txt
