source flow/common.tcl

set corner $::env(FRT_CORNER)
set mode $::env(FRT_MODE)
set top_build $::env(FRT_TOP_BUILD)
set slice_build $::env(FRT_SLICE_BUILD)
set top_spef $::env(FRT_TOP_SPEF)
set slice_spef $::env(FRT_SLICE_SPEF)

foreach file [list $top_build/finish.v $slice_build/finish.v $slice_spef $top_spef \
    constraints/frt_top.$mode.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# one corner, linked from Liberty
frt_read_liberty $corner
read_verilog $top_build/finish.v
read_verilog $slice_build/finish.v
link_design frt_top

# parasitics by instance path
set slices 0
foreach inst [get_cells u_slice_*] {
  read_spef -path [get_full_name $inst] $slice_spef
  incr slices
}
if {$slices != 8} {
  error "found $slices slices, expected 8"
}
read_spef $top_spef
report_parasitic_annotation -report_unannotated > $reports/${mode}_[string tolower $corner]_annotation.rpt

# port budgets from the top's own registers
# Linked flat, at_mean_arrival would also count the slices' registers, which
# are clocked later than the top's own. Each time the constraints source the
# sign-off's SDC procedures, at_mean_arrival is replaced by a lookup of the
# reference registers that the top's own sign-off picked with the slices read
# as views.
set reference_pins $::env(FRT_REFERENCE_PINS)
set referenced {}
proc flat_reference_pins {args} {
  proc ::at_mean_arrival {clock} {
    global reference_pins referenced
    if {![dict exists $reference_pins $clock]} {
      error "no reference register for $clock"
    }
    set pin [sta::find_pin [dict get $reference_pins $clock]]
    if {$pin eq "" || $pin eq "NULL"} {
      error "reference register [dict get $reference_pins $clock] of $clock is not in the design"
    }
    lappend referenced $clock
    return [list -clock $clock -reference_pin $pin]
  }
}
trace add execution source leave flat_reference_pins

# constraints of the routed design
set ::clock_tree_built 1
read_sdc constraints/frt_top.$mode.sdc
set_propagated_clock [all_clocks]
trace remove execution source leave flat_reference_pins
foreach clock [dict keys $reference_pins] {
  if {$clock ni $referenced} {
    error "the constraints took no reference register for $clock"
  }
  puts "reference $clock [dict get $reference_pins $clock]"
}

# The register files inside the slices have a typical view only, so they carry
# twice the cells' derate, as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

report_checks -path_delay max -digits 1 > $reports/${mode}_[string tolower $corner]_setup.rpt
report_checks -path_delay min -digits 1 > $reports/${mode}_[string tolower $corner]_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${mode}_[string tolower $corner]_electrical.rpt
# worst endpoint of each side
proc worst_path {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return {none none}
  }
  return [list [frt_ps [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

proc endpoint_text {path} {
  if {[lindex $path 0] eq "none"} {
    return none
  }
  return [format "%.1f ps at %s" {*}$path]
}

puts [format "flat %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner \
  [frt_ps [sta::worst_slack -max]] [frt_ps [sta::worst_slack -min]]]
puts "worst setup at [lindex [worst_path max] 1], worst hold at [lindex [worst_path min] 1]"

# hold inside the slices and across their boundary
set pins {slice_clock {} top_clock {} slice_data {} top_data {}}
foreach side {clock data} {
  foreach pin [all_registers -${side}_pins] {
    set level [expr {[string match u_slice_* [get_full_name $pin]] ? "slice" : "top"}]
    dict lappend pins ${level}_$side $pin
  }
}
set inside [worst_path min -to [dict get $pins slice_data]]
set across {none none}
foreach {from to} {top_clock slice_data slice_clock top_data} {
  set path [worst_path min -from [dict get $pins $from] -to [dict get $pins $to]]
  if {[lindex $path 0] ne "none" && ([lindex $across 0] eq "none" || [lindex $path 0] < [lindex $across 0])} {
    set across $path
  }
}
set ports [worst_path min -to [all_outputs]]
puts "hold inside the slices [endpoint_text $inside], across their boundary [endpoint_text $across],\
  at the outputs [endpoint_text $ports]"
