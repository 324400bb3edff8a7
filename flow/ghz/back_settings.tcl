source flow/back_settings.tcl

# FINISHING
# The placer fills beside each threshold flavour with that flavour's cells, so the
# SLVT twins of the fillers and decaps join the list.
set filler_cells [concat $filler_cells [lmap cell $filler_cells { regsub {_L$} $cell {_SL} }]]
