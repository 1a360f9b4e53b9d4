# Opening of every round: the base's routed database and its parasitics,
# timed at the revision's period (FRT_CLK_PERIOD) with every corner loaded.
source [file dirname [info script]]/../flow/common.tcl
set level $::env(FRT_LEVEL)
source [file dirname [info script]]/../flow/$level/settings.tcl
set base $::env(FRT_BASE)
if {![info exists ::frt_clk_period]} {
  error "FRT_CLK_PERIOD is not set"
}

if {$level eq "top"} {
  frt_read_top_corners {SS FF TT}
} else {
  frt_read_lefs
  frt_read_corners {SS FF TT}
}
read_db $base/finish.odb
frt_tool_settings
frt_read_built_constraints
read_spef $base/finish.spef
