#!/usr/bin/env python3
# Aspect refinement error check

import argparse
import math
import sys

import hemera_model as model

# The bound is the sum of the table's rounding (0.5 LSB), the rounding of the
# first-order correction (0.5 LSB) and the second-order term that the first-order
# refinement leaves out, 32767 * (63 * 2 * pi / 65536)^2 / 2 = 0.598 LSB, plus
# 0.01 LSB for the quantized delta acting on a rounded table value.
DEFAULT_BOUND = 1.61


def main():
    parser = argparse.ArgumentParser(description="measure the aspect refinement against exact trigonometry")
    parser.add_argument("--bound", type=float, default=DEFAULT_BOUND, help="largest allowed error in LSB")
    args = parser.parse_args()

    table = model.standard_table()

    # Measure the table's own rounding at the 1,024 fold points
    table_cos = 0.0
    table_sin = 0.0
    for angle in range(1024):
        c, s = model.fold(table, angle)
        exact = 2 * math.pi * angle / 1024
        table_cos = max(table_cos, abs(c - 32767 * math.cos(exact)))
        table_sin = max(table_sin, abs(s - 32767 * math.sin(exact)))
    print(f"table rounding      cos {table_cos:.4f} LSB  sin {table_sin:.4f} LSB  (1,024 points)")

    # Measure every aspect, with and without the refinement
    refined_cos = 0.0
    refined_sin = 0.0
    step_cos = 0.0
    step_sin = 0.0
    coarse_worst = 0.0
    worst_aspect = 0
    for aspect in range(65536):
        cos_a, sin_a = model.aspect_trig(table, aspect)
        c0, s0 = model.fold(table, aspect >> 6)
        exact = 2 * math.pi * aspect / 65536
        exact_cos = 32767 * math.cos(exact)
        exact_sin = 32767 * math.sin(exact)
        error_cos = abs(cos_a - exact_cos)
        error_sin = abs(sin_a - exact_sin)
        if max(error_cos, error_sin) > max(refined_cos, refined_sin):
            worst_aspect = aspect
        refined_cos = max(refined_cos, error_cos)
        refined_sin = max(refined_sin, error_sin)
        coarse_worst = max(coarse_worst, abs(c0 - exact_cos), abs(s0 - exact_sin))

        # Rotate the rounded table values exactly to isolate the refinement step
        delta = 2 * math.pi * (aspect & 0x3F) / 65536
        step_cos = max(step_cos, abs(cos_a - (c0 * math.cos(delta) - s0 * math.sin(delta))))
        step_sin = max(step_sin, abs(sin_a - (s0 * math.cos(delta) + c0 * math.sin(delta))))
    print(f"refinement step     cos {step_cos:.4f} LSB  sin {step_sin:.4f} LSB  (against the rounded table rotated exactly)")
    print(f"refined aspect      cos {refined_cos:.4f} LSB  sin {refined_sin:.4f} LSB  (65,536 aspects, worst at 0x{worst_aspect:04x})")
    print(f"without refinement  {coarse_worst:.1f} LSB")

    worst = max(table_cos, table_sin, refined_cos, refined_sin)
    if worst > args.bound:
        print(f"ASPECT CHECK FAIL: {worst:.4f} LSB is over the bound of {args.bound} LSB")
        return 1
    print(f"ASPECT CHECK PASS: {worst:.4f} LSB is within the bound of {args.bound} LSB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
