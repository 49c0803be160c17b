Trunk plan
==========

The core_clk trunk is built by ``flow/kudu_edf/cts.tcl`` from the plan in
``flow/kudu_edf/trunk_plan.tcl``: the west entry and its repeater on the feed, the root at the die centre,
two branches at one and three quarters of the width, and a tap at the centre of each partition column,
with its four regional gates and the free buffer of the column's ungated tree. Beside each tap stand the
buffers of the column's crosspoint gates and of its two pipe clock muxes, fed from the branch ahead of the
tap. Column 1's tap stands west of the process monitor keep-out, with no trunk buffer inside it. Its leg
is 133.3 um against 116.9 um for the other three, and its routed arrival stays within 3 ps of theirs.

The reports below are those of the closing run, written by ``make trunk-kudu_edf`` (one corner a session)
on the signed-off top of a clean checkout of commit cd23b05, and copied here. The release 1.0 run, on a
clean checkout of commit 99ed414, rebuilt the same top database byte for byte and wrote the same two
reports byte for byte (``runs/release_1.0.rst``), so they hold for the release too. Wire lengths are routed
and parasitics extracted from the same database. Arrivals are from the ``core_clk`` port, early and late
with the 5% derates, and ``mid`` is their mean. ``plan um`` is the planned path length from the entry,
and ``wire um`` the routed one. A partition pin's ``registers`` column adds the partition's own tree from
its timing view. Every gate is listed in the run's ``trunk_final_ss_gates.txt``, which is not committed.

On that database every partition clock pin lies within 17.7 ps of the plan's 250 ps at SS and within
6.5 ps of the others, against 30 ps for both, and 98.5% of the core_clk flops of both levels sit behind a
regional or local gate, against 90%. At FF the pins arrive at 168.8 to 173.9 ps, 5.1 ps apart. The
crosspoint gates are reached about 80 ps after the regional gates at SS and the egress gates 130 ps after, so
that the registers behind them end with the partitions' (``runs/kudu_edf_clock_balance.rst``).

Slow corner (SS)
----------------

