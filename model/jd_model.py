"""Bit-exact reference model of the Mirpur-JD joint-detection solver."""

import sys
import traceback

import numpy as np

CODES = 16
SYMBOLS = 22
CHIPS = 31
ANTENNAS = 8
SWEEPS = 4

RESPONSE_BEATS = 248
FIELD_BEATS = 176
KIND_RESPONSE = 0
KIND_FIELD = 1

BANK_WORDS = 220
RECIPROCAL_BASE = 188
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

REG_LOAD = (0x0004, 0x0008, 0x000C, 0x0010)
REG_MASK = 0x0014


# arithmetic primitives

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def as_iq(values):
    """Integer array with a last axis of two (I, Q) from complex or I/Q input."""
    array = np.asarray(values)
    if np.iscomplexobj(array):
        return np.stack([array.real, array.imag], axis=-1).round().astype(np.int64)
    return array.astype(np.int64)


def pack_pair(i, q):
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def unpack_pair(half):
    return signed(half, 12), signed(half >> 12, 12)


# correlation

def correlate(responses):
    """Bank words 0 to 187 and the 16 diagonal sums from responses[a][k][t]."""
    samples = as_iq(responses)
    assert samples.shape == (ANTENNAS, CODES, CHIPS, 2)
    real = samples[..., 0]
    imag = samples[..., 1]

    diagonal = (real * real + imag * imag).sum(axis=(0, 2))

    for antenna in range(ANTENNAS):
        bi = real[antenna]
        bq = imag[antenna]
        p0 = np.stack([bi @ bi.T + bq @ bq.T, bi @ bq.T - bq @ bi.T], axis=-1)
        late_i, late_q = bi[:, 16:], bq[:, 16:]
        early_i, early_q = bi[:, :15], bq[:, :15]
        p1 = np.stack([late_i @ early_i.T + late_q @ early_q.T,
                       late_i @ early_q.T - late_q @ early_i.T], axis=-1)
        part0 = np.clip(rnd(p0, 14), -2048, 2047)
        part1 = np.clip(rnd(p1, 14), -2048, 2047)
        if antenna == 0:
            r0, r1 = part0, part1
        else:
            r0 = np.clip(r0 + part0, -2048, 2047)
            r1 = np.clip(r1 + part1, -2048, 2047)

    words = [0] * RECIPROCAL_BASE
    for (address, half), (i, j) in bank_layout().items():
        words[address] |= pack_pair(int(r0[i, j, 0]), int(r0[i, j, 1])) << (24 * half)
    for i in range(CODES):
        for j in range(CODES):
            address, half = r1_location(i, j)
            words[address] |= pack_pair(int(r1[i, j, 0]), int(r1[i, j, 1])) << (24 * half)
    return words, [int(value) for value in diagonal]


def r0_location(i, j):
    assert i < j
    p, q = i // 4, j // 4
    ri, rj = i % 4, j % 4
    if p < q:
        tile = PAIRS.index((p, q))
        return 8 * tile + 2 * ri + rj // 2, rj % 2
    position = PAIRS.index((ri, rj))
    return 48 + 3 * p + position // 2, position % 2


def r1_location(i, j):
    p, q = i // 4, j // 4
    ri, rj = i % 4, j % 4
    return 60 + 8 * (4 * p + q) + 2 * ri + rj // 2, rj % 2


def bank_layout():
    """Map (word, half) to the R0 entry (i, j), i < j, stored there."""
    return {r0_location(i, j): (i, j) for i in range(CODES) for j in range(i + 1, CODES)}


# reciprocals

def reciprocal(den):
    if den == 0:
        return 0, 0
    z = den.bit_length() - 1
    return ((1 << (z + 16)) - 1) // den, z + 2


