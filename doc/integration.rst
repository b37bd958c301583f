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

The base revision carries spare cells, and rev B differs from it only in metal
(section Rev B). The spares add 1,596 cells (14,747 um2) at two lanes and
2,323 (21,468 um2) at four, inside the same outline.

Every figure in this document that the layout decides comes from one
``make signoff`` of commit f443689 from a fresh clone with an empty build
folder (run record "Port mends and new layouts"), which built and signed off
all four levels and made the measurements named below beside sign-off. The
two-lane block keeps release 1.0's outline, pins, supply pins and port timing.
In this run it met setup by 0.691 ns at the slow corner (the reciprocal unit's
remainder) and hold by 0.080 ns at the fast corner.

Four-lane block
---------------

``jd_solver_lanes4`` and its rev B ``jd_solver_lanes4_revb`` have the same
ports as the two-lane block, on the same edges and layers, with the same
budgets. Only the positions along the edges differ, since the outline is
larger. The layout places these pins within a stretch of their edge rather
than from a frozen list, so the pin table below holds for this layout.
``make handoff LEVEL=jd_solver_lanes4`` and ``make handoff-revb
LEVEL=jd_solver_lanes4`` build its views, named after the level. The figures
here come from the same run, and from ``make clock-skew``, ``make scan-sim``
and ``make pin-table`` on its layouts.

The pins, from the hand-off LEF (``make pin-table LEVEL=jd_solver_lanes4``):

=====  ======  =================  ====  ==================
edge   layer   port               pins  span (um)
=====  ======  =================  ====  ==================
north  Metal4  ``fe_data``        48    1575.84 to 1648.80
north  Metal4  ``fe_sop``         1     1588.32
north  Metal4  ``fe_valid``       1     1663.20
north  Metal4  ``fe_ready``       1     1667.04
south  Metal4  ``scan_in``        16    40.80 to 3239.52
south  Metal4  ``scan_out``       16    1498.08 to 1885.92
south  Metal4  ``dm_valid``       1     1572.00
south  Metal4  ``dm_ready``       1     1572.96
south  Metal4  ``dm_data``        48    1574.88 to 1620.00
south  Metal4  ``clk``            1     1621.92
south  Metal4  ``scan_en``        1     1657.44
south  Metal4  ``rst_n``          1     1658.40
south  Metal4  ``test_mode``      1     1659.36
south  Metal4  ``reg_addr``       16    1660.32 to 2038.56
south  Metal4  ``rst_reg_n``      1     1960.80
south  Metal4  ``reg_we``         1     1961.76
south  Metal4  ``reg_wdata``      32    1962.72 to 2003.04
south  Metal4  ``clk_reg``        1     1984.80
south  Metal4  ``reg_req``        1     2004.00
south  Metal4  ``reg_rdata``      32    2004.96 to 2034.72
south  Metal4  ``reg_ack``        1     2039.52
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
slow     clk       26,874     1.817, 1.938, 2.115 ns      0.298      571
slow     clk_reg   339        1.329, 1.392, 1.444 ns      0.115      179
slow     macros    16 pins    1.110, 1.293, 1.556 ns      0.446
fast     clk       26,874     0.808, 0.857, 0.952 ns      0.144      571
fast     clk_reg   339        0.581, 0.612, 0.660 ns      0.079      179
fast     macros    16 pins    0.496, 0.578, 0.682 ns      0.186
=======  ========  =========  ==========================  =========  ========

Sign-off's clock check gives the mean arrival of ``clk`` as 2.094 ns at the
slow corner, 1.333 ns at the typical one and 0.901 ns at the fast one, with
every register at a port within 0.138, 0.113 and 0.098 ns of it, and
``clk_reg``'s as 1.460, 0.935 and 0.641 ns, within 0.097, 0.076 and
0.063 ns.

Every flop is a scan flop, 27,213 in all. Chains 0 to 14 hold 1,791 or 1,792
flops on ``clk``, and chain 15 the register port's 339 on ``clk_reg``. A shift
through every chain of the final netlist passed (``make scan-sim``).

The block met setup by 0.561 ns at the slow corner (the response buffer's
read) and hold by 0.054 ns at the fast corner, and shift mode by 5.677 ns and
0.054 ns. The workload drew 140.0 mW in functional mode at the typical corner,
and the static drop was 6.80 mV (0.57% of 1.2 V), with the supply fed at both
ends of all 43 straps of each net. Rev B adds, removes and moves no cell and
connects 161 spares (see Rev B). Sign-off proved its routed netlist equal to
rev B's synthesis, and the equivalence check proved it equal to its patched
RTL.

Ports and edges
---------------

The budget is the part of the cycle that the chip may spend outside the block,
as an input or output delay in functional mode. Every port but the clocks and
``reg_addr[1:0]``, which no logic reads, has a buffer beside its pin inside the
block.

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

