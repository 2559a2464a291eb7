grade-1: the first build of the 1.25 GHz grade
==============================================

``make RELEASE=1.2 gds`` built release 1.1's RTL at 800 ps in
``build/grade`` (commit ``becfe71``), with the stage settings of release
1.0 unchanged: the same synthesis script, tree arguments, repair calls and
router layer adjustments. Only the constraints differ (the period of 800 ps
in the grade's own functional and layout SDC), and the floorplan takes the
outline, the 24 macros, the eight pin channels and the 1,065 pins from
release 1.0's routed DEF. The stages took 9 s, 2 s, 28 s, 45 s, 56 s and
16 s (synthesis to GDS). The router left no violation.

Synthesis and repair size every cell against the period that the
constraints give, so the nine path groups that the plan lists (Catalpa
block plan, section "Release 1.2: the 1.25 GHz grade") were met by the
period alone, and no lever beyond it was tried. The sign-off command's
timing and electrical checks then ran on the routed block (run
``grade-quick-1``, ``--only slack,electrical,clocks``; the clocks check was
stopped before it reported, as its constraint audit takes about an hour)::

    PASS  electrical   13 of 13 items passed, 641 s
    PASS  slack        42 of 42 items passed, 642 s

and the power and drop checks (run ``grade-power-1``, ``--only power,ir``)::

    total 205.4 mW on the run test=workload, mode func, corner TT
    drop/VDD 2.0977 % (at most 2.4), 14.7 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro
    drop/VSS 2.2953 % (at most 2.4), 16.1 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro

=====================================  =======================  =======================
Figure                                 release 1.1 at 833 ps    grade at 800 ps
                                       (``signoff-7``)          (this run)
=====================================  =======================  =======================
setup, func SS                         +28.9 ps                 +18.5 ps
hold, func SS                          +21.4 ps                 +17.4 ps
hold, func FF                          +1.5 ps                  +1.3 ps
east output, func SS                   +139.8 ps                +84.6 ps
west input, func SS                    +124.2 ps                +63.7 ps
synthesized cells, area                93,759, 30,238 um2       94,556, 30,329 um2
SLVT share of the routed cells         not recorded             22.7% (25,843)
hold buffers (HB cells)                1,981 (1.0)              2,157
power at the workload                  196.5 mW                 205.4 mW
drop, VDD and VSS                      1.98%, 2.21%             2.10%, 2.30%
=====================================  =======================  =======================

The worst path of each group that the plan lists, at func SS, by endpoint
(each endpoint counts under the start of its worst path)::

    group                                                     signoff-7   grade-1
    fetch.lane0_body to issue.execute_b                       +28.9       +89.3
    muldiv.sum to muldiv.sum (carry-save loop)                +29.3       +38.6
    issue.execute_a to the stack memory's write data          +32.8       +90.1
    program memory read data to fetch.lane0_body              +34.7       +57.8
    issue.execute_a to issue.execute_b                        +35.7       +54.3
    muldiv.factor to muldiv.sum                               +36.6       +18.5
    issue.execute_b to the register file                      +41.3       +47.6
    issue.execute_control to fetch.lane1_valid                +41.4       +45.1
    fetch.lane0_body to lookup.lookup_key                     +42.5       +71.8

The worst setup path of the grade is now the multiply-divide's partial
product into the carry-save sum (core 2, ``muldiv.factor[7]`` to
``muldiv.sum[30]``), and the carry-save loop itself is second with 38.6 ps.
Both start and end in one leaf, so their margin rests on the cells alone.
The worst hold path at FF runs from the map's write register into a key
memory's write data (``u_write.held_key[30]`` to ``g_key[0]``'s
``wd_in[30]``, +1.3 ps), as in release 1.1, where a scan path into the map
held +1.5 ps.

The tree (``make RELEASE=1.2 tree``) is about 39 ps longer than 1.0's at
SS. Registers see 468.6 to 501.7 ps (mean 482.5; 1.0: 431.3 to 465.2, mean
443.8) and the memories 428.3 to 487.9 ps. At FF the registers see 292.1 to
325.5 ps. The port registers lie within 10.5 ps of the mean arrival at SS,
against a limit of 40 ps. The tree builder's log shows where the length
comes from: with the same arguments it built 2,400 buffers in up to 15
levels, against 2,233 in up to 13 for 1.0, and 181 of the grade's buffers
drive one to three sinks (40 in 1.0), which the builder adds to balance
branches. Why the grade's placement needs that balance was not traced, as
the longer tree did not bind any group above.

The special wiring of the routed block equals that of release 1.0 on every
layer (``make RELEASE=1.2 special``: 218,932 shapes, 0 differ), and the own
checks of the grade that had run when this record was written passed
(check-stage, floorplan and scan rules, targets, scanshift, xcheck and
equivalence of the routed netlist against 1.1's RTL).

Not run in this record: the whole sign-off (it follows as a ``--record``
run), the clocks, DRC and LVS checks, and the views.
