Release 2.0 sign-off
====================

This record follows the whole ``make signoff`` runs of all four levels from
fresh clones, for release 2.0.

One list of open items
----------------------

Sign-off refuses a project that keeps both ``tb/pending`` and
``signoff/pending`` (SIGNOFF ERROR, "there are two lists of open items"), which
stopped CI's ``signoff-ci`` and ``ci-early`` at commit ea8989d. The mutant
survivors moved into ``signoff/pending`` as rows of the project's own
(commit e37fbd9); CI then passed (run record *CI run time*).

First run, commit e37fbd9
-------------------------

``make signoff`` started in a fresh clone of e37fbd9 with an empty build
folder. The four-lane ``make drc-extra`` was started beside it in the working
folder and took 25 GB with its two KLayout runs; with the two-lane rev B
sign-off's DRC and the strict antenna deck at the same time, the machine ran
out of memory and the kernel killed the rev B sign-off run after its ``sdc``
check. Both extra runs were stopped. ``make signoff`` was started again in the
same clone (stages of the same commit kept); it gave:

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults
   FAIL annotation: build/jd_solver/worst_paths/revb/func/slow/annotation.txt: drivers without parasitics, such as hold40076/X
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver/6_final.gds
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver_revb/6_final.gds
   sign-off failed: worst-paths

Scan shift (base and rev B), the reset simulation, both equivalence proofs,
clock skew, utilization, current density and the floorplan check passed. The
run was stopped there, with the four-lane levels not yet judged.

Rev B's idle cells
------------------

``make worst-paths`` stops when a driver has no parasitics. In two-lane rev B,
``hold40076`` and ``hold40214`` drove nets with no load: in the base revision
each was the only cell between an iterate register of lane 1
(``rounded_i[12]``, ``rounded_q[12]``) and the scan input of the next flop in
its chain. The ECO moved every load but direct scan inputs behind its new AND
gate, these buffers too, and then gave their scan input a delay cell of its
own on the register's net, which left them driving nothing. Sign-off passed
rev B all the same; its parasitics simply have no such net. At four lanes
there were 13 such cells, among them an inverter (``rebuffer35539``) of a
mixed tree, whose other branch feeds functional loads.

The ECO now keeps every buffer, delay cell or inverter whose whole fan-out
ends at scan inputs on the register's net as it is; where a tree feeds scan
and functional loads, its cells go behind the gate and each scan input or
scan-only cell behind them gets a cell of its own on the register's net. The
script stops if any buffer, delay cell or inverter drives nothing (commit
bec4736). The same test, run as a separate script on the earlier databases,
stopped on both:

.. code-block:: text

   jd_solver_revb:        2 cells drive nothing, such as hold40076 hold40214
   jd_solver_lanes4_revb: 13 cells drive nothing, such as rebuffer35539 load_slew55346 hold63746 hold63848 hold64074
   jd_solver:             no idle cells

=============================  ==========================  ==========================
figure                         two lanes                   four lanes
=============================  ==========================  ==========================
ECO cells added, moved         80, 0 -> 78, 0              176, 0 -> 164, 0
of them: AND, enable, scan     64, 10, 4                   128, 20, 16
equivalence with patched RTL   exit 0 (10 s)               exit 0 (85 s)
scan shift on rev B            passes, cut chain caught    passes, cut chain caught
=============================  ==========================  ==========================

Second run, commit 433e5ae
--------------------------

