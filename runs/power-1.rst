power-1: power and drop at the heaviest draw, over the steady stream
====================================================================

Sign-off's power check took the activity of the whole workload run, the
configuration phase included, because the configuration set no window, and
the workload's programs fell short of the heaviest draw that the
specification names: every core dual-issuing, a lookup every cycle and
every memory accessed each cycle. The IR limit (2.4% at the measured power)
stands for the specification's 3% at 1.25 times the peak power only if the
measured power is the peak.

The workload run now gives each core a straight program that pairs in every
issue cycle, with a load or store in each cycle and a first-bucket lookup
every third or fourth cycle of each core, offset by the core number. The
bench prints ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``,
the cycles at which the first and the last header of the steady stream
enter, and ``[power]`` in the sign-off configuration names them as the
window::

    note: activity is counted from 4224.14 to 8475.77 ns of the run's 8626.55

Rates over the window
---------------------

``model/workload_rates.py`` gives the reference model's two bounds over the
window: the early bound issues two instructions every cycle, the late bound
one a cycle with generous latencies, and the model has no pairing, fetch or
lookup queues of its own, so it bounds the design's rates rather than
giving them. The RTL's own rates over the window were not measured by a
committed run: an earlier draft of this record gave them from a monitor
that is not part of the project, and they have been taken out.

==========================================  ==============  ==============
Per cycle, over the window                  model, early    model, late
==========================================  ==============  ==============
pairs issued, per core-cycle                0.777 -> 0.824  0 -> 0
instructions issued, per core-cycle         1.648 -> 1.648  0.529 -> 0.556
loads and stores, per core-cycle            0.404 -> 0.824  0.171 -> 0.280
map probes (each reads all 8 map macros)    0.965 -> 0.979  0.234 -> 0.280
program memory reads, per macro             0.855 -> 0.824  0.264 -> 0.280
pending table writes, per macro             0.202 -> 0.245  0.047 -> 0.070
header interval, cycles                     16 -> 16
==========================================  ==============  ==============

A core issues in 53 of its 64 slot cycles, so 0.828 pairs a core-cycle is
the ceiling; the new workload's early bound reaches 0.824. The map engine
takes one probe a cycle, and the early bound reaches 0.979 probes a cycle. A
core has one memory port for its stack and context, so those two memories
cannot both be accessed in one cycle of one core; the workload accesses one
of them in every issue cycle. The new stream has no multiply.

Power and drop
--------------

``signoff run signoff/catalpa.toml --only power,ir`` on the routed block of
route-7, with the new workload and window::

    PASS  ir           2 of 2 items passed, 893 s
    drop/VDD: 1.9801 % (at most 2.4), 13.9 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro (16.861, 133.728)
    drop/VSS: 2.2119 % (at most 2.4), 15.5 mV at g_core[1].u_core.lookup.pending_memory.g_32x46.u_macro (256.84, 132.96)
    figures: power_mw=196.2

===============================  ===================  ===================
Figure                           signoff-2 (route-6,  power-1 (route-7,
                                 whole run)            steady stream)
===============================  ===================  ===================
power                            180.8 mW             196.2 mW
memories                         149 mW               149.9 mW
cells (internal, switching,      31.8 mW              46.3 mW
leakage, without memories)
drop, VDD                        1.96%                1.98%
drop, VSS                        2.16%                2.21%
===============================  ===================  ===================

The memories' power hardly moves: the specification's access power is
added at one access a cycle whatever the rate, and their Liberty power rose
by under 1 mW. The cells draw 46% more. The drop stays under the limit on both rails with
0.42 and 0.19 points in hand, with the worst nodes at the pending-lookup
register files as before. Scaled to 1.25 times this power the drop reads
2.48% and 2.76% against the specification's 3%. The figures rest on the
memories' typical-only views and on the specification's memory power, so
they are estimates. The grid is that of route-6, unchanged.
