signoff-3: the whole sign-off of route-7, with the figures recorded
====================================================================

``signoff run signoff/catalpa.toml -j 4 --record`` ran in full on route-7
(flow of commit ``1cceb6c``; bench, cases, model and configuration of
commit ``504d65d``, which the run's working tree held), both modes at SS,
TT and FF, in 60 minutes. It ended::

    SIGNOFF PASS catalpa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since the run wrote its figures
to ``runs/signoff.csv`` in place of those of signoff-2: the power, the
slacks and the wire length had moved by more than the check's 2%, after the
port buffers and the heavier workload.

Excerpts::

    PASS  slack        42 of 42 items passed, 885 s
    setup/func/SS 0.029304 ns (at least 0), g_core[0].u_core.muldiv.sum[20]$_DFF_P_/QN to g_core[0].u_core.muldiv.sum[51]$_DFF_P_/D
    hold/func/FF 0.00166 ns (at least 0), u_ingress.write_key[4]$_DFF_P_/QN to u_map_engine.u_write.held_key[4]$_DFF_P_/D
    output_setup/func/SS 0.13944 ns (at least 0), u_egress.stream_data[504]$_DFF_P_/QN to m_axis_tdata[504]
    port_skew/func/SS/clk 0.010573 ns (at most 0.04165), ... 0 of 1044 port registers over
    PASS  ir           2 of 2 items passed, 1877 s
    drop/VDD: 1.9801 % (at most 2.4), 13.9 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro (16.861, 133.728)
    drop/VSS: 2.2119 % (at most 2.4), 15.5 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro (256.84, 132.96)
    PASS  drc          3 of 3 items passed, 3328 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3599 s
    all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

===============================  ============  ============
Figure                           signoff-2     signoff-3
===============================  ============  ============
verdict                          OPEN          PASS
setup, func at SS                +20.8 ps      +29.3 ps
hold, func at FF                 +1.6 ps       +1.7 ps
hold, shift at FF                +2.6 ps       +1.7 ps
setup, func outputs at SS        not recorded  +139.4 ps
port registers from the mean     24.2 ps       10.6 ps
ports without a buffer           1             0
power (window)                   180.8 mW      196.2 mW
                                 (whole run)   (steady stream)
drop, VDD                        1.96%         1.98%
drop, VSS                        2.16%         2.21%
router violations                0             0
DRC violations                   0             0
coverage, lines and branches     99.8%, 99.2%  100%, 99.5%
mutants, all and control         90%, 90%      90%, 90%
cell area                        17,595 um2    17,496 um2
===============================  ============  ============

The worst hold path, at FF, runs from the ingress's map write register to
the map engine's held key over 1.7 ps, and in mode shift the same path is
the worst. The drop and the memory paths rest on the memories'
typical-only views and on the specification's memory power, so they are
estimates. The DRC deck ran on the 113 windows that this draw chose; two
more draws are recorded in ``drc-1``. The five surviving mutants of this
draw (seed 1) are explained in ``doc/verification.rst``. The project's own
checks ran on the same routed block and all passed: the flow's rules on the
routed database, the floorplan and scan rules, the layout targets, the
shift through all 16 chains, the four-state check, the equivalence of the
routed netlist, the tree report and the check of the timing models.