``make signoff`` in a fresh clone of 433e5ae with an empty build folder, with
nothing else heavy on the machine but CI's run of the same commit (niceness
15) during its first 15 minutes, took 8,654 s and ended with exit 2, since
one level is open:

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jd_solver_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN jd_solver_lanes4_revb (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   OPEN  equiv        5 of 6 items passed, 1723 s
           error registers: 134 of 27212 registers' next states are undecided: gen_lane[1].u_lane.u_mac.product_iq[1][10], ...
   sign-off failed: signoff-revb
   sign-off failed at: jd_solver_lanes4

Every project check of both levels passed, at four lanes for the first time
the worst paths, current density and the strict antenna deck on the whole
GDS:

.. code-block:: text

   base func slow: worst setup 0.2179 ns (sign-off 0.2190), worst hold 0.1306 ns (sign-off 0.1306), 32 unused macro outputs without parasitics
   base func fast: worst setup 3.1968 ns (sign-off 3.1967), worst hold 0.0361 ns (sign-off 0.0363), 32 unused macro outputs without parasitics
   revb func slow: worst setup 0.2179 ns (sign-off 0.2190), worst hold 0.1301 ns (sign-off 0.1301), 32 unused macro outputs without parasitics
   revb func fast: worst setup 3.1967 ns (sign-off 3.1967), worst hold 0.0362 ns (sign-off 0.0364), 32 unused macro outputs without parasitics
   PASS current density: every layer of every net within the kit's DC limits
   PASS starting_utilization: 60.0% (at most 60% + 2) in the frozen core of 3240.00 x 2026.08 um; ...
   PASS scan_chains: 16 chains of 339 to 1792 flops, one domain each
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver_lanes4/6_final.gds
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver_lanes4_revb/6_final.gds

Scan shift passed through all 16 chains of both revisions at both lane
counts (each with its cut chain caught), and so did the four-state reset
simulation (its missing reset caught), the LANES = 3 and 4 runs, the equivalence check of
both routed netlists and of rev B against its patched RTL, clock skew and
utilization.

=====================  ==========  ==========  ==========  ==========
figure                 two lanes   rev B       four lanes  rev B
=====================  ==========  ==========  ==========  ==========
setup slack, ns        +0.844      +0.847      +0.219      +0.219
hold slack, ns         +0.070      +0.070      +0.036      +0.036
power, mW (workload)   82.9        82.9        141.3       141.3
synthesized cells      82,255      82,426      135,759     135,695
=====================  ==========  ==========  ==========  ==========

Base figures equal those of the earlier runs of the same layouts; rev B's
changed by the ECO's 2 and 12 fewer cells only in the last digit. ``make
release`` was not run on this commit: it takes about three more hours, and
``jd_solver_lanes4_revb`` cannot pass its bars while ``equiv`` is open.

Release bars on single levels
-----------------------------

In the same clone, after ``make signoff``, the command that ``make release``
runs for each level was run alone for the four-lane base, the first time its
release bars were judged:

.. code-block:: text

   signoff run signoff/jd_solver_lanes4.toml --release -j 8 --out build/release/jd_solver_lanes4
   SIGNOFF PASS jd_solver_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   exit 0 after 1961 s

and then for two-lane rev B, whose ECO this commit changed:

.. code-block:: text

   signoff run signoff/jd_solver_revb.toml --release -j 8 --out build/release/jd_solver_revb
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after 1304 s

The release bars of ``jd_solver`` and ``jd_solver_lanes4_revb`` were not run
on this commit.

Rev B's equivalence at four lanes, tried again
----------------------------------------------

Sign-off's proof of four-lane rev B's final netlist against rev B's own
synthesis had left 134 registers of lane 1's multiplier undecided at patience
2 and 4. Its last question (the file that sign-off hands its solver, from the
run at patience 4, which timed out after 40 minutes) was run again by hand
with the same solver commands and no time limit: it ended after 57 minutes,
with 12,485 of its 12,575 outputs proved and 90 still undecided at the
command's limit of 50,000 conflicts a node. More patience therefore does not
decide it.

The cause is that rev B's synthesis builds lane 1's multiplier differently
from the base synthesis that the layout holds, although rev B changes only
the write-back. Three syntheses of both revisions at four lanes, each
finished in under a minute, tried to keep the multiplier the same:

====================================  =========================================  ==============================
synthesis setting                     effect on the two revisions                worst slack by synthesis's
                                                                                 estimate (flat: -1.216 ns)
====================================  =========================================  ==============================
``jd_lane_mac`` kept, ports as        the lane multiply-accumulate module is     -2.120 ns, on the lane
written                               identical in both                          accumulator
``jd_lane_mac`` kept in place         its variants differ between the two        -1.462 ns
``jd_lane_writeback`` kept, ports as  the rest of the netlist differs            -2.287 ns
written
====================================  =========================================  ==============================

The only setting that makes the multipliers alike costs 0.9 ns on the lane
accumulator before layout, and the four-lane block meets setup by 0.219 ns, so
none was taken. The ``tool:`` row in ``signoff/pending`` stays, with
The equivalence check's proof of rev B's final netlist against its patched RTL standing in.

The extra DRC rules at four lanes
---------------------------------

``make drc-extra LEVEL=jd_solver_lanes4`` was started once, beside the first
run, and stopped after 15 minutes for memory (above). It needs about 25 GB
beside nothing else and has not run to its end.

A fourth setting, taken at commit 5de4470, keeps only the multiplications
apart (``jd_lane_cmul``) and lets rev B follow the base revision's record of
operators and borders. It makes the products alike in both revisions, and
the block met setup by 0.719 ns after layout (run record *Products built
apart*). The ``tool:`` row was removed (commit 9f55d15).

Commit 9f55d15: the record of figures
-------------------------------------

``make signoff`` started in a fresh clone of commit 9f55d15. Its first level,
``jd_solver``, gave SIGNOFF FAIL with only ``record`` failing: setup slack
0.630 ns against the recorded 0.844 ns (held within 0.16 ns). Sign-off's
figures must stay within 2% (a slack within 2% of the period) of
``runs/signoff.csv`` unless a run with ``--record`` renews it after a change.
The run was stopped. ``signoff run --only
bench,size,placement,routing,power,timing,goals,record --record`` then renewed
each level's figures on layouts of the same RTL and flow, the two-lane levels
in that clone and the four-lane levels in the working folder (commit
536871b); the changed figures are setup and hold slack, synthesized and
placed cell area, wire length and power at every level.

Commit 7b9c8fd
--------------

``make signoff`` ran in a fresh clone of commit 7b9c8fd with an empty build
folder, with CI's run of the same commit beside it at a niceness of 15:

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jd_solver_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL jd_solver_lanes4_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Every own check of the two-lane levels passed (scan shift of both revisions,
the reset simulation, the LANES runs, both equivalence proofs, clock skew,
worst paths, current density, utilization, the floorplan check and the
strict antenna deck on both GDS).

The machine's disk ran full during four-lane rev B's sign-off: old clones and
scratch folders of earlier runs had been left in the cache (about 60 GB).
Sign-off's mutant run crashed on it (``OSError(28, 'No space left on
device')``, an ERROR line, counted as failed), and the four-lane own checks
that followed failed on writes. The old folders were deleted, and the
four-lane level was resumed in the same clone with the stages of the same
commit kept: rev B's sign-off, then the own checks in the order of ``make
signoff``, with the strict antenna deck beside them (below).

The resumed four-lane level (``make signoff-revb`` and the own checks with
``LEVEL=jd_solver_lanes4``, the strict antenna deck beside them) gave:

.. code-block:: text

   SIGNOFF PASS jd_solver_lanes4_revb: 31 passed; not applicable: rebuilt, levels, faults
   equivalence: exit 0 after 52 s        (rev B against its patched RTL)
   equivalence: exit 0 after 67 s        (base against its RTL)
   base func slow: worst setup 0.7173 ns (sign-off 0.7186), worst hold 0.2324 ns (sign-off 0.2323)
   base func fast: worst setup 3.1053 ns (sign-off 3.1050), worst hold 0.0730 ns (sign-off 0.0730)
   revb func slow: worst setup 0.7178 ns (sign-off 0.7191), worst hold 0.2324 ns (sign-off 0.2323)
   PASS current density: every layer of every net within the kit's DC limits   (both revisions)
   SCAN PASS                              (base and rev B, 16 chains)
   RESET PASS
   PASS scan_chains: 16 chains of 339 to 1792 flops, one domain each
   0 failed                               (floorplan check)

The strict antenna deck found no marker on the four-lane base revision's
GDS (40 minutes). Its run on four-lane rev B's GDS started at 13:25 and was
still running when the run record was committed.

Sign-off's equivalence of four-lane rev B passed in this run, as in the
check alone on the working folder (run record *Products built apart*).
``make release`` was not run on commit 7b9c8fd.

Release bars of commit 7b9c8fd
------------------------------

In the same clone, after the resumed level, the strict antenna deck ran again
on four-lane rev B's GDS, with the command that ``make antenna-strict`` runs
for it:

.. code-block:: text

   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver_lanes4_revb/6_final.gds
   antenna revb exit 0 after 2430 s

``make release`` then ran in the same clone, on the same commit and on the
stages of that ``make signoff``, with nothing else heavy on the machine but
the extra DRC rules below during its first 80 minutes:

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jd_solver_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_lanes4_revb: 31 passed; not applicable: rebuilt, levels, faults
   release exit 0 after 7984 s

Its figures equal those of the ``make signoff`` run: setup slack +0.630 and
+0.719 ns, hold slack +0.074 and +0.073 ns, power 82.4 and 140.3 mW, 81,714
and 134,568 synthesized cells at two and four lanes, eight carrier-sectors
at four lanes. Each rev B's ``frozen`` table passed (8 of 8 items at four
lanes). Sign-off notes that the kit's extra rules were not run, since each
level is a release of over 10,000 cells.

