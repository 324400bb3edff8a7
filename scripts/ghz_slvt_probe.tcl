source flow/ghz/settings.tcl
source flow/corners.tcl
source flow/scan_lib.tcl
source flow/ghz/slvt.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
# The swap of the grade's flow, run alone on a routed database at the grade's
# constraints with its sign-off extraction, to a margin of 0 and the cap given.
foreach name {SLVT_PROBE_DB SLVT_PROBE_SPEF SLVT_PROBE_CAP} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
if {![file readable $env(SLVT_PROBE_DB)]} { fail "cannot read the database $env(SLVT_PROBE_DB)" }
if {![file readable $env(SLVT_PROBE_SPEF)]} { fail "cannot read parasitics $env(SLVT_PROBE_SPEF)" }
set slvt_rounds 10

# A database laid out in LVT alone holds no SLVT masters, so their LEF is read again.
read_db $env(SLVT_PROBE_DB)
if {[[ord::get_db] findMaster NAND2xp5_ASAP7_75t_SL] eq "NULL"} {
  read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $env(SLVT_PROBE_SPEF)

report_worst_slack -max
report_tns
slvt_swap probe 0 $env(SLVT_PROBE_CAP)
report_worst_slack -max
report_tns