::

    trunk of final at SS, database build/kudu_edf/final.odb, wires routed, parasitics extracted from it

    wire (um)            plan      final
    feed                223.8      221.9
    root                226.4      228.4
    branch_west         113.2      119.8
    branch_east         113.2      123.0
    tap_0               116.9      116.1
    tap_1               133.3      132.7
    tap_2               116.9      118.5
    tap_3               116.9      117.0

    arrival (ps) from the core_clk port, wire from the trunk entry, buffers at their output

    trunk buffers              plan um   wire um     early      late       mid
    entry                          0.0       0.0      48.8      58.1      53.4
    repeater                     109.7     108.6      85.0      99.5      92.3
    root                         223.8     221.8     127.8     148.2     138.0
    branch_west                  336.9     336.6     173.5     200.7     187.1
    branch_east                  337.0     335.3     173.8     201.1     187.5
    free_0                       394.6     397.8     233.2     271.3     252.3
    free_1                       394.6     394.2     238.0     277.1     257.6
    free_2                       394.7     395.6     238.7     278.0     258.3
    free_3                       394.7     393.1     236.0     274.8     255.4

    column taps                plan um   wire um     early      late       mid
    tap_0                        393.5     396.0     211.4     246.2     228.8
    gates_0                  not built, no load nearest to tap_0
    pipe_0                           -     395.5     207.9     241.2     224.6
    pipe_4                           -     395.2     207.9     241.2     224.5
    tap_1                        393.5     392.6     214.1     249.5     231.8
    gates_1                          -     395.8     204.4     237.7     221.0
    pipe_1                           -     392.1     209.3     243.1     226.2
    pipe_5                           -     392.7     209.4     243.2     226.3
    tap_2                        393.6     393.8     214.8     250.7     232.8
    gates_2                          -     396.6     205.6     239.4     222.5
    pipe_2                           -     393.6     210.6     244.9     227.8
    pipe_6                           -     394.0     210.7     245.0     227.9
    tap_3                        393.6     391.3     213.1     248.5     230.8
    gates_3                          -     394.6     204.3     237.7     221.0
    pipe_3                           -     391.3     209.2     243.1     226.1
    pipe_7                           -     391.5     209.2     243.1     226.1

    regional gates             plan um   wire um     early      late       mid
    gate calendar_0              402.1     405.6     212.9     248.2     230.6
    gate calendar_1              402.1     404.1     212.8     248.2     230.5
    gate calendar_2              401.4     401.1     215.4     251.3     233.3
    gate calendar_3              417.8     417.4     216.9     253.0     234.9
    gate calendar_4              402.2     403.8     216.6     253.0     234.8
    gate calendar_5              402.2     401.9     216.5     252.9     234.7
    gate calendar_6              402.2     400.9     214.7     250.7     232.7
    gate calendar_7              402.2     399.4     214.7     250.7     232.7
    gate port_0                  443.3     445.3     214.8     250.6     232.7
    gate port_1                  444.0     443.2     218.5     255.1     236.8
    gate port_2                  443.4     445.1     219.5     256.6     238.1
    gate port_3                  443.4     441.6     217.0     253.6     235.3
    gate port_4                  443.3     445.3     214.6     250.4     232.5
    gate port_5                  444.0     444.7     218.8     255.4     237.1
    gate port_6                  443.4     443.5     218.7     255.6     237.1
    gate port_7                  443.4     441.0     217.0     253.5     235.2

    crosspoint gates         gates       wire um min mean max        mid ps min mean max   spread
    u_slice_0                   16    438.8    452.9    464.0    276.8    300.6    306.8     30.0
    u_slice_1                   16    430.9    467.6    506.3    306.2    323.5    330.6     24.4
    u_slice_2                   16    466.1    480.9    501.2    299.2    306.3    317.3     18.1
    u_slice_3                   16    489.0    502.9    516.5    317.1    319.0    320.5      3.4
    u_slice_4                   16    418.6    449.2    468.8    305.2    312.1    315.7     10.4
    u_slice_5                   16    424.7    449.0    511.7    307.5    310.3    315.6      8.1
    u_slice_6                   16    471.7    479.3    495.8    301.6    315.1    329.0     27.4
    u_slice_7                   16    462.7    487.0    513.9    311.8    323.6    335.7     23.9
    all                        128    418.6    471.1    516.5    276.8    313.8    335.7     58.9

    egress gates             gates       wire um min mean max        mid ps min mean max   spread
    egr_*_0                     11    453.6    494.3    528.1    320.7    377.0    400.1     79.3
    egr_*_1                     11    465.0    499.9    540.6    341.8    389.8    399.0     57.2
    egr_*_2                     11    466.2    480.4    519.7    344.2    352.5    369.6     25.4
    egr_*_3                     11    447.4    482.6    517.4    322.9    347.6    397.5     74.6
    egr_*_4                     11    458.1    486.3    524.6    322.9    354.7    371.9     49.0
    egr_*_5                     11    462.5    479.5    502.1    321.8    362.9    372.3     50.6
    egr_*_6                     11    510.3    516.0    522.9    343.9    366.0    370.1     26.2
    egr_*_7                     11    507.3    516.2    526.1    366.6    367.7    368.6      2.0
    all                         88    447.4    494.4    540.6    320.7    364.8    400.1     79.3
    egress ports on registers without a gate: 8

    partition clock pins       plan ps   wire um     early      late       mid from plan registers
    u_port_0/core_clk            250.0     446.9     241.3     281.6     261.4     +11.4     411.4
    u_port_1/core_clk            250.0     444.7     246.0     287.1     266.6     +16.6     416.5
    u_port_2/core_clk            250.0     446.7     246.9     288.4     267.7     +17.7     417.6
    u_port_3/core_clk            250.0     443.2     244.1     285.0     264.5     +14.5     414.6
    u_port_4/core_clk            250.0     447.1     241.0     281.3     261.2     +11.2     411.1
    u_port_5/core_clk            250.0     446.5     246.5     287.6     267.1     +17.1     417.1
    u_port_6/core_clk            250.0     445.3     246.0     287.3     266.6     +16.6     416.6
    u_port_7/core_clk            250.0     442.8     244.0     284.9     264.5     +14.5     414.5

    partition pins: 261.2 to 267.7 ps against the plan's 250.0 ps
    PASS partition clock pins, farthest pin from the plan 17.7 ps, at most 30.0 ps (SS)
    PASS partition clock pins, spread between pins 6.5 ps, at most 30.0 ps (SS)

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

Fast corner (FF)
----------------

