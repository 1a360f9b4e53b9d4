# the base's routed database, timed at the revision's period
source [file dirname [info script]]/base.tcl
source [file dirname [info script]]/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
frt_report_timing eco_start
frt_report_corners eco_start
eco_read_drives

# rounds
# A round aims 15 ps past the period on the base's parasitics, because
# routing the grown cells again and the new extraction take some of it back.
# It ends when the extracted layout meets setup with 5 ps in hand. Hold stays
# at no less than 10 ps, the margin that the slice keeps for flat timing.
# The specification allows 5% of the level's standard cells to be touched;
# the search stops at 4%, to leave room for the cells placed again.
set eco_uncertainty 30
set aim 15
set setup_target 5
set hold_floor 10
# a demonstration may raise the floor above the base's worst hold
if {[info exists ::env(FRT_HOLD_FLOOR)]} {
  set hold_floor $::env(FRT_HOLD_FLOOR)
}
set round_limit 3
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] &&
      ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set budget [expr {int(0.04 * $cells)}]
set spent 0

for {set round 1} {$round <= $round_limit} {incr round} {
  if {[frt_ps [sta::worst_slack -max]] >= $setup_target} {
    break
  }
  global_route -start_incremental
  set changed [eco_search $aim $hold_floor [expr {$budget - $spent}] 8 10]
  set touched [eco_place $changed 3.0]
  eco_route $touched
  incr spent [dict size $changed]

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/round$round.spef
  read_spef $build/round$round.spef
  frt_save_stage round$round
  frt_report_timing round$round
  frt_report_corners round$round
  eco_round_report $round $changed $touched
  if {$spent >= $budget || [dict size $changed] == 0} {
    break
  }
}

frt_finish

# picture of the changed cells
if {[glob -nocomplain $reports/eco_round*_cells.rpt] ne {}} {
  frt_draw_stage eco [file dirname [info script]]/image.tcl
}
