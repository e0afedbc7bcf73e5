# Power of every instance on the workload's activity, with the queries that group them

set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set constraints_dir $::env(CONSTRAINTS_DIR)
set saif $::env(SAIF)
set out_dir $::env(POWER_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set pad_libraries {
  slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C.lib
  typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C.lib
  fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C.lib
}
if {[info exists ::env(PAD_LIBERTY)]} {
  set pad_liberty $::env(PAD_LIBERTY)
} else {
  set pad_liberty $kit/sg13g2_io/lib/[dict get $pad_libraries $corner]
}
set odb $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
foreach path [list $odb $signoff/layout/final.v $spef $constraints_dir/func.sdc $saif $pad_liberty] {
  if {![file readable $path]} { error "power_groups: missing input $path" }
}
file mkdir $out_dir

# Libraries, with each memory that the routed netlist instantiates, and layout
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $pad_liberty
set netlist [open $signoff/layout/final.v]
set memory_masters [lsort -unique [regexp -all -inline -line {^\s*RM_IHPSG13_\w+} [read $netlist]]]
close $netlist
if {[llength $memory_masters] == 0} { error "power_groups: no memory in $signoff/layout/final.v" }
foreach master $memory_masters {
  set liberty $kit/sg13g2_sram/lib/[string trim $master]_[string map {m40C m55C} $corner].lib
  if {![file readable $liberty]} { error "power_groups: missing input $liberty" }
  read_liberty $liberty
}
read_db $odb

set header [open $spef]
set divider ""
while {[gets $header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
if {$divider eq ""} { error "power_groups: no *DIVIDER line in $spef" }
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

read_sdc $constraints_dir/func.sdc
foreach clock {clk cmd_clk spi_clk rsp_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} { error "power_groups: no clock $clock in mode func" }
}
set_propagated_clock [all_clocks]
# A pin's arrival property reads the timing graph without building it, so a
# report builds it first.
report_worst_slack -max

# Workload activity
set scope [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "dut"}]
read_saif -scope $scope $saif
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set unannotated {}
set counts {}
set listing 0
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^(saif|unannotated)\s+([0-9]+)$} [string trim $line] -> source count]} {
    dict set counts $source $count
  } elseif {[string trim $line] eq "Unannotated pins:"} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unannotated $pin
  } else {
    error "power_groups: unparsed annotation line: $line"
  }
}
if {![dict exists $counts saif] || ![dict exists $counts unannotated]} { error "power_groups: no annotation counts in: $annotation" }
# A pin on no net has no waveform in the simulation, and only such pins may
# go without one. This timer gives NULL for the net of an open pin.
foreach name $unannotated {
  if {[get_nets -quiet -of_objects [get_pins $name]] ni {"" NULL}} { error "power_groups: pin $name on a net has no activity" }
}
set out [open $out_dir/annotation.txt w]
puts $out "annotated [dict get $counts saif]"
puts $out "unannotated [dict get $counts unannotated]"
puts $out "listed [llength $unannotated]"
foreach name $unannotated { puts $out "open $name" }
close $out

proc output_pins {cell} { get_pins -of_objects $cell -filter "direction == output" }
proc load_pins {net} { get_pins -quiet -of_objects $net -filter "direction != output" }
proc activity {pin} { lrange [get_property $pin activity] 0 1 }

# Pads alone, from views without the I/O supply
if {[info exists ::env(PAD_LIBERTY)]} {
  delete_clock [all_clocks]
  report_power -instances [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -format json -digits 9 > $out_dir/pads.json
  exit
}

# Forwarded clock: from the rsp_clk pad input back to the first net that
# fans out, which is the tap on the tree
set pad_input [get_pins -quiet -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets rsp_clk]]] -filter "name == c2p"]
if {[llength $pad_input] != 1} { error "power_groups: no pad input found for rsp_clk" }
set forwarded_pad [get_cells -of_objects $pad_input]
array set label {}
set label([get_full_name $forwarded_pad]) forwarded_pad
set net [get_nets -of_objects $pad_input]
while {1} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "power_groups: the forwarded clock net [get_full_name $net] has no single driver" }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} break
  set label([get_full_name $cell]) forwarded
  set tap $inputs
  set net [get_nets -of_objects $inputs]
  if {[llength [load_pins $net]] > 1} break
}
if {![info exists tap]} { error "power_groups: no one-input cell drives the rsp_clk pad" }