::

    trunk of final at FF, database build/kudu_edf/final.odb, wires routed, parasitics extracted from it

    wire (um)            plan      final
    feed                223.8      221.9
    root                226.4      228.4
    branch_west         113.2      119.8
    branch_east         113.2      123.0
    tap_0               116.9      116.1
    tap_1               133.3      132.7
    tap_2               116.9      118.5
    tap_3               116.9      117.0

    arrival (ps) from the core_clk port, wire from the trunk entry, buffers at their output

    trunk buffers              plan um   wire um     early      late       mid
    entry                          0.0       0.0      27.4      32.6      30.0
    repeater                     109.7     108.6      52.6      61.4      57.0
    root                         223.8     221.8      81.1      93.9      87.5
    branch_west                  336.9     336.6     111.8     129.1     120.5
    branch_east                  337.0     335.3     111.9     129.2     120.5
    free_0                       394.6     397.8     150.2     174.8     162.5
    free_1                       394.6     394.2     153.6     179.0     166.3
    free_2                       394.7     395.6     154.0     179.4     166.7
    free_3                       394.7     393.1     152.0     177.1     164.6

    column taps                plan um   wire um     early      late       mid
    tap_0                        393.5     396.0     137.3     160.1     148.7
    gates_0                  not built, no load nearest to tap_0
    pipe_0                           -     395.5     135.2     157.2     146.2
    pipe_4                           -     395.2     135.2     157.2     146.2
    tap_1                        393.5     392.6     139.4     162.5     150.9
    gates_1                          -     395.8     134.0     156.0     145.0
    pipe_1                           -     392.1     136.8     159.2     148.0
    pipe_5                           -     392.7     136.8     159.2     148.0
    tap_2                        393.6     393.8     140.2     163.6     151.9
    gates_2                          -     396.6     135.0     157.2     146.1
    pipe_2                           -     393.6     137.8     160.4     149.1
    pipe_6                           -     394.0     137.9     160.5     149.2
    tap_3                        393.6     391.3     138.6     161.7     150.1
    gates_3                          -     394.6     133.7     155.7     144.7
    pipe_3                           -     391.3     136.4     158.8     147.6
    pipe_7                           -     391.5     136.4     158.8     147.6

    regional gates             plan um   wire um     early      late       mid
    gate calendar_0              402.1     405.6     139.0     162.3     150.6
    gate calendar_1              402.1     404.1     138.9     162.2     150.5
    gate calendar_2              401.4     401.1     140.8     164.5     152.6
    gate calendar_3              417.8     417.4     142.3     166.2     154.2
    gate calendar_4              402.2     403.8     142.1     166.0     154.1
    gate calendar_5              402.2     401.9     142.0     165.9     154.0
    gate calendar_6              402.2     400.9     140.4     164.0     152.2
    gate calendar_7              402.2     399.4     140.3     164.0     152.2
    gate port_0                  443.3     445.3     140.8     164.6     152.7
    gate port_1                  444.0     443.2     143.8     168.1     156.0
    gate port_2                  443.4     445.1     144.9     169.4     157.2
    gate port_3                  443.4     441.6     142.6     166.8     154.7
    gate port_4                  443.3     445.3     140.6     164.4     152.5
    gate port_5                  444.0     444.7     144.0     168.4     156.2
    gate port_6                  443.4     443.5     144.1     168.6     156.3
    gate port_7                  443.4     441.0     142.5     166.7     154.6

    crosspoint gates         gates       wire um min mean max        mid ps min mean max   spread
    u_slice_0                   16    438.8    452.9    464.0    180.7    193.5    198.1     17.4
    u_slice_1                   16    430.9    467.6    506.3    197.6    207.8    212.8     15.2
    u_slice_2                   16    466.1    480.9    501.2    192.8    198.0    205.3     12.5
    u_slice_3                   16    489.0    502.9    516.5    204.9    207.0    208.7      3.8
    u_slice_4                   16    418.6    449.2    468.8    192.2    199.2    202.9     10.7
    u_slice_5                   16    424.7    449.0    511.7    194.6    198.3    203.3      8.7
    u_slice_6                   16    471.7    479.3    495.8    195.5    202.7    209.1     13.6
    u_slice_7                   16    462.7    487.0    513.9    201.9    207.4    213.0     11.1
    all                        128    418.6    471.1    516.5    180.7    201.7    213.0     32.3

    egress gates             gates       wire um min mean max        mid ps min mean max   spread
    egr_*_0                     11    453.6    494.3    528.1    204.0    238.5    251.0     46.9
    egr_*_1                     11    465.0    499.9    540.6    217.5    246.0    251.5     34.0
    egr_*_2                     11    466.2    480.4    519.7    218.5    223.7    233.6     15.1
    egr_*_3                     11    447.4    482.6    517.4    206.7    220.9    249.8     43.0
    egr_*_4                     11    458.1    486.3    524.6    206.0    225.5    237.1     31.0
    egr_*_5                     11    462.5    479.5    502.1    204.4    229.5    235.7     31.4
    egr_*_6                     11    510.3    516.0    522.9    220.4    233.4    236.2     15.8
    egr_*_7                     11    507.3    516.2    526.1    234.1    234.6    235.0      0.9
    all                         88    447.4    494.4    540.6    204.0    231.5    251.5     47.5
    egress ports on registers without a gate: 8

    partition clock pins       plan ps   wire um     early      late       mid from plan registers
    u_port_0/core_clk            250.0     446.9     155.9     182.1     169.0     -81.0     258.1
    u_port_1/core_clk            250.0     444.7     159.4     186.0     172.7     -77.3     261.8
    u_port_2/core_clk            250.0     446.7     160.5     187.4     173.9     -76.1     263.0
    u_port_3/core_clk            250.0     443.2     158.0     184.5     171.3     -78.7     260.4
    u_port_4/core_clk            250.0     447.1     155.7     181.8     168.8     -81.2     257.8
    u_port_5/core_clk            250.0     446.5     159.8     186.5     173.1     -76.9     262.2
    u_port_6/core_clk            250.0     445.3     159.6     186.4     173.0     -77.0     262.1
    u_port_7/core_clk            250.0     442.8     158.0     184.5     171.2     -78.8     260.3

    partition pins: 168.8 to 173.9 ps against the plan's 250.0 ps
    REPORTED partition clock pins, farthest pin from the plan 81.2 ps, at most 30.0 ps (FF)
    REPORTED partition clock pins, spread between pins 5.1 ps, at most 30.0 ps (FF)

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
