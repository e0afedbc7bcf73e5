# Text dump of a layout database for diffing two runs: die, core, rows,
# blockages, ports with their pins, instances in database order, and nets

set database $::env(DB)
set out [open $::env(OUT) w]
read_db $database
set block [ord::get_db_block]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Die and core
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

# Rows
foreach row [$block getRows] {
  puts $out "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing] [$row getDirection]"
}

# Blockages and obstructions
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_text [$blockage getBBox]] soft [$blockage isSoft] density [$blockage getMaxDensity]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "obstruction [[$box getTechLayer] getName] [box_text $box]"
}

# Ports and their pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port [$bterm getName] net [$net getName] io [$bterm getIoType] sig [$bterm getSigType] special [$bterm isSpecial] bbox [box_text [$bterm getBBox]]"
  foreach bpin [$bterm getBPins] {
    puts $out "  pin status [$bpin getPlacementStatus]"
    foreach box [$bpin getBoxes] {
      puts $out "    shape [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

# Instances in database order
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  set halo [$inst getHalo]
  set halo_text [expr {$halo eq "NULL" ? "" : " halo [box_text $halo]"}]
  puts $out "inst [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient] [$inst getPlacementStatus]$halo_text"
}

# Nets in database order with their connections
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[$iterm isSpecial]"
  }
  foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
  puts $out "net [$net getName] sig [$net getSigType] special [$net isSpecial] wire [$net getWireType] [join $pins { }]"
}
close $out
