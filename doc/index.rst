Mirpur-JD
=========

Mirpur-JD is the uplink joint-detection solver of a TD-SCDMA base-station
baseband chip, built as one flat block in IHP SG13G2 at 125 MHz. With its two
lanes it serves four carrier-sectors of an eight-antenna site, and it carries
the chip's downlink bus across. The block measures 2,686.08 x 1,697.22 um
(4.559 mm2) and holds eight SRAM macros.

=================================  ===================================================
document                           contents
=================================  ===================================================
Mirpur-JD joint-detection solver:  formats, memory maps, schedules, budgets, clocking,
specification                      floorplan and power grid
Mirpur-JD interface                ports, links, registers, contention and resets
Mirpur-JD design review            faults found in the specification, their fixes and
                                   the tests that cover them
Mirpur-JD integration notes        what the chip team needs to place and connect the
                                   block
Reference model                    the bit-exact model, the floating-point comparison,
                                   the schedule model and the test cases
=================================  ===================================================
