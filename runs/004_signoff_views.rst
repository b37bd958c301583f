Layout on sign-off's views
==========================

An early sign-off run on the placed DEF stopped at reading it: sign-off reads
the flow platform's technology LEF, whose TopMetal1 via rule is ``viagen56``,
while the layout had been made with the kit's LEF (``viaTop1Array``)::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The layout now uses the platform's technology and cell LEF and its cell
Liberty, which differ from the kit's in pin capacitances too, and the extraction
rules that sign-off uses. The SRAMs keep the kit's Liberty, because the
platform's slow views give ``A_DOUT`` of the single-port macros a
``max_capacitance`` of 6.4e-14 pF; the sign-off configuration points its
``[[macro]]`` entries at the kit's files for the same reason. The eight nets
that still broke antenna rules after the router's own cure now get diodes in
one more round of repair and routing.

We then found that the timed placement had dropped the scan_en tree that the
stitching builds, and that repair had buffered the net anew. The tree's buffers
and nets are now kept (``dont_touch``). The final layout has 104,783 cells
without fill against 106,027 (2,950 in the scan_en tree, 13,581 repair buffers
against 16,597, and 1,629 hold buffers against 2,869), and global routing's
excess over the adjusted capacity fell from 4,497 gcell edges (11,021 tracks)
to 276 (338 tracks), all with free tracks in both runs.

The netlist and floorplan are those of the last run in *Lane bands and
bank-row gaps* (die 2775.4 x 1753.9 um, 4.87 mm2; 46.5% starting utilization,
57% of the rows after placement).

===============================  ============  ============  =================
figure                           kit's views   sign-off's    scan_en tree kept
===============================  ============  ============  =================
placement, before repair         -2.429 ns     -0.141 ns     -0.022 ns
placement, after repair          -1.237 ns     +0.515 ns     +0.005 ns
after the clock tree             +0.801 ns     +0.967 ns     +1.062 ns
global routing                   +0.439 ns     +0.759 ns     +1.057 ns
routed and extracted             +0.602 ns     +0.373 ns     +1.092 ns
hold, fast corner                +0.014 ns     +0.030 ns     +0.013 ns
router violations                0             0             0
nets with antenna violations     2             8, then 0     0
===============================  ============  ============  =================

After placement the worst endpoints are the reciprocal unit's denominator
(``entry_index`` to ``denominator[31:21]``, 22 to 26 cells, 6.2 to 6.7 ns of
cells and 0.74 ns of wire, +0.005 to +0.478 ns), then the correlator's
multipliers (``g_operand_y`` to ``product_qq``, 30 cells, +0.507 ns). Before
placement repair the worst was the correlator's cycle count
(``u_bus.out_parity`` to ``corr_cycles[31]``, 42 cells, -0.022 ns). After
routing the lanes' accumulate binds (``product_conjugate`` to
``accumulator_i``, 35 to 36 cells, +1.092 ns).

SRAM read paths (each macro's worst bit, slow corner):

==================  ==============  ========================
macro               placement       routed, extracted
==================  ==============  ========================
response buffer 0   +0.516 ns       +1.371 ns
response buffer 1   +0.516 ns       +1.333 ns
store, lane 0       +0.638 ns       +1.442 ns
store, lane 1       +0.639 ns       +1.406 ns
banks, lane 0       +1.200 ns       +2.032 ns
banks, lane 1       +0.947 ns       +1.895 ns
==================  ==============  ========================

The gain after the tree comes from the SRAMs' own clock branch, which reaches
them about a nanosecond ahead of their wrappers' flops. A second run from an
empty build folder, made before the last two changes, gave the same netlist,
placed DEF and final DEF byte for byte.

``signoff run --early`` on the placed DEF passed lock, sdc, constrained and
exceptions (85,404 timed endpoints, 16 exceptions). Not checked yet: the whole
sign-off run (parasitics, electrical limits, antennas against the kit's deck,
IR drop, DRC and LVS).
