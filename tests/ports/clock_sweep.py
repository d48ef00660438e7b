#!/usr/bin/env python3
"""Port bench runs with a sample clock offset and noise, for the timing loop figures of the loop notes.

Usage: tests/ports/clock_sweep.py [parallel runs], after tests/ports/run.sh has built the bench. The
cases are written into build/tests/clock_sweep and are not kept. Every run sends 28 codewords of
n = 512 at Eb/N0 4 dB with a random carrier phase and no carrier offset, and prints its frames in
order: D for a frame that carries its codeword's bits with DECODED 1, C for DECODED 1 with bits never
sent, a dot for a lost frame. A missing frame counts as lost.
"""

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

BENCH = "build/tests/ports/tb_ports"
OUT = "build/tests/clock_sweep"
CODEWORDS = 28
SEEDS = range(1, 9)
# Clock offsets in ppm, each with the LOOP values it runs with (the reset value 0x4221, and 0x2221
# with TIMING_KI 2).
OFFSETS = {0: ["4221"], 70: ["4221"], -70: ["4221"], 100: ["4221", "2221"], -100: ["4221", "2221"],
           300: ["4221", "2221"], -300: ["4221", "2221"]}


def write_case(ppm, seed):
    name = "n512_p%+d_s%d" % (ppm, seed)
    arguments = ["--code", "512", "--codewords", str(CODEWORDS), "--idle", str(60 + seed * 7 % 30),
                 "--ctrl", "0xd", "--ebn0", "4.0", "--clock-ppm=%d" % ppm, "--seed", str(seed),
                 "--phase", str(seed * 37 % 360)]
    subprocess.run(["python3", "model/make_port_cases.py", "--case", name, "--out", OUT] + arguments,
                   check=True, capture_output=True)
    return name


def run_case(name, loop):
    log = os.path.join(OUT, "%s_%s.log" % (name, loop))
    with open(log, "w") as handle:
        subprocess.run(["timeout", "900", BENCH, "+test=step", "+case=%s/%s" % (OUT, name), "+decode_from=99",
                        "+loop=%s" % loop], stdout=handle, stderr=subprocess.STDOUT)
    frames = {}
    with open(log) as handle:
        for line in handle:
            match = re.search(r"frame \d+: status ([0-9a-f]{8}), carries codeword (-?\d+)", line)
            if not match:
                continue
            decoded = int(match.group(1), 16) >> 12 & 1
            codeword = int(match.group(2))
            if decoded and codeword >= 0:
                frames[codeword] = "D"
            elif decoded:
                frames[len(frames) + 1000] = "C"
    if not re.search(r"^BENCH (PASS|FAIL)", open(log).read(), re.M):
        raise RuntimeError("%s: the bench did not finish, see %s" % (name, log))
    return "".join(frames.get(index, ".") for index in range(CODEWORDS)), sum(1 for key in frames if key >= 1000)


def main():
    if not os.access(BENCH, os.X_OK):
        print("no port bench at %s, run tests/ports/run.sh first" % BENCH)
        return 1
    parallel = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    runs = [(ppm, seed, loop) for ppm, loops in OFFSETS.items() for seed in SEEDS for loop in loops]
    with ThreadPoolExecutor(parallel) as pool:
        names = list(pool.map(lambda run: write_case(run[0], run[1]), runs))
        results = list(pool.map(lambda pair: run_case(*pair), [(name, run[2]) for name, run in zip(names, runs)]))

    summary = {}
    for (ppm, seed, loop), name, (frames, complements) in zip(runs, names, results):
        print("%-16s LOOP %s %s" % (name, loop, frames))
        entry = summary.setdefault((ppm, loop), [0, 0, 0, 0])
        entry[0] += 1
        entry[1] += frames.count(".")
        entry[2] += frames[8:].count(".")
        entry[3] += complements
    for (ppm, loop), (count, lost, late, complements) in sorted(summary.items()):
        print("%+5d ppm LOOP %s: %d runs, %3d of %d codewords lost, %2d of them from codeword 8 on, %d complements"
              % (ppm, loop, count, lost, count * CODEWORDS, late, complements))
    return 0


if __name__ == "__main__":
    sys.exit(main())
