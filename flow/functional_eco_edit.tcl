# =============================================================================
# functional_eco_edit.tcl : edits and checks of the functional ECO
# =============================================================================

# Sourced by flow/functional_eco.tcl, whose globals block, db and prefix the
# procedures read.

# =============================================================================
# Timing and routing as in the timing ECO
# =============================================================================

# One SPEF serves every corner, read for each by name
proc read_parasitics {spef} {
  if {[llength $::corners] == 0} {
    read_spef $spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_slacks {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "fe %-8s %-6s setup %9.2f  hold %9.2f" $label $name $setup $hold]
  }
}

proc setup_short {target} {
  set short {}
  foreach name [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] max]]
    if {$setup < $target} {
      lappend short [format "%s %.2f ps" $name $setup]
    }
  }
  return $short
}

proc vt_free {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}

# Pins of each signal net with their cells' masters and places
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [vt_free [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Extraction in a separate process on a copy, because extraction in this
# session rewrites every wire and the next detailed routing then finds kept
# nets open
proc extract_copy {stem} {
  set odb $::env(OBJECTS_DIR)/$stem.odb
  set script $::env(OBJECTS_DIR)/$stem.tcl
  set spef $::env(RESULTS_DIR)/$stem.spef
  orfs_write_db $odb
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "fe: no $spef written"
  }
  return $spef
}

# Median delay of the hold buffer, fastest and slowest corner
proc buffer_delays {buffer_cell} {
  set fast {}
  set slow {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_cell} {
      continue
    }
    set name [$inst getName]
    set output [sta::find_pin $name/Y]
    if {[sta::is_clock $output]} {
      continue
    }
    set edge [lindex [get_timing_edges -from [sta::find_pin $name/A] -to $output] 0]
    lappend fast [expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2}]
    lappend slow [expr {([get_property $edge delay_max_rise] + [get_property $edge delay_max_fall]) / 2}]
  }
  if {[llength $fast] == 0} {
    return {12.0 30.0}
  }
  set middle [expr {[llength $fast] / 2}]
  set delays [list [lindex [lsort -real $fast] $middle] [lindex [lsort -real $slow] $middle]]
  puts [format "fe: %s delay %.2f ps fast, %.2f ps slow, on %d instances" $buffer_cell {*}$delays [llength $fast]]
  return $delays
}

