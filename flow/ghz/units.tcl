# UNITS
# Flops, macros and every cell that synthesis kept a hierarchical name for carry their
# unit in that name. Each other cell takes the unit that most of its labelled loads
# have, visited from the registers back to the inputs, ties going to the first name. A
# cell that feeds no register, such as an output port's inverter, takes the unit of the
# cells that drive it through repeaters. The clock trees, the scan network, the spares,
# ties and physical cells take no unit and give no unit_vote. The spare check labels cells
# the same way.
proc name_unit {name} {
  if {![regexp {^(g_lane\[[0-9]+\]|u_[a-z0-9_]+)\.} [string map {\\ ""} $name] -> unit]} { return "" }
  return $unit
}

proc unit_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc unit_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    lappend nets $net
  }
  return $nets
}

proc unit_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return $loads
}

proc unit_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc excluded_cells {block} {
  global spare_prefix
  set excluded {}

  # Clock trees from the clock ports, through repeaters and clock gates
  set frontier {}
  foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
  }
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [unit_loads $net] {
      lassign $load inst pin
      set master [[$inst getMaster] getName]
      if {!(([unit_repeater $inst] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK"))} continue
      dict set excluded [$inst getName] 1
      lappend frontier {*}[unit_outputs $inst]
    }
  }

  # Scan network: repeaters that reach only scan inputs, scan outputs and each other
  set repeaters [lmap inst [$block getInsts] { expr {[unit_repeater $inst] ? $inst : [continue]} }]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $repeaters {
      if {[dict exists $excluded [$inst getName]]} continue
      set ends 0
      set scan 1
      foreach net [unit_outputs $inst] {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] ne "OUTPUT"} continue
          incr ends
          if {![string match scan_out* [$bterm getName]]} { set scan 0 }
        }
        foreach load [unit_loads $net] {
          lassign $load other pin
          incr ends
          set master [[$other getMaster] getName]
          if {!([regexp {^(DFF|SDF)} $master] && $pin in {SE SI}) && ![dict exists $excluded [$other getName]]} {
            set scan 0
          }
        }
      }
      if {$ends > 0 && $scan} {
        dict set excluded [$inst getName] 1
        set changed 1
      }
    }
  }

  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [[$inst getMaster] getName]]} {
      dict set excluded [$inst getName] 1
    }
  }
  return $excluded
}

proc unit_vote {name neighbours} {
  global unit_of
  set votes {}
  foreach neighbour $neighbours {
    if {[dict exists $unit_of $neighbour]} { dict incr votes [dict get $unit_of $neighbour] }
  }
  set best ""
  foreach unit [lsort [dict keys $votes]] {
    if {$best eq "" || [dict get $votes $unit] > [dict get $votes $best]} { set best $unit }
  }
  if {$best ne ""} { dict set unit_of $name $best }
}

proc label_units {block} {
  global unit_of
  set unit_of {}
  set excluded [excluded_cells $block]
  set flat {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $excluded $name]} continue
    set unit [name_unit $name]
    if {$unit ne ""} {
      dict set unit_of $name $unit
    } elseif {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set flat $name $inst
    }
  }

  # From the registers back
  set fed {}
  set drivers_of {}
  set waiting {}
  dict for {name inst} $flat {
    set loads {}
    set flat_loads {}
    foreach net [unit_outputs $inst] {
      foreach load [unit_loads $net] {
        set other [[lindex $load 0] getName]
        if {$other eq $name} continue
        lappend loads $other
        if {[dict exists $flat $other]} {
          dict set flat_loads $other 1
          dict set drivers_of $other $name 1
        }
      }
    }
    dict set fed $name $loads
    dict set waiting $name [dict size $flat_loads]
  }
  set ready {}
  dict for {name count} $waiting {
    if {$count == 0} { lappend ready $name }
  }
  set done {}
  while {[llength $ready] > 0} {
    set name [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    unit_vote $name [dict get $fed $name]
    dict set done $name 1
    if {![dict exists $drivers_of $name]} continue
    foreach driver [dict keys [dict get $drivers_of $name]] {
      dict incr waiting $driver -1
      if {[dict get $waiting $driver] == 0} { lappend ready $driver }
    }
  }
  set looped 0
  foreach name [lsort [dict keys $flat]] {
    if {[dict exists $done $name]} continue
    unit_vote $name [dict get $fed $name]
    incr looped
  }

  # Forward from the drivers, through repeaters
  set forward 0
  while 1 {
    set changed 0
    foreach name [lsort [dict keys $flat]] {
      if {[dict exists $unit_of $name]} continue
      set sources {}
      foreach iterm [[dict get $flat $name] getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set source [unit_driver $net]
        while {$source ne "" && [unit_repeater $source]} {
          set input [$source findITerm A]
          set source [expr {$input ne "NULL" && [$input getNet] ne "NULL" ? [unit_driver [$input getNet]] : ""}]
        }
        if {$source ne ""} { lappend sources [$source getName] }
      }
      unit_vote $name $sources
      if {[dict exists $unit_of $name]} { incr changed }
    }
    incr forward $changed
    if {!$changed} break
  }
  puts "spare units: [dict size $unit_of] cells labelled, $looped on loops, $forward from their drivers"
}

proc datapath_unit {unit} {
  foreach pattern $::spare_datapath_units {
    if {[string match $pattern $unit]} { return 1 }
  }
  return 0
}
