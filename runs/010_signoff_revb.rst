Sign-off of rev B
=================

The same ``make signoff SIGNOFF_ARGS=--record`` run (commit a85b011) applied
the change order to copies of the RTL and bench, resynthesized them, ran the
ECO script on the base revision's routed database and then the whole sign-off
of ``jd_solver_revb``:

.. code-block:: text

   SIGNOFF PASS jd_solver_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed
   equivalence: exit 0 after 14 s

The ECO added 72 cells (one AND gate per iterate bit, 32 per lane, and four
buffers per lane for the mask bit's fanout), moved, removed and resized none,
and rerouted 169 nets. The frozen check held ports, pins, pin order, outline,
clock tree, placement and the TopMetal1 grid to the base database. The
project's equivalence proof of the routed rev B netlist against the patched
RTL passed, and so did sign-off's rtl check, where 1,055 of 63,089 compare
points (lane accumulators) rest on 20,000 random cycles.

==============================  ===========  ===========
figure                          base         rev B
==============================  ===========  ===========
setup slack, func, slow (ns)    +0.808       +0.808
hold slack, func, fast (ns)     +0.076       +0.076
static IR drop                  0.44%        0.44%
placed cells (no fill)          104,159      104,231
router violations, DRC          0, 0         0, 0
==============================  ===========  ===========

The gates sit beside the write-back registers, 80 to 155 um from the strip
reserved at each store's pin edge, so the strip stayed empty.