# Hold buffers are numbered on from those of the earlier ECOs
proc next_hold_index {} {
  set index 0
  foreach inst [$::block getInsts] {
    if {[regexp {^eco_hold_(\d+)$} [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }
  return $index
}

# Wires detached and guides kept, so that the global router starts afresh
# as in the timing ECO
proc set_aside_routing {} {
  set wires {}
  set guides {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    dict set wires $name $wire
    dict set guides $name {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict lappend guides $name [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $wire detach
  }
  return [list $wires $guides]
}

# A net keeps its wire and guides only if its pins, cells and places are as
# routed. Nets with a non-default rule are routed again, because their kept
# wires read as spacing violations against the rails once loaded again.
proc restore_routing {saved pins_before label} {
  lassign $saved wires guides
  set pins_after [net_pins]
  set kept 0
  set ndr_nets 0
  dict for {name wire} $wires {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      $wire attach $net
    }
    if {$net eq "NULL" || ![dict exists $pins_before $name]
        || [dict get $pins_after $name] ne [dict get $pins_before $name]} {
      odb::dbWire_destroy $wire
      continue
    }
    $net clearGuides
    foreach guide [dict get $guides $name] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ndr_nets
      continue
    }
    incr kept
  }
  puts "fe: $label, [expr {[dict size $wires] - $kept}] of [dict size $wires] nets to route again,\
    $ndr_nets of them with a non-default rule"
}

# =============================================================================
# Cone patch
# =============================================================================

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Register name without escapes and without the cell-type suffix of Yosys
proc register_key {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_\w+_$} $name {} name
  return $name
}

proc db_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc new_net {} {
  set net [odb::dbNet_create $::block ${::prefix}_net_$::patch_net_index]
  incr ::patch_net_index
  return $net
}

# Database net of a cone leaf: a register output, an input port seen
# through its port buffer, or a new tie cell
proc leaf_net {leaf} {
  lassign $leaf kind name pin
  switch $kind {
    reg {
      if {![dict exists $::patch_registers $name]} {
        error "fe: leaf register $name not in the database"
      }
      set iterm [[dict get $::patch_registers $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "fe: leaf port $name not in the database"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"
          && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] ${::prefix}_tie_$::patch_cell_index]
      incr ::patch_cell_index
      lappend ::patch_new_cells [$tie getName]
      set net [new_net]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "fe: leaf $leaf has no source"
}

proc patch_net {net} {
  if {![dict exists $::patch_nets $net]} {
    if {[dict exists $::patch_leaves $net]} {
      dict set ::patch_nets $net [leaf_net [dict get $::patch_leaves $net]]
    } else {
      dict set ::patch_nets $net [new_net]
    }
  }
  return [dict get $::patch_nets $net]
}

# Drivers of a net that nothing reads any more are removed, back through
# their inputs
proc sweep_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return {}
    }
  }
  set removed {}
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [is_register [$inst getMaster]] || [$inst isDoNotTouch]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    lappend removed {*}[sweep_net $input]
  }
  return $removed
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First places of new cells: the mean of the cells they connect to, over
# clock, scan and wide nets left out, repeated so that chains of new cells
# settle between their ends
proc initial_places {insts} {
  set core [$::block getCoreArea]
  set placed {}
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $insts {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}
            || [llength [$net getITerms]] > 30} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ([$other_inst getPlacementStatus] eq "NONE"
                                       && ![dict exists $placed [$other_inst getName]])} {
            continue
          }
          lassign [center $other_inst] cx cy
          set x [expr {$x + $cx}]
          set y [expr {$y + $cy}]
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set x [expr {min(max($x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $insts {
    if {![dict exists $placed [$inst getName]]} {
      error "fe: no connected place for [$inst getName]"
    }
  }
}

proc apply_patch {cells leaves added changed peers prefix} {
  set ::patch_nets {}
  set ::patch_leaves $leaves
  set ::patch_net_index 0
  set ::patch_cell_index 0
  set ::patch_new_cells {}
  set ::patch_registers {}
  foreach inst [$::block getInsts] {
    if {[is_register [$inst getMaster]]} {
      dict set ::patch_registers [register_key [$inst getName]] $inst
    }
  }

  # Added registers, as scan flops unless synchronizer stages
  set new_registers {}
  set scan_registers {}
  foreach entry $added {
    lassign $entry name master plain pins
    if {$plain} {
      set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    } else {
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
        error "fe: added register $name is a $master, which has no scan twin"
      }
      set scan_master [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set inst [odb::dbInst_create $::block $scan_master [db_name $name]]
      lappend scan_registers [$inst getName]
    }
    dict set ::patch_registers [register_key $name] $inst
    lappend new_registers $inst
  }

  # Cone cells
  set new_cells {}
  foreach entry $cells {
    lassign $entry name master pins
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
      error "fe: no master $master for $name"
    }
    set inst [odb::dbInst_create $::block $lib_master ${prefix}_$::patch_cell_index]
    incr ::patch_cell_index
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $inst
  }
  foreach entry $added {
    lassign $entry name master plain pins
    set inst [dict get $::patch_registers [register_key $name]]
    foreach {pin net} $pins {
      if {$pin ne "CLK"} {
        [$inst findITerm $pin] connect [patch_net $net]
      }
    }
  }

  # Changed pins of kept registers, and the logic left without loads
  set removed {}
  foreach {key pin net} $changed {
    set iterm [[dict get $::patch_registers $key] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net]
    lappend removed {*}[sweep_net $old]
  }

  # Places, then each added register's clock from the nearest kept register
  # on its clock net in the new netlist
  foreach name $::patch_new_cells {
    lappend new_cells [$::block findInst $name]
  }
  initial_places [concat $new_registers $new_cells]
  foreach {key keys} $peers {
    set inst [dict get $::patch_registers $key]
    set best ""
    set best_distance 1e30
    foreach peer $keys {
      if {![dict exists $::patch_registers $peer]} {
        continue
      }
      set other [dict get $::patch_registers $peer]
      if {![regexp {^(DFF|SDF)} [[$other getMaster] getName]] || [[$other findITerm CLK] getNet] eq "NULL"} {
        continue
      }
      lassign [center $inst] x0 y0
      lassign [center $other] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "fe: no clock peer for $key"
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    puts "fe: clock of [$inst getName] from [$best getName], net [[[$best findITerm CLK] getNet] getName]"
  }

  set cell_names {}
  foreach inst $new_cells {
    lappend cell_names [$inst getName]
  }
  set register_names {}
  foreach inst $new_registers {
    lappend register_names [$inst getName]
  }
  return [dict create cells $cell_names registers $register_names scan $scan_registers removed $removed]
}

# =============================================================================
# Scan chains
# =============================================================================

# Each added flop goes into its own chain among 1 to 7, after the nearest
# flop of that chain's core section, so that chain lengths stay within one
proc insert_in_chains {names input output} {
  set handle [open $input]
  set rows {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match "#*" $line] || [string match "chain *" $line]} {
      continue
    }
    lappend rows [regexp -all -inline {\S+} $line]
  }
  close $handle

  set used {}
  set edits {}
  foreach name [lsort $names] {
    set inst [$::block findInst $name]
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
      lassign [lindex $rows $index] chain cycle parity tree master element
      if {$chain == 0 || $tree ne "core" || $chain in $used
          || [lindex $rows [expr {$index + 1}] 0] != $chain} {
        continue
      }
      lassign [center [$::block findInst $element]] ex ey
      set distance [expr {abs($ex - $x) + abs($ey - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "fe: no chain left for $name"
    }
    set row [lindex $rows $best]
    set chain [lindex $row 0]
    set neighbor [$::block findInst [lindex $row 5]]
    set next_row [lindex $rows [expr {$best + 1}]]
    set next [$::block findInst [lindex $next_row 5]]
    set next_pin [$next findITerm [expr {[lindex $next_row 3] eq "lockup" ? "D" : "SI"}]]

    # The link's net, hold buffers included, now ends at the new flop
    set link [$next_pin getNet]
    $next_pin disconnect
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect [[$neighbor findITerm SE] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    if {$scan_out eq "NULL"} {
      set scan_out [new_net]
      [$inst findITerm QN] connect $scan_out
    }
    $next_pin connect $scan_out

    set rows [linsert $rows [expr {$best + 1}] \
      [list $chain 0 0 core [[$inst getMaster] getName] $name]]
    lappend used $chain
    lappend edits [format "chain %d: %s after %s (%.1f um), before %s" $chain $name \
      [$neighbor getName] [expr {$best_distance / 1000.0}] [$next getName]]
  }

  # Positions and parities renumbered, lockups at the count before them
  set text {}
  set chain -1
  set body {}
  set rows [concat $rows [list {end}]]
  foreach row $rows {
    if {[lindex $row 0] ne $chain} {
      if {$chain >= 0} {
        lappend text "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $position lockups $lockups"
        lappend text {*}$body
      }
      set chain [lindex $row 0]
      set position 0
      set lockups 0
      set body {}
    }
    if {$chain eq "end"} {
      break
    }
    lassign $row - - - tree master element
    if {$tree eq "lockup"} {
      incr lockups
    } else {
      incr position
    }
    lappend body [format "%d %5d %d %-6s %-24s %s" $chain $position [expr {$position % 2}] \
      $tree $master $element]
  }
  set handle [open $output w]
  puts $handle "# Written by flow/functional_eco.tcl"
  puts $handle "# chain cycle parity tree master instance"
  puts $handle [join $text \n]
  close $handle
  return $edits
}

# =============================================================================
# Placement of new cells
# =============================================================================

# Every other placed cell is locked around the detailed placer, so only the
# named cells move
proc place_new_cells {names start_cells} {
  set moving {}
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "fe: detailed placement of [llength $names] cells failed: $message"
  }
  check_placement
}

# Cells added or resized by repair are legalized with every other cell locked
proc legalize_changed {masters_before} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]
        || [vt_free [dict get $masters_before $name]] ne [vt_free [[$inst getMaster] getName]]} {
      lappend names $name
    }
  }
  place_new_cells $names {}
}

