signoff-2: the whole sign-off of the sized grid
===============================================

``signoff run signoff/catalpa.toml -j 4 --record`` ran in full on route-6
(flow of commit ``2c71f54``, run at ``53eeaaf``, which changed only
signoff/pending), both modes at SS, TT and FF, in 141 minutes. It ended::

    SIGNOFF OPEN catalpa (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the pending row for ``s_axis_tvalid``, which meets
logic with no buffer behind its pin. Every other check passed::

    PASS  ir           2 of 2 items passed, 5055 s
            note: static, with ideal supplies: VDD at the 248 points of power.sources; VSS at the 215 points of power.sources
    PASS  slack        42 of 42 items passed, 2562 s
    PASS  drc          3 of 3 items passed, 7423 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others

===============================  ============  ============
Figure                           signoff-1     signoff-2
===============================  ============  ============
drop, VDD                        7.95%         1.96%
drop, VSS                        7.53%         2.16%
power                            180.6 mW      180.8 mW
setup, func at SS                +15.8 ps      +20.8 ps
hold, func at FF                 +2.5 ps       +1.6 ps
hold, shift at FF                +2.5 ps       +2.6 ps
clock latency at SS              398 ps        413 ps
clock skew                       46 ps         40 ps
port registers from the mean     28.7 ps       24.2 ps
router violations                0             0
DRC violations                   0             0
coverage, lines and branches     99.8%, 99.2%  99.8%, 99.2%
mutants, all and control         90%, 90%      90%, 90%
===============================  ============  ============

The drop ended 0.04 and 0.15 points above the flow's estimate of grid-1
(1.92% and 2.01%), 0.44 and 0.24 points under the limit. It and the memory
paths rest on the memories' typical-only views and on the specification's
memory power, so they are estimates. The DRC deck ran on 113 of the 561
windows that the sign-off command draws, not on the whole die. The run
wrote its figures to runs/signoff.csv, so the record check had nothing to
compare yet. The surviving mutants were the five of signoff-1, which
doc/verification.rst explains.
