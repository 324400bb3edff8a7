run,commit,stage,clk_wns_ps,clk_tns_ps,hclk_wns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,cells,note
r01,integration snapshot (uncommitted RTL of 23:37),global placement,21.7,0,866.7,,0.0972 (placer estimate),,6329.6,45965,first full-size placement; LANES 3
r02,1a18dd4,global placement,21.69,0,866.70,,0.0972 (placer estimate),,6329.6,45965,rerun from committed files at 7 threads; identical to r01
