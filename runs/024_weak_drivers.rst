Weak drivers after repair
=========================

Release 1.1 signed off with +0.415 ns of setup slack, on a path in the
correlator's multiplier whose first nets were driven by size-1 cells. We
reran placement from release 1.1's stitched database with a report after
every command (at four threads it repeats release 1.1 exactly: +0.485, +0.761
and +0.735 ns at placement, after the tree and at global routing).

The timing-driven global placement made those cells. Its own repair runs on
ideal clocks before the cells have spread, and on this path it made
``rebuffer7551`` an ``inv_1`` and ``rebuffer9445`` a ``buf_1`` and sized an
``and2_2`` down. No later step touched them, for two reasons:

* The library allows 2.507 ns of slew on every pin and 0.3 pF on a size-1
  output, so a ``buf_1`` driving 100 to 143 fF at 0.6 to 0.9 ns breaks no
  limit, even with the flow's 20% margins, and repair_design sees nothing.
* repair_timing never saw the path near its margin. Its slack was +0.948 ns
  at placement, +1.145 ns after the tree and +1.342 ns at global routing
  (``RSZ-0098 No setup violations found``), and the same path read +0.736 ns
  on the flow's own extraction and +0.422 ns at sign-off. Long nets extract
  19 to 20% above the global-route estimate, and sign-off's slow corner adds
  12% more capacitance and higher via resistance, so weak drivers on long
  wires lose the most.

Over the whole block, 1,236 size-1 drivers carried more than 100 fF after
placement, 786 at global routing and 1,239 once routed and extracted, and
3,103 drivers had a slew above 0.5 ns after routing. The setup margin, early
stops of repair_timing, the list of cells kept out of repair, the synthesis
buffers and detailed placement after sizing were each looked at and ruled
out. Turning off the placer's own repair still left 1,270 such drivers,
because the later repairs build just as weak under the library's limits.

The flow now sets a transition limit of 0.6 ns on the whole design with its
constraints at every stage. The hand-off views and sign-off read the
constraint files without it.

===========  ==========  ==========  ============  ===============
limit        placement   tree        global route  cell area, GR
===========  ==========  ==========  ============  ===============
none         +0.485      +0.761      +0.735        (release 1.1)
0.5 ns       +0.478      +0.889      +0.329        +4.8%
0.6 ns       +0.490      +0.940      +0.826        +3.3%
0.75 ns      +0.402      +1.058      +0.810        +1.8%
===========  ==========  ==========  ============  ===============

At 0.5 ns the repair at global routing took back its own setup repair
(``RSZ-9930``). The 0.6 ns layout was routed (no router or antenna
violation) and timed with sign-off's via resistances and its 1.12 and 0.88
capacitance scaling, which on release 1.1's routed database reads 0.396 ns
against sign-off's 0.415:

======================================  ============  ============
figure                                  release 1.1   0.6 ns limit
======================================  ============  ============
setup, slow                             +0.396 ns     +0.706 ns
hold, fast                              +0.073 ns     +0.082 ns
size-1 drivers over 100 fF, routed      1,239         154
drivers over 0.5 ns of slew, routed     3,103         7
setup lost from global route to routed  0.34 ns       0.12 ns
======================================  ============  ============

Control pins
------------

``scan_en`` and ``test_mode`` had no buffer at their pins, and ``scan_en``
drove the root of its tree and 0.47 pF (sign-off's parasitics) from the pin.
The stitch step now gives each a buffer on the row nearest its pin
(``sg13g2_buf_8`` and ``sg13g2_buf_4``), placed firm so that timing-driven
placement does not pull it towards its loads. At placement of the two-lane
block, at the slow corner with the case analysis lifted:

=========  ==========  ==========
pin        before      after
=========  ==========  ==========
scan_en    528.2 fF    12.6 fF
test_mode  28.9 fF     8.0 fF
=========  ==========  ==========

The latest ``scan_en`` arrival at a flop went from 4.972 to 5.002 ns.
``test_mode`` feeds only the two reset synchronizers' bypass and is held
constant in both modes, so its buffer changes no timed path.

Results in the flow
-------------------

With both changes the two-lane flow gives +0.999 ns after the tree, +0.798 ns
at global routing and +0.933 ns on the final database (the flow's own timing),
and hold +0.082 ns. Rev B still adds 74 cells and moves none. The figures of a
whole sign-off run of the new two-lane layout are in the run record
*Four-lane sign-off*.

Not checked here: shift mode and power on the 0.6 ns layout, which the sign-off
runs cover.

Two lanes at commit 7b9c8fd
---------------------------

With the products built apart (run record *Products built apart*), the
two-lane block's sign-off setup slack fell from +0.844 to +0.630 ns. Its
sign-off report (``make signoff`` of commit 7b9c8fd, ``func`` at the slow
corner) and the flow's saved stages of the same run were read; nothing was
rerun.

The worst path again runs from a correlator operand register
(``u_correlator.operand_x[1]``) to a product register of MAC 3
(``product_ii[22]``):

=====================================  ============  =====================
part of the path                       time          note
=====================================  ============  =====================
launch clock at the operand register   2.811 ns      through the operand
                                                     gate's branch
capture clock at the product register  2.476 ns      0.335 ns earlier,
                                                     0.096 ns of it shared
data path, clock to D                  6.146 ns      6.60 ns at release 1.1
``rebuffer26779`` (``inv_1``)          0.467 ns      60.1 fF, 0.35 ns slew
``rebuffer27787`` (``buf_1``)          0.532 ns      65.1 fF, 0.42 ns slew
=====================================  ============  =====================

So the data path is 0.45 ns shorter than release 1.1's worst path, and the
slew limit of 0.6 ns holds on both weak drivers; what the path lost is the
clock, whose launch branch through the operand register's gate arrives
0.24 ns later than the capture branch beyond their common part.

The two size-1 cells were made by the setup repair of the placement stage
(they are absent from ``3_2_stitch.odb`` and present in ``3_3_place.odb``,
read with the layout tool), on ideal clocks, where the skew of this pair is
not yet known and the path had more than the repair's margin of 0.05 ns. On
the flow's own extraction the final database meets setup by +0.815 ns, 0.185
ns more than sign-off, and no repair after the tree saw a path within its
margin. This is the cause named above (the flow times on lighter parasitics
than sign-off, and repairs only paths inside its margin), not the slew limit.

Not tried: timing the flow's repairs on sign-off's capacitance scaling, or a
larger setup margin after the tree. Either changes every level's layout and
needs a whole ``make signoff`` of all four levels; the two-lane block meets
its target with +0.630 ns, and release 2.0 was judged on commit 7b9c8fd.