# =============================================================================
# Spare cells
# =============================================================================

set spare_kinds {
  inv   INVx1_ASAP7_75t_L    2
  invx2 INVx2_ASAP7_75t_L    1
  nand  NAND2x1_ASAP7_75t_L  2
  nor   NOR2x1_ASAP7_75t_L   2
  aoi   AOI22x1_ASAP7_75t_L  1
  oai   OAI22x1_ASAP7_75t_L  1
  xor   XOR2x1_ASAP7_75t_L   1
  buf   BUFx2_ASAP7_75t_L    1
  dff   DFFHQNx1_ASAP7_75t_L 2
}

proc inside_macro {x y margin} {
  foreach box $::macro_boxes {
    lassign $box name x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return $box
    }
  }
  return ""
}

# Group centres on a grid over the core. A centre on a macro moves
# sideways to the nearer side of it, and a group is added at any standard
# cell left further than the cover radius from every centre.
proc spare_centres {pitch radius margin} {
  set ::macro_boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$::block getCoreArea]
  set points {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      set macro [inside_macro $x $y $margin]
      if {$macro ne ""} {
        lassign $macro - x0 y0 x1 y1
        set left [expr {$x0 - $margin - 1000}]
        set right [expr {$x1 + $margin + 1000}]
        set x_new [expr {$x - $left < $right - $x ? $left : $right}]
        if {$x_new < [$core xMin] || $x_new > [$core xMax] || [inside_macro $x_new $y $margin] ne ""} {
          set x_new [expr {$x_new == $left ? $right : $left}]
        }
        if {$x_new < [$core xMin] || $x_new > [$core xMax] || [inside_macro $x_new $y $margin] ne ""} {
          continue
        }
        set point [list $x_new $y]
      } else {
        set point [list $x $y]
      }
      set near 0
      foreach other $points {
        if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $pitch / 2} {
          set near 1
        }
      }
      if {!$near} {
        lappend points $point
      }
    }
  }

  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells [center $inst]
    }
  }
  foreach cell $cells {
    lassign $cell x y
    set covered 0
    foreach point $points {
      if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend points $cell
    }
  }
  return $points
}