# Clock trees from each clock pad, read before the clocks go
set tree [open $out_dir/tree.tsv w]
puts $tree "tap\t[get_full_name $tap]\t[get_property $tap arrival_max_rise]"
foreach clock {clk cmd_clk spi_clk} {
  set port [get_property [get_clocks $clock] sources]
  set frontier [list [list [get_nets [get_full_name $port]] 0 -]]
  set pads 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier next]
    lassign $next net level gate
    foreach pin [load_pins $net] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[info exists label($name)] && $label($name) eq "forwarded_pad"} {
        puts $tree "leaf\t[get_full_name $pin]\tforwarded\t$clock\t$level\t$gate\t[get_property $pin arrival_max_rise]"
        continue
      } elseif {[info exists label($name)] && $label($name) eq "forwarded"} {
        set kind forwarded
      } elseif {$level == 0 && [llength [get_lib_cells -quiet */$master]] == 0} {
        # The bond pad on the port
        continue
      } elseif {$level == 0 && [string match sg13g2_IOPad* $master]} {
        incr pads
        lappend frontier [list [get_nets -of_objects [output_pins $cell]] 0 -]
        continue
      } elseif {[string match RM_IHPSG13_* $master]} {
        puts $tree "leaf\t[get_full_name $pin]\tmemory\t$clock\t$level\t$gate\t[get_property $pin arrival_max_rise]"
        continue
      } elseif {[get_property $cell is_clock_gate] && $pin_name eq "CLK"} {
        set kind gate
        set label($name) gate
      } elseif {[get_property $pin is_register_clock]} {
        puts $tree "leaf\t[get_full_name $pin]\tregister\t$clock\t$level\t$gate\t[get_property $pin arrival_max_rise]"
        continue
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
        set label($name) tree:$clock
      } else {
        # A clock that ends on a data pin, such as a synchronizer's input
        puts $tree "leaf\t[get_full_name $pin]\tdata\t$clock\t$level\t$gate\t[get_property $pin arrival_max_rise]"
        continue
      }
      if {[info exists seen($name)]} { error "power_groups: the $clock tree reaches $name twice" }
      set seen($name) 1
      set output [output_pins $cell]
      set output_net [get_nets -quiet -of_objects $output]
      set fanout [llength [load_pins $output_net]]
      puts $tree "cell\t$name\t$master\t$clock\t[expr {$level + 1}]\t$fanout\t$kind"
      if {$fanout} {
        lappend frontier [list $output_net [expr {$level + 1}] [expr {$kind eq "gate" ? $name : $gate}]]
      }
    }
  }
  if {$pads != 1} { error "power_groups: the $clock port reaches $pads pads" }
}
close $tree

# Groups by query, the first that claims an instance keeping it
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} { lappend registers $cell }
}
set queries [list \
  memory $memories \
  pad_in [get_cells -filter "ref_name == sg13g2_IOPadIn" *] \
  pad_out [get_cells -filter "ref_name =~ sg13g2_IOPadOut*" *] \
  pad_supply [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  physical [get_cells -filter "ref_name =~ sg13g2_fill* || ref_name =~ sg13g2_decap* || ref_name =~ sg13g2_antenna*" *] \
  physical [get_cells -filter "ref_name =~ sg13g2_Filler* || ref_name == sg13g2_Corner" *] \
  spare [get_cells -quiet spare_*] \
  tie [get_cells -filter "ref_name =~ sg13g2_tie*" *] \
  hold [get_cells -filter "ref_name =~ sg13g2_dlygate*" *] \
  hold [get_cells -quiet hold*] \
  register $registers]
foreach {group cells} $queries {
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![info exists label($name)]} {
      set label($name) [expr {$group eq "memory" ? "memory:[get_property $cell ref_name]" : $group}]
    }
  }
}
set out [open $out_dir/labels.tsv w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![info exists label($name)]} {
    set master [get_property $cell ref_name]
    if {![info exists modelled($master)]} { set modelled($master) [llength [get_lib_cells -quiet */$master]] }
    set label($name) [expr {$modelled($master) ? "combinational" : "no_model"}]
  }
  puts $out "$name\t[get_property $cell ref_name]\t$label($name)"
}
close $out

# Slack of the data cells that a smaller drive could serve
set period [get_property [get_clocks clk] period]
set slack_floor [expr {0.5 * $period}]
set resizable {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_*_2 || ref_name =~ sg13g2_*_4 || ref_name =~ sg13g2_*_8 || ref_name =~ sg13g2_*_16" *] {
  if {$label([get_full_name $cell]) ne "combinational"} continue
  set master [get_property $cell ref_name]
  set smaller [regsub {_[0-9]+$} $master _1]
  if {[llength [get_lib_cells -quiet */$smaller]] == 0} continue
  set slacks {}
  foreach pin [output_pins $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e9} { lappend slacks $slack }
  }
  if {[llength $slacks] && [tcl::mathfunc::min {*}$slacks] >= $slack_floor} { lappend resizable [list $cell $smaller] }
}

# The annotated activity must hold on the clock network too: while clocks are
# defined, the power calculation takes every clock pin's activity from its
# clock's waveform, gated branches and idle clocks included.
delete_clock [all_clocks]

