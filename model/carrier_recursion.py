#!/usr/bin/env python3
"""Carrier loop recursion, one step a pilot block, for the figures of the loop notes.

The phase error at each pilot is the wrapped difference between the carrier phase and the NCO
phase, plus Gaussian phase noise. The updates follow tcr_loop_update: full phase at the first
two detections, frequency gain 1/4 at the second, the register gains from the third on (with
2^s, s = log2(2n), standing in for the 2(n + 32) samples of a block), the half-cycle step and
the fold. Frequencies are in cycles a pilot block.
"""

import argparse
import math

import numpy as np


def wrap(value):
    return value - math.floor(value + 0.5)


def run(n, offset, blocks, noise_degrees=0.0, steps=None, carrier_kp=1, carrier_ki=2, second_gain=0.25,
        half_step=True, phase=0.0, rng=None):
    """Return the phase error at each pilot, the worst error across each codeword, the number of
    half-cycle steps, the frequency after each update and the error at each codeword start. The phase noise is added to the
    detected error, and the codeword errors are those of the carrier against the NCO."""
    steps = steps or {}
    stand_in = 2 * (n + 32) / 2 ** int(math.log2(2 * n))
    carrier = phase
    nco = 0.0
    frequency = 0.0
    held = None
    errors = []
    worst = []
    starts = []
    frequencies = []
    step_count = 0
    for block in range(blocks):
        carrier += steps.get(block, 0.0)
        noise = rng.normal(0.0, noise_degrees / 360.0) if noise_degrees else 0.0
        error = wrap(carrier - nco + noise)
        errors.append(error)

        # LOOP FILTER
        if block == 0:
            nco += error
        elif block == 1:
            nco += error
            frequency += error * second_gain * stand_in
        else:
            nco += error * 2.0 ** -carrier_kp
            frequency += error * 2.0 ** -carrier_ki * stand_in

        # HALF-CYCLE STEP AND FOLD
        stepped = False
        if half_step and held is not None and held * error < 0 and abs(held) >= 0.25 and abs(error) >= 0.25:
            frequency += -0.5 if frequency >= 0 else 0.5
            stepped = True
            step_count += 1
        if frequency > 0.5:
            frequency -= 1.0
        elif frequency < -0.5:
            frequency += 1.0
        held = error if block >= 2 and not stepped else None
        frequencies.append(frequency)

        # CODEWORD
        start = wrap(carrier - nco)
        starts.append(start)
        drift = (offset - frequency) * n / (n + 32)
        worst.append(max(abs(wrap(start + drift * x)) for x in (0.0, 0.5, 1.0)))
        carrier += offset
        nco += frequency
    return errors, worst, step_count, frequencies, starts


def main():
    parser = argparse.ArgumentParser(description="Figures of the carrier loop recursion.")
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    trials = arguments.trials

    # SECOND DETECTION WITH PHASE NOISE
    # 7 degrees a block, no offset, n = 128: frequency error after the second detection and
    # the 99.9% phase error over the next three blocks, for the gain of 1/4 and the full step.
    for gain in (0.25, 1.0):
        frequency_errors = []
        phase_errors = []
        for _ in range(trials):
            errors, _, _, frequencies, _ = run(128, 0.0, 5, 7.0, second_gain=gain, phase=rng.uniform(-0.5, 0.5), rng=rng)
            frequency_errors.append(frequencies[1])
            phase_errors.extend(abs(error) for error in errors[2:5])
        rms = math.sqrt(np.mean(np.square(frequency_errors))) * 2 ** 24 / 320
        print("second detection gain %.2f: frequency error %.0f rms (2^-24 cycle a sample), 99.9%% phase error %.0f deg"
              % (gain, rms, np.quantile(phase_errors, 0.999) * 360))

    # LARGE OFFSET AT THE START
    # 2e-4 cycle a symbol at n = 512, noise-free: worst error across codewords 1 to 4.
    for gain in (0.25, 1.0):
        worst_error = 0.0
        for phase in np.linspace(-0.5, 0.5, 64, endpoint=False):
            _, worst, _, _, _ = run(512, 2e-4 * 544, 6, second_gain=gain, phase=phase)
            worst_error = max(worst_error, max(worst[1:5]))
        print("2e-4 at n = 512, second detection gain %.2f: worst codeword error %.0f deg" % (gain, worst_error * 360))

    # TRACKING
    # Reset gains, 7 degrees a block: rms error at the codeword starts after 20 blocks, and
    # half-cycle steps.
    for n in (128, 256, 512):
        squares = []
        step_total = 0
        for _ in range(trials // 20):
            _, _, step_count, _, starts = run(n, rng.uniform(-0.3, 0.3), 220, 7.0, phase=rng.uniform(-0.5, 0.5), rng=rng)
            squares.extend(start * start for start in starts[20:])
            step_total += step_count
        print("tracking n = %d: %.1f deg rms, %d half-cycle steps in %d blocks"
              % (n, math.sqrt(np.mean(squares)) * 360, step_total, trials // 20 * 220))

    # PHASE STEPS AND THE EDGE OF THE RANGE
    # Noise-free. A codeword is bad when its error exceeds 80 degrees anywhere.
    for label, offsets, step_list in (
        ("+-1.5e-4 a symbol, steps 150 to 180", "small", [150, 160, 170, 180, -150, -170]),
        ("0.43 to 0.47 a block, no step or 165 to 180", "edge", [0, 165, 172, 180, -165, -180]),
        ("0.48 to 0.49 a block, no step or 165 to 180", "far", [0, 165, 172, 180, -165, -180]),
    ):
        last = 0
        bad_after = 0
        for n in (128, 256, 512):
            values = {"small": [1.5e-4 * (n + 32)],
                      "edge": [0.43, 0.44, 0.45, 0.46, 0.47],
                      "far": [0.48, 0.485, 0.49]}[offsets]
            for value in values:
                for sign in (1, -1):
                    for step in step_list:
                        for phase in (0.0, 0.3):
                            _, worst, _, _, _ = run(n, sign * value, 40, steps={1: step / 360.0}, phase=phase)
                            bad = [index for index, error in enumerate(worst) if error > 80 / 360.0]
                            last = max([last] + bad)
                            bad_after += sum(1 for index in bad if index >= 2)
        print("%s: last bad codeword %d, %d bad codewords from the third on" % (label, last, bad_after))


if __name__ == "__main__":
    main()
