# Power figures of a sign-off run

package require json

set tag "power_figures:"

proc fail {text} {
  global tag
  puts "$tag FAIL $text"
  exit 1
}

proc note {text} {
  global tag
  puts "$tag $text"
}

# Arguments: the run's report, then optionally a power_workload log and the largest difference in %
lassign $argv report log tolerance_pct
if {$report eq "" || ![file isfile $report]} {
  fail "no sign-off report '$report'"
}
set channel [open $report]
set data [json::json2dict [read $channel]]
close $channel
if {![dict exists $data checks power]} {
  fail "$report has no power check"
}
set check [dict get $data checks power]

# Items and figures of the power check
foreach item [dict get $check items] {
  note "[dict get $item status] [dict get $item name]: [dict get $item text]"
}
set figures [dict get $check figures]
set names {power_mw clock_power_mw internal_power_mw switching_power_mw leakage_power_mw sequential_power_mw
  combinational_power_mw macro_power_mw pad_power_mw workload_ns workload_energy_nj}
foreach name $names {
  if {![dict exists $figures $name value]} {
    fail "the power check gives no $name"
  }
  note [format "%-24s %12.3f" $name [dict get $figures $name value]]
}
if {[dict get $check status] ne "pass"} {
  fail "the power check ended [dict get $check status]"
}

# Compare the project's own figures with sign-off's
if {$log ne ""} {
  if {![file isfile $log]} {
    fail "no log '$log'"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {power_workload: total ([0-9.]+) mW, clock network ([0-9.]+) mW} $text -> total clock]} {
    fail "$log gives no total and clock network power"
  }
  set status 0
  foreach {label own name} [list total $total power_mw "clock network" $clock clock_power_mw] {
    set reference [dict get $figures $name value]
    set difference [expr {$own - $reference}]
    set percent [expr {100.0 * $difference / $reference}]
    note [format "%-14s own %9.3f mW, sign-off %9.3f mW, difference %+7.3f mW (%+.2f %%)" $label $own \
      $reference $difference $percent]
    if {abs($percent) > $tolerance_pct} {
      puts "$tag FAIL $label differs by more than $tolerance_pct %"
      set status 1
    }
  }
  if {$status} {
    exit 1
  }
}
note "done"
