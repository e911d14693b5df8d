# Crossings over the AV1 fence

# Options from the environment
proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "crossing_report: FAIL, $name is not set"
    exit 1
  }
  return $default
}
set odb_file [option CROSSING_ODB ""]
set spef_file [option CROSSING_SPEF ""]
set sdc_file [option CROSSING_SDC ""]
set liberty_files [option CROSSING_LIBS ""]
foreach name {WEST_STRIP AV1_WIDTH SOUTH_CHANNEL} {
  option $name ""
}
set minimum_drive [option CROSSING_MIN_DRIVE 3]
set allowed_layers [option CROSSING_LAYERS "M6 M7"]
set fence_script [file join [file dirname [file normalize [info script]]] .. flow fence.tcl]

# Check the inputs
foreach name [concat $odb_file $spef_file $sdc_file $liberty_files $fence_script] {
  if {![file exists $name]} {
    puts "crossing_report: FAIL, $name does not exist, nothing was measured"
    exit 1
  }
}

# Return the drive strength in a master's name (x1p5 is 1.5, xp67 is 0.67)
proc drive_strength {master} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7} [$master getName] -> whole fraction]} {
    return ""
  }
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}

# Sort a cell into flop, gate, buffer, inverter, macro or logic
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return flop
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "cell $name of [$inst getName] has no Liberty view"
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return logic
}

# Follow a net's parents to the first net of its tree
proc root {parent id} {
  while {[dict get $parent $id] != $id} {
    set id [dict get $parent $id]
  }
  return $id
}

# Return a count with its noun, plural when needed
proc count_of {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc repeater {inst} {
  return [expr {[cell_kind $inst] in {buffer inverter}}]
}

# Return the driving pin of a net: an output iterm, an input port, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return a pin's x in DBU: the centre of a standard cell, the pin itself on a macro or port
proc pin_x {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$term getAvgXY] found x y
    if {$found} {
      return $x
    }
  }
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc side {x} {
  lassign $::fence x0 y0 x1 y1
  if {$x < $x0} {
    return west
  }
  if {$x > $x1} {
    return east
  }
  return middle
}

