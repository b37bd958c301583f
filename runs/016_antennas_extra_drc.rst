Strict antennas and the extra DRC rules
=======================================

The signing runs left out the kit's extra DRC rules, which had last passed on
an earlier outline, and their antenna check reads the router's view and the
kit's deck only. Both gaps were closed on the final GDS of both levels, the
layouts of the sign-off run of commit a85b011 (MD5 ``cd13156b...`` for
``jd_solver`` and ``9201bf10...`` for ``jd_solver_revb``). The release build of
commit 6499d44 made the same layouts: its final DEF files are equal byte for
byte, and KLayout's layout comparison found its GDS files identical to these
(the files differ only in their time stamps).

Extra DRC rules
---------------

``signoff run --only drc`` on a copy of each level's configuration with
``extra_rules = true``, both side by side on three cores each (the commands
that ``make drc-extra`` now holds):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3766 s     (jd_solver)
   PASS  drc          3 of 3 items passed, 3786 s     (jd_solver_revb)
   ran 862 KLayout rules; 0 markers

The signing run reads 590 rules in 17 minutes. We keep the extra rules out of
the signing configuration, because they add over an hour to each level's run
and a release leaves them out at this size anyway. They run in
``make drc-extra`` whenever the layout changes, and the README says which deck
the signing run used.

Antennas hidden behind a higher metal
-------------------------------------

The kit's antenna deck takes a gate as protected when a diode lies anywhere on
its net, even where only a higher metal joins the two, so a long lower-metal
wire can charge the gate before the diode is connected. ``flow/check_antennas.py``
writes a stricter copy of the deck into the build folder at run time. It counts
each layer's ratio only while no diode is joined at that layer and applies the
limit without a diode everywhere. It fails if one of its three edits does not
match the kit's deck exactly once, if KLayout fails or runs out of time, if the
report is missing or lacks a rule, and on any marker. The ratio of up to 220
that may stand is not used, since no marker appeared.

=================  ===========  =============  ========
GDS                time         peak memory    markers
=================  ===========  =============  ========
jd_solver          24 min 36 s  4.97 GB        0
jd_solver_revb     23 min 46 s  5.07 GB        0
=================  ===========  =============  ========

Both ran side by side on four threads, though the deck spends most of its time
on one. The router leaves a single diode in the block, on ``scan_en``, whose
port wire crosses half the die on Metal5 to the six roots of its buffer tree;
every other net was kept under the limit by the router's layer changes. Nothing
needed fixing in the routing stage.

``make antenna-strict-bad`` removes that diode from a copy of the base
revision's GDS and must see the check fail, and must see it fail on a missing
GDS:

.. code-block:: text

   build/antenna_bad/no_diodes.gds: 1 sg13g2_antennanp removed
   FAIL Ant.b_Metal4: 3 markers
   FAIL Ant.b_Metal5: 15 markers
   FAIL Ant.b_TopMetal1: 15 markers
   FAIL Ant.b_TopMetal2: 15 markers
   FAIL input: build/antenna_bad/absent.gds is missing
   missing diodes and missing GDS caught

A first try cut a window of the layout around the diode's net to save time. It
failed with and without the diode (568 markers against 583), because the cut
leaves nets with their wires but without most of their gates. That form was
dropped for the whole GDS, at 25 minutes a run.

``make antenna-strict`` runs the check on both levels side by side and is part
of ``make signoff``, beside the sign-off runs. ``make antenna-strict-bad`` is a
step of ``make ci``.
