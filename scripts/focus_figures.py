#!/usr/bin/env python3
# ============================================================================
# focus_figures.py   Focus delay errors against the spherical delay
# ============================================================================

import argparse
import pathlib

import numpy as np

SPEED_OF_SOUND = 343.0
BASEBAND_RATE  = 3.125e6 / 192
CHECK_FREQUENCY = 50e3
GEOMETRY = pathlib.Path(__file__).resolve().parent.parent / "tests/cases/geometry.csv"

# Default grid and delay base of the register map
U0, DU, V0, DV = -32390, 820, 24190, -820
COLS, ROWS = 80, 60
DELAY_BASE = 8
PAIR_OFFSET = 43691


def geometry_registers():
    points = np.loadtxt(GEOMETRY, delimiter=",", comments="#", skiprows=7)[:, 1:]
    values = points * BASEBAND_RATE / SPEED_OF_SOUND * 2 ** 14
    return (np.sign(values) * np.floor(np.abs(values) + 0.5)).astype(np.int64)


def signed(value, bits):
    value = value & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


# ----------------------------------------------------------------------------
# Delivered delay, integer arithmetic of the specification
# ----------------------------------------------------------------------------

def delivered_delay(gx, gy, curvature):
    pair = np.where(np.arange(len(gx)) % 2 == 1, PAIR_OFFSET, 0).astype(np.int64)
    row = np.arange(ROWS)[:, None, None]
    col = np.arange(COLS)[None, :, None]

    column_step = (gx * DU) >> 6
    row_step = (gy * DV) >> 6
    radius_square = ((gx * gx) >> 20) + ((gy * gy) >> 20)
    constant = (curvature * radius_square) >> 17
    base = (DELAY_BASE << 24) + pair - (constant << 13)
    start = base + ((gx * U0) >> 6) + ((gy * V0) >> 6)
    offset = ((base + (1 << 16)) >> 17) & 0xFFF

    tau = signed(start + row * row_step + col * column_step, 36)
    far = signed((tau >> 11) - (offset << 6), 18)
    square = (far * far) >> 18
    term = (curvature * square) >> 17
    return np.clip(((tau >> 13) + term + 1) >> 1, 0, 131071) / 1024.0


# ----------------------------------------------------------------------------
# Errors in periods of the check frequency
# ----------------------------------------------------------------------------

def errors(curvature):
    gx, gy = geometry_registers().T
    x = gx * 2.0 ** -14
    y = gy * 2.0 ** -14
    u = (U0 + np.arange(COLS) * DU) / 65536
    v = (V0 + np.arange(ROWS) * DV) / 65536
    far = u[None, :, None] * x + v[:, None, None] * y
    radius_square = x * x + y * y
    pair = np.where(np.arange(len(gx)) % 2 == 1, PAIR_OFFSET / 2 ** 24, 0)

    h = curvature * 2.0 ** -20
    distance = 1 / (2 * h)
    exact = distance - np.sqrt(distance ** 2 - 2 * distance * far + radius_square)
    second_order = far + h * (far * far - radius_square)

    period = BASEBAND_RATE / CHECK_FREQUENCY
    delivered = delivered_delay(gx, gy, curvature) - DELAY_BASE - pair
    return (np.abs(second_order - exact).max() / period,
            np.abs(delivered - exact).max() / period,
            np.abs(far - exact).max() / period)


def main():
    parser = argparse.ArgumentParser(description="Print the focus error table.")
    parser.add_argument("curvature", nargs="*", type=int, default=[31567, 22098, 11049, 5524])
    args = parser.parse_args()

    metres_per_unit = SPEED_OF_SOUND * 2 ** 20 / (2 * BASEBAND_RATE)
    print(f"{'Curvature':>9s}  {'Distance':>9s}  {'Second order':>12s}  {'Delivered':>9s}  {'Far field':>9s}")
    for curvature in args.curvature:
        second_order, delivered, far_field = errors(curvature)
        print(f"{curvature:9d}  {metres_per_unit / curvature:7.3f} m  {second_order:12.4f}"
              f"  {delivered:9.4f}  {far_field:9.4f}")
    print(f"errors in periods of {CHECK_FREQUENCY / 1e3:.0f} kHz, limit 1/16 = {1 / 16:.4f}")


if __name__ == "__main__":
    main()
