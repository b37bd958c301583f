First synthesis and the choice of LANES
=======================================

We synthesized the complete RTL at commit 5e8c9cd with the flow's synthesis
script at the slow corner (8.0 ns, 5% derate, scan flops not yet swapped in),
once for each allowed value of ``LANES``. The counts are the instances of the
synthesized netlist (``synth_counts.txt``), macros included.

=====  ==========  ========  ===================  ======
LANES  instances   buffers   without buffers      macros
=====  ==========  ========  ===================  ======
2      86,512      4,536     81,976               8
3      115,187     6,156     109,031              11
4      143,873     6,174     137,699              14
=====  ==========  ========  ===================  ======

A lane costs about 28,700 instances against the plan's 17,000. Its two complex
MACs (eight 12x16 multipliers) take about 7,600 cells, the 36x16 scaling of the
write-back about 7,800, and the window and the coefficient cache over 4,000
each, with 2,300 and 2,100 flip-flops that the specification's window and
double-buffered row fix. The rest of the block (input unit, correlator with its
four MACs and diagonal sums, reciprocal unit, output unit, register port and
pass-through) is about 29,000.

We set ``LANES = 2``. Counting every instance, as the statement of work's
figure of about 100,000 does, 86,512 lies 13,488 from it and 115,187 lies
15,187 from it. Without the synthesis buffers the order would flip (18,024
against 9,031), so the margin is small and we note it here. Layout adds scan
muxes in the flops, the clock tree, hold buffers on every SRAM input and
repair buffers, which we expect to take the two-lane block to about 100,000
placed instances. The block then serves four carrier-sectors, two per lane,
with eight macros (two response buffers, four coefficient banks and two
iterate stores).

The default of ``LANES`` in the RTL is now 2, and the testbench's cases were
regenerated for it. The project's own test for R7 runs the design at
``LANES`` = 3 and 4 as well.
