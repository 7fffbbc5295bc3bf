# how far the host input budgets move when the register they count from moves by less than a picosecond
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(SPREAD_DB)
read_spef $::env(SPREAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set window [expr {[info exists ::env(SPREAD_WINDOW)] ? $::env(SPREAD_WINDOW) : 1.0}]
set mean [mean_clock_arrival clk]
set candidates {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }
  set middle [expr {($late + $early) / 2.0}]
  if {abs($middle - $mean) <= $window} {
    lappend candidates [list $late [get_full_name $pin] $middle]
  }
}
set candidates [lsort -real -index 0 $candidates]
set earliest [lindex $candidates 0]
set latest [lindex $candidates end]
puts "mean clk arrival [format %.1f $mean] ps; [llength $candidates] registers within $window ps of it"
puts "late arrival among them from [format %.1f [lindex $earliest 0]] ps ([lindex $earliest 1]) to [format %.1f [lindex $latest 0]] ps ([lindex $latest 1])"
puts "spread [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]] ps"

foreach endpoint {u_host.ready_q/D u_host.head_bad_q/D u_host.tail_bad_q/D} {
  set path [find_timing_paths -from [get_ports {host_in_valid host_in_data[*]}] -to [get_pins $endpoint] -path_delay max]
  puts "$endpoint: slack [format %.1f [get_property $path slack]] ps"
}
set path [find_timing_paths -from [get_ports {host_in_valid host_in_data[*] host_out_ready}] -path_delay max]
puts "worst host input: [get_full_name [get_property $path endpoint]] slack [format %.1f [get_property $path slack]] ps"
