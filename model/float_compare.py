"""Fixed-point detector against floating-point Gauss-Seidel and the exact solve."""

import argparse
import sys

import numpy as np

import jd_model as jd

TAPS = 16
SPREAD = 16
FIELD_CHIPS = (jd.SYMBOLS - 1) * SPREAD + jd.CHIPS

# mean R0 diagonal in coefficient LSBs that the front end's gain aims at, the
# largest power of two at which no matched-filter value saturates at -6 dB
LEVEL = 512

# loading per sweep, in units of the noise variance per chip and antenna
LOAD_STEPS = (1.0, 1.0, 1.0, 1.0)

DELAY_SPREAD = 3.0
SNRS_DB = (-6.0, -3.0, 0.0, 3.0, 6.0, 20.0)


def spreading_codes(rng):
    hadamard = np.array([[1.0]])
    while hadamard.shape[0] < SPREAD:
        hadamard = np.block([[hadamard, hadamard], [hadamard, -hadamard]])
    scrambling = rng.choice([-1.0, 1.0], SPREAD)
    rotation = 1j ** np.arange(SPREAD)
    return hadamard * scrambling * rotation


def channels(rng):
    profile = np.exp(-np.arange(TAPS) / DELAY_SPREAD)
    profile /= profile.sum()
    shape = (jd.ANTENNAS, jd.CODES, TAPS)
    gains = rng.standard_normal(shape) + 1j * rng.standard_normal(shape)
    return gains * np.sqrt(profile / 2)


def burst(rng, snr_db, level=LEVEL):
    """One burst: integer responses, two fields of symbols and matched-filter values."""
    snr = 10 ** (snr_db / 10)
    codes = spreading_codes(rng)
    taps = channels(rng)
    shaped = np.zeros((jd.ANTENNAS, jd.CODES, jd.CHIPS), dtype=complex)
    for a in range(jd.ANTENNAS):
        for k in range(jd.CODES):
            shaped[a, k] = np.convolve(codes[k], taps[a, k])

    # one gain for the burst puts the mean diagonal at the level
    energy = np.mean(np.sum(np.abs(shaped) ** 2, axis=(0, 2)))
    shaped *= np.sqrt(level * 2 ** 14 / energy)
    b = np.clip(shaped.real.round(), -2048, 2047) + 1j * np.clip(shaped.imag.round(), -2048, 2047)

    # noise per chip and antenna against one code's energy per symbol on one antenna
    noise = np.mean(np.sum(np.abs(b) ** 2, axis=2)) / snr

    matrix = system_matrix(b)
    integer = np.stack([matrix.real, matrix.imag]).astype(np.int64)
    fields = []
    for _ in range(2):
        bits = rng.integers(0, 2, (jd.SYMBOLS, jd.CODES, 2))
        symbols = ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)
        chips = matrix @ symbols.reshape(-1)
        chips += np.sqrt(noise / 2) * (rng.standard_normal(chips.shape)
                                       + 1j * rng.standard_normal(chips.shape))

        # matched filter on chips in whole sample units, exact, then the 12-bit format
        chips_real = chips.real.round().astype(np.int64)
        chips_imag = chips.imag.round().astype(np.int64)
        y_real = integer[0].T @ chips_real + integer[1].T @ chips_imag
        y_imag = integer[0].T @ chips_imag - integer[1].T @ chips_real
        y_scaled = np.stack([y_real, y_imag], axis=-1) + (1 << 13) >> 14
        fields.append({
            "symbols": symbols,
            "y_true": (y_real + 1j * y_imag).reshape(jd.SYMBOLS, jd.CODES),
            "y": np.clip(y_scaled, -2048, 2047).reshape(jd.SYMBOLS, jd.CODES, 2),
            "y_saturated": int((np.abs(y_scaled) > 2047).sum()),
        })

    b_iq = np.stack([b.real, b.imag], axis=-1).astype(np.int64)
    return {"responses": b_iq, "matrix": matrix, "noise": noise, "fields": fields}


def system_matrix(b):
    """Chips of all antennas against unknowns in the order 16n + k."""
    matrix = np.zeros((jd.ANTENNAS, FIELD_CHIPS, jd.SYMBOLS * jd.CODES), dtype=complex)
    for n in range(jd.SYMBOLS):
        for k in range(jd.CODES):
            matrix[:, SPREAD * n:SPREAD * n + jd.CHIPS, jd.CODES * n + k] = b[:, k]
    return matrix.reshape(jd.ANTENNAS * FIELD_CHIPS, -1)


def loading_table(noise):
    return [int(round(noise * step)) for step in LOAD_STEPS]


