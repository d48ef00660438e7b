#!/usr/bin/env python3
"""Write the port bench cases into tests/cases/ports/<case>.

Each case directory holds three files for $readmemh, each with a first comment line that gives
the command that wrote it.

samples.hex  one smp_data word a line (I in [23:12], Q in [11:0]), one sample every
             clk_sample cycle with smp_valid at 1
frames.hex   ten words for each transmitted codeword: its code field, the sample index of its
             first pilot symbol's centre, then eight words of information bits, bit i in word
             i div 32 at bit i mod 32, unused words zero
meta.hex     one value a line:
               0  number of samples
               1  number of transmitted codewords
               2  CTRL value to program
               3  CAPS value to program
               4  LLR value to program
               5  SYNC value to program
               6  carrier offset as a FREQUENCY word, signed, in 2^-24 cycle a sample
"""

import argparse
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.channel import (PILOT_LENGTH, ChannelSettings, Uplink, quantize, render, render_signal,
                           sample_words)
from model.codes import CODE_FIELD

GENERATOR = "model/make_port_cases.py"

# Codeword symbols of the first_* cases take 1,024 or 1,900 LSB at random, which LLR.SCALE 4
# turns into channel LLRs of 1 and 2.
DEFAULT_CASES = {
    "first_n128": "--code 128 --codewords 3 --idle 70 --phase 180 --ctrl 0x1 --caps 0x11 --llr 4 --amplitudes 1024,1900",
    "first_n256": "--code 256 --codewords 3 --idle 70 --phase 180 --ctrl 0x3 --caps 0x11 --llr 4 --amplitudes 1024,1900",
    "first_n512": "--code 512 --codewords 3 --idle 70 --phase 180 --ctrl 0x5 --caps 0x11 --llr 4 --amplitudes 1024,1900",
    "sample_reset_n128": "--code 128 --codewords 12 --ctrl 0x9",
    "sample_reset_n256": "--code 256 --codewords 10 --ctrl 0xb",
    "sample_reset_loss10": "--code 256 --codewords 20 --ctrl 0xb --sync 0xa219",
    "step180_n256": "--code 256 --codewords 20 --ctrl 0x3 --caps 0x22 --frequency=-1.5e-4 --step 1:180",
    "step169_n128": "--code 128 --codewords 20 --ctrl 0x1 --caps 0x22 --frequency=-1.5e-4 --step 1:168.7",
    "edge_step177_n256": "--code 256 --codewords 30 --idle 70 --ctrl 0xb --caps 0x22 --frequency=-1.61e-3 --step 1:177",
    "edge_step175_n512": "--code 512 --codewords 28 --idle 70 --ctrl 0xd --caps 0x22 --frequency=-8.27e-4 --step 1:175",
    "edge_step170_n128": "--code 128 --codewords 30 --idle 70 --ctrl 0x9 --caps 0x22 --frequency=2.85e-3 --step 1:170",
    "edge_n128": "--code 128 --codewords 30 --idle 70 --ctrl 0x9 --frequency=-3.05e-3",
}


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Write port bench cases.")
    parser.add_argument("--case", help="case name; without it every default case is written")
    parser.add_argument("--out", default="tests/cases/ports")
    parser.add_argument("--code", type=int, default=256)
    parser.add_argument("--codewords", type=int, default=4)
    parser.add_argument("--idle", type=int, default=40, help="idle symbols before the first frame")
    parser.add_argument("--trailing", type=int, default=40, help="idle symbols after the last frame")
    parser.add_argument("--amplitude", type=float, default=1000.0, help="pilot amplitude, LSB")
    parser.add_argument("--amplitudes", default=None,
                        help="codeword symbol amplitudes in LSB, comma-separated, one drawn for each symbol")
    parser.add_argument("--frequency", type=float, default=0.0, help="carrier offset, cycles a symbol")
    parser.add_argument("--phase", type=float, default=0.0, help="carrier phase, degrees")
    parser.add_argument("--step", action="append", default=[], metavar="FRAME:DEGREES",
                        help="phase step from the first pilot symbol of a frame on")
    parser.add_argument("--ctrl", type=lambda text: int(text, 0), default=0xD)
    parser.add_argument("--caps", type=lambda text: int(text, 0), default=0xFF)
    parser.add_argument("--llr", type=lambda text: int(text, 0), default=0x40)
    parser.add_argument("--sync", type=lambda text: int(text, 0), default=0x3219)
    parser.add_argument("--seed", type=int, default=None)
    parser.add_argument("--ebn0", type=float, default=None, help="Eb/N0 in dB; without it no noise")
    parser.add_argument("--clock-ppm", type=float, default=0.0, help="sample clock fast by this much")
    return parser.parse_args(argv)


