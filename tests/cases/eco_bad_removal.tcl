# =============================================================================
# eco_bad_removal.tcl : removal lists the timing ECO must refuse
# =============================================================================

# remove_hold_buffers (flow/eco_hold.tcl) must fail, and leave every
# instance in place, on an empty list and on a list holding a clock buffer
# beside a hold buffer. The script fails if either list is accepted:
#   ECO_DB=build/kendang_emt/results/6_final.odb \
#     openroad -exit -no_init tests/cases/eco_bad_removal.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $root
source scripts/corner_libs.tcl
source flow/eco_hold.tcl

set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/kendang_emt/results/6_final.odb"}]
if {![file exists $database]} {
  error "no database '$database'"
}
read_corner_libs FF
read_db $database
set block [ord::get_db_block]

set clock_buffer ""
set hold_buffer ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$clock_buffer eq "" && [string match clkbuf_* $name]} {
    set clock_buffer $name
  }
  if {$hold_buffer eq "" && [string match hold* $name]} {
    set hold_buffer $name
  }
}
if {$clock_buffer eq "" || $hold_buffer eq ""} {
  error "no clock buffer or no hold buffer in $database"
}
set count [llength [$block getInsts]]

# Bad lists
set accepted 0
foreach list [list {} [list $hold_buffer $clock_buffer]] {
  if {[catch {remove_hold_buffers $list} message]} {
    puts "refused {$list}: $message"
  } else {
    puts "accepted {$list}"
    incr accepted
  }
}
if {[llength [$block getInsts]] != $count} {
  error "[expr {$count - [llength [$block getInsts]]}] instances removed"
}
if {$accepted > 0} {
  error "$accepted bad removal lists accepted"
}
puts "eco_bad_removal: both lists refused, $count instances in place"
