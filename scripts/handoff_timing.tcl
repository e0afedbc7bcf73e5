# Worst setup and hold slack of one mode at one corner, from hand-off views alone

source [file join [file dirname [info script]] .. flow handoff_settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach library [corner_liberty $::env(CORNER)] { read_liberty $library }
read_verilog $::env(NETLIST)
link_design amasya_chip
read_spef $::env(SPEF)
read_sdc $::env(SDC)

foreach {check kind} {setup max hold min} {
  puts [format "handoff_timing: %s %.6f ns" $check [worst_slack -$kind]]
}
report_checks -path_delay min_max -format full_clock_expanded
report_parasitic_annotation
