source flow/setup.tcl
read_db $build/5_2_route.odb
set before [wire_signatures]

# extraction rewrites every wire, which the check must find
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {![catch {check_wires_kept $before} message]} {
  utl::error FLW 67 "the wire check passed wires that extraction rewrote"
}
puts "the wire check rejects wires that extraction rewrote: $message"