# Return 1 when a cell's centre lies inside the fence rectangle
proc inside_fence {inst} {
  lassign $::fence x0 y0 x1 y1
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Return the pins over their slew limit, from the timer's own list of violators. Every line
# that names a violation must parse, and the count must match the timer's, or the report fails.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      error "unparsed slew line: $line"
    }
    dict set pins $pin [list $slew $limit]
  }
  set count [sta::max_slew_violation_count]
  if {$count != [dict size $pins]} {
    error "the timer counts $count slew violations, the report listed [dict size $pins]"
  }
  return $pins
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# Walk back from a driver through buffers and inverters to the cell that launches the value
proc launch_of {term} {
  set repeaters 0
  for {set step 0} {$step < 32} {incr step} {
    if {[string match *dbBTerm* $term]} {
      return [list port $term $repeaters]
    }
    set inst [$term getInst]
    if {[string match u_iso/* [$inst getName]] && ![repeater $inst]} {
      return [list clamp $term $repeaters]
    }
    if {![repeater $inst]} {
      return [list [cell_kind $inst] $term $repeaters]
    }
    set net [input_net $inst]
    if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
      return [list undriven $term $repeaters]
    }
    incr repeaters
    set term [net_driver $net]
  }
  error "no launching cell within 32 repeaters of [term_name $term]"
}

# Walk forward from a load through buffers and inverters to the cells that capture the value,
# adding "kind term repeaters" to the named list
proc capture_of {term repeaters listname} {
  upvar $listname captures
  if {$repeaters > 32} {
    error "no capturing cell within 32 repeaters of [term_name $term]"
  }
  if {[string match *dbBTerm* $term]} {
    lappend captures [list port $term $repeaters]
    return
  }
  set inst [$term getInst]
  if {![repeater $inst]} {
    lappend captures [list [cell_kind $inst] $term $repeaters]
    return
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return
  }
  foreach next [net_loads $net] {
    capture_of $next [expr {$repeaters + 1}] captures
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Add up a net's routed segments by layer, in all and over the fence, in DBU
proc wire_lengths {net} {
  lassign $::fence x0 y0 x1 y1
  set total 0
  set over [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0 $over 0]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$shape cget -layer] getName]
      set width [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY]) - $width}]
      incr total $length
      set left [expr {max([$box xMin], $x0)}]
      set right [expr {min([$box xMax], $x1)}]
      set bottom [expr {max([$box yMin], $y0)}]
      set top [expr {min([$box yMax], $y1)}]
      if {$left < $right && $bottom < $top} {
        dict incr over $layer [expr {max($right - $left, $top - $bottom)}]
      }
    }
  }
  return [list $total $over 1]
}

# Return the worst setup slack at a pin in ps, or "untimed"
proc pin_slack {term} {
  if {[string match *dbBTerm* $term]} {
    set pin [get_ports -quiet [$term getName]]
  } else {
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
  if {[llength $pin] != 1} {
    error "[term_name $term] is not found by the timer"
  }
  set value [get_property $pin slack_max]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return untimed
  }
  return $value
}

proc report {} {
  global odb_file spef_file sdc_file liberty_files fence_script minimum_drive allowed_layers

  # Read the slow corner, the database and its parasitics
  puts "crossing_report: $odb_file"
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "crossing_report: parasitics from $spef_file"
  read_spef $spef_file
  set ::clock_tree_built 1
  source $sdc_file

  set slew_over [slew_violators]
  puts "crossing_report: [dict size $slew_over] pins over their slew limit in the whole block"

  # Find the fence
  source $fence_script
  set ::fence [av1_box]
  set group [av1_group]
  lassign [lmap value $::fence {expr {$value / double($dbu)}}] x0 y0 x1 y1
  puts [format "crossing_report: fence x %.3f to %.3f um, y %.3f to %.3f um" $x0 $x1 $y0 $y1]

  # Join VDD nets through the repeaters that stand between the strips
  puts "crossing_report: sorting the pins of every VDD signal net"
  set parent [dict create]
  set members [dict create]
  set clock_nets 0
  set vdd_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
      }
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {![string match *dbBTerm* $driver]} {
      set inst [$driver getInst]
      if {[$inst getGroup] eq $group || [av1_cell $inst]} {
        continue
      }
    }
    lappend vdd_nets $net
    dict set parent [$net getId] [$net getId]
  }
  set channel_repeaters 0
  foreach net $vdd_nets {
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[side [pin_x $driver]] ne "middle" || ![repeater $inst]} {
      continue
    }
    set input [input_net $inst]
    if {$input eq "NULL" || ![dict exists $parent [$input getId]]} {
      continue
    }
    incr channel_repeaters
    dict set parent [root $parent [$net getId]] [root $parent [$input getId]]
  }
  foreach net $vdd_nets {
    dict lappend members [root $parent [$net getId]] $net
  }
  puts "crossing_report: [llength $vdd_nets] VDD signal nets, $clock_nets clock nets left out,\
    $channel_repeaters repeaters between the strips"

  # Keep the trees whose pins reach both strips
  set crossings {}
  dict for {id nets} $members {
    set west 0
    set east 0
    foreach net $nets {
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        switch [side [pin_x $term]] {
          west { incr west }
          east { incr east }
        }
      }
    }
    if {$west && $east} {
      lappend crossings $nets
    }
  }
  puts "crossing_report: [llength $crossings] crossings between the west and east strips"
  if {![llength $crossings]} {
    error "no VDD net reaches both strips, so the fence or the database is not the one expected"
  }

  # Measure each crossing
  set rows {}
  set misses {}
  set tags [dict create]
  set worst [dict create]
  set negative 0
  set index 0
  foreach nets $crossings {
    incr index
    if {$index % 25 == 0} {
      puts "crossing_report: $index of [llength $crossings] measured"
    }
    set first [lindex $nets 0]
    foreach net $nets {
      set driver [net_driver $net]
      if {[string match *dbBTerm* $driver] || ![repeater [$driver getInst]] || [side [pin_x $driver]] ne "middle"} {
        set first $net
        break
      }
    }
    set driver [net_driver $first]
    set launch_side [side [pin_x $driver]]
    set name [string map {\\ ""} [$first getName]]
    set reasons [dict create]

    # Driver and its strength
    if {[string match *dbBTerm* $driver]} {
      set driver_cell port
      set strength ""
    } else {
      set driver_cell [string map {_ASAP7_75t ""} [[[$driver getInst] getMaster] getName]]
      set strength [drive_strength [[$driver getInst] getMaster]]
    }
    if {$strength eq "" || $strength < $minimum_drive} {
      dict set reasons drive "driven by $driver_cell"
    }

    # Launch behind the driver
    lassign [launch_of $driver] launch_kind launch_term launch_repeaters
    if {$launch_kind ne "flop"} {
      dict set reasons "launch $launch_kind" "launched by $launch_kind"
    } elseif {$launch_repeaters > 1} {
      dict set reasons strip "[count_of $launch_repeaters repeater] after the launching flop"
    }

    # Captures on the far strip, past the repeaters between the strips
    set captures {}
    foreach net $nets {
      foreach term [net_loads $net] {
        set load_side [side [pin_x $term]]
        if {$load_side ne "middle" && $load_side ne $launch_side} {
          capture_of $term 0 captures
        }
      }
    }
    set capture_counts [dict create]
    set capture_repeaters 0
    foreach capture $captures {
      lassign $capture kind term repeaters
      dict incr capture_counts $kind
      set capture_repeaters [expr {max($capture_repeaters, $repeaters)}]
    }
    set capture_text [join [lmap {kind count} $capture_counts {string cat "$count $kind"}] ", "]
    if {[dict keys $capture_counts] ne "flop"} {
      dict set reasons capture "captured by $capture_text"
    }
    if {$capture_repeaters > 0} {
      dict append reasons strip [expr {[dict exists $reasons strip] ? ", " : ""}]
      dict append reasons strip "[count_of $capture_repeaters repeater] before the capturing cells"
    }
    set between [expr {[llength $nets] - 1}]
    if {$between > 0} {
      dict set reasons channel "[count_of $between repeater] between the strips"
    }
    set inside 0
    foreach net $nets {
      set net_driver_term [net_driver $net]
      if {![string match *dbBTerm* $net_driver_term] && [repeater [$net_driver_term getInst]] && \
          [inside_fence [$net_driver_term getInst]]} {
        incr inside
      }
    }
    if {$inside} {
      dict set reasons inside "[count_of $inside repeater] inside the fence"
    }
    set over_limit {}
    foreach net $nets {
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set pin_name [expr {[string match *dbBTerm* $term] ? [$term getName] : [term_name $term]}]
        if {[dict exists $slew_over $pin_name]} {
          lassign [dict get $slew_over $pin_name] value limit
          lappend over_limit "$pin_name $value ps (at most $limit)"
        }
      }
    }
    if {[llength $over_limit]} {
      dict set reasons slew "slew over the limit at [join $over_limit {, }]"
    }

    # Layers over the fence and wire length
    set length 0
    set over [dict create]
    set unrouted 0
    foreach net $nets {
      lassign [wire_lengths $net] net_length net_over routed
      incr length $net_length
      dict for {layer value} $net_over {
        dict incr over $layer $value
      }
      if {!$routed} {
        incr unrouted
      }
    }
    if {$unrouted} {
      dict set reasons unrouted "[count_of $unrouted net] without a routed wire"
    }
    set wrong_layers {}
    set over_parts {}
    foreach layer [lsort [dict keys $over]] {
      lappend over_parts [format "%s %.0f" $layer [expr {[dict get $over $layer] / double($dbu)}]]
      if {$layer ni $allowed_layers} {
        lappend wrong_layers $layer
      }
    }
    if {[llength $wrong_layers]} {
      dict set reasons layers "over the fence on [join $wrong_layers /]"
    }
    set over_text [expr {[llength $over_parts] ? [join $over_parts ", "] : "channel only"}]

    # Worst setup slack through the crossing
    set slack untimed
    foreach net $nets {
      set value [pin_slack [net_driver $net]]
      if {$value ne "untimed" && ($slack eq "untimed" || $value < $slack)} {
        set slack $value
      }
    }
    if {$slack ne "untimed"} {
      set class [expr {$launch_kind eq "flop" ? "flop" : "other"}]
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $name]
      }
      if {$slack < 0} {
        incr negative
        dict set reasons slack [format "setup slack %.1f ps" $slack]
      }
      set slack [format %.1f $slack]
    }

    lappend rows [list $name [dict get {west W-E east E-W middle mid} $launch_side] $driver_cell $strength \
      [expr {$launch_repeaters ? "$launch_kind+$launch_repeaters" : $launch_kind}] $capture_text $capture_repeaters \
      $between [expr {$length / double($dbu)}] $over_text $slack]
    # The plan's rule covers repeaters inside the fence, routing, slew and setup slack; the rest is
    # reported
    foreach tag [dict keys $reasons] {
      dict incr tags $tag
    }
    set broken [dict filter $reasons script {tag text} {expr {$tag in {inside unrouted slew slack}}}]
    if {[dict size $broken]} {
      lappend misses [list $name [join [dict values $broken] "; "]]
    }
  }

  # Print the crossings
  puts ""
  puts "Crossings at the slow corner with extracted parasitics (um, ps). Launch gives the launching cell and"
  puts "the repeaters after it, rep the repeaters before the capturing cells, chan those between the strips."
  puts [format "  %-40s %-4s %-14s %5s %-9s %-20s %4s %4s %7s %-46s %s" net dir driver drive launch capture \
    rep chan length "over the fence" slack]
  foreach row [lsort -index 0 $rows] {
    lassign $row name direction cell strength launch capture capture_repeaters between length over slack
    puts [format "  %-40s %-4s %-14s %5s %-9s %-20s %4d %4d %7.1f %-46s %s" $name $direction $cell $strength $launch \
      $capture $capture_repeaters $between $length $over $slack]
  }

  # Summarize against the plan
  set titles [dict create drive "driver below x$minimum_drive" "launch logic" "launched by logic" \
    "launch clamp" "launched by a clamp" "launch port" "launched by a port" "launch macro" "launched by a memory" \
    "launch gate" "launched by a clock gate" "launch undriven" "undriven" \
    strip "repeaters in the strips" capture "captured through logic, a gate or a port" \
    channel "repeaters between the strips" layers "layers other than [join $allowed_layers /] over the fence" \
    unrouted "unrouted" inside "repeaters inside the fence" slew "a pin over its slew limit" \
    slack "negative setup slack"]
  puts ""
  puts "Plan: every net routed, no repeater inside the fence, every pin within its slew limit and setup slack"
  puts "of 0 or more at the slow corner; drivers below x$minimum_drive, repeaters in the channel or the strips,"
  puts "launches and captures other than flops and layers other than [join $allowed_layers /] over the fence are reported"
  puts [format "  %-44s %d" "crossings" [llength $crossings]]
  puts [format "  %-44s %d" "holding the plan" [expr {[llength $crossings] - [llength $misses]}]]
  puts [format "  %-44s %d" "missing the plan" [llength $misses]]
  dict for {tag title} $titles {
    if {[dict exists $tags $tag]} {
      puts [format "    %-42s %d" $title [dict get $tags $tag]]
    }
  }
  foreach {class title} {flop "worst slack, launched by flops" other "worst slack, other launches"} {
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] value net
      puts [format "  %-44s %.1f ps (%s)" $title $value $net]
    }
  }
  puts [format "  %-44s %d" "with negative setup slack" $negative]
  if {![dict size $worst]} {
    error "no crossing is timed, so the constraints were not applied"
  }
  if {[llength $misses]} {
    puts ""
    puts "Crossings that miss the plan"
    foreach miss [lsort -index 0 $misses] {
      puts [format "  %-40s %s" {*}$miss]
    }
  }
  return [llength $misses]
}

# Run the report, so that any error fails it
if {[catch {report} result]} {
  puts "crossing_report: FAIL, $result"
  exit 1
}
puts ""
if {$result} {
  puts "crossing_report: FAIL, $result crossings miss the plan"
  exit 1
}
puts "crossing_report: PASS"
exit 0
