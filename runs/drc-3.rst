drc-3: two more draws of the DRC windows on the grade's routed block
=====================================================================

The sign-off DRC deck checks 113 of the die's 561 windows of about 10 um on
each draw. On the grade's routed block (the build of ``grade-1``, signed off
in ``grade-2``), the drc check ran with seeds 2 and 3, each with its own
output folder and two jobs, beside the ``grade-2`` run::

    signoff run signoff/catalpa_1250.toml --only drc --seed 2 -j 2 --out /var/cache/catalpa/grade-drc-seed2

Both passed with 0 violations:

=====  ======================  ===============================================
Seed   Result                  Markers in the rules that stock blocks break too
=====  ======================  ===============================================
2      PASS, 3 of 3, 2252 s    161,362 in 15 rules, not judged
3      PASS, 3 of 3, 2032 s    159,575 in 14 rules, not judged
=====  ======================  ===============================================

The windows were placed on the 33 by 17 grid of the die as in ``drc-2``: in
each window's GDS, every layer's bounding box (without shapes longer than a
window) votes for the grid cell of its centre. The draw of ``grade-2`` read
113 distinct windows, seed 2 read 113 and seed 3 read 111, about 247 of the
561 together (44%). A window that holds few shapes can be read as its
neighbour, so the counts are approximate. The script that placed the
windows was not kept in the project. The windows that no draw reached were
not checked on the grade's layout; the memory columns and the grid are the
same as on 1.0's layout, where twelve more draws reached about 393.
