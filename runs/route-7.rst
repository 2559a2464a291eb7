route-7: a buffer behind every port
===================================

signoff-2 left one open item: ``s_axis_tvalid`` met logic at its pin with no
buffer between. The flow buffered ``rst_n`` and ``scan_clk`` by name, and
every other port had a buffer only because repair had happened to put one
there, so any later change could have left another port bare.

``place.tcl`` now walks the block's ports after the pins are placed and
gives each signal port a BUFx2, kept from repair, when its net touches
anything but a buffer. ``clk`` is left to the clock mux at its pin, which is
the root of the tree, and the scan outputs already end on their own kept
buffers, so 1,048 of the 1,065 ports got one::

    ports: 1048 buffered at their pins

The first build stopped after the tree, because the chain reorder removed
cells left idle by the old links, and the ``scan_in`` buffers were among
them::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance port_buffer_scan_in_01032

The reorder now links each chain from behind its ``scan_in`` buffer and
leaves kept cells in place. The flow from synthesis to GDS took under 3
minutes at 8 threads on this machine.

``signoff run signoff/catalpa.toml --only slack,electrical,clocks`` on the
routed block (run ``quick-1``, flow of commit ``1cceb6c``)::

    PASS  slack        42 of 42 items passed, 689 s
    PASS  clocks       10 of 10 items passed, 3015 s
    electrical port_buffers pass 0 ports meet logic with no buffer or pad between
    electrical pending/port_buffers fail nothing fails under the pending row catalpa:electrical:port_buffers: remove the row

The pending row was then removed, which leaves ``signoff/pending`` empty.

===============================  ============  ============
Figure                           route-6       route-7
===============================  ============  ============
setup, flow, SS                  +14.6 ps      +19.6 ps
hold, flow, FF                   +3.3 ps       +3.0 ps
setup, sign-off, func SS         +20.8 ps      +29.3 ps
hold, sign-off, func FF          +1.6 ps       +1.7 ps
port registers from the mean,    24.2 ps       10.6 ps
SS
router violations                0             0
cells (no taps, fill, macros)    111,924       111,663
utilization routed               65.2%         65.0%
SLVT share of routed cells       18.4%         18.5%
ports without a buffer           1             0
===============================  ============  ============

The worst setup path is again the multiply-divide's carry-save step
(``g_core[0].u_core.muldiv.sum[20]`` to ``sum[51]``), and the worst hold
path runs from the ingress's map write register to the map engine's held
key at FF. The project's checks on route-7 passed: the flow's rules on the
routed database, the floorplan and scan rules, the layout targets (62.1% at
freeze), the shift through all 16 chains, the four-state check on the RTL
and the routed netlist, and the equivalence proof of the routed netlist.
