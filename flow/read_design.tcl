# LIBRARIES
foreach lef $env(FLOW_LEFS) { read_lef $lef }
foreach lib $env(FLOW_LIBS) { read_liberty $lib }
set_dont_use $dont_use_cells
