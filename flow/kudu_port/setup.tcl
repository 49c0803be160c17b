set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BLOCK_BUILD)
set top kudu_port
set constraints constraints/kudu_port.func.sdc

# rvt and lvt at one corner, the slow one unless a view of another is written
# Stages after the clock tree set corners to SS and FF before this file, for hold repair at FF.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {![info exists corners]} {
    set corners [list $corner]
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
}

set site asap7sc7p5t
set tap TAPCELL_ASAP7_75t_R

# outline
# The chip floorplan holds the outline of release 1.4, which was sized for 58% utilization after
# placement, so it is stated here and no longer follows the synthesized cell area.
set outline {101.196 58.860}
set margin 1.08

# reset synchronizers stay plain flops
set scan_exclude {u_intake.u_reset.u_pipe_reset.*}
set scan_chains {core_clk {0 1 2 3 4 5} pipe_clk {6 7}}

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFASRHQNx1_* ICG*DC_*}

# hold cells and margin
# The don't-use above also bars the kit's hold cells. Hold repair alone takes them back, since each gives
# more delay for less area than a BUFx2. Every stage repairs hold to one margin, for the few ps by which
# flat timing reads hold inside a partition worse than the partition alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5

# The partition's input ports take no more hold margin than its other paths, because a few ps on the
# input paths of every mode kept about a hundred hold cells.
set port_hold_margin 0
