#!/usr/bin/env python3
"""Noise-free port bench runs near the edge of the carrier range, for the figures of the loop notes.

Usage: tests/ports/edge_sweep.py, after tests/ports/run.sh has built the bench. The cases are
written into build/tests/edge_sweep and are not kept. Each run prints its frames in order: D for
a frame that carries its codeword's bits with DECODED 1, C for DECODED 1 with bits never sent (the
complement), a dot for a lost frame.
"""

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

BENCH = "build/tests/ports/tb_ports"
OUT = "build/tests/edge_sweep"
CTRL = {128: "0x9", 256: "0xb", 512: "0xd"}
CODEWORDS = {128: 30, 256: 30, 512: 28}


def write_case(n, block_offset, step, seed):
    name = "n%d_f%+.3f_s%d" % (n, block_offset, step)
    arguments = ["--code", str(n), "--codewords", str(CODEWORDS[n]), "--idle", "70", "--ctrl", CTRL[n],
                 "--caps", "0x22", "--frequency=%.6e" % (block_offset / (n + 32)), "--seed", str(seed),
                 "--phase", str(seed * 37 % 360)]
    if step:
        arguments += ["--step", "1:%d" % step]
    subprocess.run(["python3", "model/make_port_cases.py", "--case", name, "--out", OUT] + arguments,
                   check=True, capture_output=True)
    return name


def run_case(name):
    log = os.path.join(OUT, name + ".log")
    with open(log, "w") as handle:
        subprocess.run(["timeout", "300", BENCH, "+test=step", "+case=%s/%s" % (OUT, name), "+decode_from=99"],
                       stdout=handle, stderr=subprocess.STDOUT)
    frames = ""
    with open(log) as handle:
        for line in handle:
            match = re.search(r"frame \d+: status ([0-9a-f]{8}), carries codeword (-?\d+)", line)
            if match:
                decoded = int(match.group(1), 16) >> 12 & 1
                frames += "D" if decoded and int(match.group(2)) >= 0 else ("C" if decoded else ".")
    return frames


def main():
    if not os.access(BENCH, os.X_OK):
        print("no port bench at %s, run tests/ports/run.sh first" % BENCH)
        return 1
    cases = []
    for n in (128, 256, 512):
        for block_offset in (-0.49, -0.47, -0.45, -0.43, 0.43, 0.45, 0.47, 0.49):
            for step in (0, 165, 172, 180):
                cases.append((n, block_offset, step, (abs(int(block_offset * 1000)) + step) % 7 + 1))
    with ThreadPoolExecutor(6) as pool:
        names = list(pool.map(lambda case: write_case(*case), cases))
        results = list(pool.map(run_case, names))

    summary = {}
    for case, name, frames in zip(cases, names, results):
        print("%-22s %s" % (name, frames))
        if len(frames) != CODEWORDS[case[0]]:
            print("%s: %d frames for %d codewords" % (name, len(frames), CODEWORDS[case[0]]))
            return 1
        group = ("step" if case[2] else "no step", "0.49" if abs(case[1]) > 0.48 else "0.43 to 0.47")
        lost = [index for index, frame in enumerate(frames) if frame != "D"]
        entry = summary.setdefault(group, [0, 0, 0])
        entry[0] += 1
        entry[1] = max([entry[1]] + lost)
        entry[2] += sum(1 for index, frame in enumerate(frames) if frame == "C" and index >= 4)
    for (kind, offsets), (count, last, inverted) in sorted(summary.items()):
        print("%-8s %-13s %2d runs, last frame lost %2d, %d complements from frame 4 on"
              % (kind, offsets, count, last, inverted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
