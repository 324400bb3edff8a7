set mask_dir $env(MASK_DIR)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $mask_dir/final.def
source flow/ghz/settings.tcl

# The unused spares in one highlight colour, the used ones in another, and the nets of
# the change drawn over the placement with the other routing and the supplies hidden.
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  gui::set_display_controls $option visible false
}
set used {}
set file [open $mask_dir/used_spares.txt]
foreach line [split [string trim [read $file]] \n] { dict set used [lindex $line 1] 1 }
close $file
if {[dict size $used] == 0} { error "no used spare listed" }
select -type Inst -name ${spare_prefix}* -highlight 0
foreach name [dict keys $used] { select -type Inst -name $name -highlight 1 }
set file [open $mask_dir/touched_nets.txt]
set nets [split [string trim [read $file]] \n]
close $file
foreach name $nets { select -type Net -name $name -highlight 2 }
puts "used spares highlighted: [dict size $used], nets of the change: [llength $nets]"

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 760 \
  $env(PICTURE)
