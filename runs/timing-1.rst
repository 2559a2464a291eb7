timing-1: sign-off timing of the first routed block
===================================================

The sign-off command's timing and electrical checks ran on route-1 with
parasitics that it extracted itself, in both modes at SS, TT and FF:
``--only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``.

Mode ``func`` meets its limits at every corner:

=======  ==============  ==============
Corner   worst setup     worst hold
=======  ==============  ==============
SS       +32.5 ps        +23.9 ps
TT       +179.2 ps       +14.5 ps
FF       +235.6 ps       +1.2 ps
=======  ==============  ==============

Mode ``shift`` fails on the reset pin alone::

    fail removal/shift/SS: -0.10752 ns (at least 0), rst_n to u_reset_sync.stages[0]$_DFF_PN1_/SETN
    fail hold/shift/SS: -0.025618 ns (at least 0), rst_n to reset_root$_DFF_P_/D; 1 of 69905 endpoints miss

In shift mode ``scan_mode`` bypasses the synchronizer, so ``rst_n`` reaches
the root register directly and is timed as a data input with no buffer
delay behind it. The shift constraints need the same asynchronous bound on
``rst_n`` as the functional ones, or the path a hold buffer; the next run
takes one of them.

The electrical check found 18 ports that meet logic with no buffer between
(``rst_n``, ``scan_clk`` and the 16 ``scan_out``)::

    fail port_buffers: 18 ports meet logic with no buffer or pad between: rst_n, scan_clk, scan_out[0], ...

The flow buffers the stream ports but not these: ``rst_n`` and ``scan_clk``
sit under case analysis in one mode, and the scan outputs are created by the
stitch after the port buffers were placed. Both misses stand in
``signoff/pending``. Not run here: the clocks, sdc, constrained and
exceptions checks had not reported when this record was written, and the
layout, decks, power and IR groups were not run.
