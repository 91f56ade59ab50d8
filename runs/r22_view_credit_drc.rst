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
