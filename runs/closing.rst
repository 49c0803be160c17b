Closing run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit cd23b05, with ``build/`` empty,
eight sign-off jobs and four layout threads. It built both levels from the RTL to GDS, ran the sign-off
command on the partition and then on the top, and then every own check. It took 98 minutes, most of them
in the top's sign-off run. Both runs give SIGNOFF PASS, every own check passes, and the run wrote
``runs/signoff.csv``. ``runs/excerpts/`` holds the check lines of both runs and the target lines.

::

    SIGNOFF PASS kudu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kudu_edf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS core_clk skew 54.1 ps, at most 100.0 ps (SS)
    PASS flat hold shift at SS: worst 27.7 ps, total 0.0 ps, at least 0.0 ps
    PASS flat hold shift at FF: worst 10.3 ps, total 0.0 ps, at least 0.0 ps

What changed since the second run
---------------------------------

- The top's clock stage builds the gated trees from the leaves up and feeds the crosspoint gate branches
  and the pipe clock muxes from the trunk branch (``runs/kudu_edf_clock_balance.rst``).
- The partition's shift ECO repairs hold at both ends of the 0 to 40 ps window in which the top delivers
  ``scan_clk`` at ``pipe_clk`` after ``core_clk``.
- The top's grid ends on M7 and is fed at 996 points where the chip's M8 straps cross it
  (``runs/kudu_edf_grid_m7.rst``).
- The testbench measures the intake-to-calendar latency, and the scan and four-state checks read their
  rules and control outputs as the specification gives them.

Figures
-------

=============================================  ==================  ==================  ==================
Figure                                         Second run          Closing, kudu_port  Closing, kudu_edf
=============================================  ==================  ==================  ==================
verdict                                        FAIL (top)          PASS                PASS
setup, SS (ps)                                 +8.1                +71.6               +21.5
hold, FF (ps)                                  +11.2               +19.0               +10.2
port skew from the mean (ps)                   103 (egress)        31.5                46.2
core_clk skew across both levels, SS (ps)      178.3               54.1                (targets, both levels)
core_clk insertion, SS (ps)                    572.8               474.0               (targets, both levels)
flat shift-mode hold, SS and FF (ps)           -22.3, -21.0        +27.7, +10.3        (targets, both levels)
static IR drop                                 0.68% (M9 bumps)    0.23% (1.6 mV)      0.76% (5.3 mV)
power at TT (mW)                               77.7                3.2                 79.4
synthesized cells                              66,855 logic        12,613              67,021
cells of both levels                                                                   167,687
hold buffers                                   6,402 (top, clock   3,488               10,563
                                               stage)
coverage, lines and branches                   100%, 99.6% (top)   98.9%, 98.5%        100%, 99.6%
mutants caught, all and control                28/30, 16/20 (top)  29/30, 18/20        29/30, 16/20
intake to calendar, largest (cycles)                                                   10, at most 10
DRC, router violations                         0, 0                0, 0                0, 0
=============================================  ==================  ==================  ==================

The own checks on the same two databases: scan shift through 8 and 84 chains, four-state reset with 4
and 25 control outputs known, gating 98.5% of the core_clk flops of both levels behind a gate, SLVT 0%,
pipe_clk insertion 178.9 to 179.1 ps and skew 5.7 ps at SS for each of the eight clocks, partition clock
pins within 20.3 ps of the plan and 5.9 ps of each other (17.7 and 6.5 ps by the trunk report), flat timing
met in both modes at SS and FF, placed utilization 57.6% against 56 to 60% and channels of 11.988 um
against 12 um, and the committed feed points equal to the built ones. The views built from the same
databases were read back (``make views-check``, 29 of 29), with the top's register slack through the
partition's timing view within 2.8 ps of flat timing.

Hold buffers
------------

The clock stage now adds 4,763 hold buffers at the top, against 6,402 before the trees were balanced,
and the final database holds 10,563 in all. Most of the rest are added at global route, where hold is
repaired with ``scan_en`` free so that the scan links get theirs too, and 280 by the shift-mode ECO. Which
share the remaining skew causes was not measured. Functional hold at the top's registers is +10.2 ps at FF with them.

Release bars
------------

``signoff run signoff/kudu_port.toml --release`` on the partition of the same build gave SIGNOFF PASS
(28 checks, the record compared with the renewed ``runs/signoff.csv``). The top's release run was not
started in this session, because it takes about an hour.

What was not run or is weak
---------------------------

- During the top's sign-off run a forced remake of the partition's picture remade the partition's layout
  in the same build folder. Its GDS, DEF, netlist and LEF came out byte for byte as before (the flow
  repeats exactly), and the top's runs that read them passed.
- The calendar SRAM has only a typical model, derated by 10% at SS and FF, so every slack through it is an
  estimate, and its 3 mW per instance is assumed.
- The intake-to-calendar figure is met with no cycle to spare, and only descriptors that meet nothing on
  their link or output while time steps once a cycle are measured, none in the workload run.
- The partition's mutants leave one survivor and the top's one of 30 and four of 20 in control logic, all
  within the bars.
