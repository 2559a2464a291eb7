drc-2: ten more draws of the DRC windows on the release block
=============================================================

The sign-off DRC deck checks 113 of the die's 561 windows of about 10 um on
each draw. On the routed block of ``signoff-4`` (commit ``62ec6dd``; its
routed DEF is byte-identical to that of the release run ``signoff-5``), the
drc check ran with seeds 2 to 13, each with its own output folder, two jobs
each and four at a time, for example::

    signoff run signoff/catalpa.toml --only drc --seed 4 -j 2 --out /var/cache/catalpa/drc-seed4

Seeds 2 and 3 repeat the draws of ``drc-1`` on this database; seeds 4 to 13
are new. Every draw passed with 0 violations:

=====  ======================  ===============================================
Seed   Result                  Markers in the rules that stock blocks break too
=====  ======================  ===============================================
2      PASS, 3 of 3, 1876 s    159,912 in 15 rules, not judged
3      PASS, 3 of 3, 1726 s    150,017 in 14 rules, not judged
4      PASS, 3 of 3, 1817 s    157,751 in 15 rules, not judged
5      PASS, 3 of 3, 1880 s    151,893 in 15 rules, not judged
6      PASS, 3 of 3, 1950 s    154,407 in 17 rules, not judged
7      PASS, 3 of 3, 1833 s    159,141 in 16 rules, not judged
8      PASS, 3 of 3, 1934 s    159,483 in 15 rules, not judged
9      PASS, 3 of 3, 1922 s    154,773 in 15 rules, not judged
10     PASS, 3 of 3, 1918 s    159,517 in 15 rules, not judged
11     PASS, 3 of 3, 1876 s    159,161 in 15 rules, not judged
12     PASS, 3 of 3, 1945 s    158,895 in 17 rules, not judged
13     PASS, 3 of 3, 1910 s    156,300 in 17 rules, not judged
=====  ======================  ===============================================

The windows of each draw were placed on the 33 by 17 grid of the die by a
short KLayout query: each layer's bounding box in a window's GDS, leaving
out the outline and straps longer than a window, votes for the grid cell
that holds its centre. By that measure a draw reads 110 to 113 distinct
windows (a window that holds few shapes can be read as its neighbour, so
the counts are approximate). The default draw of the sign-off run and the
twelve draws here cover together about 393 of the 561 windows (70%); the
three draws of ``drc-1`` covered about 250.

The draws favour windows with cells in them. Of the 168 windows that no draw
reached, the memories' black boxes fill 58 wholly and more than half of 84
others; 19 are less than half over a memory and 7 hold no memory. Of the
242 windows that hold no memory, 235 were checked. The windows over the
memories hold only the signal and supply wires above them, since the
memories have no layout. The deck has not checked the wires in those
windows, nor the cells in the unchecked windows; the KLayout query was not
kept in the project.