def gauss_seidel(gram, y, loading):
    """Four sweeps in the block's order (code by code, symbol by symbol), unit symbols."""
    x = np.zeros(len(y), dtype=complex)
    order = [jd.CODES * n + k for k in range(jd.CODES) for n in range(jd.SYMBOLS)]
    for load in loading:
        for i in order:
            x[i] = 0
            x[i] = (y[i] - gram[i] @ x) / (gram[i, i].real + load)
    return x


def compare(rng, snr_db, bursts, level):
    totals = {"bits": 0, "fixed": 0, "float": 0, "exact": 0, "fixed_float": 0.0,
              "float_exact": 0.0, "fixed_exact": 0.0, "symbols": 0, "coeff_saturated": 0,
              "y_saturated": 0, "d_saturated": 0, "acc_max": 0,
              "diagonal": 0.0, "response_rms": 0.0}
    for _ in range(bursts):
        data = burst(rng, snr_db, level)
        words, diagonal = jd.correlate(data["responses"])
        loading = loading_table(data["noise"])
        bank = words + jd.reciprocals(diagonal, loading)
        gram = data["matrix"].conj().T @ data["matrix"]
        exact_matrix = gram + loading[-1] * np.eye(len(gram))
        totals["coeff_saturated"] += sum(
            1 for word in words for half in (word & 0xFFFFFF, word >> 24)
            for value in jd.unpack_pair(half) if value in (2047, -2048))
        totals["diagonal"] += float(np.mean(diagonal)) / 2 ** 14
        totals["response_rms"] += float(np.sqrt(np.mean(data["responses"].astype(float) ** 2) * 2))

        for field in data["fields"]:
            stats = {}
            fixed = jd.solve_field(bank, field["y"], 0xFFFF, stats=stats)
            fixed = (fixed[..., 0] + 1j * fixed[..., 1]).reshape(-1) / 4096
            y = field["y_true"].reshape(-1)
            floating = gauss_seidel(gram, y, loading)
            exact = np.linalg.solve(exact_matrix, y)
            sent = field["symbols"].reshape(-1)

            for name, estimate in (("fixed", fixed), ("float", floating), ("exact", exact)):
                totals[name] += int((np.sign(estimate.real) != np.sign(sent.real)).sum()
                                    + (np.sign(estimate.imag) != np.sign(sent.imag)).sum())
            totals["bits"] += 2 * len(sent)
            totals["symbols"] += len(sent)
            totals["fixed_float"] += float(np.sum(np.abs(fixed - floating) ** 2))
            totals["float_exact"] += float(np.sum(np.abs(floating - exact) ** 2))
            totals["fixed_exact"] += float(np.sum(np.abs(fixed - exact) ** 2))
            totals["y_saturated"] += field["y_saturated"]
            totals["d_saturated"] += stats.get("d_saturated", 0)
            totals["acc_max"] = max(totals["acc_max"], stats["acc_max"])
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=100, help="bursts per SNR")
    parser.add_argument("--level", type=float, default=LEVEL, help="mean R0 diagonal in coefficient LSBs")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    print(f"{args.bursts} bursts per SNR, mean diagonal {args.level:.0f} LSB, "
          f"loading {'/'.join(str(s) for s in LOAD_STEPS)} x noise variance")
    print()
    header = ("SNR dB", "BER fixed", "BER float", "BER exact", "RMS fixed-float", "RMS fixed-exact",
              "RMS float-exact")
    print("  ".join(f"{h:>15}" if i > 3 else f"{h:>9}" for i, h in enumerate(header)))
    results = []
    for snr_db in SNRS_DB:
        t = compare(rng, snr_db, args.bursts, args.level)
        results.append((snr_db, t))
        row = [f"{snr_db:9.0f}"]
        row += [f"{t[name] / t['bits']:9.2e}" for name in ("fixed", "float", "exact")]
        row += [f"{np.sqrt(t[name] / t['symbols']):15.4f}" for name in ("fixed_float", "fixed_exact", "float_exact")]
        print("  ".join(row))

    print()
    print(f"{'SNR dB':>9}  {'D/2^14':>9}  {'b rms':>9}  {'coeff sat':>9}  {'y sat':>9}  "
          f"{'d sat':>9}  {'max |acc|':>12}")
    for snr_db, t in results:
        print(f"{snr_db:9.0f}  {t['diagonal'] / args.bursts:9.0f}  {t['response_rms'] / args.bursts:9.1f}  "
              f"{t['coeff_saturated']:9d}  {t['y_saturated']:9d}  {t['d_saturated']:9d}  "
              f"{t['acc_max']:12d}")

    # the fixed-point error must stay well under the noise at every SNR
    worst = max(np.sqrt(t["fixed_float"] / t["symbols"]) for _, t in results)
    if worst > 0.05:
        print(f"fixed point departs from floating point: RMS {worst:.4f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
