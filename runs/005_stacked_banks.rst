Floorplan at 60% with stacked banks
===================================

The layout of the run record *Layout on sign-off's views* started at 46.5% of
the core, counted on the synthesized cells. Counted as the specification
defines it, with the cells as they are placed (every flop already its scan
twin) over the core less each macro with its 20 um halo, that is
1,928,061 / (4,672,980 - 1,162,633) = 54.9%, still short of the 60% start.
The width was the cause: each half held two banks side by side, with a 40 um
gap between them and one at the core's edge, and the spine between the halves.
At 60% the core is 2,645.8 um wide, which leaves 1,248 um for each half, less
than two banks (1,193 um) and their gaps.

We now size the core from the cell area after the scan swap, which the
floorplan takes from each flop's scan twin before the swap is made, and stack
each lane's banks. All three macros of a lane stand at the core's outer edge:
bank 1 at the top of the lane band, bank 0 an 80 um channel below it, both with
their pins south, and the store at the bottom, mirrored so that its pins face
north across the lane channel. The lane's logic then fills one region between
the macros and the spine, and the coefficient bus reaches the bank pins from
the spine through the open ends of the channels. Each lane band is as high as
its own cells need at 60% (644,215 and 640,901 um2), and the north band takes
the rest. The south band, free of macros from edge to edge, is also the
pass-through's corridor. Its pins are placed bit by bit at the same height on
the west and east edges, and each register stage is kept in a pocket at its
end of the band for the first placements. Every port now has a buffer, which
the last sign-off run asked for (``port_buffers: 120 ports meet logic with no
buffer or pad between``) and which gives hold repair a cell to work on at the
pass-through's inputs. The write-back room is a strip of 100 x 20 um at the
middle of each store's pin edge, capped at 50%, which the placer leaves empty.

::

    lane cells 644215, 640901 um2; bands 374.2, 1175.6 and 102.1 um; north channel 134.5 um, lane channel 586.7 um, 443.4 um beside each store
    die 2686.08 x 1697.22 um, 4.559 mm2, aspect 1.583; core 2645.76 x 1651.86 um
    cell area after the scan swap 1928061 um2, macros with halos 1162633 um2, utilization 60.1%

The first layout of this floorplan had no pockets and no port buffers. The
placer put the second stage of the pass-through anywhere on the line between
its inputs and the east pins, in the event beside the register port at
x = 1,950 um, and global routing exceeded the adjusted capacity on 350 gcell
edges, most of them with ``dl_east_data`` nets in the south band. The
pass-through's hold stayed at +0.011 ns.

We also tried the two banks of a lane facing one another across a shared
channel of 120 um (bank 0 mirrored), to keep both wrappers and the bank
controller together. At global routing it came out alike (35 edges over
capacity, +0.912 ns), but before repair it was 0.17 ns worse (+0.565 against
+0.734 ns), and the reads of the stores and the response buffers lost about
0.3 ns (+1.09 and +0.96 ns against +1.43 and +1.25 ns), so we kept both banks
upright, with the orientations the specification gives.

===============================  =====================  =====================
figure                           side by side (004)     stacked
===============================  =====================  =====================
die                              2,775.4 x 1,753.9 um   2,686.1 x 1,697.2 um
die area, aspect                 4.868 mm2, 1.582       4.559 mm2, 1.583
starting utilization             54.9%                  60.1%
utilization, placed and final    57.5%, 60.4%           63.0%, 65.8%
placement, after repair          +0.005 ns              +0.483 ns
after the clock tree             +1.062 ns              +1.011 ns
global routing                   +1.057 ns              +0.803 ns
routed and extracted             +1.092 ns              +0.916 ns
hold, fast corner, routed        +0.013 ns              +0.046 ns
gcell edges over capacity        276 (338 tracks)       45 (55 tracks)
router violations, antennas      0, 0                   0, 0
cells, placed and final          98,225, 104,775        99,053, 104,159
===============================  =====================  =====================

The worst path after routing is the correlator's multiplier
(``g_operand_y[2].value[12]`` to ``g_mac[2].u_mac.product_qq[22]``), and the
worst hold is a bank's data input (``wdata_q[24]`` into lane 1's bank 0,
+0.046 ns). The pass-through's inputs hold +0.12 ns. The SRAM reads keep
+1.21 ns (response buffers) to +2.27 ns (banks). ``make clock-skew`` on the
final layout::

    corner   clock    registers insertion min mean max   skew at ports    off the mean     3%
    slow     clk          19934      1.831 1.935 2.026  0.195      567  -0.104  +0.052  0.240
    fast     clk          19934      0.817 0.857 0.900  0.083      567  -0.026  +0.037  0.240
    SRAM clock pins, slow: 0.994 to 1.052 ns, 0.884 to 0.941 ns ahead of the registers' mean

``signoff run --only slack,clocks,electrical,power,ir`` on the final layout
passed all five (PARTIAL), among them the electrical limits that failed in the
last whole run (42 reset pins over their slew limit, and the port buffers) and
the drop, which could not run on the old feed points (``['TopMetal1', 24.6,
27.5] lies on no wire of VDD``). The feed points are now written by
``make power-sources`` from the grid's pins::

    setup_slack_func_slow_1p08V_125C_ns  0.808    hold_slack_func_fast_1p32V_m40C_ns  0.076
    port_skew/func/slow_1p08V_125C/clk: 0.09073 ns (at most 0.5), 0 of 567 port registers over
    ir_drop_pct 0.436 (5.2 mV)

``signoff run --early`` on the placed DEF passed its four checks as before.
``make flow finish gds picture`` took 94 s on 8 threads (clock tree 27 s,
timed placement 15 s, GDS 15 s), and three runs gave the same placed and final
DEF byte for byte. Not run on this layout: the rest of the whole sign-off (DRC,
LVS, equivalence and the logic checks).
