Trunk plan
==========

The core_clk trunk is built by ``flow/kudu_edf/cts.tcl`` from the plan in
``flow/kudu_edf/trunk_plan.tcl``: the west entry and its repeater on the feed, the root at the die centre,
two branches at one and three quarters of the width, and a tap at the centre of each partition column,
with its four regional gates and the free buffer of the column's ungated tree. Beside each tap stand the
buffers of its two pipe clock muxes, fed from the branch ahead of the tap. Each column's crosspoint gate
buffer is fed from the branch of its slices' calendar gates and stands on the middle line at the mean x
of its gates, between the branch's two taps. Column 1's tap stands west of the process monitor keep-out,
with no trunk buffer inside it. Its leg is 133.3 um against 116.9 um for the other three.

The reports below are those of release 1.3, written by ``make trunk-kudu_edf`` (one corner a session)
within ``make signoff`` on a clean checkout of commit 5a63f9b, and copied here. Wire lengths are routed
and parasitics extracted from the same database by the layout tool. Arrivals are from the ``core_clk``
port, early and late with the 5% derates, and ``mid`` is their mean. ``plan um`` is the planned path
length from the entry, and ``wire um`` the routed one. A partition pin's ``registers`` column adds the
partition's own tree from its timing view. The region table gives each of the top's 16 regions of
``core_clk`` (``runs/region_trees.rst``): its root's arrival and its registers' minimum, median and
maximum against the target, the mean of the partitions' registers. Every gate is listed in the run's
``trunk_final_ss_gates.txt``, which is not committed.

On that database every partition clock pin lies within 23.7 ps of the plan's 250 ps at SS and within
7.1 ps of the others, against 30 ps for both, every region's median lies within 18.1 ps of the target
(free_0), against 20 ps, and 98.5% of the core_clk flops of both levels sit behind a regional or local
gate, against 90%. At FF the pins arrive at 172.1 to 178.5 ps. The sign-off parasitics of ``make
targets`` put the farthest pin 26.2 ps from the plan and the pins 7.9 ps apart.

Slow corner (SS)
----------------

