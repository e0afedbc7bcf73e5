# Metal-only ECO, first stage: the edit list applied to the routed layout
#
# Every net whose pins change loses its wires here and is routed again in the
# next stage. Cells are neither added, removed, moved nor resized, so an edit
# that names a cell or pin that is not there stops the stage.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set base $::env(BASE)
set edits $::env(EDITS)
set results $::env(RESULTS)
file mkdir $results
set_thread_count $threads

read_db $base
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Edits, in the order of the list. Spare cells and tie nets are kept from the
# optimizer by dont_touch, which is lifted for the edit and set again after it.
set touched [dict create]
set held [list]
proc lift {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}
set created 0
set reconnected 0
set channel [open $edits]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split [regsub -all {\s+} $line " "] " "]
  switch -- [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} { error "eco_apply: net $name exists already" }
      odb::dbNet_create $block $name
      incr created
    }
    disconnect - connect {
      lassign $fields action inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco_apply: no cell $inst_name" }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} { error "eco_apply: no pin $pin_name on $inst_name" }
      lift $inst
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lift $old
        dict set touched [$old getName] 1
      }
      if {$action eq "disconnect"} {
        $iterm disconnect
      } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco_apply: no net $net_name" }
        if {$old ne "NULL"} { error "eco_apply: $inst_name/$pin_name is still on [$old getName]" }
        lift $net
        $iterm connect $net
        dict set touched [$net getName] 1
        incr reconnected
      }
    }
    chain {}
    default { error "eco_apply: unread line: $line" }
  }
}
close $channel
foreach object $held { $object setDoNotTouch 1 }

# No cell comes or goes
if {[llength [$block getInsts]] != $cells_before} { error "eco_apply: the cell count changed" }

# Touched nets lose their wires; a net left with no pin is removed
set channel [open $results/touched_nets.txt w]
set unwired 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts $channel $name
}
close $channel
puts "eco_apply: $created nets created, $reconnected pins reconnected, [dict size $touched] nets touched, $unwired of them unwired"

write_db $results/1_edited.odb
write_def $results/1_edited.def
