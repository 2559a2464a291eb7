grade-2: the first whole sign-off of the 1.25 GHz grade, with --record
======================================================================

The sign-off command ran every check of ``signoff/catalpa_1250.toml`` on the
build of ``grade-1`` (the flow of commit ``becfe71``, which the later
commits leave unchanged; CI run ``ci-4`` rebuilt its routed DEF byte for
byte), with ``--record`` and four jobs, while CI and two DRC draws shared
the machine::

    signoff run signoff/catalpa_1250.toml --record -j 4 --out build/signoff/grade-record

It took 83 minutes and ended::

    SIGNOFF PASS catalpa_1250: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check wrote the 18 figures of the ``catalpa_1250`` row of
``runs/signoff.csv`` and compared none, as a first record does. The release
runs compare against that row. The run was not under the release bars.

Lock, frozen layout and the grade's goals::

    lock    3 of 3, the grade's locked limits among them
    frozen  ports, pins, pin_order, outline, layer/M8, layer/M9, layer/V8: 0 changes each
    goals   latency 80 to 80 cycles; header interval 16; die 54606 um2

Timing (``slack``, 42 of 42; ``clocks``, 10 of 10)::

    setup/func/SS 0.018478 ns, g_core[2].u_core.muldiv.factor[7]$_DFFE_PP_/QN to g_core[2].u_core.muldiv.sum[30]$_DFF_P_/D
    output_setup/func/SS 0.08458 ns, u_egress.stream_data[426]$_DFF_P_/QN to m_axis_tdata[426]
    hold/func/SS 0.017396 ns, u_ingress.in_data[60]$_DFF_P_/QN to g_core[2].u_core.header.low_words[345]$_DFF_P_/SI
    hold/func/FF 0.001285 ns, u_map_engine.u_write.held_key[30]$_DFF_P_/QN to the key memory g_key[0] wd_in[30]
    port_skew/func/SS/clk 0.023539 ns (at most 0.04); 0 of 1042 port registers over

Power, drop and the rest::

    total 205.4 mW on the run test=workload, mode func, corner TT (4056.8 to 8140 ns)
    drop/VDD 2.0977 % (at most 2.4), 14.7 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro
    drop/VSS 2.2953 % (at most 2.4), 16.1 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro
    routing 0 of 118657 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    drc     ran 258 rules on 113 of the die's 561 windows; 0 wires or cells missing from the GDS

The bench passed its twelve runs at 800 ps, and on the synthesized and the
routed netlist from three random starts and from all ones (``gatesim``, 24
of 24). Lines 963 of 963 and branches 385 of 387 were covered; mutants 27
of 30 over all modules and 18 of 20 in control (seed 1). Every one of the
14 faults then in the configuration was caught by the run
``instructions,then=immediate``; ``jump_landing`` was added after this run
(``grade-fn-3``).

Against release 1.1 (``signoff-7``) at 833 ps, setup at SS fell from +28.9
to +18.5 ps and the worst path moved from the operand path to the
multiply-divide's partial product (``runs/grade-1.rst`` has each group).
Hold at FF fell from +1.5 to +1.3 ps, the port registers' largest distance
from the mean arrival rose from 10.6 to 23.5 ps at SS, within the 40 ps of
the grade, and power rose from 196.5 to 205.4 mW, within 1 mW of the plan's
estimate, with the drop on VSS at 2.30% (plan: about 2.30%).
