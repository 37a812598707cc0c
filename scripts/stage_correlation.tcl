# ==============================================================================
# stage_correlation.tcl    Stage timing against sign-off, per corner
# ==============================================================================

set rc_file     $::env(RC_FILE)
set result_dir  $::env(OUT_DIR)
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "$build_dir/signoff"}]
set stages      [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : "cts groute droute final"}]
set corners     {slow fast}
set design_name ossipee

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty: $path"
  }
}

proc read_text {path} {
  need_file $path
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ==============================================================================
# Sign-off endpoints
# ==============================================================================

# Endpoint pin of the first path of a sign-off path report
proc worst_endpoint {report} {
  set text [read_text $report]
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {[regexp {data arrival time} $line]} {
      break
    }
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text] || $pin eq ""} {
    error "no path in $report"
  }
  return $pin
}

# Slack of the path that ends at an endpoint in a sign-off report, or "" if
# the report lists none
proc report_slack_at {report pin} {
  set instance [file dirname $pin]
  set found 0
  foreach line [split [read_text $report] \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      set found [expr {$name eq $instance || $name eq $pin}]
    } elseif {$found && [regexp {(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

# ==============================================================================
# One stage, in a session of its own
# ==============================================================================
if {[info exists ::env(CORRELATION_STAGE)]} {
  set stage $::env(CORRELATION_STAGE)
  set ::env(IN_DB) $build_dir/$stage/$design_name.odb
  need_file $::env(IN_DB)
  source flow/settings.tcl
  source $rc_file
  source flow/route_checks.tcl
  read_tree_constraints $flow_sdc $out_dir/constraints_tree.log

  set rules $platform_dir/rcx_patterns.rules
  switch -- $stage {
    cts {
      estimate_parasitics -placement
    }
    groute {
      # The database keeps no global routes, so they come back from the
      # stage's guides.
      set guides $build_dir/groute/$design_name.guide
      need_file $guides
      read_guides $guides
      estimate_parasitics -global_routing
    }
    droute - eco - final {
      extract_parasitics -ext_model_file $rules -for_timing
    }
    default {
      error "no timing recipe for stage $stage"
    }
  }

  set rows {}
  foreach corner $corners {
    set row [list $stage $corner]
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -corner $corner \
        -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        error "no $delay path at $corner in $stage"
      }
      set worst [lindex $ends 0]
      puts "$stage $corner $delay: worst [format %.3f [get_property $worst slack]] at\
        [get_full_name [get_property $worst endpoint]]"
      lappend row [format %.3f [get_property $worst slack]]
    }
    foreach {delay pin} [list max $::env(SETUP_ENDPOINT) min $::env(HOLD_ENDPOINT)] {
      set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
      if {[llength $ends] == 0} {
        error "no $delay path to $pin at $corner in $stage"
      }
      lappend row [format %.3f [get_property [lindex $ends 0] slack]]
    }
    lappend rows $row
  }
  set channel [open $::env(CORRELATION_ROWS) w]
  puts $channel [join $rows \n]
  close $channel
  exit
}

# ==============================================================================
# Endpoints and sign-off figures
# ==============================================================================
need_file $rc_file
file mkdir $result_dir
set func_dir $signoff_dir/timing/func
set slow_dir $func_dir/slow_1p08V_125C
set fast_dir $func_dir/fast_1p32V_m40C
set reports [dict create \
  slow [list $slow_dir/setup.rpt $slow_dir/hold.rpt] \
  fast [list $fast_dir/setup.rpt $fast_dir/hold.rpt]]

set setup_endpoint [worst_endpoint $slow_dir/setup.rpt]
set hold_endpoint  [worst_endpoint $fast_dir/hold.rpt]
if {[info exists ::env(SETUP_ENDPOINT)]} {
  set setup_endpoint $::env(SETUP_ENDPOINT)
}
if {[info exists ::env(HOLD_ENDPOINT)]} {
  set hold_endpoint $::env(HOLD_ENDPOINT)
}
set ::env(SETUP_ENDPOINT) $setup_endpoint
set ::env(HOLD_ENDPOINT)  $hold_endpoint

set figures [read_text $signoff_dir/report.json]
set signoff_rows {}
foreach corner $corners {
  set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  lassign [dict get $reports $corner] setup_report hold_report
  set row [list signoff $corner]
  foreach kind {setup hold} {
    set key ${kind}_slack_func_${name}_ns
    if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $figures -> value]} {
      error "no $key in $signoff_dir/report.json"
    }
    lappend row [format %.3f $value]
  }
  foreach {report pin} [list $setup_report $setup_endpoint $hold_report $hold_endpoint] {
    set slack [report_slack_at $report $pin]
    lappend row [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
  }
  lappend signoff_rows $row
}

# ==============================================================================
# Stages, one session each
# ==============================================================================
foreach stage $stages {
  need_file $build_dir/$stage/$design_name.odb
}
set table {}
foreach stage $stages {
  set ::env(CORRELATION_STAGE) $stage
  set ::env(OUT_DIR) $result_dir/$stage
  set ::env(CORRELATION_ROWS) $result_dir/$stage.rows
  file delete $result_dir/$stage.rows
  set log $result_dir/$stage.log
  if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash \
      -threads $::env(THREADS) -log $log [info script] >& /dev/null} message]} {
    error "timing of $stage failed, see $log: $message"
  }
  need_file $result_dir/$stage.rows
  foreach line [split [string trim [read_text $result_dir/$stage.rows]] \n] {
    lappend table $line
  }
  puts "$stage: done"
}
set table [concat $table $signoff_rows]

# ==============================================================================
# Table
# ==============================================================================
set header {stage corner setup_wns_ns hold_wns_ns setup_endpoint_ns hold_endpoint_ns}
set channel [open $result_dir/correlation.csv w]
puts $channel [join $header ,]
foreach row $table {
  puts $channel [join $row ,]
}
close $channel

set lines [list \
  "RC settings:    $rc_file" \
  "extraction:     nominal, as the routed stages extract" \
  "setup endpoint: $setup_endpoint" \
  "hold endpoint:  $hold_endpoint" \
  "" \
  [format "%-8s %-6s %10s %10s %12s %12s" stage corner "setup WNS" "hold WNS" "setup end" "hold end"]]
foreach row $table {
  lappend lines [format "%-8s %-6s %10s %10s %12s %12s" {*}$row]
}
set channel [open $result_dir/correlation.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
