#!/usr/bin/env python3
# Scan chains of a flat netlist

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from cell_outputs import model_outputs

CHAINS = 7
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def plain(name):
    return name.strip().lstrip("\\").strip()


def cell_outputs(model_dir):
    return model_outputs(glob.glob(os.path.join(model_dir, "*.v")))


def read_netlist(text):
    """Instances of the top module with their pins and text spans, and its assigns."""
    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"scan_chains: expected one flat module, found {len(modules)}")
    cells = []
    for found in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master = found.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + NAME + r"|[^()]*?)\s*\)", found.group(3), re.S):
            pins[pin.group(1)] = plain(pin.group(2))
        cells.append({"master": master, "name": plain(found.group(2)), "pins": pins,
                      "span": found.span(3)})
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|\d+'b[01])\s*;", text, re.M):
        aliases[plain(left)] = plain(right)
    return cells, aliases


def trace(chain, cells, aliases, outputs):
    """Walk from scan_out back to scan_in; return the flops from scan_in on, the inversions and
    the cells passed between them."""
    driver = {}
    for index, cell in enumerate(cells):
        model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell["master"])
        for pin, net in cell["pins"].items():
            if pin in outputs.get(model, ()):
                driver[net] = (index, pin)
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    passed = {"buffers": 0, "inverters": 0, "clamps": 0}
    for _ in range(200000):
        while net in aliases:
            net = aliases[net]
        if net == start:
            return list(reversed(flops)), inversions, passed
        if net not in driver:
            raise ValueError(f"net {net} has no driver")
        index, pin = driver[net]
        cell = cells[index]
        master = cell["master"]
        if master.startswith("SDF"):
            if pin != "QN":
                raise ValueError(f"{cell['name']} drives the chain from {pin}")
            flops.append(index)
            inversions += 1
            net = cell["pins"].get("SI", "")
        elif re.match(r"(BUF|HB)\w*_ASAP7", master):
            passed["buffers"] += 1
            net = cell["pins"]["A"]
        elif master.startswith("INV"):
            passed["inverters"] += 1
            inversions += 1
            net = cell["pins"]["A"]
        elif master.startswith("AND2") and cell["name"].startswith("u_iso/"):
            passed["clamps"] += 1
            net = cell["pins"]["A"]
        else:
            raise ValueError(f"the chain meets {master} {cell['name']} at net {net}")
    raise ValueError("the chain does not end")


def break_chain(text, cells, chain_flops, kind):
    """A copy of the netlist with one chain cut: the SI pin of a middle flop tied low, or the SI
    nets of two neighbouring flops exchanged."""
    middle = len(chain_flops) // 2
    first = cells[chain_flops[middle]]
    second = cells[chain_flops[middle + 1]] if middle + 1 < len(chain_flops) else None
    edits = []
    if kind == "tie":
        edits.append((first, "1'b0"))
        what = f"SI of {first['name']} (position {middle}) tied low"
    else:
        if second is None:
            sys.exit("scan_chains: the chain is too short to swap two flops")
        edits.append((first, second["pins"]["SI"]))
        edits.append((second, first["pins"]["SI"]))
        what = f"SI nets of {first['name']} and {second['name']} (positions {middle} and {middle + 1}) exchanged"
    for cell, net in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        start, end = cell["span"]
        body = text[start:end]
        reference = net if net.startswith("1'b") or re.fullmatch(NAME, net) else "\\" + net + " "
        body, count = re.subn(r"\.SI\s*\(\s*(?:\\\S+\s|[^()]*?)\s*\)", lambda _: f".SI({reference})", body)
        if count != 1:
            sys.exit(f"scan_chains: cannot edit SI of {cell['name']}")
        text = text[:start] + body + text[end:]
    return text, what


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--break", dest="cut", default="")
    parser.add_argument("--broken", default="")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells, aliases = read_netlist(text)
    outputs = cell_outputs(arguments.models)
    print(f"scan_chains: {len(cells)} instances, {sum(c['master'].startswith('SDF') for c in cells)} scan flops")

    chains = []
    failed = False
    for chain in range(CHAINS):
        try:
            flops, inversions, passed = trace(chain, cells, aliases, outputs)
        except ValueError as error:
            print(f"scan_chains: chain {chain}: broken, {error}")
            failed = True
            continue
        chains.append((chain, flops, inversions))
        print(f"scan_chains: chain {chain}: {len(flops)} flops from {cells[flops[0]]['name']} "
              f"to {cells[flops[-1]]['name']}; on the way buffers {passed['buffers']}, "
              f"inverters {passed['inverters']}, clamps {passed['clamps']}")

    # Find scan flops on no chain
    in_chains = {index for _, flops, _ in chains for index in flops}
    loose = [cell["name"] for index, cell in enumerate(cells)
             if cell["master"].startswith("SDF") and index not in in_chains]
    if loose and not failed:
        print(f"scan_chains: {len(loose)} scan flops on no chain, such as {loose[0]}")
        failed = True

    with open(arguments.report, "w") as report:
        report.write("chain\tposition\tinstance\n")
        for chain, flops, _ in chains:
            for position, index in enumerate(flops):
                report.write(f"{chain}\t{position}\t{cells[index]['name']}\n")
    if failed:
        sys.exit(1)

    with open(arguments.plusargs, "w") as handle:
        for chain, flops, inversions in chains:
            handle.write(f"+length{chain}={len(flops)}\n+invert{chain}={inversions % 2}\n")

    if arguments.cut:
        kind, _, number = arguments.cut.partition(":")
        number = int(number) if number.isdigit() else 0 if not number else -1
        if kind not in ("tie", "swap") or not 0 <= number < CHAINS:
            sys.exit(f"scan_chains: unknown break {arguments.cut}")
        broken, what = break_chain(text, cells, chains[number][1], kind)
        with open(arguments.broken, "w") as handle:
            handle.write(broken)
        print(f"scan_chains: broken copy, chain {number}: {what}")


if __name__ == "__main__":
    main()
