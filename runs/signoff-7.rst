signoff-7: the release run of 1.1, make signoff of both releases from a clean checkout of 9840512
==================================================================================================

This is the release record of version 1.1, and a repeat of the sign-off
of version 1.0. ``make signoff`` ran once, as one command, in a fresh
clone of commit ``9840512`` with ``build/`` linked to an empty folder and
an empty HOME, at the pinned counts (8 flow threads, 4 sign-off jobs).
Against ``signoff-6`` the commit adds the tests of the immediate case and
the correction of the pairing rule after ``ktime`` (``doc/verification.rst``,
release 1.1), and runs the two sign-off runs one after the other. It took
7,471 s (125 minutes) on a machine with nothing else running:

=======================================  =====  =====================
Step                                     Start  Length
=======================================  =====  =====================
both releases to GDS and views           21:17  5 min
sign-off of release 1.0, ``--release``   21:22  55 min
own checks of both releases              21:22  within the 1.0 run
sign-off of release 1.1, ``--release``   22:17  64 min
=======================================  =====  =====================

The flow steps took 8 s (synthesis), 4 s (floorplan), 34 s (placement),
39 s (tree), 56 s (routing) and 15 s (GDS) for 1.0, and 6 s (resynthesis
of the patched RTL), 24 s (the ECO stage) and 15 s (GDS) for 1.1. The run
ended::

    PASS release 1.0 routed DEF: MD5 93a62ac236751af7c7587611cc1260b7
    own checks of release 1.0: every check passed
    own checks of release 1.1: every check passed
    SIGNOFF PASS catalpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS catalpa-eco: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: every step passed

Both reports give ``release`` as true and nothing as not run. The routed
DEF of the ECO has the MD5 ``d1e4e5842bee197adc6c9f41d7d408d9``, that of
the builds of ``eco-1`` and ``signoff-6``. The 20 figures of the release
1.0 record (setup +29.3 ps, hold +1.7 ps, 196.2 mW, 93,759 synthesized
cells and the rest) came out as in ``signoff-5``, and its record check
passed (20 of 20).

Release 1.1
-----------

Lock, frozen layout and the ECO's goals::

    lock    files: 0 of 52 locked files are missing or changed
    frozen  ports, pins, pin_order, outline, clock_tree, placement, layer/M8, layer/M9, layer/V8: 0 changes each
    goals   cells_added 501 (at most 1002); nets_rerouted 1477 (at most 2954)
            latency 80 to 80 cycles; header interval 16; die 54606 um2
    record  20 of 20 figures within their band of the catalpa-eco row

Timing (``slack``, 42 of 42)::

    setup/func/SS 0.028917 ns, g_core[3].u_core.fetch.lane0_body[50]$_DFF_P_/QN to g_core[3].u_core.issue.execute_b[1]$_DFF_P_/D
    output_setup/func/SS 0.13981 ns, u_egress.stream_data[504]$_DFF_P_/QN to m_axis_tdata[504]
    hold/func/SS 0.021407 ns, g_core[2].u_core.fetch.lane0_body[47]$_DFF_P_/QN to u_ingress.write_way[0]$_DFF_P_/SI
    setup/func/FF 0.20594 ns, g_core[0].u_core.memory.context_memory.g_64x64.u_macro/rdata_out[2] to g_core[0].u_core.drain.drain_word[2]$_DFF_P_/D
    hold/func/FF 0.001546 ns, g_core[3].u_core.header.high_words[449]$_DFF_P_/QN to u_map_engine.u_write.held_key[24]$_DFF_P_/SI
    setup/shift/SS 2.8817 ns, scan_en to u_egress.g_lane[1].u_lane.g_word[3].word[23]$_DFF_P_/SE
    hold/shift/FF 0.001546 ns, as hold/func/FF

Port registers, power, drop, DRC::

    port_skew/func/SS/clk 0.01058 ns (at most 0.04165); 0 of 1044 port registers over
    total 196.5 mW on the run test=workload, mode func, corner TT (4224.14 to 8475.77 ns)
    drop/VDD 1.9803 % (at most 2.4), 13.9 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro
    drop/VSS 2.2126 % (at most 2.4), 15.5 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro
    routing 0 of 116802 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    drc     ran 258 rules on 113 of the die's 561 windows; 0 wires or cells missing from the GDS

Function: 12 of 12 bench runs passed, among them
``test=instructions,then=immediate`` with the immediate case of this
commit; the same twelve runs passed on the resynthesized netlist and on
the routed netlist from three random starts and from all ones
(``gatesim``, 24 of 24). Lines 963 of 963 and branches 385 of 387 were
covered. All nine planted faults of the patched logic were caught by the
immediate case. Mutants: 27 of 30 over all modules and 18 of 20 in control
(seed 1), with the five survivors of release 1.0 and none in the patched
logic. ``mutants.csv`` shows that the draw holds no mutant on a patched
line of fetch or issue, so the planted faults stand in for mutants of that
logic.

The own checks of release 1.1 on the routed ECO::

    check-stage route   8 passed, 0 failed
    check               9 passed, 0 failed (floorplan and scan rules)
    targets             utilization 65.1%, SLVT 18.6% of 112,164 routed cells, outline 1.974:1, 62.1% at freeze
    scanshift           SCANSHIFT PASS: 16 chains of 1396 to 1397 registers, 1461 shifts
    xcheck              XCHECK PASS on the patched RTL and the routed netlist: 438 cycles, 2 beats out
    equiv               the routed ECO netlist equals the patched RTL (scan_en = 0)
    tree                22346 registers, insertion 431.3 to 465.2 ps at SS and 269.1 to 298.9 ps at FF
    check-views         6381 passed, 0 failed, 3 skipped (rst_n setup, asynchronous)
                        ports within 3.96 ps (SS), 2.91 ps (TT), 2.40 ps (FF) of the block

Against release 1.0
-------------------

===============================  ==============  ==============
Figure                           1.0             1.1
                                 (signoff-5)     (signoff-7)
===============================  ==============  ==============
verdict                          PASS, release   PASS, release
                                 bars            bars
setup, func at SS                +29.3 ps        +28.9 ps
hold, func at FF                 +1.7 ps         +1.5 ps
setup, shift at SS               +2,883.6 ps     +2,881.7 ps
hold, shift at FF                +1.7 ps         +1.5 ps
setup, func outputs at SS        +139.4 ps       +139.8 ps
port registers from the mean     10.6 ps         10.6 ps
power (same window)              196.2 mW        196.5 mW
drop, VDD                        1.98%           1.98%
drop, VSS                        2.21%           2.21%
latency                          80 cycles       80 cycles
router and DRC violations        0 and 0         0 and 0
synthesized cells                93,759          94,388
routed cells                     111,663         112,164
cell area                        17,496 um2      17,542 um2
SLVT share of routed cells       18.5%           18.6%
utilization, routed              65.0%           65.1%
coverage, lines and branches     100%, 99.5%     100%, 99.5%
mutants, all and control         90%, 90%        90%, 90%
frozen changes                   not frozen      none
own checks                       all passed      all passed
===============================  ==============  ==============

The worst setup path of 1.1 starts at a lane 0 decode register that the
ECO taps through a new buffer; it is a path of 1.0 whose slack fell by the
buffer's load (``eco-1``). The drop and the memory paths rest on the
memories' typical-only views and on the specification's memory power, so
they are estimates. The DRC deck checked the 113 windows of this draw.
