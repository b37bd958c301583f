Four-lane sign-off
==================

This record follows the release 2.0 candidate from the first CI run of both
lane counts to the sign-off runs of all four levels.

CI finds the level's make misled
--------------------------------

The first run of the new ``make ci`` (commit ea814b2, fresh clone) ran the
four-lane steps in a make of their own beside the two-lane ones. Their
synthesis came out with 82,434 cells and 16,861 registers, the two-lane
figures, and rev B's step stopped with ``No rule to make target
'build/jd_solver_lanes4/6_final.odb'``. The Makefile exports ``LANES`` and
``RESULTS`` to the tools, and the four-lane make took both from the two-lane
make that started it, since it set them only where the environment had not.
They now follow ``LEVEL`` unless the command line sets them (commit 7158051).
``make signoff``, which starts a make for each level in the same way, had the
same fault.

CI finds rev B's chains cut
---------------------------

The second CI run (commit 7158051, fresh clone, empty HOME, beside a ``make
signoff`` in another clone) took 13 min 59 s and failed three steps. The
four-lane steps now built the four-lane block.

.. code-block:: text

   == jd_solver antenna-strict-bad FAILED after 25 s
   build/jd_solver/6_final.gds: no cell sg13g2_antennanp
   == jd_solver scan-sim-revb FAILED after 2 s
   chain 11 breaks after 276 flops: 0 scan flops read \gen_lane[1].u_lane.u_writeback.rounded_i[12]
   == jd_solver_lanes4 scan-sim-revb FAILED after 4 s
   chain 1 breaks after 1645 flops: 0 scan flops read \gen_lane[2].u_lane.u_writeback.rounded_q[15]

The scan shift had never run on rev B's netlist before. In the base netlist
the register ``rounded_i[12]`` of lane 1 reaches the scan input of the next
flop in its chain through a hold buffer (``hold40076``), and ``rounded_i[14]``
through an inverter pair. The ECO kept only direct ``SCD`` loads on the
register's net and moved those cells behind the new AND gate, so in shift mode
the chain passed the iterate only while ``wb_active`` was 1. Equivalence holds
``scan_en`` at 0 and sign-off does not trace chains, so neither saw it, and
rev B of releases 1.0 and 1.1 has the same fault. The ECO now finds each scan
input behind buffers, delay cells and inverters, gives it a cell of its own on
the register's net (``sg13g2_dlygate4sd3_1``, or ``sg13g2_inv_1`` where the
path inverted) and gates everything else (commit 19a2269):

=============================  ================  ==================
figure                         two lanes         four lanes
=============================  ================  ==================
ECO cells added, moved         74, 0 -> 80, 0    148, 0 -> 176, 0
equivalence with patched RTL   exit 0 (11 s)     exit 0 (91 s)
scan shift on rev B            cut -> passes     cut -> passes
=============================  ================  ==================

``make signoff`` now runs the scan shift on rev B's netlist too.

Since every constant input has its own tie cell, the two-lane layout needs no
antenna diode, and the strict antenna check's bad input, which is cut from the
router's diodes, can only be made from the four-lane layout (two diodes). CI
now makes it there.

Sign-off runs
-------------

``make signoff`` in a fresh clone of commit 7158051 with an empty build folder
rebuilt the two-lane block and passed its base revision in 29 minutes:

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=82255 cell_area_um2=1.915e+06 power_mw=82.929 setup_slack_ns=0.84353 hold_slack_ns=0.069695

It was stopped during rev B's run once CI had shown the cut chains, since
rev B had to be built again. Nothing that the base revision's run reads
changed after that commit.

After the fix, in the same clone brought to commit 19a2269 (four-lane rev B)
and commit 72d75b0 (two-lane rev B; it changed only the four-lane
configurations), each rev B was rebuilt and signed off alone:

.. code-block:: text

   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults
     figures: synth_cells=82426 power_mw=82.937 setup_slack_ns=0.84585 hold_slack_ns=0.069686
   SIGNOFF FAIL jd_solver_lanes4_revb (not signed off): 30 passed; failed: equiv
     ERROR equiv  5 of 6 items passed
       error registers: 134 of 27212 registers' next states are undecided: gen_lane[1].u_lane.u_mac.product_iq[1][10], ...
     PASS  frozen, record (21 of 21), ir 0.58167 %, setup 0.21905 ns, hold 0.036371 ns, power 141.3 mW

The four-lane rev B run passed every other check, frozen and record included.
Its equivalence check compares the final netlist with rev B's own synthesis,
and its second effort ran out of time on 134 registers of lane 1's
multiplier. Run again alone with patience 4 (``--only equiv``, working folder,
same layout) it left the same 134 undecided after 41 minutes, so more time
does not settle it, and patience went back to 2. The same proof passed for
the four-lane base revision and for both two-lane levels. The item stands in
``signoff/pending`` with a reason starting ``tool:``, and ``make revb-equiv
LEVEL=jd_solver_lanes4``, in which the equivalence check proved rev B's final netlist equal
to the patched RTL (exit 0 in 91 s), stands in for it.

The third CI run (commit 72d75b0, fresh clone, empty HOME, beside the two
rev B sign-off runs) passed both levels in 14 min 43 s (see the run record
*CI run time*).

=========================  ===================  ================================
level                      verdict              run
=========================  ===================  ================================
``jd_solver``              SIGNOFF PASS (30)    ``make signoff``, clean clone,
                                                7158051
``jd_solver_revb``         SIGNOFF PASS (31)    clone at 72d75b0, rev B rebuilt
``jd_solver_lanes4``       SIGNOFF PASS (29)    working folder, the layout that
                                                19a2269 builds (recording run)
``jd_solver_lanes4_revb``  30 passed, equiv     clone at 19a2269; equiv pending
                           undecided            (``tool:``)
=========================  ===================  ================================

Not run: ``make release`` at any level, and one ``make signoff`` of all four
levels from a clean checkout on one commit. The extra DRC rules and the
strict antenna deck on the whole four-lane GDS have not been run.
