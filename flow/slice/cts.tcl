source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs
frt_read_corners {SS FF TT}
frt_load_stage place
frt_read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# port buffers
# Every input gets a buffer of its own, which repairs keep. buffer_ports
# passes over scan_en, which the constraints hold constant, so it gets one here.
buffer_ports -inputs
insert_buffer -net $scan_enable -buffer_cell $port_buffer -buffer_name ${scan_enable}_port \
  -net_name ${scan_enable}_buffered
set_opt_config -keep_port_buffers 1
detailed_placement

# macros off the register tree
# The tree builder would balance the macros' clock pins with the registers.
# Each macro's read clock pin and the clock pin of the gate in front of its
# write clock are taken off the clock net here and get a branch of their own
# below.
set clock_net [[$block findBTerm clk] getNet]
set macros [frt_instances_of $macro_master]
set write_gates {}
foreach inst $macros {
  set gate [[frt_driver [[$inst findITerm wclk] getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "the write clock of [$inst getName] is driven by [$gate getName], not a clock gate"
  }
  dict set write_gates [$inst getName] $gate
  [$inst findITerm rclk] disconnect
  [$gate findITerm CLK] disconnect
}

# register tree
clock_tree_synthesis
report_cts -out_file $reports/cts_tree.rpt

# macro branch
# Each column of macros gets a buffer on the net behind the tree's first
# buffer, which drives one buffer beside each macro's clock pins. The branch
# has two stages after the trunk where the register tree has three or four, so
# the macros are clocked about 80 ps ahead of the registers at SS (45 at FF).
# That pays the macros' 50 ps hold and gives the same time to the read path.
# A macro's write clock comes from its gate, which takes the place of the
# leaf buffer for that pin: it hangs on the column's net and is sized to the
# buffer's delay, so the write clock keeps the read clock's lead. The kit's
# wires are too resistive for one buffer to reach several macros.
set write_gate_cell ICGx8DC_ASAP7_75t_R
set column_buffer_cell BUFx16f_ASAP7_75t_R
set macro_buffer_cell BUFx16f_ASAP7_75t_R
set loads [$clock_net getITerms]
if {[llength $loads] != 1} {
  error "the clock port drives [llength $loads] pins after the tree, expected its first buffer"
}
set trunk [[[[lindex $loads 0] getInst] findITerm Y] getNet]

proc clock_buffer {name master input} {
  global block db macro_branch
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend macro_branch $inst $output
  return $inst
}

# x beside a macro's clock pins, clear of the pin-side keep-out, and their y
proc beside_clock_pins {macro} {
  global pin_keepout
  set pin [[$macro findITerm rclk] getBBox]
  set box [$macro getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x [expr {[dbu_um [$box xMin]] - $pin_keepout - 1.0}]
  } else {
    set x [expr {[dbu_um [$box xMax]] + $pin_keepout + 0.2}]
  }
  return [list $x [dbu_um [$pin yMin]]]
}

set macro_branch {}
set columns {}
foreach inst $macros {
  dict lappend columns [lindex [regexp -inline {(key|state)_(hi|lo)} [$inst getName]] 0] $inst
}
dict for {role members} $columns {
  set column [clock_buffer ${role}_macro_clock $column_buffer_cell $trunk]
  set column_net [[$column findITerm Y] getNet]
  set ys {}
  foreach inst $members {
    set name [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} [$inst getName] {}] _]
    set leaf [clock_buffer ${name}_clock $macro_buffer_cell $column_net]
    set net [[$leaf findITerm Y] getNet]
    set gate [dict get $write_gates [$inst getName]]
    [$inst findITerm rclk] connect $net
    [$gate findITerm CLK] connect $column_net
    $gate swapMaster [$db findMaster $write_gate_cell]
    $gate setDoNotTouch 1
    lassign [beside_clock_pins $inst] x y
    $leaf setLocation [um $x] [um $y]
    $leaf setPlacementStatus PLACED
    $gate setLocation [um $x] [um [expr {$y - 0.27}]]
    $gate setPlacementStatus PLACED
    lappend ys $y
  }
  set y [lindex [frt_stats $ys] 1]
  $column setLocation [um $x] [um [snap $y 0.27]]
  $column setPlacementStatus PLACED
}
detailed_placement
foreach object $macro_branch {
  set_dont_touch [$object getName]
}

# budgets from the built tree
frt_read_built_constraints
estimate_parasitics -placement
frt_report_clocks cts_tree
frt_report_timing cts_tree

# repair
# Setup is repaired at SS and hold at SS and FF together. The hold margin
# covers the few ps by which hold inside the slice reads worse at the top.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
frt_report_clocks cts
frt_report_timing cts
frt_save_stage cts