The table below gives the 608 signal pins as they stand in the hand-off LEF.
Rev B's LEF is the same file. Positions are pin centres in um along the edge,
measured from the south-west corner, so they are x on the north and south
edges and y on the west and east edges. The table is generated by ``make
pin-table`` from the hand-off LEF and should be replaced by that command's
output rather than edited.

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
release 1.0 placed it, and the layout places the pins from that list. The
pass-through pins sit one track (0.42 um) apart, each bit at the same height on
the west and east edges, so the chip can run the downlink straight across. The
link formats, the registers and the behaviour at every port are given in the
interface specification.

Clocks
------

``clk`` runs at 125 MHz (8.0 ns) and ``clk_reg`` at 50 MHz (20.0 ns). They are
asynchronous, and the block assumes no phase or frequency relation between
them. In shift mode both run at 25 MHz (40.0 ns).

The chip balances its own trees at the links and the pass-through against the
block's insertion delay to the registers at the ports. The Liberty view already
includes that delay in every port arc and gives the tree as clock-tree-path arcs
on ``clk`` and ``clk_reg``. ``make clock-skew`` measured the following. Its
arrivals lie midway between the early and late arrival on the nominal
extraction, and "at ports" are the registers with a timed path to a port.

======  =======  =========  =========================  =========  ========  =====================
corner  clock    registers  insertion min, mean, max   skew (ns)  at ports  at ports, off the mean
======  =======  =========  =========================  =========  ========  =====================
slow    clk      16,523     1.795, 1.919, 2.067 ns     0.273      568       -0.092 to +0.054 ns
slow    clk_reg  339        0.950, 0.981, 1.024 ns     0.074      179       -0.030 to +0.044 ns
fast    clk      16,523     0.788, 0.840, 0.913 ns     0.125      568       -0.036 to +0.036 ns
fast    clk_reg  339        0.409, 0.420, 0.448 ns     0.039      179       -0.011 to +0.028 ns
======  =======  =========  =========================  =========  ========  =====================

Sign-off's clock check gives the mean arrival at every corner and the largest
distance of a register at a port from that mean, which it holds to 3% of the
period or 0.5 ns, whichever is larger. Its arrivals are 0.01 to 0.14 ns above
the first table's, which is about the 5% late derate and, at the slow corner,
the larger capacitance of sign-off's extraction. The port budgets in the
hand-off SDC count from the register nearest the mean (see Hand-off views).

==================  =================  =================  ===================  ===================
corner              clk, mean arrival  clk, at ports      clk_reg, mean        clk_reg, at ports
==================  =================  =================  ===================  ===================
slow, 1.08 V 125 C  2.057 ns           within 0.072 ns    1.030 ns             within 0.054 ns
typical, 1.20 V     1.308 ns           within 0.049 ns    0.650 ns             within 0.041 ns
fast, 1.32 V        0.877 ns           within 0.033 ns    0.427 ns             within 0.042 ns
==================  =================  =================  ===================  ===================

Sign-off's skew figure is 0.287 ns, and the clock slew at the typical corner
is at most 65.7 ps (limit 150 ps). Rev B keeps the base revision's clock tree,
and its sign-off gave the same figures within 2 ps. The SRAMs' clock pins are
fed from a branch of their own about 0.9 ns ahead of the registers (1.001 to
1.036 ns at slow, from ``make clock-skew``), which the specification explains
in its section Clocks, resets and scan.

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
until the second rising edge of ``clk`` after the west side is driven. In this
run a simulation of the routed netlist from unknown state found ``fe_ready``,
``dm_valid`` and ``reg_ack`` known after reset in all 202 samples.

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

Every flop is a scan flop, 16,862 in all. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``, stays within one clock domain and inverts nowhere. The
lengths below were read from the routed netlist by ``make scan-sim``, where a
shift through every chain passed. Rev B's hand-off netlist has the same chains
in the same order.

=========  ========  =================
chains     clock     flops each
=========  ========  =================
0, 1       clk       1,102
2 to 14    clk       1,101 (even chains) and 1,102 (odd)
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

Shift mode kept 5.479 ns of setup slack at the slow corner and 0.080 ns of
hold slack at the fast corner. ``scan_en`` and ``test_mode`` each load the
chip with one cell input, that of the buffer beside the pin, and its wire. The
hand-off Liberty views give them these pin capacitances:

===============  ==========  ========  ========  ========
pin              lanes       slow      typical   fast
===============  ==========  ========  ========  ========
``scan_en``      two         11.6 fF   11.7 fF   12.0 fF
``scan_en``      four        11.5 fF   11.7 fF   12.0 fF
``test_mode``    two         6.7 fF    6.6 fF    6.5 fF
``test_mode``    four        7.2 fF    7.1 fF    6.9 fF
===============  ==========  ========  ========  ========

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
(70 points per net), at the workload's power of 81.7 mW in functional mode at
the typical corner.

====  =========================  =========================  ===========================
net   base revision              rev B                      left of 32.4 mV, worse of two
====  =========================  =========================  ===========================
VDD   4.59 mV (0.382% of 1.2 V)  4.59 mV (0.382% of 1.2 V)  27.81 mV
VSS   4.48 mV (0.373% of 1.2 V)  4.48 mV (0.373% of 1.2 V)  27.92 mV
====  =========================  =========================  ===========================

