# NETLIST TRACING
# Buffers and inverters are looked through, so that repair buffers do not hide a
# flop's clock root or a synchronizer's source.
proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc net_source {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} { return $driver }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "" }
  return [$iterm getNet]
}

# Clock port behind a flop, through repeaters and clock gates.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while {$net ne "" && $net ne "NULL"} {
    set source [net_source $net]
    if {$source eq ""} { return "" }
    if {[string match "*dbBTerm*" $source]} { return [$source getName] }
    set gate [$source getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
    set net [pin_net $gate CLK]
  }
  return ""
}

# Source flop of a D pin, or empty when logic or a port drives it.
proc data_source_flop {inst} {
  set net [pin_net $inst D]
  if {$net eq "" || $net eq "NULL"} { return "" }
  set source [net_source $net]
  if {$source eq "" || [string match "*dbBTerm*" $source]} { return "" }
  set driver [$source getInst]
  if {![is_flop [[$driver getMaster] getName]]} { return "" }
  return $driver
}

# RESET SYNCHRONIZER
# Both stages of the synchronizer on rst_n, found from the port.
proc reset_sync_flops {block} {
  set first {}
  set stages {}
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} continue
    set net [pin_net $inst D]
    if {$net eq "" || $net eq "NULL"} continue
    set source [net_source $net]
    if {$source ne "" && [string match "*dbBTerm*" $source] && [$source getName] eq "rst_n"} {
      lappend first $inst
      dict set stages [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} continue
    set driver [data_source_flop $inst]
    if {$driver ne "" && $driver in $first} { dict set stages [$inst getName] 1 }
  }
  return $stages
}

# SCAN PORTS
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
