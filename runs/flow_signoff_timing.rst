Routed timing of the flow against the sign-off
==============================================

On the release 1.2 layout the flow's final stage read core_clk setup slack at SS of +1.3 ps at the top
and +80.1 ps in the partition, where the sign-off reads +11.7 and +92.5 ps on the same databases. The
route and ECO stages repair on figures of the same kind. This run compares the two readings endpoint by
endpoint and changes the final timing of both levels, and leaves the layout itself as it was: the new
``final.odb``, ``final.def``, ``final.gds`` and ``final.v`` of both levels equal release 1.2's byte for
byte, so its sign-off figures stand.

The comparison takes the sign-off's 50 worst endpoints of setup at SS in functional mode and of hold at
FF in functional and shift mode, from its ``timing/MODE/CORNER/sta.tsv``, and times each in the flow
(``make timing-compare``, ``tools/README.rst``). The worst sign-off endpoint is
``u_slice_3.u_merge_arbiter.merged_desc[7]`` (from ``head_desc[50]`` of crosspoint 3 of slice 3) at the
top and ``g_output[7].u_credit.count[1]`` (from ``g_output[5].u_stage.head_desc[54]``) in the partition.

Cause
-----

Each factor was changed alone on the same ``final.odb``, between the flow's final session and the
sign-off's own, on the sign-off's worst endpoint of each level.

=====================================================================  ===========  ===========
Session (setup slack at SS, ps)                                        Top          Partition
=====================================================================  ===========  ===========
router, own extraction, SS and FF loaded together (release 1.2 flow)   1.26         83.48
same, SS alone                                                         1.26         83.48
same, via resistance set on every cut before extraction                1.26         83.48
router, sign-off SPEF, SS and FF                                       11.13        91.39
same, SS alone, sign-off's SEQ Liberty, SPEF read ahead of the SDC     11.13        91.39
OpenROAD, the router's SPEF                                            1.82         84.60
OpenROAD, sign-off SPEF and Liberty (the sign-off)                     11.68        92.52
=====================================================================  ===========  ===========

Extraction makes 9.9 ps of the top's 10.4 ps and 7.9 ps of the partition's 9.0 ps, whichever timer reads
the result. From the same rules file the router's extraction gives the partition 13,753 fF of wire
capacitance over 14,266 nets, where OpenROAD's gives 12,137 fF (+13.3%), most on the smallest nets
(+27% below 0.5 fF), and 2.0% less resistance. Coupling threshold, coupling reach, context depth and
resistor limit change little or nothing, and its older engines still read 4.9% more. It also ignores the via
resistance on the technology's cut layers, which OpenROAD's extraction takes from there.

The Liberty files are the same except that the sign-off removes the ``when`` condition of the ICG
cells' clock arc in the SEQ libraries, which moves none of the 150 endpoints at either level. Loading SS
and FF in one session moves no setup slack, but at FF the router drops the arcs that the FF RVT view of
``XOR2`` and ``XNOR2`` has and the SS view lacks (STA-1122 in every log), so hold reads up to 5.0 ps
better than with FF alone at 9 partition endpoints and up to 2.7 ps at 11 top endpoints. The nearest of
them has 43.9 ps of slack. With both corners loaded, each port budget also takes its reference register
over both corners, which moves port hold slack by up to 11 ps at FF. Derates come from the same SDC in
both sessions, the partition views are the same files, and the clock reconvergence credit of the top's
worst path is 20.39 ps in the router against 20.60 ps in OpenROAD.

What is left lies in the timers. With the same SPEF, Liberty and one corner, the router reads the top's
worst path 0.55 ps short, from slews a little slower at a few stages (OA332x1 in 20.42 ps against
19.53 ps), and the 50 endpoints 0.55 to 2.20 ps short. Ports differ more. For an output delay with a
``-reference_pin``, OpenROAD takes the reference register's late clock arrival with no reconvergence
credit, and the router takes its early arrival and credits the common path. At ``xbar_desc[39]`` of
the partition that is 177.07 ps against 143.32 plus 14.88 ps, 18.9 ps in all. The partition's worst
port, ``xbar_desc[46]``, reads 88.18 ps in the flow and 116.43 ps at sign-off, so the flow's partition
figure is set by a port that the sign-off places 24 ps above its own worst path.

