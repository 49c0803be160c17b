Trunk plan
==========

The core_clk trunk is built by ``flow/kudu_edf/cts.tcl`` from the plan in
``flow/kudu_edf/trunk_plan.tcl``: the west entry and its repeater on the feed, the root at the die centre,
two branches at one and three quarters of the width, and a tap at the centre of each partition column,
with its four regional gates, the free buffer of the column's ungated tree and the buffers of the
crosspoint gates and pipe clock muxes. Column 1's tap stands west of the process monitor keep-out, with
no trunk buffer inside it. Its leg is 133.3 um against 116.9 um for the other three, and its routed
arrival stays within 2 ps of theirs.

The tables below are the routed top's report, written by ``make trunk-kudu_edf`` (the trunk report script,
one corner a session) on the layout of commit 1121a86 with the flow of e2bfc42, and copied here. Wire
lengths are routed. Arrivals are from the ``core_clk`` port, early and late with the 5% derates, and
``mid`` is their mean; ``plan um`` is the planned path length from the entry to a regional gate. A
partition pin's ``registers`` column adds the partition's own tree from its timing view.

Every partition clock pin lies within 11.1 ps of the plan's 250 ps at SS and within 5.8 ps of the others,
against 30 ps for both. At FF the pins arrive at 164.0 to 168.1 ps, 4.1 ps apart.

Slow corner (SS)
----------------

::

    wire (um)            plan      final
    feed                223.8      222.9
    root                226.4      230.8
    branch_west         113.2      112.8
    branch_east         113.2      115.2
    tap_0               116.9      116.1
    tap_1               133.3      133.5
    tap_2               116.9      116.0
    tap_3               116.9      115.7
    
    arrival (ps)              plan um      early       late        mid
    entry                           -       48.9       58.2       53.5
    repeater                        -       84.9       99.3       92.1
    root                            -      127.4      147.7      137.6
    branch_west                     -      171.6      198.1      184.8
    branch_east                     -      172.5      199.2      185.8
    tap_0                           -      205.2      237.7      221.5
    free_0                          -      227.6      263.5      245.5
    tap_1                           -      207.0      239.7      223.3
    free_1                          -      232.8      269.7      251.2
    tap_2                           -      208.5      241.5      225.0
    free_2                          -      232.9      269.9      251.4
    tap_3                           -      206.1      238.7      222.4
    free_3                          -      231.4      268.3      249.8
    gate calendar_0             402.1      206.3      239.2      222.7
    gate calendar_1             402.1      206.8      239.7      223.3
    gate calendar_2             401.4      208.6      241.8      225.2
    gate calendar_3             417.8      209.2      242.5      225.8
    gate calendar_4             402.2      210.1      243.7      226.9
    gate calendar_5             402.2      210.0      243.5      226.8
    gate calendar_6             402.2      208.3      241.7      225.0
    gate calendar_7             402.2      208.0      241.2      224.6
    gate port_0                 443.3      209.2      242.7      225.9
    gate port_1                 444.0      211.3      245.1      228.2
    gate port_2                 443.4      212.7      246.7      229.7
    gate port_3                 443.4      211.3      245.4      228.4
    gate port_4                 443.3      209.1      242.6      225.8
    gate port_5                 444.0      212.5      246.5      229.5
    gate port_6                 443.4      213.5      247.8      230.6
    gate port_7                 443.4      211.9      246.1      229.0
    
    partition (ps)              early       late        mid     margin  registers
    u_port_0/core_clk           236.3      274.4      255.4       -5.4      405.3
    u_port_1/core_clk           239.6      278.1      258.8       -8.8      408.9
    u_port_2/core_clk           240.4      279.2      259.8       -9.8      409.8
    u_port_3/core_clk           239.2      278.1      258.6       -8.6      408.7
    u_port_4/core_clk           236.3      274.3      255.3       -5.3      405.3
    u_port_5/core_clk           241.1      279.9      260.5      -10.5      410.6
    u_port_6/core_clk           241.5      280.6      261.1      -11.1      411.1
    u_port_7/core_clk           240.0      279.0      259.5       -9.5      409.6
    
    partition pins: 255.3 to 261.1 ps, spread 5.8 ps of 30.0, latest 261.1 ps against a budget of 250.0

Fast corner (FF)
----------------

::

    arrival (ps)              plan um      early       late        mid
    entry                           -       27.5       32.6       30.0
    repeater                        -       52.4       61.1       56.8
    root                            -       80.7       93.5       87.1
    branch_west                     -      111.1      128.3      119.7
    branch_east                     -      111.8      129.1      120.5
    tap_0                           -      132.5      153.3      142.9
    free_0                          -      145.8      168.6      157.2
    tap_1                           -      133.3      154.1      143.7
    free_1                          -      148.9      172.0      160.4
    tap_2                           -      134.8      155.9      145.3
    free_2                          -      149.6      173.1      161.3
    tap_3                           -      132.9      153.7      143.3
    free_3                          -      148.9      172.3      160.6
    gate calendar_0             402.1      133.7      155.0      144.4
    gate calendar_1             402.1      134.2      155.5      144.9
    gate calendar_2             401.4      135.1      156.5      145.8
    gate calendar_3             417.8      135.6      157.1      146.4
    gate calendar_4             402.2      136.6      158.3      147.4
    gate calendar_5             402.2      136.4      158.0      147.2
    gate calendar_6             402.2      135.3      156.8      146.1
    gate calendar_7             402.2      134.9      156.3      145.6
    gate port_0                 443.3      136.5      158.4      147.4
    gate port_1                 444.0      137.6      159.6      148.6
    gate port_2                 443.4      139.0      161.2      150.1
    gate port_3                 443.4      138.1      160.3      149.2
    gate port_4                 443.3      136.4      158.3      147.4
    gate port_5                 444.0      138.8      160.9      149.9
    gate port_6                 443.4      139.8      162.2      151.0
    gate port_7                 443.4      138.7      161.0      149.8
    
    partition (ps)              early       late        mid     margin  registers
    u_port_0/core_clk           152.0      176.1      164.1       85.9      253.1
    u_port_1/core_clk           153.5      177.8      165.6       84.4      254.7
    u_port_2/core_clk           154.6      179.2      166.9       83.1      256.0
    u_port_3/core_clk           154.0      178.6      166.3       83.7      255.4
    u_port_4/core_clk           151.9      176.0      164.0       86.0      253.1
    u_port_5/core_clk           154.9      179.5      167.2       82.8      256.3
    u_port_6/core_clk           155.7      180.5      168.1       81.9      257.2
    u_port_7/core_clk           154.7      179.5      167.1       82.9      256.2
    
    partition pins: 164.0 to 168.1 ps, spread 4.1 ps of 30.0, latest 168.1 ps against a budget of 250.0