proc place_spares {start_cells report} {
  set dbu [$::block getDbUnitsPerMicron]
  set pitch  [expr {int(([env_var_exists_and_non_empty FE_SPARE_PITCH] ? $::env(FE_SPARE_PITCH) : 22) * $dbu)}]
  set radius [expr {17 * $dbu}]
  set margin [expr {3 * $dbu}]
  set names {}
  set group 0
  foreach point [spare_centres $pitch $radius $margin] {
    lassign $point x y
    set tie [odb::dbInst_create $::block [$::db findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tie]
    set tie_net [odb::dbNet_create $::block spare_${group}_tie_net]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind master count} $::spare_kinds {
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_${group}_${kind}_$i]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
      }
    }
    foreach inst $cells {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend names [$inst getName]
    }
    incr group
  }

  # global_connect passes over dont_touch cells, so supplies come first
  global_connect
  foreach name $names {
    [$::block findInst $name] setDoNotTouch 1
  }
  foreach net [$::block getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $names
}

# Group places, counts by kind, area, and the standard cell furthest from
# any spare group
proc report_spares {names report} {
  set dbu [$::block getDbUnitsPerMicron]
  set groups {}
  set kinds {}
  set area 0
  foreach name $names {
    set inst [$::block findInst $name]
    regexp {^spare_(\d+)_} $name -> group
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
    lassign [dict get $groups $group] x0 y0 x1 y1 count
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] [expr {$count + 1}]]
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set worst 0
  set worst_cell ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set nearest 1e30
    dict for {group box} $groups {
      lassign $box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  set cell_area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match spare_* [$inst getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  set lines {}
  lappend lines "# Spare cell groups of the release 1.2 ECO"
  lappend lines [format "%-6s %9s %9s %9s %9s %6s" group x0_um y0_um x1_um y1_um cells]
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1 count
    lappend lines [format "%-6s %9.3f %9.3f %9.3f %9.3f %6d" $group \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $count]
  }
  lappend lines ""
  lappend lines [format "%-24s %6s" master count]
  dict for {master count} $kinds {
    lappend lines [format "%-24s %6d" $master $count]
  }
  lappend lines ""
  lappend lines [format "groups                   %6d" [dict size $groups]]
  lappend lines [format "spare cells              %6d" [llength $names]]
  lappend lines [format "spare area (um2)         %9.2f" $area]
  lappend lines [format "other cell area (um2)    %9.2f" $cell_area]
  lappend lines [format "spare share (%%)          %9.2f" [expr {100.0 * $area / $cell_area}]]
  lappend lines [format "furthest cell (um)       %9.2f (%s)" [expr {$worst / double($dbu)}] $worst_cell]
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts [join [lrange $lines end-5 end] \n]
  if {$worst > 20 * $dbu} {
    error "fe: $worst_cell is [expr {$worst / double($dbu)}] um from the nearest spare group"
  }
}

