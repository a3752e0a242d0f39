#!/usr/bin/env python3
# Focus magnitude range

import argparse
import sys

# Keep bytecode out of the source tree
sys.dont_write_bytecode = True

from solver import Solver
from stimulus import Random64, random_row

SATURATED = 65535


# Solve random-phase matrices and collect the magnitudes and weights after the last iteration
def measure(lanes, target, seeds, iterations, amplitude):
    magnitudes = []
    saturated = []
    for seed in seeds:
        rng = Random64(seed)
        rows = [random_row(rng, amplitude * 31 // 32, amplitude * 33 // 32) for _ in range(16)]
        solver = Solver(lanes)
        solver.init()
        record = solver.solve(rows, [target] * 16, iterations)[-1]
        magnitudes.extend(record["magnitudes"])
        saturated.append(sum(1 for weight in record["weights"] if weight == SATURATED))
    return min(magnitudes), max(magnitudes), max(saturated)


def main():
    parser = argparse.ArgumentParser(description="Print MAGNITUDE and saturated weights for 16 foci")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--targets", type=int, nargs="+", default=[1500, 2500, 3500, 5000, 8000])
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--iterations", type=int, default=20)
    parser.add_argument("--amplitude", type=int, default=16000)
    arguments = parser.parse_args()

    seeds = [0x100 + index for index in range(arguments.seeds)]
    print(f"focus-range: 16 foci, amplitude {arguments.amplitude}, {arguments.iterations} iterations, "
          f"{arguments.seeds} random-phase matrices")
    print("lanes  target  MAGNITUDE min  MAGNITUDE max  weights at 65535 (most in one matrix)")
    for lanes in arguments.lanes:
        for target in arguments.targets:
            low, high, saturated = measure(lanes, target, seeds, arguments.iterations, arguments.amplitude)
            print(f"{lanes:5d}  {target:6d}  {low:13d}  {high:13d}  {saturated:2d}", flush=True)


if __name__ == "__main__":
    main()
