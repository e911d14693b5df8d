#!/usr/bin/env python3
"""Scan chain order by location."""

import math
import re
import sys

SYNC_FIRST_STAGE = re.compile(r"\.meta(\$|\\?\[|$)")


def order_chain(start, flops, bucket=5.0):
    # Walk from the scan input to the nearest flop not yet taken, searching a grid of buckets
    grid = {}
    for index, (_, x, y) in enumerate(flops):
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    taken = [False] * len(flops)
    order = []
    x, y = start
    length = 0.0
    while len(order) < len(flops):
        cell_x, cell_y = int(x // bucket), int(y // bucket)
        best = None
        radius = 0
        while best is None or radius * bucket <= best[0] + bucket:
            for gx in range(cell_x - radius, cell_x + radius + 1):
                for gy in range(cell_y - radius, cell_y + radius + 1):
                    if max(abs(gx - cell_x), abs(gy - cell_y)) != radius:
                        continue
                    for index in grid.get((gx, gy), ()):
                        if taken[index]:
                            continue
                        distance = abs(flops[index][1] - x) + abs(flops[index][2] - y)
                        if best is None or distance < best[0]:
                            best = (distance, index)
            radius += 1
            if radius > 1000:
                break
        distance, index = best
        taken[index] = True
        order.append(index)
        length += distance
        x, y = flops[index][1], flops[index][2]
    return order, length


def main():
    # Input lines: "start CHAIN X Y" or "flop CHAIN NAME X Y"; output lines: "CHAIN NAME" in order
    starts = {}
    chains = {}
    for line in open(sys.argv[1]):
        fields = line.split()
        if fields[0] == "start":
            starts[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "flop":
            chains.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
    with open(sys.argv[2], "w") as out:
        for chain in sorted(chains, key=int):
            flops = sorted(chains[chain])
            order, length = order_chain(starts[chain], flops)
            # End the chain on another flop, since the last one drives scan_out with no mux
            # between, and a synchronizer's first stage must feed its second stage alone
            for position in range(len(order) - 1, -1, -1):
                if not SYNC_FIRST_STAGE.search(flops[order[position]][0]):
                    order.append(order.pop(position))
                    break
            for index in order:
                out.write(f"{chain} {flops[index][0]}\n")
            print(f"scan_order: chain {chain}: {len(flops)} flops, {length:.0f} um between flops")


if __name__ == "__main__":
    main()
