signoff-5: the release run, make signoff from a clean checkout of commit 14929be
================================================================================

This is the release record of version 1.0. ``make signoff`` ran once, as
one command, in a fresh clone of commit ``14929be`` with ``build/`` linked
to an empty folder and an empty HOME, at the pinned counts (8 flow threads,
4 sign-off jobs). Commit ``14929be`` differs from ``62ec6dd`` (run
``signoff-4``) only in that ``make signoff`` runs the sign-off command
under its release bars (``--release``: no item may stand open). The run
built the block from the committed files to the GDS and the hand-off views,
ran the whole sign-off and then the project's own checks on the routed
block. It took 5,733 s (96 minutes): synthesis to GDS 173 s, views
52 s, the sign-off run 3,824 s, the own checks 1,684 s, while four further
DRC draws (run ``drc-2``) shared the machine. It ended::

    SIGNOFF PASS catalpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: every step passed

The report gives ``release`` as true and nothing as not run. The routed DEF
has the same MD5 as that of ``signoff-4``
(``93a62ac236751af7c7587611cc1260b7``), and every figure of the report
equals that of ``signoff-4`` but the simulator's run time; the record check
passed against ``runs/signoff.csv``.

Timing (``slack``)::

    PASS  slack        42 of 42 items passed, 1129 s
    setup/func/SS 0.029304 ns (at least 0), g_core[0].u_core.muldiv.sum[20]$_DFF_P_/QN to g_core[0].u_core.muldiv.sum[51]$_DFF_P_/D
    output_setup/func/SS 0.13944 ns (at least 0), u_egress.stream_data[504]$_DFF_P_/QN to m_axis_tdata[504]
    recovery/func/SS 0.39325 ns (at least 0), rst_n to u_reset_sync.stages[0]$_DFF_PN1_/SETN
    hold/func/SS 0.020626 ns (at least 0), g_core[2].u_core.fetch.lane0_body[47]$_DFF_P_/QN to u_ingress.write_way[0]$_DFF_P_/SI
    setup/func/TT 0.15739 ns (at least 0), scan_in[2] to u_map_engine.u_probe.u_valid.valid[941]$_DFFE_PP_/SI
    hold/func/TT 0.013169 ns (at least 0), g_core[1].u_core.issue.execute_muldiv[5]$_DFF_P_/QN to g_core[1].u_core.memory.held[40]$_DFFE_PP_/SI
    setup/func/FF 0.20631 ns (at least 0), g_core[0].u_core.memory.context_memory.g_64x64.u_macro/rdata_out[2] to g_core[0].u_core.drain.drain_word[2]$_DFF_P_/D
    hold/func/FF 0.00166 ns (at least 0), u_ingress.write_key[4]$_DFF_P_/QN to u_map_engine.u_write.held_key[4]$_DFF_P_/D
    output_hold/func/FF 0.054795 ns (at least 0), u_egress.stream_data[101]$_DFF_P_/QN to m_axis_tdata[101]
    setup/shift/SS 2.8836 ns (at least 0), scan_en to u_egress.g_lane[1].u_lane.g_word[3].word[23]$_DFF_P_/SE
    output_setup/shift/SS 4.4614 ns (at least 0), g_core[1].u_core.muldiv.digits[63]$_DFFE_PP_/QN to scan_out[13]
    hold/shift/FF 0.00166 ns (at least 0), u_ingress.write_key[4]$_DFF_P_/QN to u_map_engine.u_write.held_key[4]$_DFF_P_/D

Port budgets (``clocks``, ``constrained`` and ``electrical``, and the
constraints as the timer held them in ``timing/func/SS/effective.sdc``)::

    port_skew/func/SS/clk 0.010573 ns (at most 0.04165), g_core[3].u_core.register_file.gen_register[2].stored[22]$_DFF_P_/CLK at 0.4033, mean 0.3927; 0 of 1044 port registers over
    port_skew/func/TT/clk 0.0074827 ns (at most 0.04165), u_ingress.in_data[215]$_DFF_P_/CLK at 0.2919, mean 0.2994; 0 of 1044 port registers over
    port_skew/func/FF/clk 0.0081742 ns (at most 0.04165), u_map_engine.u_probe.u_valid.valid[335]$_DFFE_PP_/CLK at 0.2564, mean 0.2483; 0 of 1044 port registers over
    port_skew/shift/SS/scan_clk 0.03874 ns (at most 0.5), ... 0 of 22344 port registers over
    input_delay/func 0 inputs have no set_input_delay
    output_delay/func 0 outputs have no set_output_delay
    port_buffers 0 ports meet logic with no buffer or pad between
    set_input_delay 0.330000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_core[1].u_core.header.high_words[397]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[0]}]

Power and static IR drop (``power``, ``ir``)::

    PASS  power        4 of 4 items passed, 1493 s
    total 196.2 mW on the run test=workload, mode func, corner TT
    note: activity is counted from 4224.14 to 8475.77 ns of the run's 8626.55
    PASS  ir           2 of 2 items passed, 2003 s
    drop/VDD 1.9801 % (at most 2.4), 13.9 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro (16.861, 133.728)
    drop/VSS 2.2119 % (at most 2.4), 15.5 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro (256.84, 132.96)

DRC (``drc``)::

    PASS  drc          3 of 3 items passed, 3570 s
    gds/wires 0 wires, vias or pins of the database are missing from the GDS
    gds/cells 0 cells differ between the GDS and the database
    deck ran 258 rules
    note: the deck ran on 113 of the die's 561 windows; --seed draws others

Function (``bench``, ``coverage``, ``mutants``): 12 of 12 bench runs
passed; lines 956 of 956, branches 383 of 385; mutants 27 of 30 over all
modules and 18 of 20 in control (seed 1, the same five survivors as
``signoff-3``, listed in ``doc/verification.rst``).

The project's own checks on the same routed block::

    check-stage route   8 passed, 0 failed (the flow's rules on the routed database)
    check               9 passed, 0 failed (floorplan and scan rules)
    targets             utilization 65.0%, SLVT 18.5% of routed cells, outline 1.974:1, 62.1% at freeze
    scanshift           SCANSHIFT PASS: 16 chains of 1396 to 1397 registers, 1461 shifts
    xcheck              XCHECK PASS rtl and netlist: 438 cycles, 2 beats out
    equiv               the routed netlist equals the RTL (scan_en = 0)
    tree                22346 registers, insertion 431.3 to 465.2 ps at SS and 269.1 to 298.9 ps at FF
                        (placement parasitics); port registers within -8.1 to 7.9 ps of the mean
    check-views         6381 passed, 0 failed, 3 skipped (rst_n setup, asynchronous)
                        ports within 3.96 ps (SS), 2.90 ps (TT), 2.40 ps (FF) of the block

Before and after, against ``signoff-2``:

===============================  ============  ============
Figure                           signoff-2     signoff-5
===============================  ============  ============
verdict                          OPEN          PASS, under
                                               the release
                                               bars
how run                          signoff run   make signoff,
                                 on a working  clean checkout
                                 build
setup, func at SS                +20.8 ps      +29.3 ps
hold, func at FF                 +1.6 ps       +1.7 ps
setup, shift at SS               not recorded  +2,883.6 ps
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
own checks                       not run in    all passed
                                 the same run
===============================  ============  ============

The drop and the memory paths rest on the memories' typical-only views and
on the specification's memory power, so they are estimates. The DRC deck
checked the 113 windows of this draw; the windows of further draws are in
``drc-1`` and ``drc-2``.
