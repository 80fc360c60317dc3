# =============================================================================
# hold_estimate_error.tcl : hold slack on placement estimates against SPEF
# =============================================================================

# openroad -exit -no_init -threads 4 scripts/hold_estimate_error.tcl, from the
# project root, with ESTIMATE_SPEF, the extracted parasitics of ESTIMATE_DB
# (default the flow's 6_final.odb). Each corner of ESTIMATE_CORNERS (FF TT)
# and each mode is timed twice in sessions of their own, two at a time: once
# on the wire estimates that the clock tree step repairs on, and once on the
# SPEF. The error is the estimated hold slack less the extracted one, so a
# positive error means the estimate was optimistic.
#
# Endpoints are the data inputs of registers and latches and the input pins of
# macros. Those under ESTIMATE_LIMIT (100 ps) in either timing are kept and
# take the first cause that applies:
#   scan shift    a scan input (SI) or a lockup latch input
#   macro pin     an input pin of a macro
#   cross-domain  a register clocked from another tree than one of its start
#                 points, in func
#   other         the rest

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/corner_libs.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "hold_estimate_error: $message"
  exit 1
}

set db      [setting ESTIMATE_DB build/kendang_emt/results/6_final.odb]
set spef    [setting ESTIMATE_SPEF ""]
set corners [setting ESTIMATE_CORNERS {FF TT}]
set limit   [setting ESTIMATE_LIMIT 100]
set margin  [setting ESTIMATE_MARGIN 15]
set out     [setting ESTIMATE_OUT build/kendang_emt/hold_estimate_error]
set modes   {func shift}
set sources {estimate spef}
set causes  {{scan shift} {macro pin} cross-domain other}

foreach corner $corners {
  if {$corner ni {SS TT FF}} {
    fail "corner '$corner' is not one of SS, TT and FF"
  }
}
foreach {what file} [list database $db SPEF $spef] {
  if {$file eq "" || ![file exists $file]} {
    fail "no $what '$file'"
  }
}

# Hold endpoints: register and latch data inputs, macro inputs
# (macros count as registers too, so their pins come twice)
proc hold_endpoints {} {
  set candidates [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        lappend candidates $pin
      }
    }
  }
  set pins {}
  foreach pin $candidates {
    set name [get_full_name $pin]
    if {![info exists seen($name)]} {
      set seen($name) 1
      lappend pins $pin
    }
  }
  return $pins
}

# =============================================================================
# Timing session: one corner, mode and parasitics source
# =============================================================================

if {[setting ESTIMATE_SESSION ""] ni {"" classify}} {
  lassign $::env(ESTIMATE_SESSION) corner mode source
  read_db $db
  read_corner_libs $corner
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # The clock tree step's wire model, clock wires included
  if {$source eq "estimate"} {
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
    }
    source flow/parasitics.tcl
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }

  set table [open $out/$corner.$mode.$source.tsv w]
  set timed 0
  foreach pin [hold_endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      puts $table "[get_full_name $pin]\t$slack"
      incr timed
    }
  }
  close $table
  if {$timed == 0} {
    fail "$corner $mode $source: no endpoint with a hold check"
  }
  puts "hold_estimate_error: $corner $mode $source, $timed endpoints timed"
  exit 0
}

# =============================================================================
# Cause session: func clocks of the kept endpoints
# =============================================================================

proc register_clocks {} {
  set clocks {}
  foreach clock_pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    foreach clock [get_property $clock_pin clocks] {
      dict lappend clocks $name [get_full_name $clock]
    }
  }
  return $clocks
}

proc endpoint_cause {pin clocks} {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[get_property $pin lib_pin_name] eq "SI" || [string match scan_lockup_* $name]} {
    return "scan shift"
  }
  if {[[sta::sta_to_db_inst $inst] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return "macro pin"
  }
  if {![dict exists $clocks $name]} {
    return "other"
  }
  set own [dict get $clocks $name]
  foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat] {
    set start_name [get_full_name $start]
    if {![dict exists $clocks $start_name]} {
      continue
    }
    foreach clock [dict get $clocks $start_name] {
      if {$clock ni $own} {
        return "cross-domain"
      }
    }
  }
  return "other"
}

if {[setting ESTIMATE_SESSION ""] eq "classify"} {
  read_db $db
  read_corner_libs FF
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  set handle [open $out/kept.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    set wanted($name) 1
  }
  close $handle

  set clocks [register_clocks]
  set table [open $out/causes.tsv w]
  set found 0
  foreach pin [hold_endpoints] {
    set name [get_full_name $pin]
    if {[info exists wanted($name)]} {
      puts $table "$name\t[endpoint_cause $pin $clocks]"
      incr found
    }
  }
  close $table
  if {$found != [array size wanted]} {
    fail "[expr {[array size wanted] - $found}] kept endpoints not found in func"
  }
  exit 0
}

# =============================================================================
# Sessions, two at a time
# =============================================================================

file mkdir $out
set jobs {}
foreach corner $corners {
  foreach mode $modes {
    foreach source $sources {
      lappend jobs [list $corner $mode $source]
    }
  }
}

proc session_done {key log channel bytes {error ""}} {
  close $log
  fconfigure $channel -blocking 1
  if {[catch {close $channel}] || $error ne ""} {
    set ::failed($key) 1
  }
  incr ::running -1
}