def reciprocals(diagonal, loading):
    """Words 188 to 219 for D[16] and the loading table L[4]."""
    words = [0] * (BANK_WORDS - RECIPROCAL_BASE)
    for k in range(CODES):
        for s in range(SWEEPS):
            m, sh = reciprocal(int(diagonal[k]) + int(loading[s]))
            e = 4 * k + s
            words[e // 2] |= (m | (sh << 16)) << (24 * (e % 2))
    return words


# bank decoding

def decode_bank(bank_words):
    """R0 (full, Hermitian, zero diagonal), R1 and the reciprocals from bank words."""
    r0 = np.zeros((CODES, CODES, 2), dtype=np.int64)
    r1 = np.zeros((CODES, CODES, 2), dtype=np.int64)
    for i in range(CODES):
        for j in range(CODES):
            address, half = r1_location(i, j)
            r1[i, j] = unpack_pair(bank_words[address] >> (24 * half))
            if i < j:
                address, half = r0_location(i, j)
                entry = unpack_pair(bank_words[address] >> (24 * half))
                r0[i, j] = entry
                r0[j, i] = (entry[0], -entry[1])
    recip = []
    for k in range(CODES):
        row = []
        for s in range(SWEEPS):
            e = 4 * k + s
            half = (bank_words[RECIPROCAL_BASE + e // 2] >> (24 * (e % 2))) & 0xFFFFFF
            row.append((half & 0xFFFF, (half >> 16) & 0x3F))
        recip.append(row)
    return r0, r1, recip


# sweeps

def _complex_rows(coeff, d_real, d_imag):
    """Sum over j of coeff[j] * d[n][j] for every row n, I and Q apart."""
    ci, cq = coeff[:, 0], coeff[:, 1]
    return d_real @ ci - d_imag @ cq, d_imag @ ci + d_real @ cq


def solve_field(bank_words, y, mask, revb=False, stats=None, sweeps=SWEEPS):
    """Iterates d[n][k] (I/Q integer array) after sweep 3."""
    r0, r1, recip = decode_bank(bank_words)
    values = as_iq(y)
    assert values.shape == (SYMBOLS, CODES, 2)
    d_real = np.zeros((SYMBOLS, CODES), dtype=np.int64)
    d_imag = np.zeros((SYMBOLS, CODES), dtype=np.int64)
    y_real = [[int(values[n, k, 0]) << 12 for k in range(CODES)] for n in range(SYMBOLS)]
    y_imag = [[int(values[n, k, 1]) << 12 for k in range(CODES)] for n in range(SYMBOLS)]

    for s in range(sweeps):
        for k in range(CODES):
            if revb and not (mask >> k) & 1:
                d_real[:, k] = 0
                d_imag[:, k] = 0
                continue
            m, sh = recip[k][s]

            # terms of the other codes, fixed while code k is swept
            same = r0[k].copy()
            later = r1[k].copy()
            earlier = r1[:, k].copy()
            earlier[:, 1] = -earlier[:, 1]
            later[k] = 0
            earlier[k] = 0
            same_i, same_q = _complex_rows(same, d_real, d_imag)
            late_i, late_q = _complex_rows(later, d_real, d_imag)
            early_i, early_q = _complex_rows(earlier, d_real, d_imag)
            other_i = same_i.copy()
            other_q = same_q.copy()
            other_i[:-1] += late_i[1:]
            other_q[:-1] += late_q[1:]
            other_i[1:] += early_i[:-1]
            other_q[1:] += early_q[:-1]
            other_i = other_i.tolist()
            other_q = other_q.tolist()

            # own-code terms, previous row already new
            ai, aq = int(r1[k, k, 0]), int(r1[k, k, 1])
            old_i = d_real[:, k].tolist()
            old_q = d_imag[:, k].tolist()
            new_i = [0] * SYMBOLS
            new_q = [0] * SYMBOLS
            for n in range(SYMBOLS):
                acc_i = y_real[n][k] - other_i[n]
                acc_q = y_imag[n][k] - other_q[n]
                if n < SYMBOLS - 1:
                    acc_i -= ai * old_i[n + 1] - aq * old_q[n + 1]
                    acc_q -= ai * old_q[n + 1] + aq * old_i[n + 1]
                if n > 0:
                    acc_i -= ai * new_i[n - 1] + aq * new_q[n - 1]
                    acc_q -= ai * new_q[n - 1] - aq * new_i[n - 1]
                if stats is not None:
                    stats["acc_max"] = max(stats.get("acc_max", 0), abs(acc_i), abs(acc_q))
                if m == 0:
                    continue
                new_i[n] = sat(rnd(acc_i * m, sh), 16)
                new_q[n] = sat(rnd(acc_q * m, sh), 16)
                if stats is not None and s == sweeps - 1:
                    saturated = sum(1 for v in (new_i[n], new_q[n]) if v in (32767, -32768))
                    stats["d_saturated"] = stats.get("d_saturated", 0) + saturated
            d_real[:, k] = new_i
            d_imag[:, k] = new_q

    return np.stack([d_real, d_imag], axis=-1)


def solve_field_plain(bank_words, y, mask, revb=False):
    """Unknown by unknown transcription of the sweep equations, for checking."""
    r0, r1, recip = decode_bank(bank_words)
    values = as_iq(y)
    d = [[(0, 0)] * CODES for _ in range(SYMBOLS)]

    def mul(c, x):
        return c[0] * x[0] - c[1] * x[1], c[0] * x[1] + c[1] * x[0]

    def conj(c):
        return int(c[0]), -int(c[1])

    for s in range(SWEEPS):
        for k in range(CODES):
            for n in range(SYMBOLS):
                acc_i = int(values[n, k, 0]) << 12
                acc_q = int(values[n, k, 1]) << 12
                terms = []
                for j in range(CODES):
                    if j != k:
                        terms.append(mul(r0[k, j], d[n][j]))
                    if n < SYMBOLS - 1:
                        terms.append(mul(r1[k, j], d[n + 1][j]))
                    if n > 0:
                        terms.append(mul(conj(r1[j, k]), d[n - 1][j]))
                for ti, tq in terms:
                    acc_i -= ti
                    acc_q -= tq
                m, sh = recip[k][s]
                if m == 0 or (revb and not (mask >> k) & 1):
                    d[n][k] = (0, 0)
                else:
                    d[n][k] = (sat(rnd(acc_i * m, sh), 16), sat(rnd(acc_q * m, sh), 16))
    return np.array(d, dtype=np.int64)


# output link

def output_record(c, f, n, k, d_i, d_q, mask):
    flag = 0 if (mask >> k) & 1 else 1
    return ((d_i & 0xFFFF) | ((d_q & 0xFFFF) << 16) | (flag << 32) | (k << 33)
            | (n << 37) | (f << 42) | (c << 43))


def output_records(c, f, d, mask):
    """dm_data words of one field, code by code and symbol by symbol."""
    iterates = as_iq(d)
    return [output_record(c, f, n, k, int(iterates[n, k, 0]), int(iterates[n, k, 1]), mask)
            for k in range(CODES) for n in range(SYMBOLS)]


# front-end link

def header(kind, c, f=0, a=0):
    return (kind << 44) | (c << 40) | (f << 39) | (a << 36)


def _payload(values):
    flat = as_iq(values).reshape(-1, 2)
    packed = [pack_pair(int(i), int(q)) for i, q in flat]
    return [(0, packed[2 * b] | (packed[2 * b + 1] << 24)) for b in range(len(packed) // 2)]


def encode_response_record(c, a, samples):
    """Beats (sop, data) of antenna a of carrier-sector c; samples[k][t]."""
    values = as_iq(samples)
    assert values.shape == (CODES, CHIPS, 2)
    return [(1, header(KIND_RESPONSE, c, a=a))] + _payload(values)


def encode_field_record(c, f, y):
    """Beats (sop, data) of field f of carrier-sector c; y[n][k] sent code by code."""
    values = as_iq(y)
    assert values.shape == (SYMBOLS, CODES, 2)
    return [(1, header(KIND_FIELD, c, f=f))] + _payload(values.transpose(1, 0, 2))


def decode_payload(beats, count):
    values = []
    for data in beats:
        values.append(unpack_pair(data & 0xFFFFFF))
        values.append(unpack_pair(data >> 24))
    return np.array(values[:count], dtype=np.int64)


# record rules and the whole block

class LinkModel:
    """Record rules of the input unit followed by the solve of every accepted field."""

    def __init__(self, lanes, loading, mask, revb=False):
        self.lanes = lanes
        self.loading = list(loading)
        self.mask = mask
        self.revb = revb
        self.dropped = 0
        self.lost = 0
        self.records = []
        self.fields = []
        self.current = None
        self.set_sector = None
        self.set_antennas = []
        self.complete = {}
        self.banks = [[] for _ in range(lanes)]

    def _drop(self):
        self.dropped += 1

    def _break_set(self):
        self.set_sector = None
        self.set_antennas = []

    def _release_incomplete(self, c):
        lane = c % self.lanes
        for bank in list(self.banks[lane]):
            if bank["fields"] < 2:
                self.lost += 2 - bank["fields"]
                self.banks[lane].remove(bank)
                self.complete.pop(bank["sector"], None)

    def beat(self, sop, data):
        if sop:
            if self.current is not None and self.current["taken"]:
                self._cut(self.current)
            self._start(data)
        elif self.current is None:
            self._stray_run()
        else:
            self.current["payload"].append(data)
            if len(self.current["payload"]) == self.current["length"]:
                self._finish(self.current)
                self.current = None

    # The first payload beat outside a record, also at the start of the stream as
    # after a core reset, counts one drop; the rest of its run to the next fe_sop
    # is discarded with it.
    def _stray_run(self):
        self._drop()
        self.current = {"kind": None, "length": None, "payload": [], "taken": False}

    def _cut(self, record):
        self._drop()
        if record["kind"] == KIND_RESPONSE:
            self._break_set()
        else:
            self.complete[record["c"]]["fields"] -= 1

    def _start(self, data):
        kind = (data >> 44) & 0xF
        c = (data >> 40) & 0xF
        record = {"kind": kind, "c": c, "f": (data >> 39) & 1, "a": (data >> 36) & 7,
                  "payload": [], "taken": False}
        if kind not in (KIND_RESPONSE, KIND_FIELD) or c >= 2 * self.lanes:
            self._drop()
            record["length"] = {KIND_RESPONSE: RESPONSE_BEATS, KIND_FIELD: FIELD_BEATS}.get(kind)
            self.current = record
            return
        if kind == KIND_RESPONSE:
            record["length"] = RESPONSE_BEATS
            self._release_incomplete(c)
            if record["a"] == 0:
                self.set_sector = c
                self.set_antennas = []
                self.complete.pop(c, None)
                record["taken"] = True
            elif c == self.set_sector and record["a"] == len(self.set_antennas):
                record["taken"] = True
            else:
                self._drop()
                self._break_set()
        else:
            record["length"] = FIELD_BEATS
            state = self.complete.get(c)
            if state is not None and state["fields"] == record["f"]:
                record["taken"] = True
                state["fields"] += 1
            else:
                self._drop()
        self.current = record

    def _finish(self, record):
        if not record["taken"]:
            return
        c = record["c"]
        if record["kind"] == KIND_RESPONSE:
            samples = decode_payload(record["payload"], CODES * CHIPS).reshape(CODES, CHIPS, 2)
            self.set_antennas.append(samples)
            if len(self.set_antennas) == ANTENNAS:
                words, diagonal = correlate(np.array(self.set_antennas))
                bank = {"sector": c, "fields": 0,
                        "words": words + reciprocals(diagonal, self.loading)}
                self.complete[c] = bank
                self.banks[c % self.lanes].append(bank)
                self._break_set()
        else:
            bank = self.complete[c]
            y = decode_payload(record["payload"], CODES * SYMBOLS).reshape(CODES, SYMBOLS, 2)
            d = solve_field(bank["words"], y.transpose(1, 0, 2), self.mask, self.revb)
            self.records.extend(output_records(c, record["f"], d, self.mask))
            self.fields.append((c, record["f"]))
            if bank["fields"] == 2:
                self.banks[c % self.lanes].remove(bank)
                del self.complete[c]


def run_link(beats, lanes, loading, mask, revb=False):
    """Expected dm_data records, dropped-record and lost-field counts for link beats."""
    model = LinkModel(lanes, loading, mask, revb)
    for sop, data in beats:
        model.beat(sop, data)
    return model


# self-check

def _check_rounding():
    assert rnd(8192, 14) == 1
    assert rnd(8191, 14) == 0
    assert rnd(-8192, 14) == 0
    assert rnd(-8193, 14) == -1
    assert sat(40000, 16) == 32767 and sat(-40000, 16) == -32768
    assert sat(2048, 12) == 2047 and sat(-2049, 12) == -2048


def _check_reciprocal():
    assert reciprocal(0) == (0, 0)
    assert reciprocal(1) == (65535, 2)
    assert reciprocal(3) == (43690, 3)
    assert reciprocal(2 ** 33 - 2) == (32768, 34)
    rng = np.random.default_rng(1)
    for den in rng.integers(1, 2 ** 33 - 1, 2000):
        m, sh = reciprocal(int(den))
        assert 2 ** 15 <= m <= 2 ** 16 - 1
        assert m * int(den) < 2 ** (sh + 14) <= (m + 1) * int(den)
    words = reciprocals([0] * 15 + [2 ** 32 - 1], [0, 1, 2, 2 ** 32 - 1])
    assert words[0] == (65535 | 2 << 16) << 24
    assert words[1] == (65535 | 3 << 16) | (32768 | 33 << 16) << 24
    assert words[31] >> 24 == 32768 | 34 << 16


def _check_bank_map():
    assert r0_location(1, 6) == (3, 0)
    assert r0_location(9, 11) == (56, 0)
    assert r0_location(12, 15) == (58, 0)
    assert r0_location(14, 15) == (59, 1)
    assert r1_location(5, 14) == (119, 0)
    assert r1_location(15, 15) == (187, 1)
    addresses = sorted(bank_layout())
    assert len(addresses) == 120 and addresses[0] == (0, 0) and addresses[-1] == (59, 1)

    responses = np.zeros((ANTENNAS, CODES, CHIPS, 2), dtype=np.int64)
    responses[0, 1, 0] = (128, 0)
    responses[0, 6, 0] = (0, 128)
    responses[0, 5, 16] = (128, 0)
    responses[0, 14, 0] = (0, -128)
    words, diagonal = correlate(responses)
    expected = {3: pack_pair(0, 1), 19: pack_pair(0, -1), 37: pack_pair(-1, 0),
                94: pack_pair(1, 0) << 24, 103: pack_pair(0, 1), 119: pack_pair(0, -1)}
    assert {address: word for address, word in enumerate(words) if word} == expected
    assert diagonal[1] == diagonal[6] == 16384 and diagonal[0] == 0


def _check_saturating_sum():
    responses = np.zeros((ANTENNAS, CODES, CHIPS, 2), dtype=np.int64)
    # antenna 0 saturates, antenna 1 adds on top, antenna 2 takes it back
    responses[0, 0, :, 0] = 2047
    responses[0, 1, :, 0] = 2047
    responses[1, 0, 0, 0] = 1280
    responses[1, 1, 0, 0] = 1280
    responses[2, 0, :, 0] = 2047
    responses[2, 1, :, 0] = -2047
    words, _ = correlate(responses)
    assert unpack_pair(words[48]) == (-1, 0)
    responses[2] = 0
    words, _ = correlate(responses)
    assert unpack_pair(words[48]) == (2047, 0)


def _check_unit_symbol():
    responses = np.zeros((ANTENNAS, CODES, CHIPS, 2), dtype=np.int64)
    responses[0, 0, 0] = (128, 0)
    words, diagonal = correlate(responses)
    assert diagonal[0] == 2 ** 14
    bank = words + reciprocals(diagonal, [0, 0, 0, 0])
    y = np.zeros((SYMBOLS, CODES, 2), dtype=np.int64)
    y[:, 0] = (1, -1)
    d = solve_field(bank, y, 0xFFFF)
    assert (d[:, 0] == (4096, -4096)).all()
    assert (d[:, 1:] == 0).all()


def _check_gauss_seidel_order():
    # two codes on one chip: R0[0][1] = 1 coefficient LSB, D = 2^16 each
    responses = np.zeros((ANTENNAS, CODES, CHIPS, 2), dtype=np.int64)
    responses[0, 0, 0] = (256, 0)
    responses[0, 1, 0] = (64, 0)
    responses[0, 1, 1] = (248, 0)
    words, diagonal = correlate(responses)
    assert unpack_pair(words[48]) == (1, 0)
    assert diagonal == [65536, 65600] + [0] * 14
    bank = words + reciprocals(diagonal, [0, 0, 0, 0])
    y = np.zeros((SYMBOLS, CODES, 2), dtype=np.int64)
    y[0, 0] = (4, 0)

    # sweep 0 reads d[0][1] as zero, so d[0][0] = 4 / 4 units and d[0][1] = -1023
    d = solve_field(bank, y, 0xFFFF, sweeps=1)
    assert tuple(d[0, 0]) == (4096, 0) and tuple(d[0, 1]) == (-1023, 0)
    assert (d[1:] == 0).all()
    assert (solve_field(bank, y, 0xFFFF) == solve_field_plain(bank, y, 0xFFFF)).all()

    y[0, 0] = (64, 0)
    y[0, 1] = (64, 0)
    d = solve_field(bank, y, 0xFFFF)
    assert tuple(d[0, 0]) == (32767, 0) and tuple(d[0, 1]) == (32767, 0)


def _random_bank(rng, amplitude):
    responses = rng.integers(-amplitude, amplitude + 1, (ANTENNAS, CODES, CHIPS, 2))
    words, diagonal = correlate(responses)
    loading = [int(v) for v in rng.integers(0, 2 ** 20, 4)]
    return words + reciprocals(diagonal, loading), responses


def _check_vector_solve():
    rng = np.random.default_rng(7)
    for amplitude, y_scale, mask in ((300, 2047, 0xFFFF), (2047, 2047, 0xF0F5), (40, 200, 0x00FF)):
        bank, _ = _random_bank(rng, amplitude)
        y = rng.integers(-y_scale, y_scale + 1, (SYMBOLS, CODES, 2))
        for revb in (False, True):
            assert (solve_field(bank, y, mask, revb) == solve_field_plain(bank, y, mask, revb)).all()


def _check_correlation_sums():
    rng = np.random.default_rng(3)
    responses = rng.integers(-2048, 2048, (ANTENNAS, CODES, CHIPS, 2))
    words, diagonal = correlate(responses)
    b = responses[..., 0] + 1j * responses[..., 1]
    for i, j in ((0, 1), (2, 3), (4, 13), (11, 15)):
        total = 0
        for a in range(ANTENNAS):
            p = sum(int(b[a, i, t].real * b[a, j, t].real + b[a, i, t].imag * b[a, j, t].imag)
                    for t in range(CHIPS))
            q = sum(int(b[a, i, t].real * b[a, j, t].imag - b[a, i, t].imag * b[a, j, t].real)
                    for t in range(CHIPS))
            part = (sat(rnd(p, 14), 12), sat(rnd(q, 14), 12))
            total = part if a == 0 else (sat(total[0] + part[0], 12), sat(total[1] + part[1], 12))
        address, half = r0_location(i, j)
        assert unpack_pair(words[address] >> (24 * half)) == total
    assert diagonal[5] == int((responses[:, 5] ** 2).sum())


def _check_rev_b_and_flags():
    rng = np.random.default_rng(11)
    bank, _ = _random_bank(rng, 200)
    y = rng.integers(-500, 501, (SYMBOLS, CODES, 2))
    mask = 0xF0F5
    base = solve_field(bank, y, mask)
    rev_b = solve_field(bank, y, mask, revb=True)
    inactive = [k for k in range(CODES) if not (mask >> k) & 1]
    assert inactive == [1, 3, 8, 9, 10, 11]
    assert (rev_b[:, inactive] == 0).all() and (base[:, inactive] != 0).any()
    records = output_records(3, 1, rev_b, mask)
    assert len(records) == 352
    assert [(r >> 32) & 1 for r in records[::SYMBOLS]] == [0 if (mask >> k) & 1 else 1 for k in range(CODES)]
    assert output_record(5, 1, 21, 15, -1, 2, 0x7FFF) == 0x2EBF0002FFFF
    assert records[SYMBOLS + 1] >> 33 & 0xF == 1 and records[SYMBOLS + 1] >> 37 & 0x1F == 1


def _check_link_records():
    samples = np.zeros((CODES, CHIPS, 2), dtype=np.int64)
    samples[0, 0] = (-1, 2)
    samples[0, 1] = (3, -2048)
    samples[15, 30] = (2047, -4)
    beats = encode_response_record(9, 5, samples)
    assert len(beats) == 1 + RESPONSE_BEATS
    assert beats[0] == (1, 0x0950_0000_0000)
    assert beats[1] == (0, 0x800003_002FFF)
    assert beats[-1] == (0, 0xFFC7FF_000000)
    y = np.zeros((SYMBOLS, CODES, 2), dtype=np.int64)
    y[1, 0] = (5, 6)
    y[0, 1] = (7, 8)
    beats = encode_field_record(2, 1, y)
    assert len(beats) == 1 + FIELD_BEATS
    assert beats[0] == (1, 0x1280_0000_0000)
    assert beats[1] == (0, 0x006005_000000)
    assert beats[12] == (0, 0x008007)


def _check_record_rules():
    rng = np.random.default_rng(5)
    responses = rng.integers(-100, 101, (ANTENNAS, CODES, CHIPS, 2))
    y = rng.integers(-100, 101, (SYMBOLS, CODES, 2))
    full = [b for a in range(ANTENNAS) for b in encode_response_record(0, a, responses[a])]

    model = run_link(full + encode_field_record(0, 0, y) + encode_field_record(0, 1, y), 4, [0] * 4, 0xFFFF)
    assert model.fields == [(0, 0), (0, 1)] and model.dropped == 0 and model.lost == 0

    # field 1 before field 0, out-of-range carrier-sector, unknown kind
    beats = full + encode_field_record(0, 1, y) + encode_field_record(8, 0, y)
    beats += [(1, 0x7000_0000_0000), (0, 1), (0, 2)] + encode_field_record(0, 0, y)
    model = run_link(beats, 4, [0] * 4, 0xFFFF)
    assert model.fields == [(0, 0)] and model.dropped == 3

    # a cut antenna breaks the set and refuses its fields
    beats = full[:1000] + full[1000 + 60:] + encode_field_record(0, 0, y)
    model = run_link(beats, 4, [0] * 4, 0xFFFF)
    assert model.fields == [] and model.dropped == 1 + 3 + 1

    # a new set in the same lane loses the missing field 1
    other = [b for a in range(ANTENNAS) for b in encode_response_record(4, a, responses[a])]
    beats = full + encode_field_record(0, 0, y) + other + encode_field_record(4, 0, y)
    model = run_link(beats, 4, [0] * 4, 0xFFFF)
    assert model.fields == [(0, 0), (4, 0)] and model.lost == 1 and model.dropped == 0

    # each run of payload beats outside a record counts once
    run = [(0, int(value)) for value in rng.integers(0, 2 ** 48, 5)]
    model = run_link(encode_field_record(0, 0, y) + run[:3], 4, [0] * 4, 0xFFFF)
    assert model.fields == [] and model.dropped == 2
    beats = full + run + encode_field_record(0, 0, y) + run[:1] + encode_field_record(0, 1, y)
    model = run_link(beats, 4, [0] * 4, 0xFFFF)
    assert model.fields == [(0, 0), (0, 1)] and model.dropped == 2

    # a stream that starts inside a run, as after a core reset
    model = run_link(run + full + encode_field_record(0, 0, y), 4, [0] * 4, 0xFFFF)
    assert model.fields == [(0, 0)] and model.dropped == 1

    # Dropped records of known kind end after their payload, so the beats after
    # them are a new run; one of unknown kind runs to the next fe_sop.
    beats = encode_field_record(8, 0, y) + run + encode_response_record(9, 0, responses[0]) + run
    beats += [(1, 0x7000_0000_0000), (0, 1)] + run + encode_field_record(8, 1, y)[:40] + full
    model = run_link(beats, 4, [0] * 4, 0xFFFF)
    assert model.fields == [] and model.dropped == 6 and model.lost == 0


def _check_set_after_break():
    import schedule

    failures = schedule.check_breaks()
    assert not failures, "; ".join(failures)


CHECKS = [
    _check_rounding,
    _check_reciprocal,
    _check_bank_map,
    _check_saturating_sum,
    _check_unit_symbol,
    _check_gauss_seidel_order,
    _check_correlation_sums,
    _check_vector_solve,
    _check_rev_b_and_flags,
    _check_link_records,
    _check_record_rules,
    _check_set_after_break,
]


def self_check():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass {check.__name__[1:]}")
        except Exception as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print(f"FAIL {check.__name__[1:]} at line {line}: {type(error).__name__} {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    if sys.argv[1:] != ["--check"]:
        sys.exit("usage: jd_model.py --check")
    sys.exit(0 if self_check() else 1)
