Mirpur-JD integration notes
===========================

``jd_solver`` solves the uplink joint detection, taking records from the
antenna front end to the north and sending soft symbols to the demodulator to
the south. It also carries the downlink chip bus from the modulator on its west
side to the antenna interface on its east side. It is delivered as two flat
hard blocks built from the same RTL:

====================  =====  ===============  ===========================  ======
level                 lanes  carrier-sectors  outline                      macros
====================  =====  ===============  ===========================  ======
``jd_solver_lanes4``  4      8 (0 to 7)       3,280.32 x 2,071.44 um,      14
                                              6.795 mm2
``jd_solver``         2      4 (0 to 3)       2,686.08 x 1,697.22 um,      8
                                              4.559 mm2
====================  =====  ===============  ===========================  ======

The chip's eight carrier-sectors take the four-lane block, whose own figures
are in the section Four-lane block below. Both blocks have the same ports,
clocks, modes, port budgets, reset and scan scheme, layers, supply scheme and
hand-off views, and the rest of this document describes them with the
two-lane block's figures.

Two revisions are delivered, the base revision ``jd_solver`` and rev B
``jd_solver_revb``. They have the same outline, pins and port timing, and
differ only in the write-back logic of the lanes (see Rev B below). Each has
its own set of views, named after the revision, but the cell inside every view
is ``jd_solver`` in both. A chip therefore takes one revision or the other, and
cannot load both sets of views into one library without renaming one.

Since release 2.1 the base revision carries spare cells, and rev B differs
from it only in metal (section Rev B). The spares add 1,596 cells (14,747 um2)
at two lanes and 2,323 (21,468 um2) at four, inside the same outline. In the
sign-off run of commit 01c3e55 the two-lane block met setup by 0.602 ns and
hold by 0.075 ns, drew 81.3 mW on the workload and dropped 4.77 mV (0.40%);
the four-lane figures are in section Four-lane block. Other layout figures in
this document are those of the releases they name.

The figures below that the layout decides come from the release 1.1 sign-off
of commit cef4823: one ``make signoff`` from an empty build folder, followed by
``make release`` on the same commit (run record "Release 1.1 sign-off"). Release
1.1 recovered area in the lanes at unchanged function and keeps release 1.0's
outline, pins, supply pins and port timing. Each table or paragraph names the
run where it uses it, so the figures can be checked against a later one.
Release 2.0 rebuilt the two-lane block from the same outline, pins and port
budgets with each lane MAC's products built as a module of their own; in its
sign-off run of commit 7b9c8fd the two-lane block met setup by 0.630 ns and
hold by 0.074 ns, drew 82.4 mW on the workload, dropped 4.73 mV (0.39%) and
had a clock insertion of 2.388 ns (mean, slow corner, ``make clock-skew``)
with 0.288 ns of skew; rev B added 76 cells. The two-lane tables below are
still those of release 1.1.

Four-lane block
---------------

``jd_solver_lanes4`` and its rev B ``jd_solver_lanes4_revb`` have the same
ports as the two-lane block, on the same edges and layers, with the same
budgets. Only the positions along the edges differ, since the outline is
larger. The figures here come from the release 2.0 sign-off run of commit
7b9c8fd (run record *Release 2.0 sign-off*), in which both four-lane
revisions were built from an empty build folder, and from ``make
clock-skew``, ``make scan-sim`` and ``make pin-table`` in that run. ``make
release`` on the same commit passed the release bars at all four levels with
the same figures. ``make handoff LEVEL=jd_solver_lanes4``
and ``make handoff-revb LEVEL=jd_solver_lanes4`` build its views, named after
the level.

In the sign-off run of commit 01c3e55 (release 2.1, with spare cells) the
four-lane block met setup by 0.673 ns and hold by 0.081 ns, drew 141.7 mW on
the workload and dropped 7.08 mV (0.59%), with a clock insertion of 2.221 ns
(mean, slow corner) and 0.346 ns of skew. The tables of this section are
release 2.0's.

The pins, from the hand-off LEF (``make pin-table LEVEL=jd_solver_lanes4``):