# Clock gates and memory ports on the workload
set out [open $out_dir/gates.tsv w]
foreach name [lsort [array names label]] {
  if {$label($name) ne "gate"} continue
  puts $out [join [list $name {*}[activity [get_pins $name/CLK]] {*}[activity [get_pins $name/GCLK]] \
    {*}[activity [get_pins $name/GATE]] {*}[activity [get_pins $name/SCE]]] \t]
}
close $out
set out [open $out_dir/memories.tsv w]
foreach cell $memories {
  foreach pin [get_pins -of_objects $cell -filter "name =~ *MEN || name =~ *REN || name =~ *WEN || name =~ *CLK"] {
    puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name] {*}[activity $pin]] \t]
  }
}
close $out
set out [open $out_dir/registers.tsv w]
foreach cell $registers {
  set clock_pin [lsearch -inline -all -exact -not [lmap pin [get_pins -of_objects $cell] { expr {[get_property $pin is_register_clock] ? $pin : ""} }] ""]
  if {[llength $clock_pin] != 1} { error "power_groups: register [get_full_name $cell] has [llength $clock_pin] clock pins" }
  set data [lmap pin [output_pins $cell] { lindex [activity $pin] 0 }]
  puts $out [join [list [get_full_name $cell] [lindex [activity $clock_pin] 0] [tcl::mathfunc::max 0 {*}$data]] \t]
}
close $out

# Power on the workload
report_power -format json -digits 9 > $out_dir/design.json
report_power -instances [get_cells *] -format json -digits 9 > $out_dir/full.json

# Activity of some pins laid over the workload's, written and read as SAIF.
# Setting the registers' pins one by one with set_power_activity took over
# half an hour in this timer.
set saif_header [open $saif]
set duration ""
while {[gets $saif_header line] >= 0} {
  if {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} break
}
close $saif_header
if {$duration eq ""} { error "power_groups: no DURATION line in $saif" }

proc read_pin_activity {path entries} {
  global duration scope
  set out [open $path w]
  puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n(TIMESCALE 1 ps)"
  puts $out "(DURATION $duration)\n(INSTANCE [lindex [split $scope /] end]"
  foreach entry $entries {
    lassign $entry pin density duty
    set name [get_full_name $pin]
    set split [string last / $name]
    set high [expr {round($duty * $duration)}]
    set toggles [expr {round($density * $duration * 1e-12)}]
    puts $out "(INSTANCE [string range $name 0 [expr {$split - 1}]]\n(NET\n([string range $name [expr {$split + 1}] end]\
      (T0 [expr {$duration - $high}]) (T1 $high) (TX 0) (TC $toggles))\n)\n)"
  }
  puts $out ")\n)"
  close $out
  read_saif -scope $scope $path
  foreach entry $entries {
    lassign $entry pin density
    lassign [get_property $pin activity] read - origin
    # A pin read as never toggling reports its origin as unknown
    if {$origin ni {saif unknown} || abs($read - $density) > 1e-6 * $density + 1e3} {
      error "power_groups: [get_full_name $pin] reads $read $origin from $path, not $density"
    }
  }
}

# Registers with only their clock running: every other pin keeps its level
# and stops toggling, so what remains is the clock pin's own energy
set entries {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] || [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    lappend entries [list $pin 0 [lindex [activity $pin] 1]]
  }
}
read_pin_activity $out_dir/clock_only.saif $entries
report_power -instances $registers -format json -digits 9 > $out_dir/clock_only.json

# Memories with one clock pin running and every port deselected, which is the
# energy that pin costs in a cycle without an access on its port
array set saved {}
foreach cell $memories {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    set saved([get_full_name $pin]) [list $pin {*}[activity $pin]]
  }
}
foreach clock_pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
  set entries {}
  foreach name [array names saved] {
    lassign $saved($name) pin density duty
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ne $clock_pin} { set density 0 }
    if {[string match *MEN $pin_name]} { set duty 0 }
    lappend entries [list $pin $density $duty]
  }
  read_pin_activity $out_dir/memory_idle_$clock_pin.saif $entries
  report_power -instances $memories -format json -digits 9 > $out_dir/memory_idle_$clock_pin.json
}

# The workload's activity again, which must give the same power
read_saif -scope $scope $saif
report_power -format json -digits 9 > $out_dir/design_again.json

# Data cells above half a period of slack at this corner, one drive step down:
# a trial in this session only, so nothing is written back
foreach entry $resizable {
  lassign $entry cell smaller
  replace_cell $cell [lindex [get_lib_cells */$smaller] 0]
}
report_power -format json -digits 9 > $out_dir/resized_design.json
set out [open $out_dir/resizable.tsv w]
foreach entry $resizable { puts $out "[get_full_name [lindex $entry 0]]\t[lindex $entry 1]" }
close $out
puts "power_groups: session done, [llength $resizable] cells in the resizing trial, slack floor [format %.3f $slack_floor] ns"
