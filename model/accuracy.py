import argparse
import sys

import numpy as np

from precoder import (COEFFICIENT_FRACTION, ONE, Engine, EngineFormat, DEFAULT_FORMAT,
                      saturate)


# REALISTIC INPUTS

def quantize(value):
    return (int(round(value.real * ONE)), int(round(value.imag * ONE)))


def random_phase(rng, size=None):
    return np.exp(2j * np.pi * rng.random(size))


def realistic_channel(rng):
    """Diagonal-dominant 16x16 complex channel.

    Beams sit on a ring, so interference falls by 4 for each further neighbour.
    """
    interference = rng.uniform(0.05, 0.3)
    channel = np.zeros((16, 16), dtype=complex)
    for i in range(8):
        for k in range(8):
            block = slice(2 * i, 2 * i + 2), slice(2 * k, 2 * k + 2)
            if i == k:
                gain = rng.uniform(0.7, 1.0, 2) * random_phase(rng, 2)
                leak = rng.uniform(0.02, 0.1, 2) * random_phase(rng, 2)
                channel[block] = np.array([[gain[0], leak[0]], [leak[1], gain[1]]])
            else:
                distance = min(abs(i - k), 8 - abs(i - k))
                level = interference * 0.25 ** (distance - 1)
                magnitude = level * rng.uniform(0.5, 1.0, (2, 2))
                channel[block] = magnitude * random_phase(rng, (2, 2))
    return channel


def realistic_depolarization(rng):
    """D(k) near identity: unit-gain co-polar terms and small cross-polar leakage."""
    blocks = []
    for _ in range(8):
        gain = rng.uniform(0.9, 1.1, 2) * np.exp(1j * rng.uniform(-0.2, 0.2, 2))
        leak = rng.uniform(0.02, 0.15, 2) * random_phase(rng, 2)
        blocks.append(np.array([[gain[0], leak[0]], [leak[1], gain[1]]]))
    return blocks


# ONE TRIAL

def reference(channel, alpha, scale, depol):
    """Coefficients in double precision, in units of one coefficient LSB."""
    inverse = np.linalg.inv(channel + alpha * np.eye(16))
    for k in range(8):
        block = slice(None), slice(2 * k, 2 * k + 2)
        inverse[block] = inverse[block] @ np.linalg.inv(depol[k])
    return scale * inverse * ONE


def trial(rng, formats):
    channel_real = realistic_channel(rng)
    channel = [[quantize(value) for value in row] for row in channel_real]
    channel_exact = np.array([[complex(*value) for value in row] for row in channel]) / ONE

    alpha = int(round(rng.uniform(0.01, 0.5) * ONE))
    depol_real = realistic_depolarization(rng)
    depol = [[quantize(value) for value in block.flatten()] for block in depol_real]
    depol_exact = [np.array([complex(*value) for value in block]).reshape(2, 2) / ONE for block in depol]

    exact_inverse = np.linalg.inv(channel_exact + alpha / ONE * np.eye(16))
    peak = np.abs(exact_inverse).max()
    scale = int(round(min(3.99, rng.uniform(0.6, 1.0) / peak) * ONE))
    exact = reference(channel_exact, alpha / ONE, scale / ONE, depol_exact)

    errors = {}
    for fmt in formats:
        engine = Engine(fmt)
        status, coefficients = engine.refresh(channel, alpha, scale, depol)
        if status != "done":
            errors[fmt] = (status, None)
            continue
        model = np.zeros((16, 16), dtype=complex)
        for b in range(8):
            for k in range(8):
                for r in range(2):
                    for c in range(2):
                        value = coefficients[b][k][r][c]
                        model[2 * b + r, 2 * k + c] = complex(*value)
        clipped = np.vectorize(lambda v: complex(saturate(v.real, 16), saturate(v.imag, 16)))(exact)
        difference = model - clipped
        errors[fmt] = (status, np.concatenate([difference.real.flatten(), difference.imag.flatten()]))
    return errors


# SUMMARY

def summarize(formats, trials, seed):
    rng = np.random.default_rng(seed)
    collected = {fmt: [] for fmt in formats}
    failures = {fmt: 0 for fmt in formats}
    for _ in range(trials):
        for fmt, (status, difference) in trial(rng, formats).items():
            if difference is None:
                failures[fmt] += 1
            else:
                collected[fmt].append(difference)
    print("%6s %8s %9s %9s %12s %12s %8s" % ("field", "fraction", "1/det", "refused", "max |err|",
                                             "> 1 LSB", "rms"))
    for fmt in formats:
        if collected[fmt]:
            values = np.abs(np.concatenate(collected[fmt]))
            over = np.mean(values > 1.0)
            print("%6d %8d %9s %9d %12.3f %12.2e %8.3f" % (
                fmt.field_bits, fmt.fraction, "Q%d.%d" % (fmt.reciprocal_integer, fmt.reciprocal_fraction),
                failures[fmt], values.max(), over, np.sqrt(np.mean(values ** 2))))
        else:
            print("%6d %8d %9s %9d" % (fmt.field_bits, fmt.fraction, "", failures[fmt]))
    return collected, failures


def main():
    parser = argparse.ArgumentParser(
        description="Accuracy of the update engine against double precision over realistic channels.")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep", action="store_true", help="compare field widths around the chosen one")
    parser.add_argument("--field", type=int, default=DEFAULT_FORMAT.field_bits)
    parser.add_argument("--fraction", type=int, default=DEFAULT_FORMAT.fraction)
    arguments = parser.parse_args()
    chosen = EngineFormat(arguments.field, arguments.fraction, DEFAULT_FORMAT.reciprocal_integer)

    if arguments.sweep:
        formats = [EngineFormat(bits, bits - 4, 4) for bits in range(18, 26)]
        formats += [EngineFormat(bits, bits - 3, 4) for bits in (20, 21, 22)]
    else:
        formats = [chosen]
    collected, failures = summarize(formats, arguments.trials, arguments.seed)

    if chosen in collected and failures[chosen] == 0:
        values = np.abs(np.concatenate(collected[chosen]))
        if np.mean(values > 1.0) > 1e-3:
            print("FAIL: more than 0.1% of coefficients are off by more than 1 LSB")
            return 1
        print("PASS")
        return 0
    print("FAIL: the chosen format refused a realistic channel")
    return 1


if __name__ == "__main__":
    sys.exit(main())
