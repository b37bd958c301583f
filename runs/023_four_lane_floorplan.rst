Four-lane floorplan
===================

The four-lane block (``jd_solver_lanes4``) takes the outline of the
specification's derivation, frozen as 6,750 sites by 536 rows: a die of
3,280.32 x 2,071.44 um (6.795 mm2, 1.584:1) that starts at 60.0%. The
floorplan script now serves two and four lanes. At four lanes the upper lane
band holds lanes 0 and 1 and the band below it lanes 2 and 3, each lane laid
out as at two lanes, and the south band is again the pass-through's corridor.
The two-lane floorplan did not change (its power-grid DEF came out
identical).

The north band keeps only 21 um of rows below the response macros, where the
two-lane block has 134.5 um for the correlator. With the macros either side of
the spine, as at two lanes, the correlator would have had to sit in two
pieces at the band's ends, 1.5 mm apart, with the bus queue between them. We
put the response macros in the north corners instead, so that the input unit,
correlator and reciprocal unit fill the 1,829 um between them, above the
spine where both buses start. Bank 1 of lanes 0 and 1 stands below each
response macro, with five rows between the two halos for the read-data
registers.

Buses
-----

Before placement we kept both buses to the lower lanes as they are: one
register at the source (the bus stage in the correlator, the input unit's
output) and one in the lane, with the wires down the spine and across the
lane's channels. The longest run is about 1.6 mm down and 0.9 mm across. Every
layout stage now writes ``*.bus.rpt``, the worst setup slack between each
lane's registers and those of the bus stage and of the input unit, in both
directions. At global routing of the first layout:

.. code-block:: text

   lane   coefficient        ready      matched        ready
   0             2.56        1.682        2.646        2.884
   1            1.842        1.511        2.658        2.438
   2            2.479        1.393        2.362        2.049
   3            2.794        1.146        2.021        1.973

The lower lanes have no less slack than the upper ones, so neither bus got
another stage and the RTL did not change.

First layout
------------

Synthesis gave 135,773 cells (27,212 registers). The whole flow to GDS took
2 min 41 s on eight threads, and the router left no violation. The worst path
before repair was the correlator's multiplier again (-0.878 ns at placement
on ideal clocks, through a size-1 inverter and an ``a22oi_1`` driving 0.07 pF
each). Global routing went over the adjusted capacity on 548 gcell edges,
with free tracks on every one: along the die's east and west margins beside
the lowest stores and banks, where wires from the stores' pins pass the
macros' outer ends, at the south band's corners below the inner ends of the
lower stores, and in the spine at the middle of the upper band.

Sign-off's layout and timing checks passed on that layout (22 checks, the
bench-based ones left out because the bench was not yet ready for four
lanes):

.. code-block:: text

   signoff run signoff/jd_solver_lanes4.toml --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 8
   figures: synth_cells=1.3576e+05 die_area_um2=6.795e+06 cell_area_um2=3.0608e+06 wire_length_um=1.2202e+07 setup_slack_ns=0.45322 hold_slack_ns=0.056955
   SIGNOFF PARTIAL jd_solver_lanes4 (not signed off): 22 passed

Rev B on that layout added 148 cells and moved none, and its routed netlist
was proved equal to the patched RTL (exit 0 in 69 s).

Second layout
-------------

The flow then took the slew limit and the control-pin buffers of the run
record *Weak drivers after repair*. At four lanes the ``scan_en`` and
``test_mode`` pins stand 2.9 um apart and their firm buffers overlapped, which
stopped the placement check; a buffer now steps past those on its row.

==============================  ================  ================
figure                          first layout      second layout
==============================  ================  ================
placement, after repair         +0.340 ns         +0.489 ns
after the clock tree            +0.561 ns         +0.469 ns
global routing, after repair    +0.516 ns         +0.621 ns
final database, flow's timing   +0.506 ns         +0.619 ns
hold, fast, flow's timing       +0.058 ns         +0.066 ns
gcell edges over capacity       548               1,536
router violations               0                 0
least bus slack, global route   +1.146 ns         +1.868 ns
sign-off setup, slow            +0.453 ns         (stopped)
==============================  ================  ================

