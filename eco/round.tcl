# the base's routed database, timed at the revision's period
source [file dirname [info script]]/base.tcl
frt_report_timing eco_start
frt_report_corners eco_start

# The round changes cells only where the revision's period is missed. Both
# levels of this base meet 900 MHz as routed, so no repair step is written
# yet, and a base that misses stops the round here.
set setup [frt_ps [sta::worst_slack -max]]
set hold [frt_ps [sta::worst_slack -min]]
if {$setup < 0 || $hold < 0} {
  error [format "the base misses the revision's period: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# revision database, unchanged from the base
# checks/eco_touched.py counts the cells touched against the base.
set start [llength [[ord::get_db_block] getInsts]]
frt_save_stage finish
frt_link_final
# The copy keeps the base's date, which reads as older than the new database.
file copy -force $base/finish.spef $build/finish.spef
exec touch $build/finish.spef
set summary [open $reports/eco_round.rpt w]
puts $summary [format "setup_wns_ps %.1f" $setup]
puts $summary [format "tns_ps %.1f" [frt_ps [sta::total_negative_slack -max]]]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary "instances $start"
close $summary
