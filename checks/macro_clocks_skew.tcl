source flow/common.tcl

set corner $::env(FRT_CORNER)
set slice_build $::env(FRT_SLICE_BUILD)
set def $slice_build/finish.def
set spef $slice_build/finish.spef
set sdc constraints/frt_slice.func.sdc
foreach file [list $def $spef $sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

frt_read_lefs
frt_read_liberty $corner
read_def $def
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set scene [lindex [frt_scenes] 0]

# standard-cell registers, by instance
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master ne $macro_master && ![string match ICG* $master]} {
    dict set register_clock [get_full_name [$pin instance]] $pin
  }
}

set arrivals {}
proc arrival {pin} {
  global arrivals scene
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} {
    dict set arrivals $name [frt_clock_arrival $pin $scene]
  }
  return [dict get $arrivals $name]
}

proc registers_of {pins} {
  global register_clock
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $register_clock $inst]} {
      dict set found $inst [dict get $register_clock $inst]
    }
  }
  return [dict values $found]
}

proc arrivals_of {clock_pins} {
  return [lsearch -all -inline -not [lmap pin $clock_pins {arrival $pin}] {}]
}

# Constant inputs, such as the tied write masks, have no slack.
proc worst_pin_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_path_slack {through side} {
  set worst ""
  foreach path [find_timing_paths -through $through -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc triple {values} {
  if {$values eq {}} {
    return [format "%7s %7s %7s" - - -]
  }
  return [format "%7.1f %7.1f %7.1f" {*}[frt_stats $values]]
}

proc value {number} {
  return [expr {$number eq "" ? "-" : [format %.1f $number]}]
}

# per macro
set write_pins {wen_in waddr_in* wdata_in* wmask_in*}
set read_pins {ren_in raddr_in*}
set macros [lsort [lmap cell [get_cells -hierarchical * -filter "ref_name == $macro_master"] {get_full_name $cell}]]
set rows {}
foreach name $macros {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [regsub {.*/} [get_full_name $pin] {}]
    foreach {side patterns} [list write $write_pins read $read_pins rclk rclk wclk wclk out rdata_out*] {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          dict lappend pins $side $pin
        }
      }
    }
  }
  foreach side {write read rclk wclk out} {
    if {![dict exists $pins $side]} {
      error "$name has no $side pins"
    }
  }

  set rclk [arrival [dict get $pins rclk]]
  set wclk [arrival [dict get $pins wclk]]
  set write_launch [arrivals_of [registers_of [get_fanin -to [dict get $pins write] -startpoints_only]]]
  set read_launch [arrivals_of [registers_of [get_fanin -to [dict get $pins read] -startpoints_only]]]
  set capture [arrivals_of [registers_of [get_fanout -from [dict get $pins out] -endpoints_only]]]
  if {$rclk eq "" || $wclk eq ""} {
    error "$name has no clock arrival"
  }

  dict set rows $name [dict create rclk $rclk wclk $wclk \
    write_launch $write_launch read_launch $read_launch capture $capture \
    write_skew [lmap at $write_launch {expr {$wclk - $at}}] \
    read_skew [lmap at $read_launch {expr {$rclk - $at}}] \
    capture_skew [lmap at $capture {expr {$at - $rclk}}] \
    write_setup [worst_pin_slack [dict get $pins write] max] write_hold [worst_pin_slack [dict get $pins write] min] \
    read_setup [worst_pin_slack [dict get $pins read] max] read_hold [worst_pin_slack [dict get $pins read] min] \
    out_setup [worst_path_slack [dict get $pins out] max] out_hold [worst_path_slack [dict get $pins out] min]]
}

# report
set report [open $reports/macro_clocks.rpt w]
proc line {text} {
  global report
  set text [string trimright $text]
  puts $report $text
  puts $text
}

set period [format %.1f [get_property [get_clocks clk] period]]
line "frt_slice at $corner, [llength $macros] macros, [dict size $register_clock] registers, clk period $period ps, $def"
line ""
line "clock arrival (ps), midway between early and late; registers as count, min, mean, max"
line [format "%-28s %7s %7s  %-31s  %-31s  %-31s" macro rclk wclk "launch into write pins" "launch into read pins" "capture from rdata_out"]
dict for {name row} $rows {
  set cells {}
  foreach key {write_launch read_launch capture} {
    lappend cells [format "%5d %s" [llength [dict get $row $key]] [triple [dict get $row $key]]]
  }
  line [format "%-28s %7.1f %7.1f  %-31s  %-31s  %-31s" $name [dict get $row rclk] [dict get $row wclk] {*}$cells]
}

line ""
line "skew (ps) over the registers, min, mean, max"
line [format "%-28s  %-23s  %-23s  %-23s" macro "wclk - write launch" "rclk - read launch" "capture - rclk"]
dict for {name row} $rows {
  line [format "%-28s  %s  %s  %s" $name [triple [dict get $row write_skew]] [triple [dict get $row read_skew]] \
    [triple [dict get $row capture_skew]]]
}

line ""
line "worst slack (ps)"
line [format "%-28s %12s %11s %11s %10s %10s %9s" macro "write setup" "write hold" "read setup" "read hold" "out setup" "out hold"]
dict for {name row} $rows {
  line [format "%-28s %12s %11s %11s %10s %10s %9s" $name {*}[lmap key {write_setup write_hold read_setup read_hold out_setup out_hold} \
    {value [dict get $row $key]}]]
}

# over all macros
proc pooled {key} {
  global rows
  set values {}
  dict for {name row} $rows {
    lappend values {*}[dict get $row $key]
  }
  return $values
}
line ""
line "all macros (ps)         count     min    mean     max"
foreach {key label} {rclk "" wclk "" write_launch "" read_launch "" capture "" \
  write_skew "wclk - write launch" read_skew "rclk - read launch" capture_skew "capture - rclk"} {
  set values [pooled $key]
  line [format "summary %-13s %5d %s  %s" $key [llength $values] [triple $values] $label]
}
foreach key {write_setup write_hold read_setup read_hold out_setup out_hold} {
  set values [lsearch -all -inline -not [pooled $key] {}]
  line [format "worst %-15s %7s" $key [value [expr {$values eq {} ? "" : [tcl::mathfunc::min {*}$values]}]]]
}
close $report
