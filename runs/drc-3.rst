drc-3: six more draws of the DRC windows on the grade's routed block
=====================================================================

The sign-off DRC deck checks 113 of the die's 561 windows of about 10 um on
each draw. On the grade's routed block (the build of ``grade-1``, signed off
in ``grade-2``), the drc check ran with seeds 2 to 7, each with its own
output folder and two jobs, two at a time, seeds 2 and 3 beside the
``grade-2`` run and seeds 4 to 7 beside the release run ``signoff-8``::

    signoff run signoff/catalpa_1250.toml --only drc --seed 2 -j 2 --out /var/cache/catalpa/grade-drc-seed2

Every draw passed with 0 violations:

=====  ======================  ===============================================
Seed   Result                  Markers in the rules that stock blocks break too
=====  ======================  ===============================================
2      PASS, 3 of 3, 2252 s    161,362 in 15 rules, not judged
3      PASS, 3 of 3, 2032 s    159,575 in 14 rules, not judged
4      PASS, 3 of 3, 2138 s    161,389 in 15 rules, not judged
5      PASS, 3 of 3, 2238 s    159,211 in 15 rules, not judged
6      PASS, 3 of 3, 1912 s    160,935 in 15 rules, not judged
7      PASS, 3 of 3, 1774 s    164,286 in 15 rules, not judged
=====  ======================  ===============================================

The windows were placed on the 33 by 17 grid of the die as in ``drc-2``: in
each window's GDS, every layer's bounding box (without shapes longer than a
window) votes for the grid cell of its centre. Each draw read 111 to 113
distinct windows, and the six draws with that of ``grade-2`` about 351 of
the 561 (63%). A window that holds few shapes can be read as its
neighbour, so the counts are approximate. Of the windows that no draw
reached, 58 lie wholly over a memory, about 89 more than half, about 41
partly and about 28 not at all. The windows over the memories hold only the
wires above them, since the memories have no layout. The script that placed
the windows was not kept in the project. The windows that no draw reached
were not checked on the grade's layout.
