source flow/lib.tcl

set top kudu_edf
set partition kudu_port
set platform $::env(FLOW_HOME)/platforms/asap7

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path]} {
        fail "$name: no file $path"
    }
    return $path
}

# targets
# The targets file holds sections of numbers and quoted strings. Any other line stops the script, so
# that a target is never read wrongly.
proc read_targets {path} {
    set targets [dict create]
    set section ""
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim [regsub {#[^"]*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^\[(\w+)\]$} $line -> section]} continue
        if {[regexp {^(\w+)\s*=\s*"([^"]*)"$} $line -> key value]
            || [regexp {^(\w+)\s*=\s*(-?[0-9.]+)$} $line -> key value]} {
            dict set targets $section.$key $value
            continue
        }
        close $channel
        fail "$path: unparsed line: $line"
    }
    close $channel
    return $targets
}

proc target {name} {
    global targets
    if {![dict exists $targets $name]} {
        fail "the targets file has no $name"
    }
    return [dict get $targets $name]
}

# cell views of one corner
# The kit has two equal SIMPLE RVT views at FF, and the older one is read, as in the flow. The SRAM has
# a typical view only, which the SDC derates.
proc read_corner_libraries {corner} {
    global platform
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        foreach vt {RVT LVT SLVT} {
            set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $files]} {
                fail "no $group $vt view at $corner"
            }
            read_liberty [lindex $files 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# Taps, fillers and decaps have no timing view and link as empty boxes. Any other cell without a view
# stops the script.
proc check_views {} {
    set missing {}
    foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
        if {[get_property $inst liberty_cell] ne ""} continue
        set master [get_property $inst ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            dict incr missing $master
        }
    }
    if {[dict size $missing]} {
        fail "cells without a timing view: $missing"
    }
}

proc partition_copies {} {
    global partition
    set copies [get_cells -quiet -filter "ref_name == $partition" *]
    if {![llength $copies]} {
        fail "the top holds no $partition"
    }
    return [lsort [lmap copy $copies {get_full_name $copy}]]
}

# Drivers without parasitics are allowed only where nothing loads them (an unused adder carry or port).
proc check_parasitics {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fail "no parasitic annotation summary"
    }
    set loaded {}
    foreach line [split $report "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            fail "unannotated driver $name is no pin or port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    puts "parasitics: $unannotated drivers without, [llength $loaded] of them loaded, $partial in part"
    if {[llength $loaded] || $partial} {
        fail "loaded drivers without parasitics, first [lrange $loaded 0 4]"
    }
}

proc read_parasitics {top_spef partition_spef} {
    read_spef $top_spef
    foreach copy [partition_copies] {
        read_spef -path $copy $partition_spef
    }
}

# flat design
# Both levels' netlists are linked into one design, and each partition copy takes the partition's
# parasitics under its own instance. The SDC's port budgets follow the mean clock arrival, so it is read
# once the parasitics are in, and they are read again after it because a load set later is timed wrongly
# until then.
proc read_flat {corner mode} {
    global top
    read_corner_libraries $corner
    read_verilog [input_file TOP_NETLIST]
    read_verilog [input_file PORT_NETLIST]
    link_design $top
    check_views

    set top_spef [input_file TOP_SPEF]
    set partition_spef [input_file PORT_SPEF]
    read_parasitics $top_spef $partition_spef
    check_parasitics
    set ::clock_tree_built 1
    read_constraints constraints/$top.$mode.sdc
    if {[file exists constraints/$top.$mode.flat.sdc]} {
        read_constraints constraints/$top.$mode.flat.sdc
    }
    # a further file, for the checks' own failing cases
    if {[info exists ::env(EXTRA_SDC)]} {
        read_constraints [input_file EXTRA_SDC]
    }
    set_propagated_clock [all_clocks]
    read_parasitics $top_spef $partition_spef
}

# Early and late arrival of a clock's rising edge at a pin, in ps.
proc clock_arrival {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# clock pins of a clock's rising-edge flops, without the SRAMs and clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}
