r10: DRC beyond the sampled windows
===================================

Sign-off's deck runs on 59 of the die's 294 windows (the die cut into
21 x 14), drawn by a seed. The whole sign-off of r09 judged its default
draw. We ran ``signoff run signoff/rast.toml --only drc --seed 1`` and
``--seed 2`` on the same layout, each with its own ``--out``
(``build/signoff-drc-seed1`` and ``build/signoff-drc-seed2``, three cores
each, 813 s and about the same). The layout was that of r08, whose final DEF
is byte for byte the one that r09 rebuilt from its clean checkout
(sha256 34cb990c...). Both runs passed::

    PASS  drc          3 of 3 items passed, 813 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 84530 markers lie in 14 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` reads each run's window files and marker list and
gives the tables below. It finds a window by the centre of the layers whose
extent is near one window's, and it fails on a missing window file or an
unparsed marker line (seen on a damaged copy of the second run's folder).

Windows judged
--------------

=======  =======  ===  ===============
Seed     Windows  New  Judged so far
=======  =======  ===  ===============
default  59       59   59 of 294
1        59       36   95 of 294
2        59       35   130 of 294
=======  =======  ===  ===============

Together the three draws judged 130 of the 294 windows, 44.2% of the die.
The other 164 windows were not judged by the deck. Every judged window held
no marker beyond the rules that stock blocks also break. The map shows the
judged windows (``x``) by row, from the south edge::

    13  .xx..xxx.xxx...xxxxxx
    12  .xx.xxxxxxx.....xx.xx
    11  ..xx.xxxxxx.....x.xx.
    10  .x....x..x......x.xx.
     9  .xx..xxx..x.....x....
     8  .x...xxx.xxxxxxxx..x.
     7  .xx..x.xx.xxx.xx.....
     6  .xx...xx.xx..xxxx....
     5  ..x..x...xxx..x......
     4  ..xx.xx..x.........xx
     3  ..xxxxxx.xxx.........
     2  ..xxx..x.xxx....xxxxx
     1  ..x.x..x........xx.x.
     0  ....x.x..xxx....x....

Markers per rule
----------------

These are the markers that sign-off does not judge, since stock blocks break
the same rules. No other rule had a marker in any draw.

============  =======  ======  ======
Rule          default  seed 1  seed 2
============  =======  ======  ======
V7.M8.AUX.2   27,885   26,738  25,400
V6.M7.AUX.2   20,090   20,307  19,987
V4.M5.AUX.2   13,420   13,334  13,372
V5.M6.AUX.2   8,247    8,740   8,088
V2.M3.AUX.2   6,411    6,532   6,609
M1.S.2        2,857    3,077   3,316
LIG.S.4-5     2,780    2,941   3,184
M4.S.5        1,593    1,682   1,559
M5.S.5        406      440     378
LIG.LISD.S.7  368      516     204
V0.S.1        110      148     76
M4.S.3        31       50      33
M4.S.4        9        14      7
GATE.S.1      0        11      0
total         84,207   84,530  82,213
============  =======  ======  ======

Not done
--------

- More than half of the die (164 windows) has not been judged by the deck.
  Each further seed judges about 35 new windows in 14 minutes on three cores.
- The stock-rule markers were counted, not judged.
