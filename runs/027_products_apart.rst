Products built apart
====================

This record follows the equivalence proof of four-lane rev B from the
undecided proof of the run record *Release 2.0 sign-off* to a proof that
passes, and the change of RTL and synthesis that it took.

What was undecided
------------------

Sign-off's ``equiv`` proves rev B's final netlist (the base revision's layout
with the ECO) against rev B's own synthesis of the patched RTL. In the run of
commit 433e5ae it left 134 registers undecided (``points.txt`` of that run):
bits 5 to 27 of six product registers of the second complex MAC,
``product_iq[1]`` and ``product_qq[1]`` of lane 1 and ``product_ii[1]`` and
``product_qi[1]`` of lanes 2 and 3. Each is a 16 x 12 bit signed product of
two registers.

The operators' record
---------------------

Synthesis can write how it built each operator (``report_choices``) and build
a later run's operators the same way where they are the same (``synthesize
-like``). The base revision's synthesis at four lanes, run again with the
record written, gave the same netlist byte for byte. Rev B's synthesis
following that record built 175 of 181 operators as recorded (FLOW-063) and
gave the same netlist as without it. Six lines of the two records differ, one
for each of the six undecided product arrays.

A comparison of the two syntheses stage by stage (``synthesize -stages``)
showed where they part. The word-level products are the same in both up to
the stage that picks the forms of choices. There, rev B's synthesis masks one
product's coefficient operand more than the base synthesis does, with "the
iterate is zero" (coefficient AND NOT (iterate == 0)), so that a zero test
loads that iterate register's bits; and some iterate registers of the second
MAC come out in other drive strengths in all four lanes (``sg13g2_dfrbpq_1``
against ``_2``). The six lines of the record that differ carry another figure
in a field that is the same for all other operators, and synthesis takes
those six operators as changed; the record does not show which of these
differences moves that figure. Every product array has other cells in the two
netlists (the cone of a product bit holds 671 to 761 cells in each); the
arrays that followed the record were proved, the six that did not were not.

Writing rev B's gate as an AND mask instead of a choice (a trial on a copy of
the patched RTL) changed nothing: again 175 of 181 operators.

The change
----------

Each complex MAC's four products now come from a module of their own,
``jd_lane_cmul``, which holds only the multiplications; the product registers
stay in ``jd_lane_mac`` under their names (commit fb17c0a). Synthesis keeps
that module apart (``-ports``): it is built once for all its places, from the
times at its borders, and nothing passes its ports. The netlist is still
written flat, its cells named by the module's path (commit 5de4470). Each
synthesis writes its record of operators and of the times at the kept
borders, and rev B's synthesis follows the base revision's record of both
(commit 137d669).

Rev B's synthesis at four lanes then followed 153 of 153 operators and kept
the borders of the one kept module (FLOW-063, FLOW-113). The 24,256 cells under
the eight ``g_cmul`` instances are the same in both netlists, cell for cell
and pin for pin, once the lane number is taken out of their names.

Synthesis's own estimate of the layout (FLOW-040) before and after:

============  ==================  ==================  ================  ================
lanes         cells before        cells after         estimate before   estimate after
============  ==================  ==================  ================  ================
four          135,773             134,582             met by 0.23 ns    met by 0.26 ns
two           82,263              81,722              met by 0.26 ns    met by 0.42 ns
============  ==================  ==================  ================  ================

The latest path of the estimate now runs through the products, from a
coefficient register over the kept module's borders to a product register.

Layout and sign-off of the working tree
---------------------------------------

The flows of both lane counts ran again from synthesis in the working tree
with the content of commit 137d669: four lanes in 3 min 17 s with rev B's ECO
(159 cells added, none moved), two lanes in 2 min 6 s (76 added, none moved).
On these layouts:

- ``signoff run --only equiv`` of ``jd_solver_lanes4_revb``: PASS, 6 of 6
  items, 56 s. Of ``jd_solver_revb``: PASS, 38 s.
- ``signoff run --only timing`` of ``jd_solver_lanes4``: setup slack
  +0.719 ns and hold slack +0.073 ns (the layout of 433e5ae: +0.219 ns and
  +0.036 ns), with every timing check passing, in 12 min.
- ``make signoff-ci`` at two lanes (sign-off's lock, design, bench, coverage
  and mutant checks): SIGNOFF PARTIAL with all five groups passing, and the
  same survivors as before (9, 15, 90, 105 and 107).
- ``make check-floorplan``: starting utilization 52.8% at two lanes and 59.7%
  at four, every item passing.

The pending row of the undecided proof was removed (commit 9f55d15), and
``make signoff`` and ``make release`` were started on that commit (below).
