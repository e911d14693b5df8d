#!/usr/bin/env python3
# Single-group vectors of the input stage

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from binarizer import EGK, FL, REM, TAB, TABLES, TR, TU, UEGK  # noqa: E402
from commands import se  # noqa: E402
from gen_cases import word_groups  # noqa: E402

KIND_NAMES = ("FL", "TU", "TR", "EGK", "UEGK", "REM", "TAB")

# Every value up to 1023, far past the largest one-group value of any kind
# whose length grows with the value, then every bit above it alone, with all
# bits below it, and as part of the full word
LOW_VALUES = range(1024)
HIGH_VALUES = sorted({bit | low for bit in (1 << shift for shift in range(10, 16)) for low in (0, 1, bit - 1)}
                     | {0xFFFF, 0xFC00, 0x8001})


def values(kind, param):
    """Values in the range that the kind allows for this parameter."""
    if kind == TU:
        return range(param + 1) if param else range(0)
    if kind == TR and param & 7 > 4:
        return range(0)
    if kind == UEGK and param & 15 == 0:
        return range(0)
    if kind == TAB:
        return range(len(TABLES[param & 3]))
    return list(LOW_VALUES) + HIGH_VALUES


def main():
    parser = argparse.ArgumentParser(description="Write every SE word of the checked range with its "
                                                 "model verdict: 1 for exactly one group, else 0.")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    total = 0
    with open(arguments.out, "w") as handle:
        for kind in (FL, TU, TR, EGK, UEGK, REM, TAB):
            count = 0
            singles = 0
            for bypass in (0, 1):
                for param in range(64):
                    for value in values(kind, param):
                        word = se(kind, value, param, 0, 0, bypass)
                        single = int(word_groups(word) == 1)
                        handle.write(f"{word:010x} {single}\n")
                        count += 1
                        singles += single
            total += count
            print(f"single_group_vectors: {KIND_NAMES[kind]:4s} {count:7d} words, {singles:6d} of one group",
                  flush=True)
    print(f"single_group_vectors: {total} words in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
