# Procedures shared by the layout stages

# A saved layout with the Liberty views of the slow and the fast corner
proc load_layout {database} {
  global liberty_files fast_liberty_files platform dont_use_cells
  read_db $database
  foreach library [concat $liberty_files $fast_liberty_files] { read_liberty $library }
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Constraints of a mode, at the slow and the fast corner. Read again into a
# mode that stands, they replace its clocks, which are then propagated once
# the tree is built.
proc read_mode {mode} {
  global liberty_files fast_liberty_files constraints_dir
  set known [lmap scene [get_scenes] { get_name $scene }]
  read_sdc -mode $mode $constraints_dir/$mode.sdc
  if {"${mode}_slow" ni $known} {
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Timing repair in every mode, on wires estimated as given (-placement or
# -global_routing). The test modes take hold repair alone, because setup
# repair across all four modes broke functional hold. Their scenes are made
# after the caller's estimate and have no wires until it is run again.
proc repair_modes {estimate} {
  global setup_margin_ns hold_margin_ns
  foreach mode {func mbist} { read_mode $mode }
  repair_timing -setup_margin $setup_margin_ns -hold_margin $hold_margin_ns
  foreach mode {shift capture} { read_mode $mode }
  estimate_parasitics $estimate
  repair_timing -hold -hold_margin $hold_margin_ns
}

# Worst setup and hold slack of each scene
proc report_scenes {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%s: %-13s setup %7.3f ns, hold %7.3f ns" $stage $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

# A standard cell that carries logic: no fill, decap or antenna diode
proc is_logic {inst} {
  global physical_cells
  set master [$inst getMaster]
  if {![$master isCore]} { return 0 }
  foreach pattern $physical_cells { if {[string match $pattern [$master getName]]} { return 0 } }
  return 1
}

# The hard blockage in the north-east corner of the core
proc notch_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} { return $box }
  }
  error "no notch blockage in the core's north-east corner"
}

# The pad cell of a port
proc pad_of {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  error "no pad on $port"
}

# The box of the macro in a unit, such as u_table0
proc macro_box {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} { return [$inst getBBox] }
  }
  error "no macro in $unit"
}
