source flow/lib.tcl

foreach name {LEVEL DATABASE VIEWS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
if {![file readable $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
}
set lines [list "level $level" "database $database" "dbu [$block getDbUnitsPerMicron]"]
set die [$block getDieArea]
lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# block terminals and their shapes
foreach bterm [$block getBTerms] {
    lappend lines "bterm [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# masters and their instance counts
set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
    lappend lines "master $master $count"
}

# spare cells and where they stand
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend lines "spare [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
}

# vias, which the layout writes as cells of their own
foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
    lappend lines "via [$via getName]"
}

# layers that hold wires, supply wires and their vias
set layers [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                dict set layers [[$decoder getLayer] getName] wire
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                        dict set layers [$layer getName] supply
                    }
                }
            } else {
                dict set layers [[$box getTechLayer] getName] supply
            }
        }
    }
}
$decoder -delete
dict for {layer kind} $layers {
    lappend lines "layer $layer $kind"
}

# timing views of the level: each corner's file must parse, and its ports are listed
foreach corner {ss tt ff} {
    set path $::env(VIEWS)/$level/${level}_$corner.lib
    if {![file readable $path]} {
        lappend lines "liberty $corner missing $path"
        continue
    }
    if {[catch {read_liberty $path} message]} {
        lappend lines "liberty $corner unparsed $path [string map {"\n" " "} $message]"
        continue
    }
    set cells [get_lib_cells -quiet ${level}_$corner/*]
    lappend lines "liberty $corner read $path [llength $cells] [lmap cell $cells {get_name $cell}]"
    foreach cell $cells {
        foreach port [get_lib_pins -quiet -of_objects $cell] {
            lappend lines "port $corner [get_name $port] [get_property $port direction]"
        }
    }
}

set channel [open $::env(OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts "database of $level: [llength [$block getBTerms]] terminals, [dict size $masters] masters, layers [lsort [dict keys $layers]]"