::

    trunk of final at SS, database build/kudu_edf/final.odb, wires routed, parasitics extracted from it

    wire (um)            plan      final
    feed                223.8      224.6
    root                226.4      232.1
    branch_west         113.2      123.1
    branch_east         113.2      122.7
    tap_0               116.9      116.4
    tap_1               133.3      132.6
    tap_2               116.9      115.9
    tap_3               116.9      116.1

    arrival (ps) from the core_clk port, wire from the trunk entry, buffers at their output

    trunk buffers              plan um   wire um     early      late       mid
    entry                          0.0       0.0      48.8      58.1      53.4
    repeater                     109.7     108.6      85.3      99.9      92.6
    root                         223.8     224.5     129.5     150.0     139.8
    branch_west                  336.9     342.8     177.6     205.4     191.5
    branch_east                  337.0     338.4     176.9     204.8     190.8
    free_0                       394.6     403.3     237.4     276.3     256.8
    free_1                       394.6     399.6     244.4     284.9     264.7
    free_2                       394.7     403.9     242.1     282.2     262.2
    free_3                       394.7     397.0     237.2     275.8     256.5

    column taps                plan um   wire um     early      late       mid
    tap_0                        393.5     401.4     216.0     251.6     233.8
    gates_0                          -     405.4     209.1     243.5     226.3
    pipe_0                           -     402.0     212.6     246.7     229.7
    pipe_4                           -     402.2     212.5     246.7     229.6
    tap_1                        393.5     398.0     220.1     256.8     238.5
    gates_1                          -     401.3     209.6     244.2     226.9
    pipe_1                           -     398.4     215.1     250.2     232.6
    pipe_5                           -     398.6     215.3     250.4     232.8
    tap_2                        393.6     402.1     218.6     255.2     236.9
    gates_2                          -     395.2     208.8     242.9     225.9
    pipe_2                           -     402.0     214.4     249.4     231.9
    pipe_6                           -     402.6     214.3     249.3     231.8
    tap_3                        393.6     395.2     215.0     250.5     232.8
    gates_3                          -     345.9     202.3     234.5     218.4
    pipe_3                           -     395.1     211.1     245.0     228.0
    pipe_7                           -     395.3     211.0     245.0     228.0

    regional gates             plan um   wire um     early      late       mid
    gate calendar_0              402.1     411.3     217.6     253.7     235.6
    gate calendar_1              402.1     409.5     217.5     253.6     235.5
    gate calendar_2              401.4     406.5     221.4     258.5     240.0
    gate calendar_3              417.8     422.3     222.7     260.1     241.4
    gate calendar_4              402.2     411.3     220.1     257.2     238.6
    gate calendar_5              402.2     410.2     220.3     257.4     238.9
    gate calendar_6              402.2     404.8     216.7     252.7     234.7
    gate calendar_7              402.2     403.3     216.7     252.7     234.7
    gate port_0                  443.3     450.7     219.4     256.0     237.7
    gate port_1                  444.0     449.5     224.6     262.5     243.5
    gate port_2                  443.4     451.6     222.5     260.2     241.3
    gate port_3                  443.4     445.1     219.0     255.5     237.3
    gate port_4                  443.3     450.7     219.2     255.8     237.5
    gate port_5                  444.0     448.4     224.5     262.3     243.4
    gate port_6                  443.4     451.8     222.5     260.2     241.4
    gate port_7                  443.4     444.4     219.7     256.5     238.1

    crosspoint gates         gates       wire um min mean max        mid ps min mean max   spread
    u_slice_0                   16    429.8    449.7    466.5    312.2    315.8    336.4     24.2
    u_slice_1                   16    430.3    446.7    478.1    312.0    334.5    339.8     27.8
    u_slice_2                   16    475.3    488.7    504.3    306.7    320.7    331.4     24.7
    u_slice_3                   16    486.3    496.7    510.3    330.0    332.9    335.6      5.6
    u_slice_4                   16    423.2    447.3    461.7    334.3    338.7    348.9     14.6
    u_slice_5                   16    426.7    442.7    458.0    326.6    334.7    336.6     10.1
    u_slice_6                   16    386.5    396.1    404.7    325.0    327.8    330.1      5.1
    u_slice_7                   16    390.5    415.7    433.0    325.3    331.0    333.6      8.3
    all                        128    386.5    447.9    510.3    306.7    329.5    348.9     42.2

    egress gates             gates       wire um min mean max        mid ps min mean max   spread
    egr_*_0                     11    439.5    477.9    506.1    320.1    377.3    394.4     74.4
    egr_*_1                     11    456.0    466.5    501.9    324.3    371.5    394.4     70.1
    egr_*_2                     11    450.7    463.5    486.1    344.4    361.5    383.2     38.8
    egr_*_3                     11    451.3    468.1    490.7    317.4    341.1    393.8     76.4
    egr_*_4                     11    421.2    455.9    474.3    342.1    372.3    383.7     41.6
    egr_*_5                     11    454.8    466.5    496.9    345.1    376.9    383.5     38.4
    egr_*_6                     11    459.3    466.4    480.5    357.3    381.9    386.0     28.7
    egr_*_7                     11    459.6    464.2    469.8    385.5    386.0    386.7      1.2
    all                         88    421.2    466.1    506.1    317.4    371.1    394.4     77.0
    egress ports on registers without a gate: 8

    partition clock pins       plan ps   wire um     early      late       mid from plan registers
    u_port_0/core_clk            250.0     452.3     246.2     287.3     266.8     +16.8     418.8
    u_port_1/core_clk            250.0     451.0     252.5     295.0     273.7     +23.7     425.8
    u_port_2/core_clk            250.0     453.2     249.9     292.0     271.0     +21.0     423.0
    u_port_3/core_clk            250.0     446.7     246.4     287.4     266.9     +16.9     419.0
    u_port_4/core_clk            250.0     452.5     246.1     287.1     266.6     +16.6     418.6
    u_port_5/core_clk            250.0     450.3     252.4     294.8     273.6     +23.6     425.7
    u_port_6/core_clk            250.0     453.7     250.1     292.3     271.2     +21.2     423.3
    u_port_7/core_clk            250.0     446.2     247.4     288.6     268.0     +18.0     420.1

    regions against the partitions' registers at 421.8 ps (target)
    region         registers      root       min    median       max  median-t     max-t
    calendar_0           670     235.6     399.8     407.2     414.2     -14.6      -7.6
    calendar_1           670     235.5     407.8     413.8     424.9      -8.0      +3.1
    calendar_2           670     240.0     409.8     416.4     424.8      -5.4      +3.0
    calendar_3           670     241.4     417.3     422.7     428.9      +0.9      +7.1
    calendar_4           670     238.6     409.4     416.0     421.7      -5.8      -0.1
    calendar_5           670     238.9     402.0     409.2     420.9     -12.6      -0.9
    calendar_6           670     234.7     404.9     412.2     421.9      -9.6      +0.1
    calendar_7           670     234.7     408.2     412.0     420.0      -9.8      -1.8
    gates_0             2048     202.9     415.6     421.9     433.0      +0.0     +11.2
    gates_1             2048     202.8     413.6     422.7     431.9      +0.9     +10.1
    gates_2             2048     201.2     422.7     431.0     436.2      +9.2     +14.4
    gates_3             2048     195.0     414.4     421.0     431.1      -0.8      +9.3
    free_0               215     234.4     392.8     403.7     414.3     -18.1      -7.5
    free_1               467     239.7     419.4     424.4     435.6      +2.6     +13.8
    free_2               562     238.3     410.6     414.6     431.7      -7.2      +9.9
    free_3               676     233.4     402.4     408.2     418.7     -13.6      -3.1

    partition pins: 266.6 to 273.7 ps against the plan's 250.0 ps
    PASS partition clock pins, farthest pin from the plan 23.7 ps, at most 30.0 ps (SS)
    PASS partition clock pins, spread between pins 7.1 ps, at most 30.0 ps (SS)
    PASS top regions, farthest median from the target (free_0) 18.1 ps, at most 20.0 ps (SS)

    gating on build/kudu_edf/trunk_final_ss.v, written from build/kudu_edf/final.odb, and build/kudu_port/final.v
    level        core_clk flops    gated    share  own gates
    top                  15,472   14,704    95.0%     14,704
    u_port_0              5,880    5,855    99.6%      5,713
    u_port_1              5,880    5,855    99.6%      5,713
    u_port_2              5,880    5,855    99.6%      5,713
    u_port_3              5,880    5,855    99.6%      5,713
    u_port_4              5,880    5,855    99.6%      5,713
    u_port_5              5,880    5,855    99.6%      5,713
    u_port_6              5,880    5,855    99.6%      5,713
    u_port_7              5,880    5,855    99.6%      5,713
    both                 62,512   61,544    98.5%     60,408
    PASS gating: 98.5% of core_clk flops behind a clock gate, at least 90%

    trunk: buffer entry           4.320  113.400
    trunk: buffer repeater      113.400  114.040
    trunk: buffer root          226.800  113.400
    trunk: buffer branch_west   113.670  113.400
    trunk: buffer branch_east   340.038  113.400
    trunk: buffer tap_0          57.078  113.400
    trunk: buffer free_0         57.078  112.320
    trunk: buffer tap_1         169.550  113.400
    trunk: buffer free_1        169.550  112.320
    trunk: buffer tap_2         283.446  113.400
    trunk: buffer free_2        283.446  112.320
    trunk: buffer tap_3         396.630  113.400
    trunk: buffer free_3        396.630  112.320
    trunk: gate   port_0         58.041  162.270
    trunk: gate   port_1        171.225  162.270
    trunk: gate   port_2        284.409  162.270
    trunk: gate   port_3        397.593  162.270
    trunk: gate   port_4         58.041   64.530
    trunk: gate   port_5        171.225   64.530
    trunk: gate   port_6        284.409   64.530
    trunk: gate   port_7        397.593   64.530
    trunk: gate   calendar_0     48.978  113.940
    trunk: gate   calendar_1     65.178  113.940
    trunk: gate   calendar_2    162.162  113.940
    trunk: gate   calendar_3    193.330  113.940
    trunk: gate   calendar_4    275.346  113.940
    trunk: gate   calendar_5    291.546  113.940
    trunk: gate   calendar_6    388.530  113.940
    trunk: gate   calendar_7    404.730  113.940
    trunk: run    feed          223.760 um
    trunk: run    root_west     113.130 um
    trunk: run    root_east     113.238 um
    trunk: run    leg_0          56.592 um
    trunk: run    port_0         49.833 um
    trunk: run    port_4         49.833 um
    trunk: run    calendar_0      8.640 um
    trunk: run    calendar_1      8.640 um
    trunk: run    leg_1          56.592 um
    trunk: run    port_1         50.545 um
    trunk: run    port_5         50.545 um
    trunk: run    calendar_2      7.928 um
    trunk: run    calendar_3     24.320 um
    trunk: run    leg_2          56.592 um
    trunk: run    port_2         49.833 um
    trunk: run    port_6         49.833 um
    trunk: run    calendar_4      8.640 um
    trunk: run    calendar_5      8.640 um
    trunk: run    leg_3          56.592 um
    trunk: run    port_3         49.833 um
    trunk: run    port_7         49.833 um
    trunk: run    calendar_6      8.640 um
    trunk: run    calendar_7      8.640 um

