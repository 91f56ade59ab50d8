.. ============================================================================
.. r17_functional_eco.rst   release 1.2 functional ECO on the release 1.1 layout
.. ============================================================================

============================
Release 1.2 functional ECO
============================

Release 1.2 adds drop reasons 8 (FRAG_OVERSIZE) and 9 (FRAG_UNALIGNED) and
the counters ``DROP_OVERSIZE`` and ``DROP_UNALIGNED`` (interface sections
3.2, 4.4 and 7.1) as a functional ECO on the routed database of release
1.1. This record gives the RTL difference, the patch, where its cells went,
and timing, power and drop against release 1.1.

1. RTL difference
=================

The difference stands in ``eco/rtl_1_2.patch``. Four files change.

=================  ==========================================================
File               Change
=================  ==========================================================
``fg_rules.sv``    18-bit sum of 8 x offset and length against 65,583, length
                   low bits with M; reasons 8 and 9 after the walk reasons;
                   mark-bad for every rule drop of a fragment that is not
                   atomic; reason output 4 bits
``fg_desc.sv``     reason's top bit at the head of the wait-stage and output
                   structs, final reason 4 bits, ``desc_data[293]`` driven
``fg_regs.sv``     counters 12 and 13 at 0x0B8 and 0x0BC, drop steps for
                   reasons 8 and 9, read decode through an address function
``cedrela_fg.sv``  rule reason 4 bits wide
=================  ==========================================================

The first version put the reason's top bit in place inside the packed
structs. That renumbered every register above it, and the patch then held
803 changed endpoints, 59 of them output ports. With the bit at the head of
each struct no register of release 1.1 changes its name, and the patch
holds the endpoints of section 2.

2. Patch
========