The extra DRC rules at two lanes
--------------------------------

``make drc-extra`` (two lanes) was started beside ``make release``, its
processes at niceness 10 and first in the kernel's choice when memory runs
out. Its eight KLayout runs took 3 to 4 GB each; when ``make release`` judged
the four-lane base revision, the kernel ended five of its processes, one
after the other, and the run failed after 1,376 s with no verdict. The
remaining KLayout runs were stopped. ``make release`` went on untouched.
These rules have not run on the present layouts.

The extra DRC rules at four lanes, commit 7b9c8fd
-------------------------------------------------

After ``make release`` and CI had ended, ``make drc-extra
LEVEL=jd_solver_lanes4`` ran in the same clone with nothing else on the
machine. Its two sign-off runs (three KLayout runs each) took up to 43 of the
machine's 47 GB:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5867 s      (jd_solver_lanes4)
   PASS  drc          3 of 3 items passed, 5862 s      (jd_solver_lanes4_revb)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   drc-extra four lanes exit 0 after 5872 s

Each ran 862 KLayout rules with no marker, and found no shape of the database
missing from the GDS. This is the first time these rules ran to their end at
four lanes.

The extra DRC rules at two lanes, again
---------------------------------------

``make drc-extra`` (two lanes) then ran again in the same clone, alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3343 s      (jd_solver)
   PASS  drc          3 of 3 items passed, 3366 s      (jd_solver_revb)
   drc-extra two lanes exit 0 after 3371 s

Each ran 862 KLayout rules with no marker. The extra rules now pass on the
GDS of all four levels of commit 7b9c8fd.

