#!/usr/bin/env python3
# =============================================================================
# rate_study.py : frames held and code bits under rate control
# =============================================================================

import argparse
import contextlib
import math
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fsc_model as model  # noqa: E402

BUDGET = 10240
QINIT  = 3
POST   = 0
FRAMES = 75
SEED   = 1


# -----------------------------------------------------------------------------
# Contents
# -----------------------------------------------------------------------------
def clamp_pixel(value):
    return min(max(math.trunc(value), 0), model.PIX_MAX)


# Gradient with a ripple and a bright disc of radius 10 that moves with t.
# x is the column and y the row.
def scene(t, generator):
    centre_x = 20 + 15 * math.sin(0.3 * t)
    centre_y = 30 + 12 * math.cos(0.2 * t)
    pixels = []
    for y in range(model.TILE):
        row = []
        for x in range(model.TILE):
            value = (300 + 2.5 * x + 1.5 * y + 25 * math.sin(0.7 * x) * math.cos(0.5 * y)
                     + generator.randint(-4, 4))
            distance = math.hypot(x - centre_x, y - centre_y)
            if distance < 10:
                value += 350 - 20 * distance
            row.append(clamp_pixel(value))
        pixels.append(row)
    return pixels


def flat_noise(spread):
    def content(t, generator):
        return [[clamp_pixel(500 + generator.randint(-spread, spread)) for _ in range(model.TILE)]
                for _ in range(model.TILE)]
    return content


# Flat with noise of +-3, and +-48 in the last eight rows, so that strip 7
# alone runs far over its share.
def busy_strip_7(t, generator):
    return [[clamp_pixel(500 + generator.randint(-48, 48) if y >= 56 else 500 + generator.randint(-3, 3))
             for _ in range(model.TILE)] for y in range(model.TILE)]


CONTENTS = {
    "scene":     scene,
    "flat +-4":  flat_noise(4),
    "flat +-16": flat_noise(16),
    "strip 7":   busy_strip_7,
}


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
# Rule of the earlier releases for comparison: no carry, so the next frame's
# first step sees strips 0 to 6 only and strip 7 is never charged.
class PreviousRule(model.Slice):

    def code(self, event, pixels):
        coded = super().code(event, pixels)
        self.carry = 0
        return coded


# Two alternatives that were weighed against the rule, both with the carry
# held within two shares: the carry added to every E_s, and the carry in the
# next frame's first step alone.
def every_step(q, carry, spent, strip, budget):
    share = model.strip_share(budget)
    excess = carry + spent - strip * share
    margin = budget // 32
    if excess > margin and q < model.Q_MAX:
        return q + 1
    if excess < -margin and q > 0:
        return q - 1
    return q


def first_step_only(coded, config):
    return every_step(coded.steps[0], coded.carry, sum(coded.code_bits[:model.STRIPS - 1]),
                      model.STRIPS - 1, config.budget)


def strip_without_carry(strip, steps, code_bits, carry, config):
    if strip == 1:
        return steps[0]
    return every_step(steps[-1], 0, sum(code_bits[:strip - 1]), strip - 1, config.budget)


def carry_two_shares(coded, config):
    share = model.strip_share(config.budget)
    error = coded.carry + sum(coded.code_bits) - model.STRIPS * share
    return min(max(error, -2 * share), 2 * share)


ALTERNATIVES = {
    "every":  {"next_step": every_step, "frame_carry": carry_two_shares},
    "first":  {"frame_step": first_step_only, "strip_step": strip_without_carry,
               "frame_carry": carry_two_shares},
}

RULES = {
    "carry":    model.Slice,
    "previous": PreviousRule,
    "every":    model.Slice,
    "first":    model.Slice,
}


@contextlib.contextmanager
def rule_functions(rule):
    saved = {name: getattr(model, name) for name in ALTERNATIVES.get(rule, {})}
    for name, function in ALTERNATIVES.get(rule, {}).items():
        setattr(model, name, function)
    try:
        yield
    finally:
        for name, function in saved.items():
            setattr(model, name, function)


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# One noise stream per run, drawn frame by frame in raster order. The pixel
# port is not timed: at 512 words and 8 idle cycles a frame no word is dropped,
# so the frames reach the allocator exactly as coded.
def run(content, rule="carry", frames=FRAMES, budget=BUDGET, qinit=QINIT, seed=SEED):
    config = model.CoderConfig(lanes=4, rate_en=True, budget=budget, qinit=qinit)
    core = RULES[rule](config, POST)
    generator = random.Random(seed)
    coded = []
    with rule_functions(rule):
        for event in model.port_events(frames, triggers=(frames - 1,)):
            coded.append(core.code(event, content(event.index, generator)))
    allocator = core.allocator
    if not allocator.frozen:
        raise RuntimeError("the ring did not freeze on the last frame")
    return coded, list(allocator.table)


def summary(coded, held):
    numbers = {frame.number for frame in held}
    held_bits = [sum(frame.code_bits) for frame in coded if frame.info.number in numbers]
    all_bits = [sum(frame.code_bits) for frame in coded]
    return {
        "held":      len(held),
        "words":     sum(frame.length for frame in held) / len(held),
        "held_bits": held_bits,
        "all_bits":  all_bits,
    }


def spread(values):
    return f"{sum(values) / len(values):>8,.0f} {min(values):>7,} {max(values):>7,}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Frames held and code bits per frame.")
    parser.add_argument("--steps", type=int, default=4, help="last frames whose steps are shown")
    args = parser.parse_args()

    print(f"BUDGET {BUDGET}, QINIT {QINIT}, POST {POST}, {FRAMES} frames, "
          f"trigger on frame {FRAMES - 1}, seed {SEED}")
    print()
    print(f"{'content':<10} {'rule':<9} {'held':>4} {'words':>6}"
          f"   {'held frames: mean     min     max':>33}"
          f"   {'all frames: mean     min     max':>32}")
    steps = []
    for name, content in CONTENTS.items():
        for rule in RULES:
            start = time.perf_counter()
            coded, held = run(content, rule)
            result = summary(coded, held)
            print(f"{name:<10} {rule:<9} {result['held']:>4} {result['words']:>6.1f}"
                  f"   {'':>9}{spread(result['held_bits'])}"
                  f"   {'':>8}{spread(result['all_bits'])}"
                  f"   {time.perf_counter() - start:4.1f} s")
            steps.append((name, rule, coded[-args.steps:]))

    print()
    print("steps q_0 to q_7, carry K and code bits of the last frames")
    for name, rule, frames in steps:
        for frame in frames:
            print(f"{name:<10} {rule:<9} frame {frame.info.number:>3}  "
                  f"{' '.join(str(q) for q in frame.steps)}  "
                  f"K {frame.carry:>6}  bits {sum(frame.code_bits):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
