#!/usr/bin/env python3
# ============================================================================
# fit_image.py : residual image of fitted taps per reference tap
# ============================================================================
import os
import sys

# The fits are small, so keep the linear algebra on one thread
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

import iqc_model as model

BAND   = 0.8
POINTS = 801


def mismatches():
    return {
        "gain 1 + 0.05 cos w": lambda w: 1 + 0.05 * np.cos(w),
        "skew 0.02 sample":    lambda w: np.exp(-1j * 0.02 * w),
    }


def response(taps, reference, w):
    """Complex response Hqq + j Hqi of the Q filters, delays counted from the reference."""
    delays = np.arange(len(taps) // 2) - reference
    basis = np.exp(-1j * np.outer(w, delays))
    half = len(taps) // 2
    return basis @ taps[:half] + 1j * (basis @ taps[half:])


def fit(mismatch, reference, taps=model.TAPS):
    """Least-squares taps that make the Q path times the compensator equal to 1."""
    w = np.linspace(-BAND * np.pi, BAND * np.pi, POINTS)
    gain = mismatch(w)
    delays = np.arange(taps) - reference
    basis = np.exp(-1j * np.outer(w, delays))
    columns = np.hstack([gain[:, None] * basis, 1j * gain[:, None] * basis])
    rows = np.vstack([columns.real, columns.imag])
    target = np.concatenate([np.ones(POINTS), np.zeros(POINTS)])
    solution = np.linalg.lstsq(rows, target, rcond=None)[0]
    return w, gain, solution


def image_db(total):
    """Worst and mean-power image over the band for a total Q response."""
    ratio = np.abs(1 - total) / np.abs(1 + total)
    worst = 20 * np.log10(ratio.max())
    mean = 10 * np.log10(np.mean(ratio ** 2))
    return worst, mean


def main():
    print(f"TAPS {model.TAPS}, band |w| <= {BAND} pi, {POINTS} frequencies, image as worst / mean power (dB)")
    print(f"{'mismatch':22s} {'reference':>9s} {'uncorrected':>15s} {'fitted':>15s} {'s2.10 taps':>15s}")
    for name, mismatch in mismatches().items():
        for reference in (2, 0):
            w, gain, taps = fit(mismatch, reference)
            quantized = np.clip(np.round(taps * 1024), -2048, 2047) / 1024
            before = image_db(gain)
            after = image_db(gain * response(taps, reference, w))
            rounded = image_db(gain * response(quantized, reference, w))
            print(f"{name:22s} {'delay ' + str(reference):>9s} "
                  f"{before[0]:7.1f} {before[1]:7.1f} {after[0]:7.1f} {after[1]:7.1f} {rounded[0]:7.1f} {rounded[1]:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
