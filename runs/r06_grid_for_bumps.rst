.. ============================================================================
.. r06_grid_for_bumps.rst   power grid against bump-fed drop
.. ============================================================================

===================================
Power grid against bump-fed drop
===================================

The supplies were fed at the bumps for the first time, through
``signoff/cedrela_fg.power.toml``, which ``scripts/bump_sources.tcl`` writes
from the final DEF. Each rail has bumps on a 50 um pitch, VDD and VSS
staggered by half a pitch both ways and centred on the die, and each bump
feeds the M9 straps of its net under a 16 um square at three points a strap.
The sign-off ``power`` and ``ir`` checks ran on the ECO's layout with the
power-virus workload (117.2 mW at the typical corner, 68.1 mW of it in the
macros by their estimated figures).

The first grid passed, but at the limit of 2.4%.

.. code-block:: text

   VDD  Worstcase IR drop: 1.67e-02 V   Percentage drop : 2.38 %
   VSS  Worstcase IR drop: 1.63e-02 V   Percentage drop : 2.33 %
   worst: clkbuf_0__014932_ M1 115.0200 136.3500 0.683333

The drop map, as the worst drop in each 25 x 20 um tile, put every tile over
13 mV in the top row of the north band, above y = 120 um. The VDD bumps
nearest to it stand at y = 108.5 um, so those rows are fed over 20 um of M9
and M8 and then down through M6 and M5 straps at twice the stock pitch
(10.8 um on M5, 8.64 um on M6), which had been left sparse for the north
pins' routes. Global routing had shown that those routes take under a tenth
of M5 and a fifth of M6 in the north band.

The grid was changed as follows:

* M5 over the whole core at the stock pitch of 5.4 um (was 10.8 um), with
  the central channel's extra straps at 2.7 um as before.
* M6 at 4.32 um over the north band as over the macro row (was 8.64 um).
* M8 and M9 at a pitch of 5.4 um (was 10 um), the least that two straps of
  1.6 um take, so that each bump covers three or four straps of its net.

The table gives the sign-off figures before and after.

==================================  ===========  ===========
Figure                              Before       After
==================================  ===========  ===========
VDD drop (% of 0.70 V)              2.38         0.87
VSS drop (% of 0.70 V)              2.33         1.12
Worst tile above y = 120 um (mV)    16.7         5.2
Feed points, VDD / VSS              108 / 54     162 / 153
Power (mW)                          117.2        117.7
Setup WNS, SS (ps, sign-off)        +29.6        +31.4
Hold WNS, FF (ps, sign-off)         +14.3        +14.2
Router markers                      0            0
==================================  ===========  ===========

The worst points now lie in the way channels by the macros, at 6.1 mV
(VDD, a clock leaf in the way 1 channel) and 7.8 mV (VSS, the foot of the
way 3 channel). At 1.25 times the virus power the drop is 1.4%, against the
specification's 3%.

On this final layout the sign-off ``clocks`` check also passed, with a
register skew of 27.1 ps, port registers within 10.7 ps of the mean arrival
and a largest clock pin slew of 32.9 ps at the typical corner. The flow's
own skew figure was 29.8 ps at SS and 26.6 ps at FF. Two runs of the flow
from the tree onwards gave the same DEF.

The sign-off ``drc`` check passed on the final GDS, with the deck run on 93
of the die's 465 windows, so the denser M8 and M9 straps were sampled rather
than checked in full.

Every figure here rests on the estimated macro power, since the macros have
no power model. Not checked: current density, which the sign-off does not
judge, and the ``lvs`` check.
