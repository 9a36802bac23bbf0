# Gaultheria-SRC check of the ECO routing's held nets (flow/eco_hold.tcl)

# On the placed ECO database (HOLD_ODB), every net with wires is held and
# released with no router between, which must pass; then it is held
# again, the wires of the first held net and of HOLD_NET are swapped in
# the list of held nets, and the release must fail. Prints PASS or FAIL.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
source $::env(HOLD_TCL)

set status PASS
set held [eco_hold $block [dict create]]
if {[catch {eco_release $held} message]} {
  puts "held and released with no change, the release failed: $message"
  set status FAIL
}

set held [eco_hold $block [dict create]]
# two held nets' wires swapped in the list, as a slip in keeping them
set index [lsearch -exact $held [$block findNet $::env(HOLD_NET)]]
if {$index < 0 || $index < 4} {
  puts "$::env(HOLD_NET) is not a held net after the first"
  set status FAIL
} else {
  set other [lindex $held 1]
  lset held 1 [lindex $held [expr {$index + 1}]]
  lset held [expr {$index + 1}] $other
  if {[catch {eco_release $held} message]} {
    puts "two held nets' wires swapped, the release failed as it must: $message"
  } else {
    puts "two held nets' wires swapped, the release passed"
    set status FAIL
  }
}
puts $status