# =============================================================================
# Repair
# =============================================================================

# Loads whose slew exceeds the ratio of the kit's limit (320 ps at every
# corner) at any corner, grouped by net. The timer gives each pin's worst
# slew over the corners.
proc slew_plan {ratio} {
  set limit [sta::max_slew_check_limit]
  if {$limit < 1e-6} {
    set limit [expr {$limit * 1e12}]
  }
  set limit [expr {$ratio * $limit}]
  set plan {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend plan [get_full_name $net] $pin
  }
  dict for {net pins} $plan {
    puts [format "fe: slew, net %s, %d loads over %.1f ps" $net [llength $pins] $limit]
  }
  return $plan
}

# The loads over the limit are moved behind a new buffer, which shortens the
# net and unloads its driver
proc insert_slew_buffers {plan label} {
  set added {}
  set index 0
  dict for {net pins} $plan {
    set name eco_slew_${label}_$index
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
      -buffer_name $name -net_name ${name}_net
    lappend added $name
    incr index
  }
  return $added
}

# Combinational cells on setup paths under the target go to SLVT
proc setup_swaps {target max_paths} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -slack_max $target \
                 -group_path_count $max_paths -endpoint_path_count 1] {
    set path [$end path]
    set start [[$path start_path] pin]
    foreach pin [$path pins] {
      if {![get_property $pin is_port] && ![sta::is_clock $pin]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock] && ![$inst isDoNotTouch]
            && [regexp {_ASAP7_75t_L$} [$master getName]]} {
          dict set candidates [$inst getName] $inst
        }
      }
      if {$pin eq $start} {
        break
      }
    }
  }
  set count 0
  dict for {name inst} $candidates {
    regsub {_L$} [[$inst getMaster] getName] {_SL} twin
    set master [$::db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr count
    }
  }
  return $count
}

# =============================================================================
# Frozen comparison
# =============================================================================

# Start cells moved, resized beyond a Vt swap, or gone, against the cells
# that the patch removed
proc report_frozen {start_cells patch spares} {
  set moved {}
  set resized {}
  set gone {}
  dict for {name entry} $start_cells {
    lassign $entry master x y
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend gone $name
      continue
    }
    if {[[$inst getMaster] getType] in {CORE_SPACER}} {
      continue
    }
    lassign [$inst getLocation] x_now y_now
    if {$x_now != $x || $y_now != $y} {
      lappend moved $name
    }
    if {[vt_free [[$inst getMaster] getName]] ne [vt_free $master]} {
      lappend resized $name
    }
  }
  set unexpected {}
  foreach name $gone {
    if {$name ni [dict get $patch removed]} {
      lappend unexpected $name
    }
  }
  puts "fe: frozen, [llength $moved] start cells moved, [llength $resized] resized,\
    [llength $gone] removed ([llength $unexpected] outside the patch)"
  if {[llength $moved] > 0 || [llength $unexpected] > 0} {
    error "fe: start cells moved {[lrange $moved 0 9]} or removed {[lrange $unexpected 0 9]}"
  }
}
