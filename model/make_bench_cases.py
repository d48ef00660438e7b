#!/usr/bin/env python3
#!/usr/bin/env python3
"""Write the top-level testbench cases into tests/cases/bench/<case>.

Each case directory holds three files for $readmemh, each with a first comment line that
gives the command that wrote it.

samples.hex  one smp_data word a line (I in [23:12], Q in [11:0]), one sample every
             clk_sample cycle with smp_valid at 1
frames.hex   nine words for each transmitted codeword, in order: a code word (bits [1:0]
             CTRL.CODE, bit 4 set when the model decodes the codeword from the ideal symbol
             centres with the carrier and timing offsets removed), then eight words of
             information bits, bit i in word i div 32 at bit i mod 32, unused words zero
meta.hex     one value a line:
               0  number of samples
               1  number of transmitted codewords
               2  n of the first codeword
               3  LLR value to program (SCALE)
               4  CTRL value to program (ENABLE, CODE of the first codeword, ET_EN)
               5  CAPS value to program
               6  PILOT value to program
               7  sample index of the first pilot symbol's centre, before the timing offset
               8  samples in one transfer frame of the first code, 2 (32 + n)
               9  index of the first codeword after the gap, 0 without a gap
              10  gap length in symbols, 0 without a gap
              11  codewords that the model decodes from the ideal symbol centres
"""

import argparse
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.channel import (DEFAULT_PILOT, PILOT_LENGTH, ChannelSettings, Uplink, ideal_symbols,
                           quantize, render_noise, render_signal, sample_words)
from model.codes import CODE_FIELD
from model.receiver import receive_codeword

GENERATOR = "model/make_bench_cases.py"

