#!/usr/bin/env python3
# Full-load cases for the power measurement

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from bobbio_model import AV1, AVS2, H264, HEVC, run_lanes
from commands import decode
from gen_cases import LANES, case_av1_workload, case_workload_regular, load_contexts, write_case


def regular_workload(fmt, lanes, seed):
    # Keep the one-bin words and load every context that they touch. An AVS2 state takes two
    # entries, so the bench's loads of pairs 0 to 31 leave half of its contexts unloaded.
    result = []
    for lane, commands in enumerate(case_workload_regular(fmt, lanes, seed)):
        words = [word for word in commands if decode(word)[0] != "CTX_LOAD"]
        rng = random.Random(f"{seed}-contexts-{lane}")
        result.append(load_contexts(rng, words, fmt) + words)
    return result


# The HEVC and AV1 cases are the bench's own workloads, rebuilt from the same seeds
CASES = {
    "h264": (H264, lambda lanes: regular_workload(H264, lanes, "workload_h264")),
    "hevc": (HEVC, lambda lanes: case_workload_regular(HEVC, lanes, "workload_regular")),
    "avs2": (AVS2, lambda lanes: regular_workload(AVS2, lanes, "workload_avs2")),
    "av1": (AV1, lambda lanes: case_av1_workload(lanes, "workload_av1")),
}


def main():
    parser = argparse.ArgumentParser(description="Write the full-load cases of the power measurement.")
    parser.add_argument("--out", required=True)
    parser.add_argument("formats", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.formats:
        fmt, build = CASES[name]
        lane_commands = build(LANES)
        lanes = run_lanes(fmt, lane_commands)
        write_case(os.path.join(arguments.out, name), fmt, lane_commands, lanes)
        print(f"power_cases: {name}: {sum(len(c) for c in lane_commands)} commands, "
              f"{sum(len(lane.words) for lane in lanes)} words", flush=True)


if __name__ == "__main__":
    main()
