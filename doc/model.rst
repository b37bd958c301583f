Reference model
===============

The reference model computes, bit for bit, what the block computes. From the
eight antennas' responses of a carrier-sector it forms the coefficient bank
(R0, R1 and the 64 reciprocals), and from a bank and a field's matched-filter
values it runs the four Gauss-Seidel sweeps in the block's order. A link model
on top applies the input unit's record rules to a stream of front-end beats and
gives the output records the block must send, with the counts of dropped
records and lost fields. The testbench cases are written from that link model.
Everything is in ``model/``, in Python 3.11 with NumPy.

Model functions
---------------

The functions of ``model/jd_model.py`` follow the specification's sections
on correlation, reciprocals, sweeps and the coefficient bank map, and the
interface's record formats.

=================================================  ==========================================================
function                                           result
=================================================  ==========================================================
``correlate(responses)``                           bank words 0 to 187 (48-bit integers) and ``D[16]``
``reciprocals(D, L)``                              bank words 188 to 219
``solve_field(bank, y, mask, revb=False)``         ``d[n][k]`` after sweep 3, with the change order if ``revb``
``output_records(c, f, d, mask)``                  ``dm_data`` words of one field in output order
``encode_response_record(c, a, samples)``          header and 248 payload beats as ``(sop, data)``
``encode_field_record(c, f, y)``                   header and 176 payload beats as ``(sop, data)``
``run_link(beats, lanes, loading, mask, revb)``    expected records, dropped records and lost fields
=================================================  ==========================================================

Complex samples are integer arrays whose last axis holds I and Q. All
arithmetic is exact: the sums are integer matrix products, and ``acc * m`` is
at most 53 bits. The sweeps are vectorized per code, because within one code
only the product with ``d[n-1][k]`` depends on the row just written. A plain
transcription of the sweep equations (``solve_field_plain``) is kept to check
the fast version.

``python3 model/jd_model.py --check`` runs eleven checks and exits 1 if any
fails. They include hand-worked values (rounding at the half-way points,
reciprocals of 0, 1, 3 and ``2^33 - 2``, the addresses of sample entries in
the bank map, one unit symbol giving ``d = 4096``, sweep 0 reading a
not-yet-updated iterate as zero, the order of the saturating antenna sum and
one packed output record), the fast sweeps against the plain transcription on
random and full-scale banks, and the record rules on short streams.

Word lengths
------------

=========================  ===================  ===========================================
quantity                   format               scale
=========================  ===================  ===========================================
response sample            12-bit I/Q           sample units
stored R0, R1 coefficient  12-bit I/Q           LSB = ``2^14`` squared sample units
diagonal ``D[k]``          32-bit unsigned      squared sample units, exact
denominator ``D + L``      33-bit unsigned      squared sample units
reciprocal                 16-bit ``m``, 6-bit  ``m / 2^(sh+14)`` per coefficient LSB
                           ``sh``
matched-filter value       12-bit I/Q           coefficient units
accumulator                36-bit I/Q           exact
iterate                    16-bit I/Q           LSB = ``2^-12`` of a unit symbol
=========================  ===================  ===========================================

The accumulator needs no study. With a 12-bit ``y`` shifted by 12 and 47
products of a 12-bit coefficient by a 16-bit iterate, ``|acc|`` stays under
``2^23 + 47 * 2^27``, below ``2^33``, so 36 bits can never overflow. The
16-bit mantissa leaves a relative error of at most ``2^-15`` in each
reciprocal. The coefficient and matched-filter formats and the iterate range
were checked against floating point.

The floating-point comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/float_compare.py`` draws TD-SCDMA-like bursts: 16 codes of spreading
factor 16 (Walsh codes with a cell scrambling code and the chip rotation by
``j``), each code through its own 16-tap Rayleigh channel on each of the eight
antennas (exponential profile, 3 chips), QPSK symbols, and white Gaussian noise.
The SNR is the energy of one code's symbol on one antenna over the noise
variance of one chip. The responses are rounded to 12-bit integers, the chips
to whole sample units, and ``y = A^H e`` is formed exactly and scaled as
``y_fixed = sat12(rnd(y_true, 14))``, so ``y`` is in coefficient units.

