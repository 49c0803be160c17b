set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BLOCK_BUILD)
set top kudu_edf
set constraints constraints/kudu_edf.func.sdc

# partition views
# The partition's run leaves its abstract and slow timing view in its own build folder. A trial before
# that run can name another folder with both files in PORT_VIEWS.
set port_views build/kudu_port
if {[info exists ::env(PORT_VIEWS)]} {
    set port_views $::env(PORT_VIEWS)
}
set port_lef $port_views/kudu_port.lef
set ram_lef $platform/lef/fakeram_256x64.lef
set ram_lib $platform/lib/NLDM/fakeram_256x64.lib

# rvt and lvt at the slow corner
# Stages after the clock tree set corners to SS and FF before this file, for hold repair at FF. The SRAM
# has a typical view only, which stands in at both corners.
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}
foreach each $corners {
    set options {}
    if {[llength $corners] > 1} {
        set options [list -corner [string tolower $each]]
    }
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        foreach vt {RVT LVT} {
            read_liberty {*}$options [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${each}_nldm_*.lib*] 0]
        }
    }
    read_liberty {*}$options $ram_lib
    read_liberty {*}$options $port_views/kudu_port_[string tolower $each].lib
}

set site asap7sc7p5t
set tap TAPCELL_ASAP7_75t_R

# scan
# Reset synchronizers stay plain flops. Chains 0 to 63 are the partitions' own and pass straight through,
# so only 64 to 83 are stitched here.
set scan_exclude {u_reset_pipe.u_sync.* u_cfg_reset_sync.*}
set scan_chains {core_clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79 80 81 82} cfg_clk {83}}

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFASRHQNx1_* ICG*DC_*}

# hold cells and margin
# The don't-use above also bars the kit's hold cells. Hold repair alone takes them back, since each gives
# more delay for less area than a BUFx2. Every stage repairs hold to one margin, for the difference
# between the partition's timing view and flat timing at the partition pins.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5

# Paths from input ports keep 10 ps more in the hold trim, as the sign-off and flat timing measure their
# input delays from other reference registers than the flow does.
set port_hold_margin 10

# setup margin
# Repair after the clock tree aims at 25 ps of setup slack, the top's sign-off target, since the
# layout tool's own extraction reads core_clk paths 8 to 10 ps slower than the sign-off's and a repair
# stops once it meets its margin.
set setup_margin 25
