set run $::env(FRT_POWER_RUN)
set macro_master $::env(FRT_MACRO_MASTER)
set clock_port $::env(FRT_CLOCK_PORT)

# The files that the run's power step read are named in its script, which is
# read as data in a safe interpreter and not run.
set script_file $run/power/power.tcl
set script [open $script_file]
set text [read $script]
close $script
set names [interp create -safe]
foreach script_line [split $text \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $script_line]} {
    $names eval [string map {::so:: {}} $script_line]
  }
}
foreach name {libs odb spef annotate} {
  if {![$names eval [list info exists $name]]} {
    error "$script_file names no $name"
  }
  set $name [$names eval [list set $name]]
}
interp delete $names
set ports_sdc $run/power/ports.sdc
foreach file [concat $libs [list $odb $spef $annotate $ports_sdc]] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

set divider /
set header [open $spef]
for {set count 0} {$count < 40 && [gets $header header_line] >= 0} {incr count} {
  regexp {^\*DIVIDER\s+(\S)} $header_line -> divider
}
close $header
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ports.sdc gives its loads in pF
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $annotate

# groups
proc plain {name} {
  return [string map {\\ {}} $name]
}

set kinds {}
proc kind_of {master} {
  global kinds
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {[string match ICG* $master]} {
      set kind gate
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    }
    dict set kinds $master $kind
  }
  return [dict get $kinds $master]
}

# clock tree: buffers, inverters and clock gates driven from the clock port
set block [ord::get_db_block]
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL"} {
  error "no port $clock_port"
}
set tree {}
set nets [list [$clock_bterm getNet]]
while {$nets ne {}} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[dict exists $tree $name] || [kind_of [[$inst getMaster] getName]] eq "other"} {
      continue
    }
    dict set tree $name [kind_of [[$inst getMaster] getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [plain [get_full_name $cell]] 1
}

set scene [sta::cmd_scene]
set sums {}
set counts {}
set macros {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {$master eq $macro_master} {
    set group macro
    lappend macros $inst
  } elseif {[dict exists $tree $name]} {
    set group clock_tree
  } elseif {[dict exists $registers $name]} {
    set group register
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set group physical
  } else {
    set group logic
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  dict incr counts $group
  foreach part {internal switching leakage} {
    dict set sums $group $part [expr {([dict exists $sums $group $part] ? [dict get $sums $group $part] : 0.0) + [set $part]}]
  }
}
dict for {group parts} $sums {
  puts [format "power %s %d %.9e %.9e %.9e" $group [dict get $counts $group] \
    [dict get $parts internal] [dict get $parts switching] [dict get $parts leakage]]
}

# The clock pins' share of each macro is what its internal power drops by
# when their activity is set to zero, first rclk, then wclk as well.
set macro_pins {}
foreach inst $macros {
  foreach port {rclk wclk wen_in ren_in} {
    dict set macro_pins $inst $port [get_pins -of_objects $inst -filter "lib_pin_name == $port"]
  }
}
set internal {}
foreach step {all rclk wclk} {
  if {$step ne "all"} {
    foreach inst $macros {
      sta::set_power_pin_activity [dict get $macro_pins $inst $step] 0 0
    }
  }
  foreach inst $macros {
    dict set internal $inst $step [lindex [sta::instance_power $inst $scene] 0]
  }
}
foreach inst $macros {
  set nets [lmap port {rclk wclk wen_in ren_in} {plain [get_full_name [get_nets -of_objects [dict get $macro_pins $inst $port]]]}]
  set rclk_power [expr {[dict get $internal $inst all] - [dict get $internal $inst rclk]}]
  set wclk_power [expr {[dict get $internal $inst rclk] - [dict get $internal $inst wclk]}]
  puts [format "macro %s %.9e %.9e %.9e %s" [plain [get_full_name $inst]] $rclk_power $wclk_power \
    [dict get $internal $inst wclk] [join $nets " "]]
}
set gates [llength [lsearch -all [dict values $tree] gate]]
puts "tree $clock_port [expr {[dict size $tree] - $gates}] $gates"
puts "done"
