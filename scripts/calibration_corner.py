#!/usr/bin/env python3
# ============================================================================
# calibration_corner.py   PDM burst driving both band parts to saturation
# ============================================================================

import re
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Band 0 at 20.000 kHz, target baseband sample 30, x = (-65535, 65535)
FREQUENCY = 40265
SAMPLE = 30
LIMIT = 65536
STEPS = 8000
SEED = 1


def table(text, name):
    body = re.search(name + r" = \{\{(.*?)\}\};", text, re.S).group(1)
    return np.array([int(v) for v in body.replace("\n", " ").split(",") if v.strip()], dtype=np.int64)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


header = (ROOT / "model/generated/acam_tables.h").read_text()
droop = table(header, "droop_coef")
band = table(header, "band_coef")
cos = table(header, "carrier_cos")
sin = table(header, "carrier_sin")

kernel = np.array([1], dtype=np.int64)
for _ in range(4):
    kernel = np.convolve(kernel, np.ones(24, dtype=np.int64))

# Only PDM periods from `first` on reach sample SAMPLE through the band
# filter, the droop FIR and the CIC. Earlier bits stay 0.
first_input = 8 * SAMPLE + 7 - 31 - 14 - 5
first = first_input * 24
length = (8 * SAMPLE + 8) * 24
inputs = np.arange(first_input, 8 * SAMPLE + 8)
taps = 8 * SAMPLE + 7 - np.arange(32) - first_input
index = ((inputs * FREQUENCY) & 0x3FFFF) >> 8


def band_output(bits):
    pdm = 2 * bits.astype(np.int64) - 1
    start = first - 100
    cic = np.convolve(pdm[start:], kernel)[:length - start]
    c = rnd(cic[inputs * 24 + 23 - start], 2)
    d = np.clip(rnd(np.convolve(c, droop)[:len(c)], 17), -32767, 32767)
    mixed_i = rnd(d * cos[index], 15)
    mixed_q = rnd(-d * sin[index], 15)
    return rnd(int((band * mixed_i[taps]).sum()), 17), rnd(int((band * mixed_q[taps]).sum()), 17)


# Start from the sign of the linear response of xQ - xI to each bit
gain = np.zeros(length)
for period in range(first, length):
    bits = np.zeros(length, dtype=np.int64)
    base_i, base_q = band_output(bits)
    bits[period] = 1
    x_i, x_q = band_output(bits)
    gain[period] = (x_q - base_q) - (x_i - base_i)
bits = (gain > 0).astype(np.int64)

# Single and paired flips that never lower min(-xI, xQ)
random.seed(SEED)
x_i, x_q = band_output(bits)
score = min(-x_i, x_q)
for step in range(STEPS):
    if score >= LIMIT:
        break
    flips = [random.randrange(first, length)]
    if random.random() < 0.3:
        flips.append(random.randrange(first, length))
    for period in flips:
        bits[period] ^= 1
    trial_i, trial_q = band_output(bits)
    if min(-trial_i, trial_q) >= score:
        x_i, x_q, score = trial_i, trial_q, min(-trial_i, trial_q)
    else:
        for period in flips:
            bits[period] ^= 1

if score < LIMIT:
    sys.exit(f"calibration_corner: best x = ({x_i}, {x_q}) after {STEPS} steps")

# Run lengths from period `first`, alternating from a run of 0 bits
runs = []
level, count = 0, 0
for bit in bits[first:]:
    if bit == level:
        count += 1
    else:
        runs.append(count)
        level, count = bit, 1
runs.append(count)
print(f"first period {first}, unrounded x = ({x_i}, {x_q}), {len(runs)} runs")
print(", ".join(map(str, runs)))
