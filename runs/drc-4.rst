drc-4: four more draws of the DRC windows on release 1.2.1
==========================================================

The sign-off DRC deck checks 113 of the die's 561 windows on each draw. On
the routed block of release 1.2.1 (the working build of ``mend-1``, whose
routed DEF equals that of the release run ``signoff-9``), the drc check ran
with seeds 2 to 5, each with its own output folder and two jobs, two at a
time, beside ``signoff-9``::

    signoff run signoff/catalpa_1250.toml --only drc --seed 2 -j 2 --out /var/cache/catalpa/mend-drc-seed2

Every draw passed with 0 violations:

=====  ======================  ===============================================
Seed   Result                  Markers in the rules that stock blocks break too
=====  ======================  ===============================================
2      PASS, 3 of 3, 2611 s    159,894 in 15 rules, not judged
3      PASS, 3 of 3, 2451 s    156,633 in 15 rules, not judged
4      PASS, 3 of 3, 2001 s    164,096 in 15 rules, not judged
5      PASS, 3 of 3, 2081 s    156,914 in 15 rules, not judged
=====  ======================  ===============================================

With the draw of the release run that makes five draws of 113 windows.
Which windows they share was not counted, so the part of the 561 that they
cover is not known; five uniform and independent draws of 113 would reach
about 380 of them on average. The windows that no draw reached were not checked on
this layout.
