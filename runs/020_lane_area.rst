Lane area recovery
==================

The chip needs four lanes, and at release 1.0's lane the specification's
outline derivation gave a four-lane die of 7.55 mm2, over the 7 mm2 that the
chip allows. We measured where a lane's area is, changed the two largest
modules, and checked the change with the unchanged bench, a mutant draw, the
layout and a whole sign-off of both revisions.

Where the area was
------------------

``make lane-area`` synthesizes the block with the lane's modules kept apart
and counts lane 0 by module, every flop as its scan twin. On the release 1.0
RTL (commit 13fba59, run in a separate work tree) the window and the
coefficient cache held two thirds of the lane's flops and over half its area:

============  ======  =====  ========  =====  ======  =====  ========  =====
module        release 1.0                     release 1.1
------------  ------------------------------  ------------------------------
\             cells   flops  um2       share  cells   flops  um2       share
============  ======  =====  ========  =====  ======  =====  ========  =====
cache         4,126   2,459  173,537   27.0%  2,960   1,285  98,970    18.7%
window        4,553   2,208  165,286   25.8%  3,476   1,672  125,721   23.7%
writeback     7,725   498    99,870    15.6%  7,762   498    99,742    18.8%
mac           7,930   305    93,154    14.5%  7,995   305    93,700    17.7%
bank_ctrl     1,278   405    33,730    5.3%   1,289   405    33,641    6.4%
waiting_area  1,016   339    27,772    4.3%   1,002   339    27,696    5.2%
sequencer     648     187    15,875    2.5%   732     186    16,662    3.1%
queue         572     198    15,938    2.5%   575     198    16,011    3.0%
store_ctrl    495     193    14,809    2.3%   537     198    15,494    2.9%
lane glue     257     0      1,727     0.3%   285     0      1,869     0.4%
lane          28,600  6,792  641,698   100%   26,613  5,086  529,506   100%
============  ======  =====  ========  =====  ======  =====  ========  =====

The module borders cost the synthesis a little, so the lane totals differ from
the flat netlist's, which the floorplan counts by the nearest register:
644,215 um2 before and 528,941 um2 after, 17.9% less.

The change
----------

The cache held the row being swept and, in a second buffer, the next code's
row, copied across at the code change. It now holds one row, and the next
code's row is read into the same entries from the start of the last row of a
code, each part just after that row has read it. The window held four symbols
so that the load of symbol ``n + 2`` had a free slot. It now holds three, and
the load lands in the slot of symbol ``n - 1`` entry by entry, behind the
row's own reads of that slot, which now come first in every row. The
specification gives the row order, the slot rule and the fill program with
their cycle counts (section Schedules, Lane). A review that read only the
requirements and the changed specification worked the code, sweep and field
changes through cycle by cycle and found no wrong result, three wrong
statements and six ambiguities, all fixed in the text (design review rows R22
to R30).

Results
-------

The twelve bench runs passed unchanged on the RTL. In the sign-off run below
they passed on the synthesized and routed netlists from four start states
each, coverage was 98.9% of lines and 97.6% of branches, and 28 of 30 and 17
of 20 mutants were caught. The draw put 12 mutants in the changed modules, and
two survivors there are listed in ``tb/pending`` (the cache's ``target_sweep``
without reset, and one window entry's clock gate with an inverted clock), since
the locked bench can't be given a better test.

================================  ===============  ===============
figure                            release 1.0      release 1.1
================================  ===============  ===============
lane field, workload (cycles)     32,946           33,125
subframe, workload (cycles)       429,110          431,258
correlator timeslot (cycles)      16,632           16,632
registers (synthesis)             20,273           16,861
synthesized cells                 86,504           82,255
placed cells, no fill             104,159          97,801
standard-cell area (um2)          2,110,920        1,863,723
starting utilization              60.1%            53.0%
power on the workload (mW)        83.3             81.1
setup slack, func, slow (ns)      +0.808           +0.415
hold slack, func, fast (ns)       +0.076           +0.075
static IR drop                    0.436%           0.401%
four-lane die, derived            7.548 mm2        6.795 mm2
================================  ===============  ===============

The layout keeps release 1.0's outline, bands, macros and pins, and starts at
53.0%. The worst setup path is now in the correlator's multiplier (from
``operand_x[12]`` to ``g_mac[2].product_qq[21]``), whose logic did not change,
with two weak buffers on its first nets. The timing-driven placement of the
smaller netlist spread it differently, and the path still meets with 0.415 ns.
No repair was tried on it, because no target asks for more.

The four-lane derivation, ``make outline-lanes4`` on a LANES = 4 synthesis of
the changed RTL, gives 3,280.32 x 2,071.44 um (6.795 mm2, 1.584:1) at 60.0%,
against at most 6.9 mm2. It is written out in the specification (section
Outline, Four lanes). With four lanes the north band keeps only 21 um below
the response macros, so the north logic would sit beside them. No four-lane
layout was made.

First sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` on the changed block (commit 5e5017b
with the floorplan check of 07c8bcb) gave SIGNOFF PASS for the base revision
(29 checks) and failed twice:

.. code-block:: text

   SIGNOFF FAIL jd_solver_revb (not signed off): 29 passed; failed: electrical
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst gen_lane[1].u_lane.u_writeback.wb_active$_DFF_P_/Q 9 (at most 8)
   FAIL signoff: base func typical: worst hold slack 0.1345 ns, sign-off's 0.1409 ns

In the new layout lane 1's ``wb_active`` register already drives five loads,
and rev B's enable tree put its four first-level buffers on the same net. The
tree now hangs from one buffer beside the register, so the register gains one
load. The ECO adds 74 cells and moves none, its equivalence proof passes, and
``--only electrical,slack`` on rev B then passed every corner and mode.

The worst-path check holds its timer's worst slack to sign-off's. Sign-off's
figure leaves out the output ports, which it times apart against the mean
clock arrival, and in this layout the pass-through output ``dl_east_data[97]``
came first at the typical corner in our session (0.1345 ns), ahead of the
worst register path (0.1406 ns, sign-off 0.1409 ns). Sign-off itself reads
that output's hold at 0.240 ns, so the two timers disagree on the port, not on
the registers. The check now takes the worst path that ends inside the block.

Not run here: the kit's extra DRC rules and the strict antenna deck outside
``make signoff``, and any four-lane layout.
