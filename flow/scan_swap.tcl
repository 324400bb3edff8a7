source flow/scan_lib.tcl

# SCAN FLOP SWAP
# The scan flop has one more pin pair than its plain twin, so each flop is rebuilt
# under its own name rather than swapped in place, and keeps its placement group.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net $block scan_en]
set unscanned [reset_sync_flops $block]
set swapped 0

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $plain]} continue
  set name [$inst getName]
  if {[dict exists $unscanned $name]} continue

  set data [pin_net $inst D]
  set clock [pin_net $inst CLK]
  set output [pin_net $inst QN]
  set group [$inst getGroup]
  $inst rename "${name}_plain"

  set master [$db findMaster [dict get $scan_flop_map $plain]]
  set scan [odb::dbInst_create $block $master $name]
  if {$data ne "NULL"} { [$scan findITerm D] connect $data }
  if {$clock ne "NULL"} { [$scan findITerm CLK] connect $clock }
  if {$output ne "NULL"} { [$scan findITerm QN] connect $output }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flops, [dict size $unscanned] reset synchronizer flops left plain"