=====  ======  =================  ====  ==================
edge   layer   port               pins  span (um)
=====  ======  =================  ====  ==================
north  Metal4  ``fe_data``        48    1582.56 to 1692.96
north  Metal4  ``fe_sop``         1     1655.52
north  Metal4  ``fe_valid``       1     1693.92
north  Metal4  ``fe_ready``       1     1695.84
south  Metal4  ``scan_in``        16    40.80 to 3239.52
south  Metal4  ``dm_valid``       1     1572.96
south  Metal4  ``dm_ready``       1     1573.92
south  Metal4  ``dm_data``        48    1574.88 to 1620.00
south  Metal4  ``clk``            1     1620.96
south  Metal4  ``rst_n``          1     1621.92
south  Metal4  ``scan_en``        1     1646.88
south  Metal4  ``test_mode``      1     1654.56
south  Metal4  ``reg_rdata``      32    1660.32 to 2032.80
south  Metal4  ``reg_wdata``      32    1672.80 to 2014.56
south  Metal4  ``rst_reg_n``      1     1685.28
south  Metal4  ``clk_reg``        1     1836.96
south  Metal4  ``reg_addr``       16    1992.48 to 2038.56
south  Metal4  ``reg_we``         1     2005.92
south  Metal4  ``reg_req``        1     2015.52
south  Metal4  ``reg_ack``        1     2039.52
south  Metal4  ``scan_out``       16    2169.12 to 2248.80
west   Metal3  ``dl_west_data``   192   33.60 to 113.82
west   Metal3  ``dl_west_valid``  1     114.24
east   Metal3  ``dl_east_data``   192   33.60 to 113.82
east   Metal3  ``dl_east_valid``  1     114.24
=====  ======  =================  ====  ==================

===  =========  ======  ==========  ==========  ================  ================
net  layer      straps  width (um)  pitch (um)  centres, x (um)   span, y (um)
===  =========  ======  ==========  ==========  ================  ================
VDD  TopMetal1  43      2.20        75.60       71.56 to 3246.76  22.46 to 2048.98
VSS  TopMetal1  43      2.20        75.60       33.76 to 3208.96  22.05 to 2049.39
===  =========  ======  ==========  ==========  ================  ================

The supply straps run north-south across the whole block on TopMetal1, as
at two lanes, and should be joined from TopMetal2 at both ends or more often.

Clock insertion to the registers, midway between early and late arrival
(``make clock-skew``), and the 14 macros' clock pins, which a branch of their
own clocks ahead of the registers:

=======  ========  =========  ==========================  =========  ========
corner   clock     registers  insertion min, mean, max    skew (ns)  at ports
=======  ========  =========  ==========================  =========  ========
slow     clk       26,873     2.400, 2.560, 2.724 ns      0.324      569
slow     clk_reg   339        1.020, 1.070, 1.107 ns      0.088      180
slow     macros    16 pins    1.140, 1.329, 1.633 ns      0.494
fast     clk       26,873     1.050, 1.102, 1.177 ns      0.127      569
fast     clk_reg   339        0.428, 0.464, 0.491 ns      0.063      180
fast     macros    16 pins    0.491, 0.595, 0.713 ns      0.222
=======  ========  =========  ==========================  =========  ========

Sign-off's clock check gives the mean arrival of ``clk`` as 2.750 ns at the
slow corner, 1.718 ns at the typical one and 1.130 ns at the fast one, with
every register at a port within 0.188, 0.117 and 0.101 ns of it, and
``clk_reg``'s as 1.128, 0.715 and 0.475 ns, within 0.084 ns.

Every flop is a scan flop, 27,212 in all. Chains 0 to 14 hold 1,791 or 1,792
flops on ``clk``, and chain 15 the register port's 339 on ``clk_reg``. A shift
through every chain of the final netlist passed (``make scan-sim``).