The front end's gain is set so that the mean ``D[k]`` is 512 coefficient LSBs
(``2^23`` squared sample units). The response samples then have an RMS
magnitude of 184, and a unit symbol gives ``y`` of about 362 per component,
which leaves headroom for the interference and the noise. The level was chosen
as the largest power of two at which no matched-filter value saturates at the
lowest SNR, because ``y`` grows with the noise while ``D`` does not. The
loading is the noise variance in all four sweeps, which makes the exact
solution the MMSE one.

Each burst is solved three ways: by the model, by four floating-point
Gauss-Seidel sweeps in the same order on the exact ``A^H A`` and ``y``, and by
an exact solve of the same loaded system. The table comes from
``python3 model/float_compare.py`` (100 bursts per SNR, 140,800 bits per row,
seed 2024). RMS differences are in units of a unit symbol.

======  =========  =========  =========  ===============  ===============
SNR dB  BER fixed  BER float  BER exact  RMS fixed-float  RMS float-exact
======  =========  =========  =========  ===============  ===============
-6      8.65e-02   8.63e-02   8.64e-02   0.0089           0.0002
-3      2.84e-02   2.84e-02   2.84e-02   0.0122           0.0007
0       4.16e-03   4.17e-03   4.16e-03   0.0148           0.0014
3       1.42e-04   1.35e-04   1.28e-04   0.0164           0.0021
6       0          0          0          0.0175           0.0025
20      0          0          0          0.0184           0.0030
======  =========  =========  =========  ===============  ===============

In the same run no coefficient, matched-filter value or final iterate
saturated, and the largest ``|acc|`` was 7,150,094. The fixed-point detector
makes the same decisions as the floating-point one within the statistics of
the run. Its error against floating point is 0.009 to 0.018 of a symbol
(-41 to -35 dB), a floor far below the noise at any SNR where QPSK is used. It
comes mostly from rounding each antenna's partial sums to 12 bits, which adds
eight roundings against a diagonal of about 512 LSBs.

The level matters, as the same command with ``--level`` shows:

=====================================  ==================  ==================  ================
command                                RMS fixed-float     RMS fixed-float     saturated ``y``
                                       at -6 dB            at 20 dB            at -6 dB
=====================================  ==================  ==================  ================
``float_compare.py --level 256``       0.0178              0.0370              0
``float_compare.py``                   0.0089              0.0184              0
``float_compare.py --level 1024``      0.0290              0.0092              1,660 of 140,800
=====================================  ==================  ==================  ================

Halving the level doubles the rounding error, and doubling it saturates
``y`` at low SNR (and occasionally at every SNR in the run). The script exits 1
if the RMS difference from floating point exceeds 0.05 at any SNR, which it
does at ``--level 128``.

Schedule
--------

``model/schedule.py`` is an event model of the units at their limits, for
``LANES = 4`` and one subframe (three timeslots of eight carrier-sectors). It
checks the link order where the correlator is busiest. The block is built with
``LANES = 2``, where the lanes set the pace, and its figures come from the
workload run (specification, section Steady state and the subframe).
Each response record takes 497 cycles (two buffer writes a beat) into the
antenna's half of the ping-pong buffer, which frees when the correlator has
finished that antenna. The correlator takes an eighth of its figure per
antenna and claims an empty bank before antenna 0. We allow 1,088 cycles after
antenna 7 (64 divisions of 17 steps) before the bank is complete. A field
record takes 529 cycles (three cycles a beat, matching the store's free
cycles during a solve) and needs the lane's waiting area, which frees when
sweep 0 of the field before it ends, a quarter of the field time after its
start. A lane solves its banks in claim order, field 0 and then field 1, and
releases a bank after field 1. The link stalls on the record at its head.

The model fails (exit 1) when nothing can move and records are left, or when
the subframe at the limits exceeds 625,000 cycles. The figures come from
``python3 model/schedule.py``, which also prints the time each record is
accepted and each field starts and finishes.

=====================================  ==========  ======  ===============
link order                             correlator  field   subframe cycles
=====================================  ==========  ======  ===============
responses c, field 0 c, field 1 c-1    17,000      34,500  483,585
responses c, field 0 c, field 1 c-1    16,608      33,100  466,377
responses c, field 0 c, field 1 c      17,000      34,500  725,582
responses c, field 0 c, field 1 c      16,608      33,100  705,324
=====================================  ==========  ======  ===============