If the chip holds the whole path from its supply to the block's cells to 3% per
rail, its own grid may therefore drop about 27.8 mV on each rail up to the
block's TopMetal1 pins. The block's figure holds every strap at the supply at
both of its ends, so the chip's TopMetal2 straps should connect to all 35
straps of each net, near the north and south edges or more often.

The grid's DC current density stays well inside the kit's limits
(``make current-density``, on the same analysis). The rails carry the highest
load, 19% of the Metal1 limit, and no other layer exceeds 15%. The largest
current in a TopMetal1 strap is 1.5 mA, next to its feed points, so each
connection from the chip's TopMetal2 carries far less than the 10 mA that the
kit allows a single TopVia2 cut.

Layers
------

Signals and clocks are routed on Metal2 to Metal5, and Metal1 is used inside
the cells and for the rails. Sign-off's routing check found no signal wire on
Metal1 or above Metal5. The grid uses Metal1, Metal5 (east-west straps over the
SRAMs) and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole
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

The change is made in metal alone. The base revision carries spare cells
(specification, section Spare cells): a write-back group at each lane's
write-back registers and a reserve of one gate of each kind every 190 um.
Rev B connects spares and routes them on Metal1 to Metal5, and adds, removes,
moves and resizes no cell, fill included. Each iterate bit takes a spare AND2,
each lane's enable a tree of spare buffers with spare repeaters on its long
legs, and a scan input behind a hold buffer that also feeds functional loads
takes a spare delay cell or inverter of its own, so the chains stay the base
revision's. A tie net whose spares were all taken stays on its tie cell with
no load.

A chip whose base masks are cut with the base revision makes rev B with new
masks for these layers only:

==========  ================================  =================
lane count  masks that differ                 masks that stay
==========  ================================  =================
two         Metal2 to Metal5, Via1 to Via4    every other layer
four        Metal2 to Metal5, Via1 to Via4    every other layer
==========  ================================  =================

``make mask-xor`` gives the list from the two revisions' GDS, and fails when
a layer below Metal1 differs. The spares that rev B uses, of those in each
region (``make check-spares-revb``):

=============  =============  =============  =============  =============
region         AND2           buffer         delay cell     inverter
=============  =============  =============  =============  =============
two lanes
lane 0         29 of 64       3 of 10        0 of 16        0 of 8
lane 1         31 of 64       4 of 10        7 of 16        0 of 8
reserve        4 of 120       10 of 120      5 of 120       0 of 120
four lanes
lane 0         31 of 64       4 of 10        0 of 16        0 of 8
lane 1         31 of 64       4 of 10        1 of 16        0 of 8
lane 2         31 of 64       4 of 10        1 of 16        0 of 8
lane 3         31 of 64       4 of 10        0 of 16        0 of 8
reserve        4 of 161       13 of 161      2 of 161       0 of 161
=============  =============  =============  =============  =============

No NAND2, NOR2, OR2, MUX2 or diode was used, and every group keeps all of
those (2 each and 8 diodes in a write-back group, one each in a reserve
group). A lane's leftover AND2 come from the reserve where an iterate register
stands nearer a reserve group than its own group.

The two-lane views of the two revisions compare as follows.

=======  ======================================================================
view     rev B against the base revision
=======  ======================================================================
LEF      identical, byte for byte
Liberty  the same 1,210 arcs on the same 608 pins at each corner, with values
         of their own
netlist  the same 232,108 instances with the same cells (fill included); the
         used spares' pins on the change's nets
SPEF     84 more nets (103,054 against 102,970), and new values on the
         rerouted nets
GDS      the masks in the table above
SDC      the same constraints, with another reference pin for the port
         budgets on ``clk``
=======  ======================================================================

A chip that moves from the base revision to rev B therefore keeps its
floorplan, base masks and supply connections and replaces the GDS, netlist,
SPEF, Liberty and SDC views.

What was not checked
--------------------

* Current density in signal wires. Only the supply grid's DC current density
  is checked, since the LEF gives no AC limits for signal wires.
* Crosstalk. No delay or noise analysis from coupled nets was made. The SPEF
  carries the coupling capacitances for a chip-level analysis.
* Dynamic drop. Only the static drop was computed.
* Metal density. The block has no metal fill, and the density rules were not
  run, so fill is left to the chip. The SRAMs are black boxes to DRC and LVS.
* The kit's extra DRC rules at four lanes. Sign-off leaves them out. At two
  lanes they passed with no marker on both revisions of these layouts in a
  run of their own (``make drc-extra``); at four lanes they have not run on
  these layouts. The strict antenna deck runs inside
  ``make signoff`` and passed at every level.
* A capture mode. The constraints cover functional operation and scan shift.
  A capture cycle with ``test_mode`` = 1 and ``scan_en`` = 0 has no mode of its
  own.