In that run the block met setup by 0.719 ns at the slow corner (the
reciprocal unit's denominator) and hold by 0.073 ns at the fast corner, and
shift mode by 5.636 ns and 0.073 ns. The workload drew 140.3 mW in
functional mode at the typical corner, and the static drop was 7.25 mV
(0.60% of 1.2 V), with the supply fed at both ends of all 43 straps of each
net. Rev B adds 159 cells (one AND gate on each of the 32
iterate bits of each lane, 20 enable buffers and 11 delay cells that keep the
scan chains ungated) and moves none; sign-off proved its routed
netlist equal to rev B's synthesis, and the equivalence check proved it equal
to its patched RTL.

Ports and edges
---------------

The budget is the part of the cycle that the chip may spend outside the block,
as an input or output delay in functional mode. Every port but the clocks has a
buffer beside its pin inside the block.

=====  ================  ==================================================  ========  ==========
edge   interface         ports                                               clock     budget
=====  ================  ==================================================  ========  ==========
north  front-end link    ``fe_data[47:0]``, ``fe_sop``, ``fe_valid`` in,     clk       3.2 ns
                         ``fe_ready`` out
south  output link       ``dm_data[47:0]``, ``dm_valid`` out,                clk       3.2 ns
                         ``dm_ready`` in
south  register port     ``reg_req``, ``reg_we``, ``reg_addr[15:0]``,        clk_reg   10 ns
                         ``reg_wdata[31:0]`` in, ``reg_ack``,
                         ``reg_rdata[31:0]`` out
west   pass-through in   ``dl_west_data[191:0]``, ``dl_west_valid``          clk       4.0 ns
east   pass-through out  ``dl_east_data[191:0]``, ``dl_east_valid``          clk       4.0 ns
south  clocks, resets    ``clk``, ``rst_n``, ``clk_reg``, ``rst_reg_n``
south  test              ``scan_en``, ``test_mode``, ``scan_in[15:0]``,      both
                         ``scan_out[15:0]``
=====  ================  ==================================================  ========  ==========

The table below gives the 608 signal pins as they stand in the LEF view of the
release sign-off run. Rev B's LEF is the same file. Positions are pin
centres in um along the edge, measured from the south-west corner, so they are
x on the north and south edges and y on the west and east edges. The table is
generated by ``make pin-table`` from the hand-off LEF and should be replaced by
that command's output rather than edited.

=====  ======  =================  ====  ==================
edge   layer   port               pins  span (um)
=====  ======  =================  ====  ==================
north  Metal4  ``fe_ready``       1     1298.40
north  Metal4  ``fe_valid``       1     1299.36
north  Metal4  ``fe_data``        48    1300.32 to 1383.84
north  Metal4  ``fe_sop``         1     1336.80
south  Metal4  ``scan_in``        16    96.00 to 2325.12
south  Metal4  ``scan_out``       16    211.20 to 2590.08
south  Metal4  ``dm_data``        48    1250.40 to 1322.40
south  Metal4  ``dm_valid``       1     1296.48
south  Metal4  ``dm_ready``       1     1297.44
south  Metal4  ``rst_n``          1     1333.92
south  Metal4  ``test_mode``      1     1355.04
south  Metal4  ``clk``            1     1361.76
south  Metal4  ``scan_en``        1     1362.72
south  Metal4  ``reg_ack``        1     1363.68
south  Metal4  ``reg_addr``       16    1364.64 to 1411.68
south  Metal4  ``reg_rdata``      32    1372.32 to 1598.88
south  Metal4  ``reg_req``        1     1388.64
south  Metal4  ``reg_wdata``      32    1389.60 to 1633.44
south  Metal4  ``reg_we``         1     1416.48
south  Metal4  ``rst_reg_n``      1     1417.44
south  Metal4  ``clk_reg``        1     1530.72
west   Metal3  ``dl_west_data``   192   33.60 to 113.82
west   Metal3  ``dl_west_valid``  1     114.24
east   Metal3  ``dl_east_data``   192   33.60 to 113.82
east   Metal3  ``dl_east_valid``  1     114.24
=====  ======  =================  ====  ==================

The front-end link enters in the middle of the north edge, between the two
response macros. On the south edge the output link lies just west of the middle
(1,343 um) and the register port east of it, with ``clk``, ``rst_n``,
``scan_en`` and ``test_mode`` between them. The scan ports are spread along the
south edge below the ends of their chains. Every signal pin is frozen where
release 1.0 placed it, and release 1.1 places them from that list, so the pin
table below holds for both releases. The pass-through pins sit one track
(0.42 um) apart, each bit at the same height on the west and east edges, so the
chip can run the downlink straight across. The link formats, the registers and
the behaviour at every port are given in the interface specification.

Clocks
------

``clk`` runs at 125 MHz (8.0 ns) and ``clk_reg`` at 50 MHz (20.0 ns). They are
asynchronous, and the block assumes no phase or frequency relation between
them. In shift mode both run at 25 MHz (40.0 ns).

The chip balances its own trees at the links and the pass-through against the
block's insertion delay to the registers at the ports. The Liberty view already
includes that delay in every port arc and gives the tree as clock-tree-path arcs
on ``clk`` and ``clk_reg``. ``make clock-skew`` measured the following in the
release sign-off run. Its arrivals lie midway between the early and
late arrival on the nominal extraction, and "at ports" are the registers with a
timed path to a port.

======  =======  =========  =========================  =========  ========  =====================
corner  clock    registers  insertion min, mean, max   skew (ns)  at ports  at ports, off the mean
======  =======  =========  =========================  =========  ========  =====================
slow    clk      16,522     1.674, 1.797, 1.957 ns     0.282      566       -0.101 to +0.142 ns
slow    clk_reg  339        0.758, 0.781, 0.822 ns     0.064      179       -0.022 to +0.041 ns
fast    clk      16,522     0.751, 0.798, 0.851 ns     0.100      566       -0.036 to +0.051 ns
fast    clk_reg  339        0.326, 0.336, 0.353 ns     0.028      179       -0.010 to +0.018 ns
======  =======  =========  =========================  =========  ========  =====================

Sign-off's clock check in the same run gives the mean arrival at every corner
and the largest distance of a register at a port from that mean, which it holds
to 3% of the period. Its arrivals are 0.03 to 0.13 ns above the first table's,
which is about the 5% late derate and, at the slow corner, the larger
capacitance of sign-off's extraction. The port budgets in the hand-off SDC
count from the register nearest the mean (see Hand-off views).

==================  =================  =================  ===================  ===================
corner              clk, mean arrival  clk, at ports      clk_reg, mean        clk_reg, at ports
==================  =================  =================  ===================  ===================
slow, 1.08 V 125 C  1.922 ns           within 0.152 ns    0.815 ns             within 0.049 ns
typical, 1.20 V     1.231 ns           within 0.079 ns    0.517 ns             within 0.027 ns
fast, 1.32 V        0.838 ns           within 0.041 ns    0.344 ns             within 0.029 ns
==================  =================  =================  ===================  ===================

Sign-off's skew figure for that run was 0.280 ns, and the clock slew at the
typical corner was at most 67.3 ps (limit 150 ps). Rev B keeps the base
revision's clock tree, and its sign-off run gave the same figures within 1 ps.
The SRAMs' clock pins are fed from a branch of their own about 0.8 ns ahead of
the registers (0.969 to 1.022 ns at slow, from ``make clock-skew`` in the same
run), which the specification explains in its section Clocks, resets and scan.

Resets and start-up
-------------------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own clock domain. The logic leaves reset on the
second rising edge of its clock after the pin rises, so that clock must run at
release. No timing relation between a reset and the clocks is needed. Inside the
block the path from each reset pin to its synchronizer is bounded to one core
period (8.0 ns), and the Liberty view shows that bound as a setup arc against
the reset's own clock.

At power-up the chip goes through these steps:

#. ``test_mode`` and ``scan_en`` are held at 0. ``test_mode`` = 1 holds the
   synchronized resets inactive whatever the reset pins do, so it must stay 0
   in functional operation. In shift mode both reset pins are held at 1 as
   well (see Scan).
#. ``clk`` and ``clk_reg`` start, and each reset is held low for at least four
   cycles of its own clock (32 ns for ``rst_n``, 80 ns for ``rst_reg_n``).
#. The resets are released in either order.
#. The core asks the register port for its configuration and holds
   ``fe_ready`` at 0 until it has arrived. LOAD0 to LOAD3 and MASK can be
   written at any time, also while the core is in reset. Such writes are kept
   and sent when the core leaves reset. How soon the core holds them is given
   in the interface specification, section Configuration in the core.
#. Once ``fe_ready`` rises, the front end may send. Beats before the next
   ``fe_sop`` are dropped.

The ID register reads 0x4A440002 (LANES = 2 in bits [3:0]). The pass-through
stages have no reset, so ``dl_east_data`` and ``dl_east_valid`` are unknown
until the second rising edge of ``clk`` after the west side is driven. In the
release sign-off run a simulation of the routed netlist from unknown
state found ``fe_ready``, ``dm_valid`` and ``reg_ack`` known after reset in all
202 samples.

Either reset may be used alone at any time. ``rst_n`` alone loses the records
in flight on both links and leaves the downlink running. Carrier-sectors whose
responses had reached the core are lost with their fields, and the front end
may resend them from antenna 0. ``rst_reg_n`` alone returns LOAD0 to LOAD3 and
MASK to their reset values, which the core then takes at its next field and
carrier-sector. The interface specification (Mirpur-JD interface) gives the
full behaviour in its section Resets.

Pass-through
------------

The downlink bus passes through two register stages on ``clk``, so the east
side in cycle ``t + 2`` equals the west side in cycle ``t``. The stages are not
reset, and the bus keeps flowing through either reset as long as ``clk`` runs.
In shift mode the stages are part of the scan chains, so the east outputs
carry scan data during scan test.

Link order
----------

The front end sends, for each carrier-sector ``c`` in turn, the responses of
``c`` (antennas 0 to 7), field 0 of ``c`` and then field 1 of ``c - 1``. After
the last carrier-sector of a subframe, or before a pause, it sends that
carrier-sector's field 1 right after the field 1 before it. A carrier-sector
without a burst is left out, and the carrier-sector before it then ends as
before a pause. Every record starts with ``fe_sop`` on its header beat, and only
carrier-sectors below ``2 x LANES`` are served, which is 0 to 3 in this build
(the ID register gives LANES). The block holds ``fe_ready`` at 0 while a lane's
waiting area is busy, which in steady state stretches a field record to about
450 cycles (estimated in the specification, section Store port). Any other
order can stall the correlator, and records that break the rules are dropped
and counted.

Scan
----

Every flop is a scan flop, 16,861 in all. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``, stays within one clock domain and inverts nowhere. The
lengths below were read from the routed netlist by ``make scan-sim`` in the
release sign-off run, where a shift through every chain passed. Rev
B's hand-off netlist, built from that run's layout, has the same chains in the
same order.

=========  ========  =================
chains     clock     flops each
=========  ========  =================
0 to 12    clk       1,102 (even chains) and 1,101 (odd)
13, 14     clk       1,101
15         clk_reg   339
=========  ========  =================

The chains are stitched in the layout after the first placement, in strips
across the core. Each chain runs up the west half of its strip and down the
east half, so both of its ends are at the south edge, and the two stages of a
synchronizer stay next to each other. No separate scan description is
delivered, and the hand-off netlist gives the order. From ``scan_in[i]`` the
chain follows the net, through buffers, to the ``SCD`` pin of the next scan
flop (``sg13g2_sdf*``), and from that flop's ``Q`` to the next one, until it
reaches ``scan_out[i]``. ``make scan-sim`` traces the chains in this way.
Outside shift mode ``scan_out`` follows the last flop of each chain, so it
toggles with functional data.

The shift SDC sets up scan shift as follows.

==========================  ============================================================
setting                     value
==========================  ============================================================
``scan_en``, ``test_mode``  1 and 1. ``scan_en`` opens every clock gate, and
                            ``test_mode`` holds the synchronized resets inactive.
``rst_n``, ``rst_reg_n``    1 and 1, since the reset synchronizers' own flops are in the
                            chains and the reset pins clear them.
``clk``, ``clk_reg``        40.0 ns each, 1.2 ns setup and 0.05 ns hold uncertainty
``scan_in``, ``scan_out``   3.2 ns in and out, on ``clk`` for chains 0 to 14 and on
                            ``clk_reg`` for chain 15
functional ports            their functional budgets, so that every path stays timed
==========================  ============================================================

In the release sign-off run shift mode kept 5.664 ns of setup slack
at the slow corner and 0.075 ns of hold slack at the fast corner. ``scan_en``
and ``test_mode`` each load the chip with one cell input, that of the buffer
beside the pin. At placement of the two-lane block the two pins carried 12.6 fF
and 8.0 fF at the slow corner (run record *Weak drivers after repair*).

Power
-----

The block has two supply nets, VDD and VSS. VDDARRAY of the SRAMs is tied to
VDD inside the block. The supply pins are the block's TopMetal1 straps, which
run north-south across the whole block. The table is generated with the pin
table above, from the same LEF.

===  =========  ======  ==========  ==========  ================  ================
net  layer      straps  width (um)  pitch (um)  centres, x (um)   span, y (um)
===  =========  ======  ==========  ==========  ================  ================
VDD  TopMetal1  35      2.20        75.60       71.56 to 2641.96  22.46 to 1675.17
VSS  TopMetal1  35      2.20        75.60       33.76 to 2604.16  22.05 to 1674.76
===  =========  ======  ==========  ==========  ================  ================

Static IR drop adds up across the levels. The specification allows the block
3% per rail (32.4 mV at 1.08 V) from its TopMetal1 pins to any cell or macro
pin. Sign-off computed the drop with ideal supplies at both ends of every strap
(70 points per net), at the workload's power of 81.1 mW in functional mode at
the typical corner.

====  =========================  =========================  ===========================
net   base revision              rev B                      left of 32.4 mV, worse of two
====  =========================  =========================  ===========================
VDD   4.81 mV (0.401% of 1.2 V)  4.81 mV (0.401% of 1.2 V)  27.59 mV
VSS   4.74 mV (0.395% of 1.2 V)  4.74 mV (0.395% of 1.2 V)  27.66 mV
====  =========================  =========================  ===========================

If the chip holds the whole path from its supply to the block's cells to 3% per
rail, its own grid may therefore drop about 27.5 mV on each rail up to the
block's TopMetal1 pins. The block's figure holds every strap at the supply at
both of its ends, so the chip's TopMetal2 straps should connect to all 35
straps of each net, near the north and south edges or more often.

The grid's DC current density stays well inside the kit's limits
(``make current-density``, on the same analysis). The rails carry the highest
load, 22% of the Metal1 limit, and no other layer exceeds 15%. The largest
current in a TopMetal1 strap is 1.6 mA, next to its feed points, so each
connection from the chip's TopMetal2 carries far less than the 10 mA that the
kit allows a single TopVia2 cut.

Layers
------

Signals and clocks are routed on Metal2 to Metal5, and Metal1 is used inside
the cells and for the rails. Sign-off's routing check in the release sign-off
run found no signal wire on Metal1 or above Metal5. The grid uses Metal1,
Metal5 (east-west straps over the SRAMs) and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole
outline, so TopMetal2 is left to the chip, and the chip may route over the block
on TopMetal2 only. The chip's TopMetal2 straps connect to the block's TopMetal1
supply pins from above through TopVia2.

Hand-off views
--------------

``make handoff`` builds the base revision's views in ``build/jd_solver/handoff/``
and ``make handoff-revb`` builds rev B's in ``build/jd_solver_revb/handoff/``,
each from its own routed database. ``make signoff`` builds both and, after each
revision's sign-off run, puts that run's report (``<level>_signoff.json``) and
its verdict line (``<level>_signoff.txt``) beside the views. ``model.sdc`` in
each folder holds the constraints that the Liberty views were made with.

=========  ====================================  ===============================================
view       file                                  how it is made
=========  ====================================  ===============================================
GDS        ``<level>.gds``                       the routed DEF merged with the kit's cell and
                                                 SRAM layouts
netlist    ``<level>.v``                         the final database's Verilog, with fill cells
                                                 and the stitched scan chains, without supply
                                                 connections
LEF        ``<level>.lef``                       an abstract of the final database: outline,
                                                 signal pins, TopMetal1 supply pins, and
                                                 obstructions on Metal1 to TopMetal1
SPEF       ``<level>_slow.spef``, ``_typical``,  the final database extracted with the kit's
           ``_fast``                             nominal rules, one session per corner
Liberty    ``<level>_slow.lib``, ``_typical``,   a timing model of the ports in functional mode,
           ``_fast``                             each from a session with that corner's
                                                 libraries and SPEF alone
SDC        ``<level>_func.sdc``, ``_shift``      the mode's constraints, read with the slow
                                                 corner and its SPEF and written out again
=========  ====================================  ===============================================

The slow corner is 1.08 V and 125 C, and the typical corner 1.20 V and 25 C.
The fast corner uses the cells' 1.32 V, -40 C library and the macros' 1.32 V,
-55 C files, the nearest pair in the kit. The Liberty view's library name is
``<level>_<corner>``.

These figures in the views are estimates:

* The extraction rules are nominal only, so the slow and fast SPEF are the
  nominal extraction with the capacitance unit scaled by 1.12 and 0.88, the
  largest and smallest capacitance that sign-off assumes. Every capacitance,
  coupling included, is scaled, and the resistances stay nominal.
* The slow and fast Liberty views are timed on those scaled SPEF, so their
  wire delays carry the same estimate.
* The Liberty views were made with the functional constraints less their
  driving cells, which the model would otherwise count into every arc. They
  leave out path exceptions with ``-through`` or ``-to``, which in this block
  are only the bounds on the crossings between ``clk`` and ``clk_reg``, inside
  the block.

The SDC views give each port budget against a register clock pin inside the
block (``-reference_pin``), the one nearest the mean clock arrival. They serve
a timing run on the netlist with the SPEF. With the Liberty view the chip uses
its own constraints at the block's pins.

Rev B
-----

Rev B is a change order applied as an ECO on the base revision's routed
database. In every sweep the write-back forces the iterate of a code whose mask
copy bit is 0 to zero before it reaches the store and the window. The output
flag is unchanged (see the specification, section Sweeps).

Since release 2.1 the change is made in metal alone. The base revision carries
spare cells (specification, section Spare cells): a write-back group at each
lane's write-back registers and a reserve of one gate of each kind every
190 um. Rev B connects spares and routes them on Metal1 to Metal5, and adds,
removes, moves and resizes no cell, fill included. Each iterate bit takes a
spare AND2, each lane's enable a tree of spare buffers with spare repeaters
on its long legs, and a scan input behind a hold buffer that also feeds
functional loads takes a spare delay cell or inverter of its own, so the
chains stay the base revision's. A tie net whose spares were all taken stays
on its tie cell with no load.

A chip whose base masks are cut with the base revision makes rev B with new
masks for these layers only:

==========  ================================  =================
lane count  masks that differ                 masks that stay
==========  ================================  =================
two         Metal2 to Metal5, Via1 to Via4    every other layer
four        Metal2 to Metal5, Via1 to Via4    every other layer
==========  ================================  =================

``make mask-xor`` gives the list from the two revisions' GDS, and fails when
a layer below Metal1 differs. The spares that rev B uses and leaves, from
``make check-spares-revb`` on the layouts of commit 01c3e55:

=============  =============  =============  =============  =============
region         AND2           buffer         delay cell     inverter
=============  =============  =============  =============  =============
two lanes
lane 0         31 of 64       4 of 10        0 of 16        0 of 8
lane 1         32 of 64       4 of 10        1 of 16        0 of 8
reserve        1 of 120       8 of 120       0 of 120       0 of 120
four lanes
lane 0         32 of 64       4 of 10        2 of 16        0 of 8
lane 1         32 of 64       4 of 10        6 of 16        0 of 8
lane 2         32 of 64       4 of 10        1 of 16        0 of 8
lane 3         28 of 64       3 of 10        0 of 16        0 of 8
reserve        4 of 161       15 of 161      2 of 161       2 of 161
=============  =============  =============  =============  =============

No NAND2, NOR2, OR2, MUX2 or diode was used, and every group keeps all of
those (2 each and 8 diodes in a write-back group, one each in a reserve
group). A lane's leftover AND2 come from the reserve where an iterate register
stands nearer a reserve group than its own group.

The two-lane views of the two revisions, as ``make signoff`` built them from
commit 01c3e55, compare as follows.

=======  ======================================================================
view     rev B against the base revision
=======  ======================================================================
LEF      identical, byte for byte
Liberty  the same 1,214 arcs on the same 608 pins at each corner, with values
         of their own
netlist  the same 232,781 instances with the same cells (fill included); the
         used spares' pins on the change's nets
SPEF     71 more nets (104,768 against 104,697), and new values on the
         rerouted nets
GDS      the masks in the table above
SDC      the same constraints, with another reference pin for the port
         budgets
=======  ======================================================================

A chip that moves from the base revision to rev B therefore keeps its
floorplan, base masks and supply connections and replaces the GDS, netlist,
SPEF, Liberty and SDC views. Rev B of releases 1.0 to 2.0 added cells (74 to
159) and needed a full mask set; rev B of releases 1.0 and 1.1 also cut its
scan chains in shift mode while ``wb_active`` was 0, a fault that the views of
those releases carry.

What was not checked
--------------------

* Current density in signal wires. Only the supply grid's DC current density
  is checked, since the LEF gives no AC limits for signal wires.
* Crosstalk. No delay or noise analysis from coupled nets was made. The SPEF
  carries the coupling capacitances for a chip-level analysis.
* Dynamic drop. Only the static drop was computed.
* Metal density. The block has no metal fill, and the density rules were not
  run, so fill is left to the chip. The signing runs also left out the kit's
  extra DRC rules, which passed with no marker in a separate run on the same
  layouts of both revisions (``make drc-extra``; for release 2.0, 862 rules on
  the GDS of all four levels of commit 7b9c8fd). The SRAMs are black boxes to
  DRC and LVS.
* A capture mode. The constraints cover functional operation and scan shift.
  A capture cycle with ``test_mode`` = 1 and ``scan_en`` = 0 has no mode of its
  own.
