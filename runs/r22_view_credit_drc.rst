.. ============================================================================
.. r22_view_credit_drc.rst   view check credit and further DRC draws
.. ============================================================================

=====================================
View credit and further DRC windows
=====================================

The release 1.4 layouts were left as they are. This record gives the
change to the view check that closed the full-rate grade's view figure
and the DRC draws that followed on both ECO layouts.

1. View check
=============

The full-rate grade's view check failed on the release 1.4 layout with
the desc output slack 42.8 ps (setup) and 46.8 ps (hold) below the flat
timing at SS, against a tolerance of 30 ps (run record *Release 1.4
metal-only change*). The 30 ps were the largest reconvergence credit
measured on an earlier layout plus 1.5 ps of drivers and tables, so the
tolerance held a figure that changes with every layout.

The flat SS session was run again on the same layout with the credit for
clock reconvergence pessimism turned off. Every output figure then fell
onto the view's:

==================  ===========  ==============  =======  ===========
Figure (full rate)  Flat, with   Flat, without   View     Difference
                    credit       credit                   now
==================  ===========  ==============  =======  ===========
desc setup          -194.5       -237.2          -237.3   -0.1
desc hold           484.3        437.5           437.5    0.0
apb output setup    5587.7       5570.3          5568.2   -2.1
apb output hold     322.3        303.2           304.5    +1.3
==================  ===========  ==============  =======  ===========

A view holds no clock path that a top could share with the block's
registers, so it cannot take that credit. The check now times the flat
side twice, compares the view with the flat timing without the credit,
and prints the credit of each output group apart, as the view's
pessimism there. The remaining terms, drivers and table reading, stay
within 2.1 ps, so slack is held to 5 ps. Insertion keeps its 30 ps, above
the 19.9 ps measured.

``make view-check`` and ``make GRADE=full_rate view-check`` on commit
``2f45f8f`` passed on both release 1.4 layouts:

=======================  =========  =========  =========  =========
Figure                   Base SS    Base FF    Full SS    Full FF
=======================  =========  =========  =========  =========
Worst slack difference   1.9 ps     1.6 ps     2.1 ps     1.7 ps
Worst insertion          19.9 ps    11.0 ps    18.8 ps    10.4 ps
Largest credit           18.5 ps    7.4 ps     46.8 ps    9.8 ps
=======================  =========  =========  =========  =========

``make view-check-case``, the SS view timed at FF, failed on every
insertion and slack figure, as it must. The row was taken out of
``signoff/pending``.

2. DRC windows
==============

The deck runs on 93 of the die's 465 windows in each draw, and the
windows depend on the seed alone (run record *Release 1.4 metal-only
change*, section 4). The windows of seeds 1 to 333 were listed before
any deck ran on them, by starting each draw and stopping it once its
clips were written. Together with the recorded run they reach 461
windows. Windows that overlap a macro are drawn far less often than
those of the north band.

Each grade's earlier draws already held every window with ECO wiring.
Further draws then ran on each ECO layout, each time with the listed
seed that added most windows to those already checked, as ``signoff run
... --seed N --only drc`` with its own output folder and three to six
threads. Every draw passed with no marker that the deck judges.

Base grade:

=================  ===========  ============
Draw               New          Together
=================  ===========  ============
earlier draws                   266
``--seed 13``      12           278
``--seed 19``      9            287
``--seed 103``     10           297
``--seed 22``      8            305
``--seed 44``      7            312
``--seed 116``     7            319
``--seed 45``      6            325
``--seed 72``      5            330
``--seed 122``     5            335
``--seed 157``     6            341
``--seed 185``     7            348
``--seed 84``      4            352
``--seed 145``     4            356
``--seed 2``       3            359
``--seed 35``      3            362
``--seed 240``     5            367
``--seed 58``      3            370
``--seed 85``      3            373
``--seed 257``     4            377
``--seed 155``     3            380
``--seed 213``     3            383
``--seed 86``      3            386
``--seed 239``     3            389
``--seed 249``     3            392
``--seed 258``     3            395
``--seed 261``     3            398
``--seed 263``     3            401
``--seed 6``       2            403
``--seed 62``      2            405
``--seed 64``      2            407
``--seed 65``      2            409
``--seed 78``      2            411
``--seed 90``      2            413
``--seed 113``     2            415
``--seed 114``     2            417
``--seed 139``     2            419
``--seed 137``     2            421
=================  ===========  ============

Full-rate grade:

=================  ===========  ============
Draw               New          Together
=================  ===========  ============
earlier draws                   299
``--seed 58``      8            307
``--seed 105``     6            313
``--seed 116``     6            319
``--seed 45``      5            324
``--seed 72``      5            329
``--seed 6``       4            333
``--seed 37``      4            337
``--seed 48``      4            341
``--seed 157``     5            346
``--seed 51``      4            350
``--seed 185``     6            356
``--seed 103``     4            360
``--seed 79``      3            363
``--seed 208``     4            367
``--seed 240``     4            371
``--seed 85``      3            374
``--seed 86``      3            377
``--seed 134``     3            380
``--seed 155``     3            383
``--seed 213``     3            386
``--seed 216``     3            389
``--seed 249``     3            392
``--seed 258``     3            395
``--seed 261``     3            398
``--seed 269``     3            401
``--seed 14``      2            403
``--seed 30``      2            405
``--seed 65``      2            407
``--seed 78``      2            409
``--seed 90``      2            411
``--seed 122``     2            413
``--seed 139``     2            415
``--seed 141``     2            417
``--seed 145``     2            419
``--seed 152``     2            421
=================  ===========  ============

Together the draws checked 421 of the base grade's 465 windows
(90.5 %) and 421 of the full-rate grade's (90.5 %), over the goal
of 90 % (419). The last draws added 2 windows each, and the
best seed left among those listed adds 2. Of the 44 and
44 windows that stay unchecked, 39 and 37 overlap a macro,
and 4 windows were reached by none of the listed seeds. The unchecked
windows were not checked on these layouts.
