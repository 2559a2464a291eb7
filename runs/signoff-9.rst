signoff-9: the release run of 1.2.1, make signoff from a clean checkout of 80f2558
===================================================================================

This is the release record of version 1.2.1, the 1.25 GHz grade with the
two mends of its RTL (``runs/mend-1.rst``). ``make signoff`` ran once, as
one command, in a fresh clone of commit ``80f2558`` with ``build/`` linked
to an empty folder and an empty HOME, at the pinned counts (8 flow
threads, 4 sign-off jobs). Against ``signoff-8`` the commit adds the
grade's RTL patch, its two cases and two faults, the record row of
``grade-3``, the layout SDC that every release exports, and a ``make
signoff`` that signs off release 1.2.1 alone and checks the MD5 of release
1.0's routed DEF, from which the grade takes its floorplan. Four DRC draws
(``drc-4``, two at a time, two jobs each) ran beside it on the working
build of the same layout. It took 5,583 s (93 minutes):

=======================================  =====  =====================
Step                                     Start  Length
=======================================  =====  =====================
release 1.0 to routing, from the grade   06:23  4 min
release 1.2.1 to GDS and views           06:27  5 min
sign-off of release 1.2.1, ``--release``  06:32  84 min
own checks of release 1.2.1              06:32  within the sign-off run
=======================================  =====  =====================

The flow steps took 10 s (synthesis), 4 s (floorplan), 47 s (placement),
58 s (tree) and 89 s (routing) for release 1.0, which ran first in a
sub-make of the grade's build, and 12 s, 3 s, 54 s, 67 s, 78 s and 25 s
(GDS) for the grade. The run ended::

    PASS release 1.0 routed DEF: MD5 93a62ac236751af7c7587611cc1260b7
    own checks of release 1.2: every check passed
    SIGNOFF PASS catalpa_1250: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: every step passed

The report gives ``release`` as true and nothing as not run. The routed
DEFs have the MD5s 93a62ac236751af7c7587611cc1260b7 (release 1.0, that of
its sign-off) and aaa99a98f72af35927041f31340b0523 (release 1.2.1), those
of the builds of ``mend-1`` (signed off in ``grade-3``) and of CI run
``ci-5``.

Lock, frozen layout and the grade's goals::

    lock    files: 0 of 54 locked files are missing or changed; limits: the grade's locked file is included
    frozen  ports, pins, pin_order, outline, layer/M8, layer/M9, layer/V8: 0 changes each
    goals   latency 80 to 80 cycles; header interval 16; die 54606 um2
    record  20 of 20 figures within their band of the catalpa_1250 row

The figures equal those of ``grade-3``. Timing::

    setup/func/SS 0.045203 ns, g_core[2].u_core.issue.execute_control[16]$_DFF_P_/QN to g_core[2].u_core.scoreboard.busy[4]$_DFF_P_/D
    output_setup/func/SS 0.094248 ns, u_egress.stream_data[155]$_DFF_P_/QN to m_axis_tdata[155]
    hold/func/FF 0.00044 ns, g_core[1].u_core.fetch.lane1_body[32]$_DFF_P_/QN to g_core[3].u_core.lookup.gen_entry[1].stored_key[36]$_DFF_P_/SI
    setup/shift/SS 2.678 ns, scan_en to g_core[0].u_core.register_file.gen_register[0].stored[31]$_DFF_P_/SE
    port_skew/func/SS/clk 0.014243 ns (at most 0.04); 0 of 1041 port registers over

Power and drop::

    total 205.4 mW on the run test=workload, mode func, corner TT
    drop/VDD 2.0554 % (at most 2.4), 14.4 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro
    drop/VSS 2.2739 % (at most 2.4), 15.9 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro

The bench passed its twelve runs at 800 ps and on both netlists from four
starts (``gatesim``, 24 of 24), lines 970 of 970 and branches 388 of 390
were covered, mutants were caught 27 of 30 and 18 of 20 (seed 1), and all
17 planted faults were caught. The two of the mends were caught by the run
``overrun,then=late_results``::

    stale_kept               %Error: core_lookup.sv:266: Assertion failed in catalpa_tb.dut.g_core[1].u_core.lookup.a_stale_dropped
    stale_result_holds_pair  ERROR cycle 1902: beat 0 of the header of cycle 1822 differs [paired run after exit 42 lookup second]

=======================================  ==================  ==================
Figure                                   1.2 (``signoff-8``)  1.2.1 (this run)
=======================================  ==================  ==================
setup, func SS                           +18.5 ps            +45.2 ps
hold, func FF                            +1.3 ps             +0.44 ps
east output, func SS                     +84.6 ps            +94.2 ps
port registers from the mean, SS         23.5 ps             14.2 ps
power at the workload                    205.4 mW            205.4 mW
drop, VDD and VSS                        2.10%, 2.30%        2.06%, 2.27%
synthesized cells                        94,532              95,164
cell area without macros                 17,801 um2          18,001 um2
wire length                              1.434 m             1.385 m
planted faults caught                    15 of 15            17 of 17
sign-off run                             65 min              84 min
=======================================  ==================  ==================

The own checks of the grade passed on its layout: the flow's rules on the
routed database, floorplan and scan rules, targets, the shift through
every chain (16 chains of 1,404 or 1,405), the four-state check, the
equivalence of the routed netlist with the mended RTL, the tree report,
the timing models against the block (within 3.93 ps), and the special
wiring against 1.0's (218,932 shapes, 0 differ).

Not run: releases 1.0, 1.1 and 1.2 were not signed off in this run (last
in ``signoff-8``, at commit ``e2392cf``). The DRC deck ran on 113 of the
die's 561 windows in this run; ``drc-4`` adds four draws on the same
layout.
