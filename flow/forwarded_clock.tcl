# Response port against the forwarded rsp_clk, at one corner alone

# With both corners in one session the generated clock's latency mixes
# them, so each corner is read in a session of its own.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
read_db $::env(LAYOUT)
foreach library [expr {$corner eq "slow" ? $liberty_files : $fast_liberty_files}] { read_liberty $library }
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc rising_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "forwarded_clock: no rising clk at $pin" }
  expr {($early + $late) / 2}
}

set outputs [get_ports {rsp_valid rsp_first rsp_data[*]}]
set registers {}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin]} { lappend registers [rising_arrival $clock_pin] }
}
set register_arrival [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports rsp_clk]]]]
set clock_arrival [rising_arrival [get_pins -of_objects $pad -filter "name == c2p"]]

set setup [get_property [lindex [find_timing_paths -to $outputs -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -to $outputs -path_delay min] 0] slack]
puts [format "forwarded_clock: %s, rsp_clk %.3f ns ahead of the %d response registers, output setup %.3f ns, hold at the host %.3f ns" \
  $corner [expr {$register_arrival - $clock_arrival}] [llength $registers] $setup $hold]
report_checks -to $outputs -path_delay min -format full_clock_expanded
report_checks -to $outputs -path_delay max -format full_clock_expanded
if {$setup < 0 || $hold < 0} { error "forwarded_clock: the response port misses its budget at the $corner corner" }
