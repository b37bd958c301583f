Lane bands and bank-row gaps
============================

With ``LANES`` = 2 (86,512 synthesized instances) the floorplan has one lane
band. The bank rows set the width: two banks side by side in each half, plus
the spine and the gaps, need more than the 2,493 um that 60% utilization gives,
so the core takes the rows' width and keeps the aspect of 1.6. Band heights now
follow the registers each band holds (13,874 in the lanes, 6,772 elsewhere).

We tried three floorplans on the same netlist. Gaps of 80 um between a lane's
banks and 60 um at the core's edge met timing after routing. Narrowing both to
40 um, to bring the die down, broke it again across a bank row::

    rebuffer19788/X (sg13g2_buf_1)   cap 0.481  slew 2.482  delay 1.744
    net net19788 length 4082.7 um between cells 490 um apart

The placer had again put part of lane 1's sequencer north of its banks. We then
kept each lane's logic in its band for the first two placements. Synthesis
names only the registers by module, so every gate takes the lane of the nearest
register reached through nets of at most 24 pins (28,547 and 28,169 cells). The
regions are removed after the timed placement, since repair and tree buffers
belong to none.

===============================  =================  =================  =================
figure                           gaps 80/60         gaps 40/40         40/40 and regions
===============================  =================  =================  =================
placement, after repair          not kept           +0.443 ns          -1.237 ns
after the clock tree             not kept           +0.438 ns          +0.801 ns
global routing                   not kept           +0.393 ns          +0.439 ns
routed and extracted             +0.628 ns          -1.784 ns          +0.602 ns
hold, fast corner                +0.002 ns          +0.027 ns          +0.014 ns
router violations                0                  0                  0
nets with antenna violations     1                  3                  2
===============================  =================  =================  =================

The regions cost the placement figure: the reciprocal unit's denominator path
(``entry_index`` to ``denominator``, 31 cells, 0.94 ns of wire) fell to -1.237 ns
before the tree, and repair after the tree closed it. We kept the regions with
the 40 um gaps. These three runs used the kit's own technology LEF and cell
Liberty; the run record *Layout on sign-off's views* moves to the views that
sign-off reads.