# Each session's output goes to its log through the event loop, so that
# neither stalls on a full pipe while the other runs.
proc run_sessions {jobs} {
  set ::running 0
  foreach job $jobs {
    set key [join $job .]
    set ::env(ESTIMATE_SESSION) $job
    set log [open $::out/$key.log w]
    set channel [open "|openroad -exit -no_init -threads 4 [info script] 2>@1" r]
    fconfigure $channel -blocking 0
    incr ::running
    fcopy $channel $log -command [list session_done $key $log $channel]
  }
  while {$::running > 0} {
    vwait ::running
  }
  unset ::env(ESTIMATE_SESSION)
}

foreach {first second} $jobs {
  run_sessions [lsearch -all -inline -not [list $first $second] {}]
}
foreach job $jobs {
  if {[info exists failed([join $job .])]} {
    fail "the session [join $job] failed (log in $out/[join $job .].log)"
  }
}

# =============================================================================
# Endpoints kept
# =============================================================================

proc read_slacks {file} {
  set slacks {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      fail "$file: unparsed line '$line'"
    }
    dict set slacks {*}$fields
  }
  close $handle
  return $slacks
}

set kept {}
foreach corner $corners {
  foreach mode $modes {
    set estimated [read_slacks $out/$corner.$mode.estimate.tsv]
    set extracted [read_slacks $out/$corner.$mode.spef.tsv]
    set pairs($corner,$mode) {}
    dict for {pin slack} $estimated {
      if {![dict exists $extracted $pin]} {
        fail "$corner $mode: $pin is timed on estimates only"
      }
      set spef_slack [dict get $extracted $pin]
      if {min($slack, $spef_slack) < $limit} {
        lappend pairs($corner,$mode) [list $pin $slack $spef_slack]
        dict set kept $pin 1
      }
    }
    dict for {pin slack} $extracted {
      if {![dict exists $estimated $pin]} {
        fail "$corner $mode: $pin is timed on the SPEF only"
      }
    }
  }
}
if {[dict size $kept] == 0} {
  fail "no endpoint under $limit ps"
}

set handle [open $out/kept.txt w]
puts $handle [join [dict keys $kept] "\n"]
close $handle
set ::env(ESTIMATE_SESSION) classify
if {[catch {exec -ignorestderr openroad -exit -no_init -threads 4 [info script] > $out/classify.log 2>@1}]} {
  fail "the cause session failed (log in $out/classify.log)"
}
unset ::env(ESTIMATE_SESSION)

set handle [open $out/causes.tsv]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] pin cause
  set cause_of($pin) $cause
}
close $handle

# =============================================================================
# Errors by corner, mode and cause
# =============================================================================

proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max($index, 0)}]]
}

set table [open $out/endpoints.tsv w]
puts $table [join {corner mode cause endpoint estimated_ps extracted_ps error_ps} "\t"]
foreach corner $corners {
  foreach mode $modes {
    foreach cause [concat $causes all] {
      set errors($corner,$mode,$cause) {}
    }
    foreach pair $pairs($corner,$mode) {
      lassign $pair pin slack spef_slack
      if {![info exists cause_of($pin)]} {
        fail "no cause for $pin"
      }
      set cause $cause_of($pin)
      set error [expr {$slack - $spef_slack}]
      set missed [expr {$slack >= $margin && $spef_slack < 0}]
      lappend errors($corner,$mode,$cause) [list $error $missed]
      lappend errors($corner,$mode,all) [list $error $missed]
      puts $table [join [list $corner $mode $cause $pin [format %.3f $slack] [format %.3f $spef_slack] [format %.3f $error]] "\t"]
    }
  }
}
close $table

set summary [open $out/summary.txt w]
proc say {text} {
  puts $::summary $text
  puts $text
}

say "hold_estimate_error: $db"
say "estimated (placement wires, flow/parasitics.tcl) less extracted ($spef) hold slack, ps"
say "endpoints under $limit ps in either timing, positive error is an optimistic estimate"
say ">$margin: error above the repair margin, missed: estimated $margin ps or more but extracted below 0"
say ""
say [format "%-3s %-6s %-13s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
  corner mode cause count mean stdev p1 p5 p50 p95 p99 worst ">$margin" missed]
foreach corner $corners {
  foreach mode $modes {
    foreach cause [concat $causes all] {
      set values {}
      set misses 0
      foreach entry $errors($corner,$mode,$cause) {
        lappend values [lindex $entry 0]
        incr misses [lindex $entry 1]
      }
      set count [llength $values]
      if {$count == 0} {
        say [format "%-3s %-6s %-13s %6d" $corner $mode $cause 0]
        continue
      }
      set sum 0.0
      set above 0
      foreach value $values {
        set sum [expr {$sum + $value}]
        if {$value > $margin} {
          incr above
        }
      }
      set mean [expr {$sum / $count}]
      set squares 0.0
      foreach value $values {
        set squares [expr {$squares + ($value - $mean) ** 2}]
      }
      set stdev [expr {$count > 1 ? sqrt($squares / ($count - 1)) : 0.0}]
      set sorted [lsort -real $values]
      set line [format "%-3s %-6s %-13s %6d %7.2f %7.2f" $corner $mode $cause $count $mean $stdev]
      foreach fraction {0.01 0.05 0.50 0.95 0.99} {
        append line [format " %7.2f" [percentile $sorted $fraction]]
      }
      append line [format " %7.2f %7d %7d" [lindex $sorted end] $above $misses]
      say $line
    }
  }
}
close $summary
