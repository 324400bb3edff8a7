# CLOCK SINKS
# Arrival of the rising edge at each clock pin of a clock, by instance: the late arrival,
# or with "middle" the mean of the early and late ones, which takes the OCV derates out.
# The SRAM clock pins come apart from the registers'. Clock gates are not registers, and
# the registers behind them are.
proc clock_sink_arrivals {clock {edge late}} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_property $pin instance]
    set arrival [get_property $pin arrival_max_rise]
    if {$edge eq "middle"} {
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $early]} { error "no early arrival at [get_full_name $pin] ($early)" }
      set arrival [expr {($arrival + $early) / 2.0}]
    }
    if {![string is double -strict $arrival] || !($arrival > -1e6 && $arrival < 1e6)} {
      error "no arrival at [get_full_name $pin] ($arrival)"
    }
    if {[string match fakeram* [get_name [get_property $instance liberty_cell]]]} {
      dict set srams [get_name $instance] $arrival
    } else {
      dict set registers [get_name $instance] $arrival
    }
  }
  return [list $registers $srams]
}
