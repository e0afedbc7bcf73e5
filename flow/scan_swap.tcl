# Scan replacement: every functional flop becomes its scan twin, same name

set block [ord::get_db_block]
set db [ord::get_db]

# A twin is the scan cell of the same family and drive, sg13g2_dfrbp_1 to
# sg13g2_sdfrbp_1. Its scan pins stay open here and are wired by the stitch.
set swapped [dict create]
set missing [dict create]
set latches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^sg13g2_dl[hl]} $master_name]} {
    incr latches
    continue
  }
  if {![regexp {^sg13g2_(df.*)$} $master_name -> family]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$family]
  if {$twin eq "NULL"} {
    dict incr missing $master_name
    continue
  }

  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name 0 $module]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  dict incr swapped "$master_name -> [$twin getName]"
}

# Summary
dict for {pair count} $swapped {
  puts "scan_swap: $count x $pair"
}
puts "scan_swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops replaced"
if {$latches > 0} {
  puts "scan_swap: warning: $latches latches stay outside scan"
}
if {[dict size $missing] > 0} {
  error "scan_swap: no scan twin for [dict keys $missing] ([dict values $missing] instances)"
}