With the specified order nothing deadlocks and the correlator runs without a
gap, one carrier-sector every 17,000 cycles at the limits. The lanes set the
pace: each solves 12 fields (414,000 cycles at the limit) back to back, but
lane 3 can start only after the fourth correlation, at cycle 69,585, so the
subframe ends at 483,585. At the end of the subframe field 1 of carrier-sector
7 follows field 1 of carrier-sector 6 directly and enters lane 3's waiting area
as soon as its field 0 has passed sweep 0.

With the old order field 1 of ``c`` waits on the link until field 0 of ``c``
has passed sweep 0, and the responses of ``c + 1`` wait behind it. The
correlator then idles about 10,700 cycles per carrier-sector, and the subframe
takes 725,582 cycles at the limits, over the limit.

``python3 model/schedule.py --order fields-last`` sends all field 1 records of
a timeslot after its last field 0. It deadlocks at cycle 137,585 at the limits
(field 0 of carrier-sector 4 holds lane 0's waiting area while the lane waits
for field 1 of carrier-sector 0) and exits 1, which shows the check working.

``python3 model/schedule.py --check`` runs the breaks of the specification's
section Schedules (Correlator) through the model: a set that is broken while
the correlator holds it ends with a bank abort and the next set starts from
idle, and a later break leaves the correlator's set alone. ``--order repeat``
sends antenna 0 of the second carrier-sector twice, as the bench's
``zero_code`` run does, and the copy then follows antenna 7 without a gap.
``jd_model.py --check`` calls the same check.

Test cases
----------

``python3 model/gen_cases.py`` writes the cases in ``tests/cases`` from fixed
seeds in about five seconds, and ``python3 model/gen_cases.py --check``
regenerates them and exits 1 if any committed file differs. Each case folder
holds:

* ``link.hex``, one front-end beat a line as 13 hex digits, ``{3'b000, sop, data[47:0]}``,
* ``expect.hex``, one ``dm_data`` record a line (12 hex digits), in the order
  the block produces them for each carrier-sector,
* ``expect_revb.hex``, the change order's records, only where they differ,
* ``config.hex``, register writes before traffic as ``{addr[15:0], data[31:0]}``,
* ``meta.hex``, the counts of link beats, expected records and configuration
  writes, the dropped records, the lost fields and ``LANES``, one a line,
* ``README``, the case's contents and counts.

Random bursts are drawn as in the comparison at 3 dB, and the loading table is
2, 1.5, 1.25 and 1 times the noise variance unless stated.

==========  =====  ===========  ========  =====  ====  =========  ==================================================
case        LANES  link beats   records   drops  lost  bytes      contents
==========  =====  ===========  ========  =====  ====  =========  ==================================================
workload    2      28,152       8,448     0      0     504,657    one subframe, 12 carrier-sector timeslots, new
                                                                  channel for each
short       2      4,692        1,408     0      0     84,373     carrier-sectors 0 and 1
zero_code   2      4,692        1,408     0      0     84,794     code 5 with zero responses and zero loading, then
                                                                  a full-scale carrier-sector
mask        2      2,346        704       0      0     51,612     mask 0xF0F5, with the change order's records
lanes2      2      12,156       2,816     12     0     207,436    records for carrier-sectors 4, 5 and 15 between
                                                                  the served ones
lanes3      3      16,848       4,224     12     0     291,448    records for carrier-sectors 6, 7 and 15
lanes4      4      21,540       5,632     12     0     375,460    records for carrier-sectors 8, 9 and 15
malformed   2      9,526        1,760     14     1     157,672    cut record, unknown kind, refused fields, runs of
                                                                  stray payload beats, a lost field
==========  =====  ===========  ========  =====  ====  =========  ==================================================

In the full-scale carrier-sector codes 0 to 11 carry +-2047 on every chip of
every antenna and codes 12 to 15 one sample of 2047 on antenna 0, with field
values of 2047 and -2048. 157 of its 752 stored coefficient components and
349 of the 1,408 final iterate components of its two fields saturate.

Record rules as modelled
------------------------

Where the record rules leave a choice, the link model reads them as follows.

* A record already dropped at its header (unknown kind, carrier-sector at or
  above ``2 x LANES``, refused) is counted once, also when a header cuts it
  short.
* A field record cut short may be sent again.
