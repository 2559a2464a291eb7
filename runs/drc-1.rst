drc-1: two more draws of the DRC windows on route-7
===================================================

The sign-off DRC deck checks 113 of the die's 561 windows of about 10 um
on each draw. Two further draws ran on the routed block of route-7, the
database that signoff-3 signed off, each with its own output folder::

    signoff run signoff/catalpa.toml --only drc --seed 2 -j 2 --out build/signoff/drc-seed2
    PASS  drc          3 of 3 items passed, 1872 s
            note: 159912 markers lie in 15 rules that stock blocks break too, and are not judged
    signoff run signoff/catalpa.toml --only drc --seed 3 -j 2 --out build/signoff/drc-seed3
    PASS  drc          3 of 3 items passed, 1711 s
            note: 150017 markers lie in 14 rules that stock blocks break too, and are not judged

Each draw found 0 violations. The windows of the three draws (signoff-3's
and these two) were placed on the 33 by 17 grid of the die by the centre of
the shapes in each window's GDS, which a short KLayout query read. Together
they cover about 250 of the 561 windows, 45% of the die; two windows of
signoff-3's draw fell into one grid cell by that measure, so the count may
be two short. The other 55% of the die has not been checked by the deck.