DEFAULT_CASES = {
    "n256": "--codes 256 --codewords 6 --ebn0 5 --frequency=-4e-5 --phase=-30 --timing 0.2 --ppm=-10",
    "carrier": "--codes 256 --codewords 8 --ebn0 6 --frequency 2e-4 --phase 60 --phase-step 4:45",
    "timing": "--codes 256 --codewords 8 --ebn0 6 --timing 0.3 --ppm 50 --phase=-15",
    "lock": "--codes 256 --codewords 12 --ebn0 6 --frequency 1e-4 --phase 60 --timing 0.25 --ppm 30 --gap 4:2200",
    "n128_caps": "--codes 128 --codewords 20 --ebn0 6 --frequency 3e-5 --phase 45 --timing=-0.15 --ppm 5 --et 0",
    "reset512": "--codes 512 --codewords 7 --ebn0 7 --frequency 3e-5 --phase 30 --et 0 --caps 0x33",
    "resets256": "--codes 256 --codewords 10 --ebn0 6 --frequency 3e-5 --phase 30 --timing 0.1 --et 0",
    "settings": "--codes 256,256,256,256,256,128,128,128,128,512,512,256,256,128,128,128 --codewords 16 --amplitude 1900 --phase=-90 --timing 0.04 --pilot 0xe36ee2c0",
    "fullscale_mixed": "--codes 512,512,256,128,512,256,128,512,256 --codewords 21 --amplitude 1024 --scale 255 --et 0 --phase=-90",
    "codechg": "--codes 512,128,256 --codewords 12 --ebn0 7 --frequency 3e-5 --phase 30",
    "lane_phase": "--codes 512 --codewords 5 --timing 0.05 --et 0 --lane-phase 60",
    # Each flipped codeword of stoprule (all-zero information) reaches an iteration in which
    # every row reads even parity while decisions still change, all in one lane position, 0 to
    # 7 in codewords 1 to 8 and 6 in codeword 9. A search with the model over random inverted
    # symbols found them.
    "stoprule": "--codes 128,128,128,128,128,128,128,128,128,512 --codewords 10 --amplitude 1024 --scale 8"
                " --et 0 --zero 1 --zero 2 --zero 3 --zero 4 --zero 5 --zero 6 --zero 7 --zero 8 --zero 9"
                " --flips 1:44,63,71,77,96 --flips 2:21,35,47,98,111,126 --flips 3:45,64,69,102,104,118"
                " --flips 4:54,61,70,90,91,117 --flips 5:38,41,64,67,126 --flips 6:29,33,67,68,110"
                " --flips 7:16,28,51,67,92,127 --flips 8:15,48,51,56,73,78"
                " --flips 9:7,48,122,124,129,194,230,291,327,356,394,437,476,503,508"
                " --amplitude-of 2:512 --amplitude-of 8:512 --amplitude-of 9:512",
    "workload_caps": "--codes 512 --codewords 10 --ebn0 5 --frequency 5e-5 --phase 20 --timing 0.1 --ppm 10 --et 0",
}


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Write top-level testbench cases.")
    parser.add_argument("--case", help="case name; without it every default case is written")
    parser.add_argument("--out", default="tests/cases/bench")
    parser.add_argument("--list", action="store_true", help="print the default cases")
    parser.add_argument("--codes", default="512", help="code lengths, used in turn, e.g. 512,256")
    parser.add_argument("--codewords", type=int, default=4)
    parser.add_argument("--ebn0", type=float, default=None, help="Eb/N0 in dB, none for no noise")
    parser.add_argument("--amplitude", type=float, default=1000.0, help="symbol-centre amplitude, LSB")
    parser.add_argument("--frequency", type=float, default=0.0, help="carrier offset, cycles a symbol")
    parser.add_argument("--phase", type=float, default=0.0, help="carrier phase, degrees")
    parser.add_argument("--phase-step", action="append", default=[], metavar="FRAME:DEGREES",
                        help="phase step at the first pilot symbol of a frame")
    parser.add_argument("--timing", type=float, default=0.0, help="symbol delay, symbols")
    parser.add_argument("--ppm", type=float, default=0.0, help="sample clock offset, fast when positive")
    parser.add_argument("--idle", type=int, default=40, help="noise-only symbols before the first frame")
    parser.add_argument("--trailing", type=int, default=40, help="noise-only symbols after the last frame")
    parser.add_argument("--gap", default=None, metavar="FRAME:SYMBOLS",
                        help="noise-only symbols sent before the given frame")
    parser.add_argument("--seed", type=int, default=None, help="payload and noise seed")
    parser.add_argument("--scale", type=int, default=64)
    parser.add_argument("--et", type=int, default=1)
    parser.add_argument("--caps", type=lambda text: int(text, 0), default=0xFF)
    parser.add_argument("--pilot", type=lambda text: int(text, 0), default=DEFAULT_PILOT)
    parser.add_argument("--lanes", type=int, default=8, help="lane count for the model's caps")
    parser.add_argument("--lane-phase", type=float, default=0.0, metavar="DEGREES",
                        help="codeword symbols in alternate groups of eight turned by +DEGREES and -DEGREES")
    parser.add_argument("--zero", type=int, action="append", default=[], metavar="FRAME",
                        help="frame with all-zero information bits")
    parser.add_argument("--flips", action="append", default=[], metavar="FRAME:SYMBOLS",
                        help="codeword symbols of a frame sent inverted, comma-separated")
    parser.add_argument("--amplitude-of", action="append", default=[], metavar="FRAME:LSB",
                        help="codeword symbol amplitude of a frame, the pilot keeping --amplitude")
    return parser.parse_args(argv)


def build_uplink(arguments, rng):
    codes = [int(text) for text in arguments.codes.split(",")]
    gap_frame, gap_symbols = (0, 0)
    if arguments.gap:
        gap_frame, gap_symbols = (int(text) for text in arguments.gap.split(":"))

    uplink = Uplink(pilot=arguments.pilot)
    uplink.add_idle(arguments.idle)
    for index in range(arguments.codewords):
        if gap_symbols and index == gap_frame:
            uplink.add_idle(gap_symbols)
        uplink.add_frame(codes[index % len(codes)], rng, zero=index in arguments.zero)
    uplink.add_idle(arguments.trailing)

    # CODEWORD SYMBOL CHANGES
    # The turn and the amplitude are relative to the pilot, whose symbols keep --amplitude.
    flips = {}
    for text in arguments.flips:
        frame, positions = text.split(":")
        flips[int(frame)] = [int(position) for position in positions.split(",")]
    amplitudes = {}
    for text in arguments.amplitude_of:
        frame, value = text.split(":")
        amplitudes[int(frame)] = float(value) / arguments.amplitude
    turn = np.exp(1j * np.radians(arguments.lane_phase))
    for index, frame in enumerate(uplink.frames):
        assert all(position < frame.n for position in flips.get(index, [])), "flip outside the codeword"
        first = frame.first_symbol + PILOT_LENGTH
        for position in range(frame.n):
            value = uplink.symbols[first + position] * amplitudes.get(index, 1.0)
            if position in flips.get(index, []):
                value = -value
            if arguments.lane_phase:
                value *= turn if position >> 3 & 1 else np.conj(turn)
            uplink.symbols[first + position] = value
    return uplink, gap_frame if gap_symbols else 0, gap_symbols


