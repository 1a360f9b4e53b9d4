set target 54.0
set tolerance 1.5

if {[catch {
  set def $::env(FRT_DEF)
  if {![file exists $def]} {
    error "missing $def"
  }
  set kit $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $kit/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/fakeregfile_128x64.lef
  read_def $def

  # cells, taps and macros; fill and decap are left out
  set block [ord::get_db_block]
  set used 0.0
  set counted 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match {DECAP*} [$master getName]]} {
      incr skipped
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr counted
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$counted == 0 || $core_area <= 0} {
    error "no cells or no core in $def"
  }
  set utilization [expr {100.0 * $used / $core_area}]
} message]} {
  puts "FAIL slice utilization: $message"
  exit 1
}

set detail [format "%.2f%% of the core (%d cells, taps and macros; %d fill and decap left out), target %.0f%% within %.1f points" \
  $utilization $counted $skipped $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  puts "PASS slice utilization: $detail"
} else {
  puts "FAIL slice utilization: $detail"
  exit 1
}
