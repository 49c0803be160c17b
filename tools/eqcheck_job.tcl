lassign $argv top folder clocks
set libraries [lrange $argv 3 end]
set block [file dirname $folder]

# The netlist, the synthesis hints and the held inputs default to the placed block's.
set netlist_file $block/place.v
if {[info exists ::env(EQCHECK_NETLIST)]} {
    set netlist_file $::env(EQCHECK_NETLIST)
}
set hints $block/stages
if {[info exists ::env(EQCHECK_HINTS)]} {
    set hints $::env(EQCHECK_HINTS)
}
set constants {scan_en: 0}
if {[info exists ::env(EQCHECK_CONSTANTS)]} {
    set constants $::env(EQCHECK_CONSTANTS)
}

# netlists without the scan outputs
proc strip_scan_out {source target} {
    set channel [open $source]
    set netlist [read $channel]
    close $channel
    if {![regsub {(\n\s*)output\s+(\[\d+:\d+\]\s+)?scan_out;} $netlist {\1wire \2scan_out;} netlist]} {
        puts stderr "eqcheck_job: no scan_out declaration in $source"
        exit 1
    }
    if {![regsub {(module\s+\S+\s*\([^)]*?),\s*scan_out\s*([,)])} $netlist {\1\2} netlist]} {
        puts stderr "eqcheck_job: no scan_out in the port list of $source"
        exit 1
    }
    set channel [open $target w]
    puts -nonewline $channel $netlist
    close $channel
}
strip_scan_out $netlist_file $folder/in/net.v

# Against a netlist synthesized from the same RTL, such as a functional ECO's patched sources, the
# registers keep their names, so they are paired one to one and no hints are needed.
if {[info exists ::env(EQCHECK_GOLDEN)]} {
    strip_scan_out $::env(EQCHECK_GOLDEN) $folder/in/golden.v
    set channel [open $folder/job.yaml w]
    puts $channel "input_paths:"
    puts $channel "  - \['in/golden.v', 'in/ref.v.boxes'\]"
    puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
    puts $channel "verilog_design1_top: '$top'"
    puts $channel "verilog_design2_top: '$top'"
    puts $channel "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
    puts $channel "registers: paired"
    puts $channel "golden_x: free"
    puts $channel "coarse_cells: true"
    puts $channel "clock: \[[join $clocks {, }]\]"
    puts $channel "control_rule: off"
    puts $channel "constants: {$constants}"
    puts $channel "clock_gates: as_enables"
    puts $channel "report_json: report.json"
    puts $channel "budget_wall_s: 1800"
    puts $channel "threads: 4"
    close $channel
    exit 0
}

file copy -force $hints $folder/in/stages

# keys that the hints of synthesis ask for, such as the clock gates it inferred
set needs {}
set channel [open $folder/in/stages/hints.lec]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^# the job needs (\S+): (\S+)} $line -> key value]} { lappend needs "$key: $value" }
}
close $channel

# An x that the RTL leaves open, such as a read past the end of a ring, may take any value in the netlist.
set golden_x free
set channel [open $folder/in/findings.txt]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $channel

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "control_rule: off"
puts $channel "constants: {$constants}"
foreach need $needs {
    puts $channel $need
}
puts $channel "hints: \['in/stages'\]"
puts $channel "report_json: report.json"
puts $channel "budget_wall_s: 1800"
puts $channel "threads: 8"
close $channel
