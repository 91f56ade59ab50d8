.. ============================================================================
.. r11_hold_repair.rst   hold buffers traced to their causes
.. ============================================================================

===================================
Hold buffers traced to their causes
===================================

The routed layout of commit ``17f644a`` held 13,400 hold buffers for about
13,600 registers: 8,495 from the repair after the clock tree, 3,160 from
the repair on global routes and 1,745 from the ECO. ``make hold-buffers``
follows each buffer to the pins that it pads and groups them. Scan links
took 6,938 of them and the header-vector input registers 3,174, while the
macro inputs took only 13.

1. Causes
=========

The tree database was timed at the fast corner with its hold buffers taken
out, under the flow constraints, to see what repair had to pad. Of the
13,230 links from one scan flop to the next, 6,534 joined flops on different
clock leaves. A link on one leaf had a median hold slack of 27.6 ps and only
one of them was under the 15 ps margin. A link across leaves had a median
of 11.6 ps and 4,011 were under it, because the early and late derates of
the branches that the two flops do not share are charged against a direct
QN to SI connection. The stitch order followed location alone, and the
tree builder groups its leaves in clusters that a chain strip crosses many
times.

.. code-block:: text

   Startpoint: u_desc.g_walk[7].addresses_q[108]$_DFF_P_
   Endpoint: u_desc.descriptor_q[290]$_DFF_P_
          18.64    0.76  166.27 ^ u_desc.g_walk[7].addresses_q[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          23.83    0.06  209.34 v u_desc.descriptor_q[290]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
          21.64    4.92  203.74 ^ u_desc.descriptor_q[290]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                  -7.16  204.59   clock reconvergence pessimism
                          -1.76   slack (VIOLATED)

The header-vector input registers are fed from their ports through one
port buffer. The input's minimum delay of 0 counts from the mean clock
arrival, taken early, while the register behind the ``u_ingress`` clock
gate is clocked late, so each of the 962 registers needed about 36 ps.

.. code-block:: text

   Startpoint: hv_data[1031] (input port clocked by clk)
   Endpoint: u_ingress.length[7]$_DFF_P_
          20.12    1.62  174.63 ^ u_desc.g_walk[5].addresses_q[145]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           5.06    0.02  193.67 v u_ingress.length[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
          22.30    3.21  207.06 ^ u_ingress.length[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -29.43   slack (VIOLATED)

The table gives the padding that each group needed before repair, summed
over its endpoints under the margin.

=====================  =========  ===============  ===============
Group                  Endpoints  Median slack     Padding needed
                                  (ps)             (ps)
=====================  =========  ===============  ===============
Scan links             4,039      7.2              34,800
Header-vector inputs   962        -20.9            34,400
Others                 1,428      10.8             8,100
APB inputs             26         10.4             124
=====================  =========  ===============  ===============

A plain buffer gives about 12 ps at the fast corner, and the HB delay cells
that would give 12 to 35 ps are barred by DONT_USE (``*xp*``). The third
cause was in the repair settings. The router's hold repair also pads ends
that already meet the margin, to keep slack in hand. On the global routes
924 ends were under the margin before any repair there, by 4,965 ps in all.
When hold repair started, two ends were under 0, and it put in 3,168
buffers. At the tree step the same habit put an HB cell on the reset path
to ``u_regs.access_rdata[13]``, and the worst setup slack of that step fell
to 6.9 ps, against 25.7 ps without it.

2. Fix
======

Once the tree is built, each chain is stitched again so that the flops of
one leaf follow each other (``flow/scan_leaf_order.tcl``). A chain keeps
its flops and its first and last flop, so the scan ports and the chain ends
stay as they were. Links across leaves fell from 6,752 to 872, and the
padding that scan links needed from 34,800 to 1,900 ps. The scan shift
check passed on all sixteen chains of the new layout.

The HB1 to HB4 RVT cells (``HOLD_CELLS`` in the Makefile) are freed around
hold repair alone, at the tree, on global routes and in the ECO. They stay
barred for synthesis and every other repair. Setup and hold repair run as
two calls, and the repair on global routes moved into a hook of its own so
that it can be split too. Each hold repair now runs with
``-hold_missed_only``, which pads only the ends under the margin. The
margins are unchanged (15 ps in the flow, 12 ps in the ECO).

3. Results
==========

Hold buffers of the ECO result by group, before and after, with the stage
that inserted them, are given below.

=====================  ==============  ==============  ====================
Group                  Before          After           After, by stage
                       (17f644a)       (03cbdc0)       (tree / route / ECO)
=====================  ==============  ==============  ====================
Macro inputs           13              6               1 / 5 / 0
Header-vector inputs   3,174           1,397           1,374 / 21 / 2
APB inputs             39              6               1 / 5 / 0
Scan links             6,938           387             302 / 85 / 0
Synchronizer inputs    0               0               0 / 0 / 0
Others                 3,236           2,098           1,230 / 867 / 1
Total                  13,400          3,894           2,908 / 983 / 3
Area (um2)             1,107.8         274.2
=====================  ==============  ==============  ====================

The flow's figures on the ECO result (extracted, both corners) and the
sign-off power are compared below.

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Setup WNS func, SS (ps)         +25.0         +41.4
Setup WNS shift, SS (ps)        +58.2         +59.8
Setup WNS mbist, SS (ps)        +26.3         +43.7
Hold WNS, FF, every mode (ps)   +14.6         +12.2
Skew, SS / FF (ps)              29.8 / 26.6   33.6 / 22.7
Cells                           63,555        54,223
Cell area (um2)                 9,362.2       8,520.3
Global route overflow, first    3             1
Global route wirelength (um)    689,150       700,166
Router markers, route / ECO     0 / 0         0 / 0
Power under the virus (mW)      117.69        115.04
==============================  ============  ============

The ECO found 5 ends under its 12 ps margin and inserted 3 buffers, where it
had inserted 1,745 before. The global route wirelength grew by 1.6 %, which
was not split by net.

.. code-block:: text

   ECO before: setup 41.4 / 314.9 ps, hold 29.4 / 8.2 ps (slow / fast), 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO after: setup 41.4 / 314.9 ps, hold 34.5 / 12.2 ps (slow / fast), 0 slew and 0 capacitance violations

Sign-off read the new ECO result as follows (``signoff run --only
slack,electrical,clocks``). All three checks passed, with a clock skew of
28.3 ps and a clock pin slew of 32.9 ps. The recorded whole sign-off run of
the old layout read +31.4 ps of setup in func at SS, +14.2 ps of hold at FF
and 27.1 ps of skew.

=======  ========  ========  ========  ========  ========  ========
Mode     Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
         (ps)      (ps)      (ps)      (ps)      (ps)      (ps)
=======  ========  ========  ========  ========  ========  ========
func     +48.7     +266.6    +342.0    +32.5     +21.8     +11.4
shift    +70.1     +315.8    +449.1    +32.5     +21.8     +11.4
mbist    +52.7     +266.6    +342.0    +32.5     +21.8     +11.4
=======  ========  ========  ========  ========  ========  ========

4. Buffers that remain
======================

The header-vector inputs still take one or two HB cells each, since their
need of about 36 ps comes from the port constraints and the clock-gate
branch of ``u_ingress``, not from the layout. The others are mostly
pipeline copies between walker steps and descriptor stages (a QN, an
inverter and the next D), whose two flops sit under different clock gates.
Before repair ``u_walker.g_step[2]`` to ``g_step[3]`` had 4.2 ps, with the
capture branch 42 ps behind the launch. Of those, 867 came in on the global
routes, where the routed clock nets of the gated branches run later than
the tree step's M5 estimate (16 ps later on the capture side of the
``g_step[1]`` example). The 387 scan buffers sit on the 872 links that
still cross leaves.

5. Tried and not kept
=====================

Setup repair on the global routes limited to the fewest cells changed 21
cells in place of 6,502 but left the hold repair as it was (982 ends,
3,170 buffers). A tree built with ``-max_skew 30`` missed setup at the slow
corner by 45.0 ps on the global routes and saved 53 hold buffers. With no
skew allowed for data paths the tree came out as before, since it had
spent none on them. The tree builder's repair of the standing tree, judged
by skew alone and timed in a session of its own, took the estimated skew
from 50.9 to 46.0 ps and the padding needed before repair only from 47,864
to 47,701 ps, for 5.9 ps of setup.

6. Not checked
==============

Not run on the new layout: the whole sign-off run, and with it ``drc``,
``lvs``, ``equiv``, ``crossings`` and ``routing``, and the project checks
other than ``scan-shift``. The target table of *cedrela_fg fragment guard*,
section 2, still gives the figures of the recorded whole sign-off run.
