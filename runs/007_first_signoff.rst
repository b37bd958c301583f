First sign-off run on the routed block
======================================

The first routed layout at ``LANES = 2`` (die 2775 x 1754 um, commit 78dae89)
went through every sign-off group but function:
``signoff run signoff/jd_solver.toml --only timing,layout,logic,decks``. The
RTL and bench checks ran separately and passed (12 runs). Sixteen checks
passed, among them slack in both modes at both corners, clocks, sdc,
constrained, exceptions, routing, antenna, grid, macros, LVS, and DRC with the
kit's extra rules (67 minutes of the run's 68). Six failed:

.. code-block:: text

   FAIL  structure    fail drivers: 1 nets with drivers that can fight not listed
                      under [[allow]] what = "drivers": scan_out[0]
   FAIL  crossings    fail other/u_reg_port.cfg_req: ... matches no crossing that an
                      earlier entry has not taken
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 42 pins over; worst
                      u_correlator.g_mac[1].u_mac.result_real[19]$_DFF_P_/RESET_B
                      2.861 ns (at most 2.507)
                      fail port_buffers: 120 ports meet logic with no buffer or pad
                      between: dl_east_data[105], ...
   FAIL  equiv        fail registers: 54 of 20273 registers' next states differ from
                      the synthesised netlist: field_pair_max[32], ...
   ERROR ir           error drop/VDD: power.sources: ['TopMetal1', 24.6, 27.5] lies
                      on no wire of VDD
   FAIL  rtl          fail registers: 54 of 20259 registers' next states differ from
                      the RTL: field_pair_max[32], ...

Causes and fixes
----------------

Synthesis drives the sixteen scan outputs, which the RTL ties low, from the
design's one tie-low cell, and the layout tool named that shared net after
``scan_out[0]``. The scan stitch took the ports off it but left the name, so
the netlist that sign-off writes joined the tie net to the port again. That
gave ``scan_out[0]`` two drivers and made the 54 constant registers that read
the tie net (such as ``field_pair_max[63:32]``, which the two-lane top pads
with zeros) look as if they read a port. The stitch now renames the net.

The shift-mode crossing entry matched nothing, because sign-off does not search
the shift mode for crossings; it was removed.

The slew misses were on reset pins of registers without a reset, held high by
a tie net that repair had buffered too thinly, and the port-buffer misses on
ports whose buffers repair had swapped for inverters. The new floorplan
(run record "Floorplan at 60% with stacked banks") buffers every port after placement and repairs
the tie nets; ``--only slack,clocks,electrical,power,ir`` passed on it, with
0.44% static drop from supply points that are now generated from the grid.

The extra DRC rules took over an hour on one core. They passed here, so later
runs leave them out with ``[decks] extra_rules = false``, which sign-off
prints on every run.
