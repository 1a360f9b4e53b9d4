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
report_parasitic_annotation > $reports/${mode}_[string tolower $corner]_annotation.rpt

# constraints of the routed design
set ::clock_tree_built 1
read_sdc constraints/frt_top.$mode.sdc
set_propagated_clock [all_clocks]

# The register files inside the slices have a typical view only, so they carry
# twice the cells' derate, as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

report_checks -path_delay max -digits 1 > $reports/${mode}_[string tolower $corner]_setup.rpt
report_checks -path_delay min -digits 1 > $reports/${mode}_[string tolower $corner]_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${mode}_[string tolower $corner]_electrical.rpt
# worst endpoint of each side
proc worst_endpoint {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return none
  }
  return [get_full_name [get_property $path endpoint]]
}

puts [format "flat %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner \
  [frt_ps [sta::worst_slack -max]] [frt_ps [sta::worst_slack -min]]]
puts "worst setup at [worst_endpoint max], worst hold at [worst_endpoint min]"