The slew limit adds buffers, and global routing went over the adjusted
capacity on about three times as many edges, still with free tracks on all of
them. The router again finished with no violation. The cells take 65.2% of
the free core after placement and 67.8% in the final layout (3,010,037 and
3,130,508 um2; ``make utilization``), and the floorplan check passes at four
lanes with its 16 items.

Reset pins tied high
--------------------

A sign-off run on the second layout failed the slew limit on six reset pins
of response macro 0's read registers (2.903 ns against 2.507 ns). Their net
was the far end of a tree that the timing-driven placer's repair had built on
the one tie-high net that synthesis leaves for the reset pins of all 24,960
registers without a reset: 18 levels of ``rebuffer`` cells, the last a
``sg13g2_buf_1`` at x = 2,035 um driving 0.41 pF to registers at x = 190 and
333 um. A constant has no arrival, so the flow's timer gave every net of that
tree a slew of 0 and no repair looked at it. At the first layout the tree had
happened to stay within the limit. That run was stopped there, since a
rebuild during it had changed its input files.

Each constant input now gets its own tie cell before the timing-driven
placement, and repair merges neighbours into shared cells of up to eight
loads: 6,042 tie cells at four lanes, none of which drives a buffer. The same
tree had spread at two lanes, where it stayed within the limit. With the
fix, global routing went over the adjusted capacity on far fewer edges at
both sizes, since those trees had run across the die:

==============================  ================  ================
figure                          second layout     third layout
==============================  ================  ================
after the clock tree            +0.469 ns         +0.273 ns
global routing, after repair    +0.621 ns         +0.621 ns
final database, flow's timing   +0.619 ns         +0.491 ns
hold, fast, flow's timing       +0.066 ns         +0.039 ns
gcell edges over capacity       1,536             104
two lanes, the same             138               70
router violations               0                 0
least bus slack, global route   +1.868 ns         +1.800 ns
==============================  ================  ================

The congestion map below (``make congestion-map``, third layout) marks in yellow to red
each gcell edge that global routing put over its adjusted capacity, over the
macros in grey.

.. image:: ../doc/congestion_lanes4.png

Sign-off of the third layout
----------------------------

A whole sign-off run of the base revision on the third layout (``make
signoff-base LEVEL=jd_solver_lanes4 SIGNOFF_ARGS=--record``, in the working
folder rather than a clean build) passed every check in 45 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
           slew/func/slow_1p08V_125C: 0 pins over; worst u_correlator.u_buffer.g_macro[1].u_macro.u_macro/B_ADDR[7] 0.3136 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed
           setup/func/slow_1p08V_125C 0.21905 ns, u_correlator.u_reciprocal.entry_index[3]$_DFFE_PP0P_/Q to u_correlator.u_reciprocal.denominator[31]$_DFFE_PP_/D
           hold/func/fast_1p32V_m40C 0.036332 ns, scan_in[4] to u_correlator.g_diagonal[3].g_block[3].value[3]$_DFF_P_/SCD
   PASS  ir           drop/VDD 0.58158 % (at most 3), 6.98 mV
   PASS  mutants      all 93.333 %, 28 of 30 caught; control 95 %, 19 of 20 caught
   PASS  lvs          compared 341204 instances, 174547 nets and 610 ports
   SIGNOFF PASS jd_solver_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is now the reciprocal unit's selection of a loaded
diagonal entry and its adder chain into the denominator, with 7.2 ns of
logic and no wire longer than about 0.1 pF. The run drew 141.3 mW on the
workload and placed 173,463 cells (135,759 synthesized). Rev B on the same
layout added 148 cells and moved none, and a run of the checks that give the
recorded figures (bench, size, placement, routing, slack, power, constrained,
exceptions, goals) passed with the same worst setup path and +0.036 ns of
hold. Both four-lane levels' figures were written to ``runs/signoff.csv``.

Not checked here: a whole sign-off run of rev B at four lanes, which the
release run makes.
