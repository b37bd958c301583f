Sign-off of the base revision
=============================

``make signoff SIGNOFF_ARGS=--record`` at commit a85b011 rebuilt nothing (every
stage's inputs were unchanged since the layout of the run record "Floorplan at
60% with stacked banks", with the scan stitch's tie-net rename), wrote the
hand-off views and ran the whole sign-off of ``jd_solver``. It ended:

.. code-block:: text

   SIGNOFF PASS jd_solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The run took 23 minutes at 8 cores. The kit's extra DRC rules were left out;
they passed on the first full run, on the earlier outline. The record item
wrote the main figures to runs/signoff.csv, which later runs compare against.

=====================================  ==============  ================
figure                                 first run       this run
=====================================  ==============  ================
die (um)                               2775 x 1754     2686 x 1697
setup slack, func, slow (ns)           +0.993          +0.808
hold slack, func, fast (ns)            +0.014          +0.076
static IR drop                         not run         0.44% (5.2 mV)
power on the workload (mW)             81.2            83.3
placed cells (no fill)                 104,775         104,159
router violations, DRC markers         0, 0            0, 0
lines / branches covered               not run         99.0% / 97.7%
mutants caught, all / control          not run         90% / 85%
checks failed                          6               0
=====================================  ==============  ================

Nothing is pending for this level. The paths behind the two slack figures
were not read for this record; the reports are under the run's timing folder.
