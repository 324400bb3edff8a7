read_lef $env(TECH_LEF)

# The platform's cell LEFs stay out, so that every message after this line is about
# the abstract.
puts "reading the abstract $env(ABSTRACT_LEF)"
read_lef $env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster $env(ABSTRACT_CELL)]
if {$master eq "NULL"} { error "no macro $env(ABSTRACT_CELL) in $env(ABSTRACT_LEF)" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} { lappend supplies [$term getName] }
}
set layers {}
foreach obstruction [$master getObstructions] { dict set layers [[$obstruction getTechLayer] getName] 1 }
puts [format "abstract %s: %s, %.3f by %.3f um, %d pins, supplies %s, obstructions on %s" \
  [$master getName] [$master getType] [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]] [lsort $supplies] \
  [lsort [dict keys $layers]]]
