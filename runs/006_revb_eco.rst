Rev B on the routed layout
==========================

Rev B writes zero, at write-back, for the iterate of every code that the
field's mask copy marks inactive, in every sweep, so the store, the window and
the output queue all see the zero while the output record keeps its inactive
flag. In the RTL this is one line per component in ``jd_lane_writeback``
(``iterate_i = wb_active ? rounded_i : 16'd0``, and the same for Q), after
the stage 3 registers. The committed RTL stays the base revision, and
``make revb-rtl`` applies ``eco/revb_rtl.patch`` and ``eco/revb_tb.patch`` to
copies in ``build/revb``. The bench patch makes the testbench expect rev B:
a case whose mask flags codes must have ``expect_revb.hex``, and the
testbench's own arithmetic applies the rev B rule to every configuration it
predicts (the register-port tests change the mask in flight).

The change is a script on the base revision's final database
(``flow/eco_revb.tcl``). It finds each lane's 32 ``rounded_i``/``rounded_q``
nets and its ``wb_active`` net by name, puts an ``sg13g2_and2_1`` between each
register and all its former loads, and feeds the 32 gates of a lane from
``wb_active`` through four ``sg13g2_buf_2`` (fanout 8 at most, the cells'
limit). The next flop of the scan chain stays on the register's own net, so
the chains are unchanged. The gates start on their register's site, every
other cell is locked, and the legalizer moves the new cells at most 14.3 um.
The touched nets lose their wires and are routed again.

The registers do not sit beside the write-back room that the floorplan keeps
at the store's pin edge. In this layout lane 0's are at x = 1,190 to 1,274 um,
y = 442 to 507 um, east of its store (which ends at x = 805 um) and 90 to
155 um above the room, and lane 1's are 80 to 135 um above its room. We
placed the gates beside the registers, where the rows had space once the fill
was taken out, because the room would have added roughly 100 to 400 um of wire
to every bit.

Results
-------

The base figures are those of the final layout of *Layout on sign-off's
views* (the row "scan_en tree kept"), from the flow's own extraction.

==========================================  ==============  ==============
figure                                      base            rev B
==========================================  ==============  ==============
cells without fill                          104,783         104,855
cells added, moved                          (none)          72, 0
worst setup slack, slow corner              +1.092 ns       +1.093 ns
worst hold slack, fast corner               +0.013 ns       +0.013 ns
setup from the 64 iterate registers         +3.521 ns       +3.378 ns
hold from the 64 iterate registers          +0.151 ns       +0.133 ns
setup from ``wb_active``                    +6.468 ns       +2.739 ns
hold from ``wb_active``                     +0.160 ns       +0.302 ns
router violations                           0               0
antenna violations                          0               0
==========================================  ==============  ==============

Both worst iterate paths end at ``gen_lane[0].u_lane.u_window.iterate_i[5]``.
The router found 49 violations in its first pass over the changed nets (38
Metal2 shorts) and none after the second. No antenna repair was needed and no
other cell moved. Sign-off's ``frozen`` check, run against the base DEF, found
no change to ports, pins, pin order, outline, clock tree, placement or the
TopMetal1 grid, with 72 cells added and 168 nets rerouted.

The testbench passed all twelve runs of the design description on the patched
RTL in Verilator, and sign-off's ``design`` and ``bench`` checks passed on
``designs/jd_solver_revb.json``. The same rev B testbench on the base RTL
failed the mask, register-port and port-reset runs::

    FAIL: case mask, carrier-sector 0, field 0, code 0, symbol 0 (record 0 of the field, cycle 41934):
    expected c=0 f=0 k=0 n=0 flag=0 I=3369 Q=3022 (00000bce0d29), got c=0 f=0 k=0 n=0 flag=0 I=3391 Q=2505 (000009c90d3f)

The equivalence checker, in the job that CI runs on the base revision, proved
rev B's final netlist equal to the patched RTL in 14 s (exit 0). The base
revision's final netlist against the patched RTL gave no answer after 10
minutes (exit 2), which counts as a failure.

The script also ran unchanged on a routed database of the floorplan in
*Floorplan at 60% with stacked banks*: 72 cells added, none moved, no router
violations, and worst setup and hold slack unchanged at +0.916 and
+0.046 ns.

Open
----

Sign-off's ``equiv`` check fails on rev B for 54 registers, the same 54 as on
the base revision: constant registers such as ``field_pair_max[63:32]`` (zero
at LANES = 2), ``a_wdata_q[31:24]`` of the response buffer and
``stored[47]`` of each lane's queue, whose data input in the layout is the
shared tie net after repair buffered it. The rest of rev B's sign-off (timing
with sign-off's extraction, layout checks, drop, DRC and LVS) has not been
run.