``eco/patch.py`` compares the golden netlist (the new RTL's synthesis,
44,695 cells) with the start (release 1.1's routed netlist) endpoint by
endpoint, from shared values on the register outputs, inputs and macro
outputs, and copies each changed endpoint's golden cone, cut at nets whose
function the start already computes. A combinational equivalence check of
the patched start against the golden netlist then decides. Each
counterexample adds 256 simulation words that hold its values, and the
patch is derived again.

The first derivation by simulation alone (16,384 random words) found 56
changed endpoints and left out the read data register, whose new terms
(two address decodes) never came up at random: the proof failed on it.
Words biased towards ones and zeros, and words that set whole buses
alike, reached the counters' carries, and the proof passed in round 49,
with 45,056 words. The figures of the patch are given below.

==============================================  =======
Item                                            Count
==============================================  =======
changed endpoints (register data pins, port)    265
new registers                                   70
new combinational cells                         1,467
new nets                                        1,538
start cells left driving nothing, removed       1,268
proof rounds                                    49
==============================================  =======

The changed endpoints are the rules stage's reason bit 0, verdict bit 0
and mark-bad flag, the output register's verdict and reason bits 0 and 1
(``descriptor_q[288]`` to ``[291]``), ``desc_data[293]``, all 224 bits of
the seven old drop counters (their compare gains reason bit 3), the 32
bits of the read data register and its error flag. The new registers are
``u_rules.reason[3]``, ``g_wait[1..4].entry_q[348]``, ``descriptor_q[351]``
and the 64 bits of counters 12 and 13.

A second mode, ``--replace-nets``, keeps the start's logic where a changed
endpoint's golden function equals the start's once the new registers read
0, and replaces only the nets at which the difference enters. It was
proved in 49 rounds with 1,128 new cells and 727 removed, but its layout
read 23 ps worse at SS (func) than the plain copy in one trial each, so
this record's layout used the copy. This copied patch was the first
attempt. The build now makes the patch at the rectification points (run
record *Release 1.2 patch at its rectification points*), and the copy
stays available as ``ECO12_PATCH=copied``.

3. Placement, clock and scan
============================

Each new cell was placed at the mean of the pins it connects to, and the
fill cells within 3 um of it (11,355) were taken out. Detailed placement
then legalized the new cells with every start cell locked, 176 of them by
more than one row (at most 10.2 um, where the counters' cells crowd west of
the registers unit). After routing, fill went back into 10,301 and then
1,954 gaps. The picture below shows the 1,919 added cells in red and the
1,268 removed start cells in blue. Most lie over the registers unit above
way 0, where the drop counters and the read decode are; the rest lie at the
rules stage and the descriptor's output register.

.. image:: r17_eco_cells.png
   :alt: cells added (red) and removed (blue) by the ECO over the release 1.1 layout

Each new register took the clock leaf net of the nearest start register of
its golden clock net, at most four new sinks on a leaf, and only a leaf
that clocks registers alone. In the first layout the new counter registers
also took leaves that feed clock gates. Those leaves arrive early, the
added load delayed the gates' subtrees, and sign-off read 149.2 ps of skew
(own check 165.6 ps at SS), with ``u_regs.counter[436]`` earliest and
``u_regs.timeout[1]`` latest. With the rule, sign-off reads 42.7 ps and the
own check with the macros 47.9 ps at SS and 43.3 ps at FF (release 1.1:
40.5, 44.9 and 43.1 ps).

The 70 new registers joined chains 0 to 14, each into the shortest chain
at the link that it lengthens least. Chains 1 and 11 hold 907 cells and the
other thirteen 906, and chain 15 keeps its 80 ``pclk`` cells. The
balance rule sends some registers to far chains: the longest new link adds
379.7 um. In the first layout the cost was taken from the previous flop,
and the scan input of ``u_table.g_way[0].u_way.key[187]`` was left at the
end of a hold buffer chain 0.342 ns slow at SS (limit 0.32); pricing the
link from the cell that drives the next scan input cured it.

4. Timing
=========

The whole sign-off run with ``--record`` on the ECO layout (commit
``8c1f90e``) gave SIGNOFF OPEN: 28 checks passed, and slack and goals stand
open on the setup rows of ``signoff/pending``. Frozen passed with no start
cell moved or resized, 1,919 cells added, the 1,268 removed cells named in
its except list, and 4,437 nets rerouted, each within the bounds that
``eco/frozen_toml.py`` sets from the patch before the run (0, 1,921, 1,268
and 5,763). Equivalence with the golden netlist and with the RTL passed.
The table compares it with release 1.1's recorded run (commit ``0fe0553``).

=================================  =================  =================
Figure                             Release 1.1        Release 1.2 (ECO)
=================================  =================  =================
Setup at SS, func / shift / mbist  +74.7 / +62.6 /    +13.5 / -15.2 /
(ps)                               +74.7              +13.5
Setup at TT, func / shift (ps)     +264.4 / +307.9    +261.6 / +244.9
Setup at FF, func / shift (ps)     +334.4 / +439.6    +329.2 / +390.1
Hold at FF, every mode (ps)        +11.5              +11.1
Hold at SS / TT (ps)               +24.9 / +17.9      +24.2 / +17.4
Clock skew, sign-off (ps)          40.5               42.7
Port skew (ps)                     17.5               18.5
Placed cells                       53,976             54,627
Cell area (um2)                    8,501.3            8,580.7
Power under the virus (mW)         115.03             115.33
Drop VDD / VSS at 1.0 x (mV)       4.65 / 5.76        4.66 / 5.76
Drop VSS at 1.25 x (%)             1.03               1.03
DRC markers, router violations     0, 0               0, 0
=================================  =================  =================

The worst setup paths at SS all pass through copied cones. In func and
mbist the worst is ``u_mbist.fail[7]`` to ``u_regs.access_rdata[2]``
(+13.5 ps), then ``u_desc.g_wait[4].entry_q[9]`` to ``u_regs.counter[99]``
(+14.6 ps), where the golden counter takes the reason compare at the carry
input and ripples it through about 20 gates. Release 1.1 ran the same
counter path at +255 ps. In shift the worst is ``rst_n`` to
``u_regs.access_rdata[19]`` (-15.2 ps, seven ends under 0) through the
test-mode reset and the copied read decode, against the one-cycle bound on
the reset pins. At FF the ten worst hold paths are start paths
(``u_table.request_key[56]`` +11.1 ps first) and none passes through a new
cell. The ECO added 21 hold buffers and 395 repair buffers.

The tries before this layout are in ``runs/runs.csv``. The first layout
(setup margin 5 ps) read -61.8 ps in func at SS. A setup margin of 50 ps
with the leaf rule and the repair round on the routed patch read +13.5 ps
at sign-off; margins of 100 and 150 ps read worse in the flow, the
net-replacing patch read 23 ps worse than the copy, a golden netlist
synthesized at 740 ps gave no gain, and threshold swaps on held start
cells changed nothing, because the start cells on the shift path are SLVT
already. A full re-layout of the new RTL meets the period (below), so the
misses are the ECO's, not the RTL's.

5. Time against a full re-layout
================================

The ECO took 541 s to derive and prove the patch (one thread for the
simulation and the proof, 49 rounds) and 80 s to place, route and repair
it on 8 threads, then about a minute for the final report and GDS. A full
re-layout of the new RTL, from synthesis to the routed and hold-repaired
database (``make eco`` with the RTL difference left out), took 186 s on
4 threads, and its flow reading of setup at SS was +36.1 ps against the
ECO's -33.0 ps on the same reading (which includes the test-mode reset
paths). The clean build repeated the patch in 520 s and the layout in 90 s
on 4 threads.

6. Clean build
==============

A clone of commit ``8c1f90e`` with an empty build folder and an empty HOME
ran ``make layout``: release 1.1 came out with its recorded fingerprint
(DEF SHA-256 ``f09de150...``), and the ECO layout with the same DEF as the
recorded run (SHA-256 ``cb287ff3...``). Its ``make signoff`` gave the same
figures and failed only ``record``, because that commit still held release
1.1's ``runs/signoff.csv``. After the clone took commit ``639b758``, which
holds this run's ``runs/signoff.csv`` and changes no build input, ``make
signoff`` gave the result below, and the project's checks passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  slack        62 of 63 items passed
   OPEN  goals        13 of 16 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN cedrela_fg (not signed off): 29 passed; open: slack, goals; not applicable: antenna, levels, faults

7. Not done
===========

- Setup at SS misses the release 1.1 goal of +47 ps in every mode and is
  negative in shift, so release 1.2 is not signed off (``signoff/pending``,
  design review E7). The ``--release`` run was not made, since it admits
  nothing open.
- The patch copies whole cones. The net-replacing mode was proved equal but
  converged slowly and read worse; it is kept as an option of
  ``eco/patch.py`` and is not used.
- The bench reaches neither new counter's saturation (2\ :sup:`32` drops);
  the model saturates them, and ``test=size`` checks count, clear and reset.
- The DRC draw of this run covered the recorded run's 93 windows; the
  review draws of release 1.1 were not repeated on the ECO layout.
- LVS (no deck on ASAP7), current density and dynamic drop were not
  analysed.
