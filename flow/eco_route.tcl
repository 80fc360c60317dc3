# =============================================================================
# eco_route.tcl : detailed routing of a timing ECO round, and its checks
# =============================================================================

# Sourced by flow/eco.tcl, and by tests/cases/eco_bad_route.tcl. The
# procedures read ::block and ::route_args from the caller.

# Pins that the router found without an access point (DRT-1231) in its log
proc access_failures {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Routing violations that the router left, from its report
proc route_violations {report} {
  if {![file exists $report]} {
    error "eco: no routing violation report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Detailed routing of a round
# On a routed block the router can stop in a late iteration on a kept net's
# pin that has no access point (DRT-1231, on a scan input in run C7's ECO,
# a net that the edits left alone). The sign-off command's closing notes
# (section asap7) give the way out seen to route clean: destroy that net's
# wire and route again. The router's messages go to a log of each attempt,
# and any other stop, a pin that is not found, or a failure left after
# ECO_ROUTE_RETRIES more attempts stops the ECO.
proc route_round {label} {
  set retries 3
  if {[info exists ::env(ECO_ROUTE_RETRIES)] && $::env(ECO_ROUTE_RETRIES) ne ""} {
    set retries $::env(ECO_ROUTE_RETRIES)
  }
  for {set attempt 1} {1} {incr attempt} {
    set log $::env(REPORTS_DIR)/6_eco_${label}_route$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route {*}$::route_args} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set pins [access_failures $log]
    if {[llength $pins] == 0 || $attempt > $retries} {
      error "eco: $label, detailed routing stopped on attempt $attempt: $message"
    }
    foreach pin $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set term_name [string range $pin [expr {$split + 1}] end]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: $label, DRT-1231 names $pin, whose instance is not in the design"
      }
      set iterm [$inst findITerm $term_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $label, DRT-1231 names $pin, which has no net"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: $label, attempt $attempt stopped on DRT-1231 at $pin, wire of [$net getName] destroyed"
    }
  }
}
