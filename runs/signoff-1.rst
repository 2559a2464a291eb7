signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/catalpa.toml -j 4`` ran in full on route-4 (commit
``371eda6``), both modes at SS, TT and FF, in 157 minutes. It ended::

    SIGNOFF FAIL catalpa (not signed off): 25 passed; failed: ir, slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
function               lock, design, bench (16 items), coverage (99.8% of lines,
                       99.2% of branches), mutants (90% over all modules and in
                       control), gatesim (24 items) and goals passed
logic                  equiv, rtl, structure and crossings passed
timing                 func: setup +15.8 ps at SS, hold +2.5 ps at FF; shift:
                       setup +2,683 ps at SS, hold +2.5 ps at FF; corners,
                       parasitics, clocks (latency 398 ps at SS, skew 46 ps, port
                       registers within 28.7 ps of the mean), sdc, constrained and
                       exceptions passed
slack                  failed on the two pending rows of mode shift, which
                       nothing fails any more since route-3 gave rst_n its bound
electrical             open: s_axis_tvalid meets logic with no buffer
layout                 placement, grid, macros, routing (0 violations), drc (0 on
                       113 of 561 windows) and lvs passed
power                  180.6 mW, 149.1 mW of it in the memories
ir                     failed: 7.95% on VDD, 7.53% on VSS, against 2.4%
record                 no row in runs/signoff.csv yet, since the run was not
                       made with ``--record``
=====================  ==========================================================

The drop was the one miss of the design, and grid-1 records its cause and
the grid that followed. The slack and electrical rows of signoff/pending
were then narrowed to what this run still found. The drop and the memory
paths rest on the memories' typical-only views and on the specification's
memory power, so they are estimates.

The surviving mutants were those that doc/verification.rst lists: the
pending table's read enable stuck at 1, an egress word written at another
index, a core's beat 0 flag stuck at 1, tag 2 never offered, and the illegal
instruction flag never raised.
