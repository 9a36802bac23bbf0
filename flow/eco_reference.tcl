# Gaultheria-SRC: the port budgets' reference registers at the fast corner
#
# Sign-off times each corner in a session of its own, and the SDC refers
# each port budget to the register nearest that corner's mean clock
# arrival. A session with several corners holds one reference register
# for all of them, and the flow's SDC holds the one chosen after the
# clock tree. On revision B's routed wires in route 08 that register was
# clocked 8.4 ps later at the fast corner than the one that sign-off's
# fast session chose, so the ECO read the hold at req_addr[0] 8.4 ps
# better than sign-off (about 17.7 against 9.25 ps) and never worked it.
# The ECO repairs hold at the fast corner, so this session loads only the
# fast corner's libraries with the ECO's extracted wires, reads the
# project SDC as the flow does, and prints the registers that it chooses,
# for eco.tcl to put in the ECO's SDC.
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  puts "eco_reference: $clock [mean_clock_arrival $clock] $label"
}
