# =============================================================================
# eco_bad_route.tcl : router stops and reports the timing ECO must refuse
# =============================================================================

# route_round (flow/eco_route.tcl) routes again only after a stop on a pin
# without an access point (DRT-1231) that names a pin of the design, and
# then only after destroying that pin's net wire. It must fail on a stop
# naming a pin that is not in the design, on any other stop, and on a stop
# that repeats past ECO_ROUTE_RETRIES; route_violations must count the
# violations of a report and fail on a missing one. The router is replaced
# by a stand-in that stops as told. The script fails if any bad case passes:
#   ECO_DB=build/kendang_emt/results/6_final.odb \
#     openroad -exit -no_init tests/cases/eco_bad_route.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $root
source flow/eco_route.tcl

set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/kendang_emt/results/6_final.odb"}]
if {![file exists $database]} {
  error "no database '$database'"
}
set work [file normalize [expr {[info exists ::env(ECO_ROUTE_WORK)] ? $::env(ECO_ROUTE_WORK) : "build/eco_bad_route"}]]
file mkdir $work
set ::env(REPORTS_DIR) $work
set ::env(ECO_ROUTE_RETRIES) 2
read_db $database
set block [ord::get_db_block]
set route_args {}

# A routed scan input of the design
set pin ""
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
    set pin [$inst getName]/SI
    set net [$iterm getNet]
    break
  }
}
if {$pin eq ""} {
  error "no routed scan input in $database"
}

# Stand-in router: stops with the messages listed, one a call, then routes
proc detailed_route {args} {
  set message [lindex $::stops 0]
  set ::stops [lrange $::stops 1 end]
  if {$message ne ""} {
    utl::error DRT [lindex $message 0] [lindex $message 1]
  }
}

set wrong 0
proc expect {name outcome} {
  if {[catch {route_round $name} message]} {
    set got refused
  } else {
    set got routed
  }
  puts "$name: $got ($message)"
  if {$got ne $outcome} {
    puts "$name: expected $outcome"
    incr ::wrong
  }
}

# Good case: one stop on the design's pin, then routed, the net unwired
set ::stops [list [list 1231 "Pin $pin does not have access point"]]
expect good routed
if {[$net getWire] ne "NULL"} {
  puts "good: wire of [$net getName] kept"
  incr wrong
}

# Bad cases
set ::stops [list [list 1231 "Pin no_such_cell/SI does not have access point"]]
expect bad_pin refused
set ::stops [list [list 1001 "stand-in stop of another kind"]]
expect bad_other refused
set stop [list 1231 "Pin $pin does not have access point"]
set ::stops [list $stop $stop $stop $stop]
expect bad_repeat refused

set report $work/violations.rpt
set handle [open $report w]
puts $handle "violation type: Short\n\tsrcs: net1 net2\nviolation type: Metal Spacing\n\tsrcs: net3"
close $handle
set count [route_violations $report]
puts "violations counted: $count"
if {$count != 2} {
  incr wrong
}
if {![catch {route_violations $work/missing.rpt} message]} {
  puts "missing report accepted"
  incr wrong
}
if {$wrong > 0} {
  error "$wrong router cases judged wrong"
}
puts "eco_bad_route: bad stops and reports refused"