def write_case(name, argv, out):
    arguments = parse_arguments(argv)
    seed = arguments.seed if arguments.seed is not None else sum(ord(letter) for letter in name)
    rng = np.random.default_rng(seed)

    # UPLINK
    uplink = Uplink()
    uplink.add_idle(arguments.idle)
    for _ in range(arguments.codewords):
        uplink.add_frame(arguments.code, rng)
    uplink.add_idle(arguments.trailing)

    if arguments.amplitudes:
        choices = np.array([float(text) for text in arguments.amplitudes.split(",")]) / arguments.amplitude
        for frame in uplink.frames:
            first = frame.first_symbol + PILOT_LENGTH
            for position in range(frame.n):
                uplink.symbols[first + position] *= rng.choice(choices)

    steps = []
    for text in arguments.step:
        frame, degrees = text.split(":")
        steps.append((uplink.frames[int(frame)].first_symbol, float(degrees)))

    # Without --ebn0 the case is noise-free, so every channel decision is right.
    settings = ChannelSettings(ebn0_db=arguments.ebn0, amplitude=arguments.amplitude,
                               frequency=arguments.frequency, phase_degrees=arguments.phase,
                               phase_steps=steps, clock_ppm=arguments.clock_ppm)
    if arguments.ebn0 is None:
        real, imaginary = quantize(render_signal(uplink, settings))
    else:
        real, imaginary = quantize(render(uplink, settings, rng))
    words = sample_words(real, imaginary)
    frequency_word = int(round(arguments.frequency / 2.0 * 2 ** 24))

    # OUTPUT FILES
    command = " ".join([GENERATOR, "--case", name] + argv)
    header = "// generated by %s\n" % command
    directory = os.path.join(out, name)
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        handle.write(header)
        handle.write("".join("%06x\n" % word for word in words))

    with open(os.path.join(directory, "frames.hex"), "w") as handle:
        handle.write(header)
        for frame in uplink.frames:
            first_sample = int(round(2 * frame.first_symbol * (1.0 + arguments.clock_ppm * 1e-6)))
            handle.write("%08x\n%08x\n" % (CODE_FIELD[frame.n], first_sample))
            packed = [0] * 8
            for bit, value in enumerate(frame.information):
                packed[bit // 32] |= int(value) << (bit % 32)
            handle.write("".join("%08x\n" % word for word in packed))

    meta = [len(words), len(uplink.frames), arguments.ctrl, arguments.caps, arguments.llr,
            arguments.sync, frequency_word & 0xFFFF]
    with open(os.path.join(directory, "meta.hex"), "w") as handle:
        handle.write(header)
        handle.write("".join("%x\n" % value for value in meta))

    print("%-20s %6d samples %3d codewords" % (name, len(words), len(uplink.frames)))


def main():
    argv = sys.argv[1:]
    known = parse_arguments(argv)
    if known.case is None:
        for name, text in DEFAULT_CASES.items():
            write_case(name, text.split(), known.out)
        return

    # The case name and output folder are left out of the options recorded in the headers.
    recorded = []
    skip = False
    for text in argv:
        if skip:
            skip = False
            continue
        if text in ("--case", "--out"):
            skip = True
            continue
        if text.startswith("--case=") or text.startswith("--out="):
            continue
        recorded.append(text)
    if not recorded and known.case in DEFAULT_CASES:
        recorded = DEFAULT_CASES[known.case].split()
    write_case(known.case, recorded, known.out)


if __name__ == "__main__":
    main()
