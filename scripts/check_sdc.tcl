# Hand-off constraints on the netlist alone

set sdc $::env(CHECK_SDC)

# Read the libraries and the netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Read the constraints, and stop on any message that reading them gives
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  error "check_sdc: reading $sdc stopped: $message"
}
if {$messages ne ""} {
  puts $messages
  error "check_sdc: reading $sdc gave [llength [split $messages \n]] messages"
}

# Report what was read
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  error "check_sdc: $sdc defines no clock"
}
set file [open $sdc]
set text [read $file]
close $file
set counts {}
foreach command {set_input_delay set_output_delay set_case_analysis set_max_delay set_false_path} {
  lappend counts "[regexp -all -line "^$command\\M" $text] $command"
}
puts "check_sdc: [file tail $sdc] read cleanly, clocks $clocks, [join $counts {, }]"
