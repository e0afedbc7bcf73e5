# Scan stitching by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_chain_count]} {
  set scan_chain_count 8
}
if {![info exists scan_chain_file]} {
  set scan_chain_file build/place/scan_chains.txt
}

proc pad_net {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    error "scan_stitch: no pad $pad"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: $pad/$pin is not connected"
  }
  return $net
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net ahead of the buffers and inverters that drive this one, and
# whether they invert it
proc buffered_from {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    if {[string match "*inv*" $master]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}

# Walks a clock net back through buffers, inverters and clock gates to its
# input pad. Returns {pad inverted gates}.
proc clock_root {net} {
  set inverted 0
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*IOPadIn*" $master]} {
      return [list [$inst getName] $inverted $gates]
    }
    if {[string match "*lgcp*" $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list "" $inverted $gates]
    }
    if {[string match "*inv*" $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inverted $gates]
}

# Places of the atoms (lists of flops), by their first flop
proc coordinates {atoms positions} {
  set xs {}
  set ys {}
  foreach atom $atoms {
    lassign [dict get $positions [lindex $atom 0]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

# Orders atoms west to east in columns, up one column and
# down the next. The column width balances the wire along the columns
# against the wire across them for an even spread of flops.
proc serpentine {atoms positions} {
  set count [llength $atoms]
  if {$count < 2} {
    return $atoms
  }
  lassign [coordinates $atoms $positions] xs ys
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max(1.0, sqrt(3.0 * $width * $height / $count))}]
  set keyed {}
  foreach atom $atoms x $xs y $ys {
    set index [expr {int(($x - $x_min) / $column)}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $atom]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Shortens an order by reversing stretches of it (2-opt over a window of
# nearby positions), with both ends kept where they are
proc untangle {atoms positions} {
  set count [llength $atoms]
  if {$count < 4} {
    return $atoms
  }
  lassign [coordinates $atoms $positions] xs ys
  set window 1000
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set atoms [lreplace $atoms $i $j {*}[lreverse [lrange $atoms $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $atoms
}

proc flatten {atoms} {
  set flops {}
  foreach atom $atoms {
    lappend flops {*}$atom
  }
  return $flops
}

# Scan ports
set scan_in_nets {}
set scan_in_points {}
set scan_out_pins {}
for {set bit 0} {$bit < $scan_chain_count} {incr bit} {
  set net [pad_net $block pad_cmd_data_$bit p2c]
  lappend scan_in_nets $net
  lappend scan_in_points [iterm_point [[$block findInst pad_cmd_data_$bit] findITerm p2c]]
  set out_pad [$block findInst pad_rsp_data_$bit]
  if {$out_pad eq "NULL"} {
    error "scan_stitch: no pad pad_rsp_data_$bit"
  }
  lappend scan_out_pins [$out_pad findITerm c2p]
}
set scan_enable_net [pad_net $block pad_scan_en p2c]
set test_mode_net [pad_net $block pad_test_mode p2c]

# Scan flops and their clocks
set positions [dict create]
set domain_of [dict create]
set domains [dict create]
set roots [dict create]
set unclocked {}
set open_gates [dict create]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  if {[$scan_data getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend unclocked [$inst getName]
    continue
  }
  set clock_name [$clock_net getName]
  if {![dict exists $roots $clock_name]} {
    dict set roots $clock_name [clock_root $clock_net]
  }
  lassign [dict get $roots $clock_name] pad inverted gates
  if {$pad eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  foreach gate $gates {
    set test_enable [$gate findITerm SCE]
    if {$test_enable eq "NULL"
        || [buffered_from [$test_enable getNet]] ne [list $scan_enable_net 0]} {
      dict set open_gates [$gate getName] 1
    }
  }
  regsub {^pad_} $pad {} domain
  if {$inverted} {
    append domain "_falling"
  }
  set box [$inst getBBox]
  dict set positions $inst [list [$box xCenter] [$box yCenter]]
  dict set domain_of $inst $domain
  dict lappend domains $domain $inst
}
if {[llength $unclocked] > 0} {
  error "scan_stitch: [llength $unclocked] scan flops have no clock from a pad, such as [lindex $unclocked 0]"
}
if {[dict size $open_gates] > 0} {
  error "scan_stitch: clock gates not opened by scan_en: [dict keys $open_gates]"
}

# Synchronizer first stages: by the name of the two-flop synchronizers, and
# any flop loaded straight from another domain. Each one is kept just ahead
# of the flop it feeds, so its output still reaches only that flop, and it
# never ends a chain.
set first_stages [dict create]
dict for {inst domain} $domain_of {
  if {[regexp {(^|\.)stage1(\\?\[|\$|$)} [$inst getName]]} {
    dict set first_stages $inst 1
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set driver [$data_net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $domain_of [$driver getInst]]
      && [dict get $domain_of [$driver getInst]] ne $domain} {
    dict set first_stages $inst 1
  }
}
set partner [dict create]
set taken [dict create]
dict for {inst flag} $first_stages {
  set net [[$inst findITerm Q] getNet]
  set load NULL
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    if {![regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
      break
    }
    set net [[[$load getInst] findITerm X] getNet]
    set load NULL
  }
  if {$load eq "NULL"} {
    continue
  }
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D"
      && [dict exists $domain_of $next]
      && [dict get $domain_of $next] eq [dict get $domain_of $inst]
      && ![dict exists $taken $next] && ![dict exists $partner $next]} {
    dict set partner $inst $next
    dict set taken $next 1
  }
}

set unpaired {}
dict for {inst flag} $first_stages {
  if {![dict exists $partner $inst]} {
    lappend unpaired [$inst getName]
  }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages, [dict size $partner] kept with the flop they feed"
if {[llength $unpaired] > 0} {
  puts "scan_stitch: first stages that feed more than one flop: $unpaired"
}

# Atoms per domain: a paired first stage with its second stage, or one flop
set atoms_of [dict create]
dict for {domain insts} $domains {
  set atoms {}
  foreach inst $insts {
    if {[dict exists $taken $inst]} {
      continue
    }
    if {[dict exists $partner $inst]} {
      lappend atoms [list $inst [dict get $partner $inst]]
    } else {
      lappend atoms [list $inst]
    }
  }
  dict set atoms_of $domain $atoms
}

# Chains per clock, in the order of their scan ports
if {![info exists scan_chains_per_clock]} {
  set scan_chains_per_clock {clk 6 cmd_clk 1 spi_sclk 1}
}
set chains_of [dict create]
dict for {domain insts} $domains {
  if {![dict exists $scan_chains_per_clock $domain]} {
    error "scan_stitch: no chain for the [llength $insts] flops on $domain"
  }
}
set first_bit 0
set bits_of [dict create]
dict for {domain parts} $scan_chains_per_clock {
  if {![dict exists $domains $domain]} {
    error "scan_stitch: no flop on $domain"
  }
  dict set chains_of $domain $parts
  for {set part 0} {$part < $parts} {incr part} {
    dict lappend bits_of $domain [expr {$first_bit + $part}]
  }
  incr first_bit $parts
}
if {$first_bit != $scan_chain_count} {
  error "scan_stitch: $first_bit chains planned for $scan_chain_count scan ports"
}

# Split each domain into bands of equal flop count from south to north, and
# order each band as a serpentine, untangled
set chains {}
dict for {domain atoms} $atoms_of {
  set parts [dict get $chains_of $domain]
  set total [llength [dict get $domains $domain]]
  set by_height {}
  foreach atom $atoms {
    lappend by_height [list [lindex [dict get $positions [lindex $atom 0]] 1] $atom]
  }
  set band {}
  set filled 0
  set part 1
  foreach item [lsort -real -index 0 $by_height] {
    set atom [lindex $item 1]
    set target [expr {double($total) * $part / $parts}]
    if {$part < $parts && $filled + [llength $atom] / 2.0 > $target} {
      lappend chains [list $domain [untangle [serpentine $band $positions] $positions]]
      set band {}
      incr part
    }
    lappend band $atom
    incr filled [llength $atom]
  }
  lappend chains [list $domain [untangle [serpentine $band $positions] $positions]]
}

# Moves the nearest atom that is no first stage to each end of a chain. A
# first stage at the end would also feed the scan output, and one at the
# start would take the scan input, a second foreign signal.
proc clear_ends {atoms first_stages} {
  for {set index 0} {$index < [llength $atoms]} {incr index} {
    if {![dict exists $first_stages [lindex $atoms $index 0]]} {
      set atoms [linsert [lreplace $atoms $index $index] 0 [lindex $atoms $index]]
      break
    }
  }
  for {set index [expr {[llength $atoms] - 1}]} {$index > 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $atoms $index end]]} {
      set atoms [linsert [lreplace $atoms $index $index] end [lindex $atoms $index]]
      break
    }
  }
  return $atoms
}

# Within its clock, each chain to the scan port pair that keeps its ends
# shortest, reversed where that helps
proc best_assignment {costs bits chain used} {
  if {$chain == [llength $costs]} {
    return [list 0 {}]
  }
  set best [list Inf {}]
  foreach bit $bits {
    if {[lsearch -exact $used $bit] >= 0} {
      continue
    }
    lassign [best_assignment $costs $bits [expr {$chain + 1}] [concat $used $bit]] rest chosen
    set total [expr {[dict get [lindex $costs $chain] $bit] + $rest}]
    if {$total < [lindex $best 0]} {
      set best [list $total [concat $bit $chosen]]
    }
  }
  return $best
}

set by_bit [dict create]
dict for {domain bits} $bits_of {
  set domain_chains {}
  set costs {}
  set reverse [dict create]
  foreach chain $chains {
    if {[lindex $chain 0] ne $domain} {
      continue
    }
    set flops [flatten [lindex $chain 1]]
    set head [dict get $positions [lindex $flops 0]]
    set tail [dict get $positions [lindex $flops end]]
    set row [dict create]
    foreach bit $bits {
      set in_point [lindex $scan_in_points $bit]
      set out_point [iterm_point [lindex $scan_out_pins $bit]]
      set forward [expr {[distance $in_point $head] + [distance $tail $out_point]}]
      set backward [expr {[distance $in_point $tail] + [distance $head $out_point]}]
      dict set row $bit [expr {min($forward, $backward)}]
      dict set reverse [llength $domain_chains],$bit [expr {$backward < $forward}]
    }
    lappend costs $row
    lappend domain_chains [lindex $chain 1]
  }
  set index 0
  foreach atoms $domain_chains bit [lindex [best_assignment $costs $bits 0 {}] 1] {
    if {[dict get $reverse $index,$bit]} {
      set atoms [lreverse $atoms]
    }
    set atoms [clear_ends $atoms $first_stages]
    dict set by_bit $bit [list $domain [flatten $atoms]]
    incr index
  }
}

# Where the layout asks for it, each chain ends at the flop of its clock
# nearest its scan-out pad, so that the scan-out path in capture is a short
# wire at the pad. A flop taken from another chain of that clock is replaced
# there by the receiving chain's flop nearest its old place, which keeps the
# chains' lengths.
proc movable_flops {flops first_stages taken} {
  set found {}
  for {set index 1} {$index < [llength $flops] - 1} {incr index} {
    set inst [lindex $flops $index]
    if {![dict exists $first_stages $inst] && ![dict exists $taken $inst]} { lappend found $index }
  }
  return $found
}
proc nearest_flop {flops indices point positions} {
  set best ""
  foreach index $indices {
    set gap [distance [dict get $positions [lindex $flops $index]] $point]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $index $gap] }
  }
  return $best
}
if {[info exists scan_out_nearest_flop] && $scan_out_nearest_flop} {
  dict for {domain bits} $bits_of {
    foreach bit $bits {
      set out_point [iterm_point [lindex $scan_out_pins $bit]]
      set best ""
      foreach other $bits {
        set flops [lindex [dict get $by_bit $other] 1]
        lassign [nearest_flop $flops [movable_flops $flops $first_stages $taken] $out_point $positions] index gap
        if {$index ne "" && ($best eq "" || $gap < [lindex $best 2])} { set best [list $other $index $gap] }
      }
      lassign $best other index gap
      set source [lindex [dict get $by_bit $other] 1]
      set inst [lindex $source $index]
      set target [lindex [dict get $by_bit $bit] 1]
      if {$other == $bit} {
        set target [concat [lreplace $target $index $index] [list $inst]]
      } else {
        set place [dict get $positions $inst]
        lassign [nearest_flop $target [movable_flops $target $first_stages $taken] $place $positions] swap
        set source [lreplace $source $index $index [lindex $target $swap]]
        set target [concat [lreplace $target $swap $swap] [list $inst]]
        dict set by_bit $other [list $domain $source]
      }
      dict set by_bit $bit [list $domain $target]
      puts [format "scan_stitch: chain %d ends at %s, %.0f um from its scan-out pad" \
        $bit [$inst getName] [expr {$gap / double([$block getDbUnitsPerMicron])}]]
    }
  }
}

# Wiring
set mux_master [$db findMaster sg13g2_mux2_2]
set chain_lines {}
for {set bit 0} {$bit < $scan_chain_count} {incr bit} {
  lassign [dict get $by_bit $bit] domain flops
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {[dict exists $first_stages $end]} {
      error "scan_stitch: chain $bit starts or ends on the first stage [$end getName]"
    }
  }
  set previous [lindex $scan_in_nets $bit]
  set length 0
  set position 0
  set listing {}
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable_net
    if {$position > 0} {
      set length [expr {$length + [distance [dict get $positions $last] [dict get $positions $inst]]}]
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${bit}_$position]
      $output connect $previous
    }
    lappend listing "$position [$inst getName]"
    set last $inst
    incr position
  }

  # Scan output ahead of the pad, selected by test_mode
  set pin [lindex $scan_out_pins $bit]
  set function_net [$pin getNet]
  if {$function_net eq "NULL"} {
    error "scan_stitch: pad_rsp_data_$bit/c2p is not connected"
  }
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$bit]
  set out_net [odb::dbNet_create $block scan_out_$bit]
  $pin disconnect
  $pin connect $out_net
  [$mux findITerm A0] connect $function_net
  if {$scan_out_buffer ne ""} {
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$bit]
    set buffered [odb::dbNet_create $block scan_out_buffered_$bit]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set previous $buffered
  }
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode_net
  [$mux findITerm X] connect $out_net
  set core [$block getCoreArea]
  lassign [iterm_point $pin] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$mux_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  set microns [expr {$length / double([$block getDbUnitsPerMicron])}]
  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops" \
    $bit $domain [llength $flops] $microns]
  lappend chain_lines "chain $bit clock $domain in cmd_data\[$bit\] out rsp_data\[$bit\] length [llength $flops]"
  lappend chain_lines {*}$listing
}

# Chain list for the shift simulation
file mkdir [file dirname $scan_chain_file]
set out [open $scan_chain_file w]
puts $out "# Scan chains of amasya_chip, from flow/scan_stitch.tcl."
puts $out "# A chain line gives its number, clock, scan input, scan output and length."
puts $out "# The flop lines below it follow the shift order: position 0 takes the"
puts $out "# scan input, and the last position drives the scan output."
foreach line $chain_lines {
  puts $out $line
}
close $out
puts "scan_stitch: [llength $chains] chains written to $scan_chain_file"
