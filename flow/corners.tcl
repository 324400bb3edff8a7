# LIBRARIES BY CORNER
# Setup is judged at ss and hold at ff and ss. The SRAM views are typical only and
# serve every corner, with the derates of the constraints.
foreach lef $env(FLOW_LEFS) { read_lef $lef }
set corners $env(BACK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $env(CORNER_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
set_dont_use $dont_use_cells
