source flow/common.tcl

set corner $::env(FRT_CORNER)
set mode $::env(FRT_MODE)
set top_build $::env(FRT_TOP_BUILD)
set top_spef $::env(FRT_TOP_SPEF)
set view $::env(FRT_SLICE_BUILD)/views/frt_slice_[string tolower $corner].lib

foreach file [list $view $top_build/finish.v $top_spef constraints/frt_top.$mode.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# the top with the slices as views
frt_read_liberty $corner [list $view]
read_verilog $top_build/finish.v
link_design frt_top
read_spef $top_spef

set ::clock_tree_built 1
read_sdc constraints/frt_top.$mode.sdc
set_propagated_clock [all_clocks]

# reference registers of the port budgets
foreach clock {clk ref_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference register for $clock"
  }
  puts "reference $clock [get_full_name [lindex $words $at+1]]"
}
