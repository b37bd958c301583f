First layout at four lanes
==========================

We took the first complete RTL (commit 5e8c9cd, ``LANES`` = 4, 143,873 to
144,178 synthesized instances as the RTL settled) through the layout flow before
the lane count was chosen. The floorplan followed the plan's bands: response
buffers at the north edge, each lane's two banks side by side and flush with the
core's east or west edge, a gap of 20 um between them, and the stores at the
bottom of each lane band. Sized from 60% starting utilization, the die came to
3264.0 x 2060.1 um (6.72 mm2, aspect 1.58), and scan swapping brought the placed
rows to 73%.

At placement, with ideal clocks and before setup repair, the worst path was a
lane MAC's accumulate, 31 cells and 7.7 ns of cell delay::

    worst slack max -0.367
    gen_lane[3].u_lane.u_mac.product_qi[1][0] -> gen_lane[3].u_lane.u_mac.accumulator_q[27]

After the clock tree and repair the block met setup (+0.765 ns), but the second
run, with setup repair at placement and a macro moved off the spine by one site,
fell to -2.448 ns at global routing and -2.276 ns after detailed routing and
extraction. The worst path there went through two cells driving about 0.3 pF::

    rebuffer38057/Y (sg13g2_inv_1)   cap 0.329  slew 2.051  delay 1.517
    _203658_/Y      (sg13g2_nor2_1)  cap 0.303  slew 3.839  delay 3.009
    net _094490_ length 2250.92 um, bbox 1904.4 1310.7 2737.1 1665.0

The two ends of that net stand 174 um apart, on either side of lane 1's bank
row. Metal1 to Metal4 are blocked over the banks and Metal5 runs east to west,
so the router took the net round the west end of the row. In the placement
about 40% of lane 0's and lane 1's registers stood outside their band, north of
their banks: the lane bands held less free area than a lane needs once its
flops are scan flops, and the placer, which sees only distance, filled the band
above.

==========================  ===========  ============
figure                      first run    second run
==========================  ===========  ============
placement, before repair    -0.367 ns    -0.475 ns
placement, after repair     (none)       +0.300 ns
after the clock tree        +0.765 ns    +0.493 ns
global routing              -0.463 ns    -2.448 ns
routed and extracted        not run      -2.276 ns
hold, fast corner           +0.024 ns    +0.016 ns
router violations           not run      0
==========================  ===========  ============

The fix belongs to the floorplan: band heights from the share of registers each
band holds, routing gaps in every bank row, and the lanes' logic kept in their
bands. Those changes were made for two lanes, once ``LANES`` was set to 2
(see the run record *First synthesis and the choice of LANES*), and are recorded in the run record
*Lane bands and bank-row gaps*. No four-lane layout was run with them.