Fast corner (FF)
----------------

::

    trunk of final at FF, database build/kudu_edf/final.odb, wires routed, parasitics extracted from it

    wire (um)            plan      final
    feed                223.8      224.6
    root                226.4      232.1
    branch_west         113.2      123.1
    branch_east         113.2      122.7
    tap_0               116.9      116.4
    tap_1               133.3      132.6
    tap_2               116.9      115.9
    tap_3               116.9      116.1

    arrival (ps) from the core_clk port, wire from the trunk entry, buffers at their output

    trunk buffers              plan um   wire um     early      late       mid
    entry                          0.0       0.0      27.4      32.6      30.0
    repeater                     109.7     108.6      52.8      61.6      57.2
    root                         223.8     224.5      82.4      95.4      88.9
    branch_west                  336.9     342.8     115.0     132.7     123.9
    branch_east                  337.0     338.4     114.3     132.0     123.2
    free_0                       394.6     403.3     153.5     178.5     166.0
    free_1                       394.6     399.6     159.0     185.1     172.1
    free_2                       394.7     403.9     157.5     183.6     170.6
    free_3                       394.7     397.0     152.4     177.1     164.8

    column taps                plan um   wire um     early      late       mid
    tap_0                        393.5     401.4     140.8     164.0     152.4
    gates_0                          -     405.4     138.7     161.4     150.1
    pipe_0                           -     402.0     138.8     161.3     150.1
    pipe_4                           -     402.2     138.8     161.3     150.1
    tap_1                        393.5     398.0     144.6     168.4     156.5
    gates_1                          -     401.3     139.0     161.8     150.4
    pipe_1                           -     398.4     141.9     165.0     153.5
    pipe_5                           -     398.6     142.0     165.1     153.5
    tap_2                        393.6     402.1     143.4     167.1     155.2
    gates_2                          -     395.2     137.4     159.8     148.6
    pipe_2                           -     402.0     141.0     164.0     152.5
    pipe_6                           -     402.6     140.9     164.0     152.5
    tap_3                        393.6     395.2     139.4     162.3     150.8
    gates_3                          -     345.9     130.4     150.6     140.5
    pipe_3                           -     395.1     137.2     159.3     148.3
    pipe_7                           -     395.3     137.2     159.3     148.3

    regional gates             plan um   wire um     early      late       mid
    gate calendar_0              402.1     411.3     142.5     166.3     154.4
    gate calendar_1              402.1     409.5     142.4     166.1     154.3
    gate calendar_2              401.4     406.5     146.0     170.3     158.1
    gate calendar_3              417.8     422.3     147.2     171.8     159.5
    gate calendar_4              402.2     411.3     145.0     169.3     157.2
    gate calendar_5              402.2     410.2     145.2     169.5     157.4
    gate calendar_6              402.2     404.8     141.2     164.6     152.9
    gate calendar_7              402.2     403.3     141.2     164.6     152.9
    gate port_0                  443.3     450.7     144.3     168.6     156.5
    gate port_1                  444.0     449.5     149.1     174.1     161.6
    gate port_2                  443.4     451.6     147.4     172.2     159.8
    gate port_3                  443.4     445.1     143.4     167.3     155.4
    gate port_4                  443.3     450.7     144.2     168.3     156.3
    gate port_5                  444.0     448.4     148.9     173.9     161.4
    gate port_6                  443.4     451.8     147.4     172.2     159.8
    gate port_7                  443.4     444.4     144.1     168.2     156.1

    crosspoint gates         gates       wire um min mean max        mid ps min mean max   spread
    u_slice_0                   16    429.8    449.7    466.5    199.9    201.8    213.2     13.3
    u_slice_1                   16    430.3    446.7    478.1    199.3    212.2    215.9     16.6
    u_slice_2                   16    475.3    488.7    504.3    198.2    206.8    213.1     14.9
    u_slice_3                   16    486.3    496.7    510.3    212.1    214.5    216.8      4.7
    u_slice_4                   16    423.2    447.3    461.7    208.5    212.2    218.8     10.3
    u_slice_5                   16    426.7    442.7    458.0    204.5    209.8    211.3      6.8
    u_slice_6                   16    386.5    396.1    404.7    200.2    202.0    203.7      3.5
    u_slice_7                   16    390.5    415.7    433.0    200.7    204.6    206.5      5.8
    all                        128    386.5    447.9    510.3    198.2    208.0    218.8     20.6

    egress gates             gates       wire um min mean max        mid ps min mean max   spread
    egr_*_0                     11    439.5    477.9    506.1    204.7    239.4    250.1     45.4
    egr_*_1                     11    456.0    466.5    501.9    209.1    236.4    250.5     41.4
    egr_*_2                     11    450.7    463.5    486.1    220.4    226.9    237.8     17.5
    egr_*_3                     11    451.3    468.1    490.7    204.5    217.9    249.7     45.2
    egr_*_4                     11    421.2    455.9    474.3    212.0    230.7    238.2     26.2
    egr_*_5                     11    454.8    466.5    496.9    214.7    234.0    238.2     23.5
    egr_*_6                     11    459.3    466.4    480.5    222.1    236.3    239.2     17.0
    egr_*_7                     11    459.6    464.2    469.8    238.6    238.9    239.6      1.0
    all                         88    421.2    466.1    506.1    204.5    232.6    250.5     46.0
    egress ports on registers without a gate: 8

    partition clock pins       plan ps   wire um     early      late       mid from plan registers
    u_port_0/core_clk            250.0     452.3     159.6     186.2     172.9     -77.1     262.8
    u_port_1/core_clk            250.0     451.0     164.9     192.2     178.5     -71.5     268.5
    u_port_2/core_clk            250.0     453.2     163.0     190.1     176.5     -73.5     266.5
    u_port_3/core_clk            250.0     446.7     159.0     185.2     172.1     -77.9     262.1
    u_port_4/core_clk            250.0     452.5     159.4     186.0     172.7     -77.3     262.7
    u_port_5/core_clk            250.0     450.3     164.8     192.1     178.4     -71.6     268.4
    u_port_6/core_clk            250.0     453.7     163.1     190.2     176.7     -73.3     266.6
    u_port_7/core_clk            250.0     446.2     159.9     186.3     173.1     -76.9     263.1

    regions against the partitions' registers at 265.1 ps (target)
    region         registers      root       min    median       max  median-t     max-t
    calendar_0           670     154.4     250.2     255.1     260.1     -10.0      -5.0
    calendar_1           670     154.3     253.3     258.6     266.9      -6.5      +1.9
    calendar_2           670     158.1     255.2     260.5     266.2      -4.6      +1.1
    calendar_3           670     159.5     263.3     267.2     271.4      +2.1      +6.3
    calendar_4           670     157.2     255.5     261.1     264.2      -4.0      -0.8
    calendar_5           670     157.4     253.6     260.8     267.4      -4.3      +2.4
    calendar_6           670     152.9     248.1     253.3     260.5     -11.8      -4.6
    calendar_7           670     152.9     251.8     255.6     261.5      -9.4      -3.6
    gates_0             2048     136.3     260.3     265.0     275.8      -0.0     +10.8
    gates_1             2048     136.1     260.8     267.8     275.7      +2.7     +10.6
    gates_2             2048     134.2     261.0     267.0     274.3      +1.9      +9.2
    gates_3             2048     127.6     253.2     257.8     264.6      -7.2      -0.4
    free_0               215     153.1     242.9     248.0     254.3     -17.1     -10.7
    free_1               467     157.9     263.3     268.3     277.9      +3.2     +12.8
    free_2               562     156.8     259.1     263.0     275.7      -2.1     +10.6
    free_3               676     151.5     248.0     251.5     259.9     -13.6      -5.2

    partition pins: 172.1 to 178.5 ps against the plan's 250.0 ps
    REPORTED partition clock pins, farthest pin from the plan 77.9 ps, at most 30.0 ps (FF)
    REPORTED partition clock pins, spread between pins 6.4 ps, at most 30.0 ps (FF)
    REPORTED top regions, farthest median from the target (free_0) 17.1 ps, at most 20.0 ps (FF)

    gating on build/kudu_edf/trunk_final_ff.v, written from build/kudu_edf/final.odb, and build/kudu_port/final.v
    level        core_clk flops    gated    share  own gates
    top                  15,472   14,704    95.0%     14,704
    u_port_0              5,880    5,855    99.6%      5,713
    u_port_1              5,880    5,855    99.6%      5,713
    u_port_2              5,880    5,855    99.6%      5,713
    u_port_3              5,880    5,855    99.6%      5,713
    u_port_4              5,880    5,855    99.6%      5,713
    u_port_5              5,880    5,855    99.6%      5,713
    u_port_6              5,880    5,855    99.6%      5,713
    u_port_7              5,880    5,855    99.6%      5,713
    both                 62,512   61,544    98.5%     60,408
    PASS gating: 98.5% of core_clk flops behind a clock gate, at least 90%

    trunk: buffer entry           4.320  113.400
    trunk: buffer repeater      113.400  114.040
    trunk: buffer root          226.800  113.400
    trunk: buffer branch_west   113.670  113.400
    trunk: buffer branch_east   340.038  113.400
    trunk: buffer tap_0          57.078  113.400
    trunk: buffer free_0         57.078  112.320
    trunk: buffer tap_1         169.550  113.400
    trunk: buffer free_1        169.550  112.320
    trunk: buffer tap_2         283.446  113.400
    trunk: buffer free_2        283.446  112.320
    trunk: buffer tap_3         396.630  113.400
    trunk: buffer free_3        396.630  112.320
    trunk: gate   port_0         58.041  162.270
    trunk: gate   port_1        171.225  162.270
    trunk: gate   port_2        284.409  162.270
    trunk: gate   port_3        397.593  162.270
    trunk: gate   port_4         58.041   64.530
    trunk: gate   port_5        171.225   64.530
    trunk: gate   port_6        284.409   64.530
    trunk: gate   port_7        397.593   64.530
    trunk: gate   calendar_0     48.978  113.940
    trunk: gate   calendar_1     65.178  113.940
    trunk: gate   calendar_2    162.162  113.940
    trunk: gate   calendar_3    193.330  113.940
    trunk: gate   calendar_4    275.346  113.940
    trunk: gate   calendar_5    291.546  113.940
    trunk: gate   calendar_6    388.530  113.940
    trunk: gate   calendar_7    404.730  113.940
    trunk: run    feed          223.760 um
    trunk: run    root_west     113.130 um
    trunk: run    root_east     113.238 um
    trunk: run    leg_0          56.592 um
    trunk: run    port_0         49.833 um
    trunk: run    port_4         49.833 um
    trunk: run    calendar_0      8.640 um
    trunk: run    calendar_1      8.640 um
    trunk: run    leg_1          56.592 um
    trunk: run    port_1         50.545 um
    trunk: run    port_5         50.545 um
    trunk: run    calendar_2      7.928 um
    trunk: run    calendar_3     24.320 um
    trunk: run    leg_2          56.592 um
    trunk: run    port_2         49.833 um
    trunk: run    port_6         49.833 um
    trunk: run    calendar_4      8.640 um
    trunk: run    calendar_5      8.640 um
    trunk: run    leg_3          56.592 um
    trunk: run    port_3         49.833 um
    trunk: run    port_7         49.833 um
    trunk: run    calendar_6      8.640 um
    trunk: run    calendar_7      8.640 um
