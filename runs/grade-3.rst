grade-3: the whole sign-off of release 1.2.1, with --record
===========================================================

The sign-off command ran every check of ``signoff/catalpa_1250.toml`` on the
build of ``mend-1`` (commit ``549507d``; the commits after it change no
input of the flow, and CI run ``ci-5`` rebuilt the same routed DEF), with
``--record`` and four jobs, while CI shared the machine for its first 50
minutes::

    signoff run signoff/catalpa_1250.toml --record -j 4 --out build/signoff/grade-record-3

It took 97 minutes and ended::

    SIGNOFF PASS catalpa_1250: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check wrote the 18 figures of the ``catalpa_1250`` row of
``runs/signoff.csv`` in place of those of ``grade-2``, whose layout the
mends replaced (setup moved by 26.7 ps, more than the band of 2% of the
period). The run was not under the release bars.

Timing (``slack``, 42 of 42; ``clocks``, 10 of 10)::

    setup/func/SS 0.045203 ns, g_core[2].u_core.issue.execute_control[16]$_DFF_P_/QN to g_core[2].u_core.scoreboard.busy[4]$_DFF_P_/D
    output_setup/func/SS 0.094248 ns, u_egress.stream_data[155]$_DFF_P_/QN to m_axis_tdata[155]
    hold/func/SS 0.019668 ns, g_core[3].u_core.issue.execute_a[104]$_DFF_P_/QN to g_core[3].u_core.issue.execute_a[102]$_DFF_P_/SI
    hold/func/FF 0.00044 ns, g_core[1].u_core.fetch.lane1_body[32]$_DFF_P_/QN to g_core[3].u_core.lookup.gen_entry[1].stored_key[36]$_DFF_P_/SI
    port_skew/func/SS/clk 0.014243 ns (at most 0.04), g_core[3].u_core.header.select[8]$_DFF_P_/CLK at 0.4219, mean 0.4076; 0 of 1041 port registers over

Power, drop and the rest::

    total 205.4 mW on the run test=workload, mode func, corner TT
    drop/VDD 2.0554 % (at most 2.4), 14.4 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro (16.861, 133.728)
    drop/VSS 2.2739 % (at most 2.4), 15.9 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro (256.84, 132.96)
    routing 0 of 119539 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    drc     ran 258 rules on 113 of the die's 561 windows
    frozen  ports, pins, pin_order, outline, layer/M8, layer/M9, layer/V8: 0 changes each

The bench passed its twelve runs at 800 ps, with ``late_results`` and
``short_resets``, and on the synthesized and the routed netlist from three
random starts and from all ones (``gatesim``, 24 of 24). Lines 970 of 970
and branches 388 of 390 were covered; mutants 27 of 30 over all modules and
18 of 20 in control (seed 1), with the five survivors of release 1.0 and
none drawn on a line of the mends. All 17 planted faults were caught.

=======================================  ====================  ====================
Figure                                   1.2 (``grade-2``)     1.2.1 (this run)
=======================================  ====================  ====================
setup, func SS                           +18.5 ps              +45.2 ps
hold, func FF                            +1.3 ps               +0.44 ps
east output and west input, func SS      +84.6, +63.7 ps       +94.2, +51.7 ps
port registers from the mean, SS         23.5 ps               14.2 ps
power at the workload                    205.4 mW              205.4 mW
drop, VDD and VSS                        2.10%, 2.30%          2.06%, 2.27%
synthesized cells                        94,532                95,164
cell area without macros                 17,801 um2            18,001 um2
wire length                              1.434 m               1.385 m
timed endpoints                          118,384               119,024
planted faults caught                    14 of 14              17 of 17
=======================================  ====================  ====================

Hold at FF keeps +0.44 ps on a scan path from core 1's lane 1 register
into core 3's lookup queue, where one chain passes from one core to the
other (both lie east of the map engine). It passes under the release bars;
the flow's hold repair and scan order were left as they are, since the
release run rebuilds this layout byte for byte.

Not run here: the release bars (the release run ``signoff-9`` follows),
DRC draws beyond the run's own, and the own checks, which ran on the same
build in ``mend-1``.
