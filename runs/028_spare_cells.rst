Spare cells and rev B in metal
==============================

Release 2.1 puts spare cells into the base revision and makes rev B a change
in metal on them. This record follows the trials that set the spare mix, the
ECO's handling of ties and long legs, and a repair round on the routed wires.
Every trial below is a flow run of both levels in the working folder followed
by ``signoff run ... --only slack,electrical,frozen,goals,structure`` on rev
B; the goals check errs in these runs only because the bench and outline
figures are not measured by them.

Spare stage
-----------

The stage runs between timing-driven placement and the port buffers. On the
layouts of commit 01c3e55 it reported:

.. code-block:: text

   lane 0 write-back group: 138 cells, registers' median 1055.1 831.2 um, group from 1035.8 812.7 um
   lane 1 write-back group: 138 cells, registers' median 2399.5 521.4 um, group from 2379.8 502.7 um
   reserve: 120 groups at a pitch of 190.0 um, 6 grid points without room
   spare cells with their ties: 1596

and 2,323 cells at four lanes (161 reserve groups, 26 points without room).
``make check-spares`` gives 14,747 and 21,468 um2 and 0.21 and 0.31 uW of
typical leakage.

Ties that the ECO empties
-------------------------

The plan deleted a tie net once the ECO had taken all its inputs, and left
the tie cell unconnected. In the first trial at two lanes that gave:

.. code-block:: text

   frozen  placement: 0 changes; base_layers: 0 changes
   goals   fail cells_removed: 8 (at most 0)

The eight were the tie cells of the eight emptied nets, which still stood in
the DEF and the netlist in their places. Sign-off counts a cell with no
connection left as removed. The ECO now keeps an emptied tie net on its tie
cell with no load: ``cells_removed`` went to 0 and sign-off's structure check
passed (6 of 6 items). The worst-path script takes such a tie's output, like
an unused macro read port, as an output with no parasitics to read.

Long legs and the delay cells
-----------------------------

In the first trial the wb_active tree's root, a reserve ``sg13g2_buf_2``
beside the register, drove the four leaf buffers in the lane's group over
about 800 um: 162 fF and 0.52 ns of slew at the slow corner, near the 0.6 ns
limit. The ECO now repeats a leg over 250 um with the spare buffers nearest
even steps along it (1 to 4 repeaters a lane). The slowest edge at a used
spare's output then fell to 0.34 ns (an AND2 of lane 3, four lanes).

Four-lane lane 1 took 6 and then 7 scan-hold delay cells, from a group of 8
and then 12. The group now holds 16, twice the most seen.

Setup with the spares
---------------------

The fixed spares moved the rest of the placement, and the first trials lost
setup slack against release 2.0 (+0.630 and +0.719 ns). The four-lane worst
path ran from ``u_correlator.u_reciprocal.entry_index[0]`` to
``denominator[32]`` through size-1 and size-2 inverters on wires of 130 to
210 fF that placement's repair had left, where the flow's own timing read
0.1 ns more slack than sign-off's. The two-lane worst path was a correlator
product path of the same kind. A repair round on the routed wires was added
after detailed routing: extraction, repair of slew and setup, placement of the
new and resized cells alone, and a new route of their nets.

=====================================================  ==============  ==============
trial (rev B, sign-off's slow and fast corners)         two lanes       four lanes
=====================================================  ==============  ==============
round repairs slew only                                 +0.401, +0.076  +0.264, +0.081
round also repairs setup to 0.8 ns, nominal extraction  +0.678, +0.077  +0.475, +0.081
the same, extraction scaled to sign-off's corners       +0.602, +0.075  +0.673, +0.081
=====================================================  ==============  ==============

Each cell gives setup and hold slack in ns. On the nominal extraction the
two-lane round put in 1,609 buffers and resized 2,396 cells, and the flow read
+0.769 ns where sign-off then read +0.678; the four-lane reciprocal path stayed
at +0.475, since the flow read it over the margin. Scaled by 1.12 at the slow
corner and 0.88 at the fast, as the hand-off views are, the round resized 304
and 476 cells and added no buffer, and sign-off's worst path at four lanes
became an SRAM read path (+0.673 ns). The third row is the flow as committed.
A hold repair in the same round put in 2,372 buffers for 94 endpoints under
its 0.1 ns margin at two lanes and was taken out, since sign-off's hold was met
by 0.075 ns without it.

The two-lane block's setup slack is therefore 0.03 ns under release 2.0's.
Its worst path is now a lane MAC's accumulator path; release 2.0's worst path
(through the operand register's gate) was not traced again in the new layout.

Masks
-----

``make mask-xor`` compares every layer and datatype of the two GDS files. On
release 2.0's two-lane GDS, whose rev B added cells, it failed in 189 s and
1.7 GB (four threads):

.. code-block:: text

     1/0   Activ.drawing            DIFFERS  475 polygons of XOR, 403.227 um2, 0 labels
     5/0   GatPoly.drawing          DIFFERS  421 polygons of XOR, 411.959 um2, 0 labels
     6/0   Cont.drawing             DIFFERS  1300 polygons of XOR, 33.280 um2, 0 labels
     8/0   Metal1.drawing           DIFFERS  538 polygons of XOR, 239.586 um2, 0 labels
   FAIL masks: layers below the first metal differ: Activ.drawing, GatPoly.drawing, Cont.drawing

On the trial layouts of both lane counts only Metal2 to Metal5 and Via1 to
Via4 differed, and the check passed.

Review
------

Two independent reviews read only the requirements and the changed
specification. Their faults are rows R45 to R57 of the design review. The ECO's idle-cell rule now
exempts a spare only while its inputs are tied, the ECO stops on an antenna
violation left after its rounds, the spare check compares the two revisions'
supply wiring, and it has bad cases for an unfixed spare, a connected output
and a moved supply wire. The text was corrected where it misstated what the
ECO does with scan paths and where its counts did not add up.
