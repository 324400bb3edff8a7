proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE MAP
# Clusters by number, each with its centre in database units, its cells by kind and
# its tie nets, as the hand-off view of the spare map gives them.
proc read_spare_map {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[catch {open $path} map]} { fail "cannot read the spare map $path" }
  set header {}
  set clusters {}
  while {[gets $map line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} { fail "spare map line not of [llength $header] fields: $line" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    set cells {}
    foreach kind {inv nand nor xor flop aoi oai ao buf} {
      foreach entry [split [dict get $row $kind] ,] {
        set name [lindex [string trim $entry] 0]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "spare $name of the map is not in the database" }
        dict lappend cells $kind $inst
      }
    }
    set tie_nets {}
    foreach entry [split [dict get $row tie_nets] ,] {
      set net [$block findNet [lindex [string trim $entry] 0]]
      if {$net eq "NULL"} { fail "tie net $entry of cluster [dict get $row cluster] is not in the database" }
      lappend tie_nets $net
    }
    dict set clusters [dict get $row cluster] [list [expr {round([dict get $row centre_x] * $dbu)}] \
      [expr {round([dict get $row centre_y] * $dbu)}] $cells $tie_nets [dict get $row unit]]
  }
  close $map
  if {[dict size $clusters] == 0} { fail "the spare map $path holds no cluster" }
  return $clusters
}

# M1 ON A NET
# A path on M1 with a second point, or a rectangle on M1, is a wire. A path that only
# starts a via on M1 is not.
proc m1_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set layer ""
  set points 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set points 0
      }
      4 - 5 {
        incr points
        if {$layer eq "M1" && $points > 1} { incr count }
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
        set points 1
      }
      8 {
        if {[[$decoder getLayer] getName] eq "M1"} { incr count }
      }
    }
  }
  return $count
}

# CHANGE TABLE
# One row a spare: function, instance it is placed near, kind, inputs as PIN=REFERENCE,
# output net or -, and loads of the released netlist that move onto the output or -.
proc read_change_table {path} {
  if {[catch {open $path} table]} { fail "cannot read the change table $path" }
  set rows {}
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "change table line not of six fields: $line" }
    lappend rows $fields
  }
  close $table
  if {[llength $rows] == 0} { fail "the change table $path is empty" }
  return $rows
}
