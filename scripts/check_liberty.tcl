# Load one Liberty view (LIBERTY_FILE) in OpenSTA and check that it holds
# the block's cell with its pins. Exits 1 on any failure.
set top gaultheria_src
if {[catch {read_liberty $::env(LIBERTY_FILE)} message]} {
  puts "FAIL  $::env(LIBERTY_FILE): $message"
  exit 1
}
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
  puts "FAIL  $::env(LIBERTY_FILE): no cell $top"
  exit 1
}
set pins [get_lib_pins -quiet */$top/*]
if {[llength $pins] == 0} {
  puts "FAIL  $::env(LIBERTY_FILE): $top has no pins"
  exit 1
}
puts "PASS  $::env(LIBERTY_FILE): [get_full_name $cells], [llength $pins] pins"
exit 0