def write_case(name, argv, out):
    arguments = parse_arguments(argv)
    seed = arguments.seed if arguments.seed is not None else sum(ord(letter) for letter in name)
    rng = np.random.default_rng(seed)
    uplink, gap_frame, gap_symbols = build_uplink(arguments, rng)

    steps = []
    for text in arguments.phase_step:
        frame, degrees = text.split(":")
        steps.append((uplink.frames[int(frame)].first_symbol, float(degrees)))
    settings = ChannelSettings(ebn0_db=arguments.ebn0, amplitude=arguments.amplitude,
                               frequency=arguments.frequency, phase_degrees=arguments.phase,
                               phase_steps=steps, timing=arguments.timing, clock_ppm=arguments.ppm)

    signal = render_signal(uplink, settings)
    noise = render_noise(len(signal), settings, rng)
    real, imaginary = quantize(signal + noise)

    # Reference decode: the same noise on a signal without carrier or timing offsets.
    ideal = ChannelSettings(amplitude=arguments.amplitude)
    ideal_real, ideal_imaginary = quantize(render_signal(uplink, ideal)[: len(noise)] + noise)
    et_enable = bool(arguments.et)
    cap1, cap2 = arguments.caps & 0xF, arguments.caps >> 4 & 0xF
    decoded = []
    for frame in uplink.frames:
        symbols = ideal_symbols(ideal_real, ideal_imaginary, frame)
        result = receive_codeword(symbols, frame.n, cap1, cap2, et_enable, arguments.scale, arguments.lanes)
        decoded.append(np.array_equal(result.information, frame.information))

    # OUTPUT FILES
    command = " ".join([GENERATOR, "--case", name] + argv)
    header = "// generated by %s\n" % command
    directory = os.path.join(out, name)
    os.makedirs(directory, exist_ok=True)

    words = sample_words(real, imaginary)
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        handle.write(header)
        handle.write("".join("%06x\n" % word for word in words))

    with open(os.path.join(directory, "frames.hex"), "w") as handle:
        handle.write(header)
        for frame, good in zip(uplink.frames, decoded):
            handle.write("%08x\n" % (CODE_FIELD[frame.n] | int(good) << 4))
            packed = [0] * 8
            for bit, value in enumerate(frame.information):
                packed[bit // 32] |= int(value) << (bit % 32)
            handle.write("".join("%08x\n" % word for word in packed))

    first = uplink.frames[0]
    control = 1 | CODE_FIELD[first.n] << 1 | int(et_enable) << 3
    meta = [len(words), len(uplink.frames), first.n, arguments.scale, control, arguments.caps,
            arguments.pilot, 2 * first.first_symbol, 2 * (PILOT_LENGTH + first.n), gap_frame,
            gap_symbols, sum(decoded)]
    with open(os.path.join(directory, "meta.hex"), "w") as handle:
        handle.write(header)
        handle.write("".join("%x\n" % value for value in meta))

    print("%-10s %6d samples %3d codewords, model decodes %d from ideal symbol centres" % (
        name, len(words), len(uplink.frames), sum(decoded)))


def main():
    argv = sys.argv[1:]
    known = parse_arguments(argv)
    if known.list:
        for name, text in DEFAULT_CASES.items():
            print("%-10s %s" % (name, text))
        return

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
