Current density of the supply grid
==================================

The grid's current density was listed as not checked. Sign-off's drop
analysis writes the current of every grid segment of both supply nets
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) but holds none of them to a
limit. ``flow/check_current_density.py`` now does, and ``make signoff`` runs it
as ``make current-density`` after both levels' sign-off runs.

The limits are the technology LEF's ``DCCURRENTDENSITY AVERAGE`` values. The
kit's process specification (SG13G2 Process Specification, section Maximum
Current Densities) gives the same figures, for 11 years at 105 C, in mA per um
of width for the metals and in mA per via for the cuts, and a fixed limit for
narrow wires (0.36 mA on Metal1 up to 0.36 um, 0.6 mA on Metal2 to Metal5 up to
0.3 um), which the script types in. No grid wire is that narrow.

The currents do not say which shape or via array a segment belongs to, so the
check takes an upper bound. A wire segment's current is divided by the
narrowest width that the net has on that layer, from the final DEF's supply
wires and the SRAMs' supply pins, and a via segment's current by the fewest
cuts of any via array of the net on that cut layer. Each layer's largest
current is then held to its limit. The check fails on any layer over its
limit, and also on a missing or unreadable file, a line it cannot parse, a
value that is not finite, current on a layer with no known width or cut count,
and a via given by shapes instead of rows and columns.

Result
------

Both levels' currents come from the sign-off runs described below, at the
workload's power (83.3 mW, functional mode, typical corner). Rev B's figures
equal the base revision's to the digits shown.

=========  ==========  ============  ====================  =============  ======
layer      net, worst  largest (mA)  narrowest shape       load           limit
=========  ==========  ============  ====================  =============  ======
Metal1     VDD         0.092         0.44 um rail          20.9%          1 mA/um
Via1-3     VDD         0.074         5 cuts                3.7%           0.4 mA/cut
Metal4     VDD         0.238         2.81 um SRAM pin      4.2%           2 mA/um
Via4       VDD         0.099         5 cuts                5.0%           0.4 mA/cut
Metal5     VDD         0.162         0.62 um stack patch   13.0%          2 mA/um
TopVia1    VDD         0.222         2 cuts                7.9%           1.4 mA/cut
TopMetal1  VDD         1.594         2.2 um strap          4.8%           15 mA/um
=========  ==========  ============  ====================  =============  ======

VSS is lower on every layer (Metal1 17.8%). The rails carry the highest load,
so the check would first fail there, but a fivefold rise in current would be
needed. The largest TopMetal1 current sits next to a feed point, which tells
the chip that one TopVia2 cut (10 mA) per connection is ample for current.

``make current-density-bad``, a step of ``make ci``, runs the check on a small
hand-written grid in ``tests/cases/current_density/``:

.. code-block:: text

   VDD   Metal1             1    0.5000    0.44 um    1.1364    1.00 mA/um   113.6%  2 FAIL
   VDD   Via1               1    1.0000     2 cuts    0.5000    0.40 mA/cut  125.0%  3 FAIL
   FAIL current density: 2 layers over the limit
   FAIL current density: tests/cases/current_density/malformed.csv:3: cannot parse [...]
   FAIL current density: [Errno 2] No such file or directory: 'tests/cases/current_density/absent.csv'
   PASS current density: every layer of every net within the kit's DC limits

The last line is the same grid with currents inside the limits.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit f6036d6 in a fresh clone
with an empty build folder and exited 0 after 51 minutes:

.. code-block:: text

   SIGNOFF PASS jd_solver: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jd_solver_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS current density: every layer of every net within the kit's DC limits   (both levels)
   PASS antennas: 31 rules of the strict deck, no marker                       (both levels)

The equivalence checker proved both routed netlists equal to their RTL (exit
status 0). The lock check had nothing to compare in the clone, which has no reference
copy of the locked limits beside it; it passed in the release runs below. The
final DEF of both levels came out equal byte for byte to those of release 1.0
(commit 6499d44), every figure was the same, and the record left
runs/signoff.csv unchanged.

``make release`` then ran at commit a589b1a, whose inputs equal those of
f6036d6 (it changes two documents), in the main work tree on that build, and
exited 0 after 50 minutes. Both levels passed the release bars, the lock and
record checks included:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults

Setup slack +0.808 ns at the slow corner, hold +0.076 ns at the fast corner,
static drop 0.436%, 83.3 mW, coverage 99.1% of lines and 97.9% of branches, and
93% and 85% of mutants caught, as in release 1.0. The bench's runs took 27.8 s
(base) and 30.1 s (rev B) in all while ``.ci/run`` ran beside them in a fresh
clone with an empty home folder. CI ended with ``16 passed, 0 failed`` after
39 minutes, ``current-density-bad`` among its steps.

What was not checked
--------------------

Signal wires are not checked, since the LEF gives no AC or peak limits. The
currents are the typical corner's at the workload's average power, and the
limits are for 105 C. Neither the hotter slow corner nor a busier workload was
analysed; the margin of almost five on the worst layer is what covers them.
