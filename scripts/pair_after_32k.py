#!/usr/bin/env python3
"""Input stall of a smaller pair after a 32K pair, in the schedule model, and the
permutation's delta, for the specification's section on that boundary."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fdi_addr, fdi_tables  # noqa: E402
from model.fdi_deint import Symbol  # noqa: E402
from model.fdi_memory import Schedule  # noqa: E402

CASES = [
    ((32767, 32767), (fdi_tables.FFT_8K, 4096, 8192)),
    ((32767, 32767), (fdi_tables.FFT_16K, 8192, 16384)),
    ((32767, 32767), (fdi_tables.FFT_8K, 6000, 8192)),
    ((30879, 30879), (fdi_tables.FFT_8K, 5024, 8047)),
    ((27000, 27900), (fdi_tables.FFT_16K, 8614, 13800)),
    ((32767, 32767), (fdi_tables.FFT_8K, 8192, 4096)),
    ((32767, 32767), (fdi_tables.FFT_8K, 6000, 6000)),
]


def delta(fft, offset, count):
    addresses = fdi_addr.permutation(fft, offset, count)
    return count - 1 - int((addresses - 2 * np.arange(len(addresses))).max())


def stall(first, second):
    fft, even, odd = second
    counts = [(fdi_tables.FFT_32K, first[0]), (fdi_tables.FFT_32K, first[1]), (fft, even), (fft, odd)]
    symbols = [Symbol(number=n, subframe=n // 2, index=n % 2, fft=size, count=count,
                      cells=list(range(count)), complete=True)
               for n, (size, count) in enumerate(counts)]
    return Schedule(symbols).run().stats[3].stall


print("32K pair       next pair              model stall  N_O1 + N_o - N_e - 32768")
for first, second in CASES:
    fft, even, odd = second
    formula = first[1] + odd - even - 32768
    print(f"{first[0]:>6} {first[1]:>6}  {fdi_tables.FFT_NAMES[fft]:>3} {even:>6} {odd:>6}  "
          f"{stall(first, second):>14}  {max(formula, 0):>8}")

print()
print("fft  count  delta, first pair  delta, worst pair offset")
for fft in (fdi_tables.FFT_8K, fdi_tables.FFT_16K):
    full = fdi_tables.M_MAX[fft]
    for count in (int(full * 0.6), int(full * 0.75), int(full * 0.98), full):
        first_pair = delta(fft, fdi_addr.pair_offset(fft, 0), count)
        worst = max(delta(fft, offset, count) for offset in range(1 << fdi_tables.NR[fft]))
        print(f"{fdi_tables.FFT_NAMES[fft]:>3} {count:>6}  {first_pair:>17}  {worst:>24}")