Fix
---

The final stage now ends at the GDS. ``flow/extract.tcl`` extracts ``final.def`` in OpenROAD with the
platform's rules and with each cut's resistance taken from ``setRC.tcl``, and writes the sign-off's
``SS.spef`` byte for byte at both levels (47 s at the top). ``flow/LEVEL/report.tcl`` times
``final.odb`` on it in one session a corner, setup at SS and hold at FF, and reads the parasitics ahead
of the constraints, as the sign-off does, so that each port budget takes its reference register from
extracted arrivals. The route and ECO stages are unchanged: their repair extracts with the router's own
engine inside each round, and must see SS and FF together to repair hold without breaking setup. The
trim stage, which removes hold cells on the routed database, later took the same OpenROAD extraction for
its own timing, after it had removed cells whose hold the router's extraction read up to 4.4 ps better
than the sign-off (``runs/hold_trim.rst``).

============================  ==============  =================  =================  =================
Level, check                  Sign-off worst  Flow before        Flow after         After, 50 ends
                              (ps)            (at that end)      (at that end)      (flow - sign-off)
============================  ==============  =================  =================  =================
top, setup, func, SS          11.68           1.26 (1.26)        11.13 (11.13)      -2.20 to -0.55
top, hold, func, FF           10.06           10.13 (10.13)      10.05 (10.05)      -0.04 to +0.07
top, hold, shift, FF          10.06           10.13 (10.13)      10.05 (10.05)      -0.95 to +0.02
partition, setup, func, SS    92.52           80.12 (83.48)      88.18 (91.39)      -18.85 to -0.12
partition, hold, func, FF     12.24           12.61 (12.65)      12.23 (12.23)      -0.07 to +0.08
partition, hold, shift, FF    12.24           12.61 (12.65)      12.23 (12.23)      -0.07 to +0.08
============================  ==============  =================  =================  =================

Before, the 50 endpoints ran from -13.31 to -7.02 ps (mean -10.19) in top setup and from -24.71 to
+2.14 ps (mean -9.78) in partition setup, and hold from -1.06 to +1.57 ps at the top and -0.03 to
+0.98 ps in the partition. After, the means are -1.04 and -2.16 ps in setup and within 0.02 ps in hold.
The after figures are those of ``runs/excerpts/timing_compare.txt`` as committed in bf5f8ac; later runs renew that file. The partition's setup range
reaches -18.85 ps at ``xbar_desc[39]``, the one port among its 50. ``final_slack.rpt`` now reads:

.. code-block:: text

   core_clk   worst     11.1 ps  tns        0.0 ps  endpoints 33761      (top)
   core_clk   worst     88.2 ps  tns        0.0 ps  endpoints 11130      (partition)

``make timing-compare-fails`` removes the sign-off's worst partition endpoint from the flow's table, and
the comparison stops with ``FAIL: kudu_port setup func SS: 1 of the sign-off's worst 50 endpoints have
no flow slack``. A sign-off folder without ``timing/func/SS/sta.tsv`` and a build without
``final.odb`` stop it too.

Not checked
-----------

The TT corner, hold at SS, setup in shift mode and input ports were not compared, nor any endpoint
beyond the 50 of each check, except for the scan of every endpoint that found the FF arcs dropped with
both corners loaded. No path through the SRAM is among the 150, so its 10% derate was not compared
separately. The repair rounds of the route and ECO stages still read setup 8 to 10 ps under the
sign-off, and output ports up to 36 ps under it (``xbar_desc[46]`` at 80.12 against 116.43 ps). They
repair more than the sign-off asks for, which costs area and cannot cost slack. Their hold figures were
compared only on the 50 worst ends of this layout, where they agree within 1.6 ps. The sign-off was not run again, since the layout did not change.
