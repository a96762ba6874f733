# =============================================================================
# test_model.py : self-checks of the reference model
# =============================================================================

import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))
import fsc_model as model  # noqa: E402

CASES = REPO / "tests" / "cases"


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def as_bits(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (model.WORD_W * index)
    return value


def field(bits, position, length):
    return (bits >> position) & ((1 << length) - 1)


def coder(lanes=4, rate_en=False, budget=10240, qinit=0):
    return model.CoderConfig(lanes, rate_en, budget, qinit)


def encode(pixels, q=0, lanes=4, number=0):
    return model.encode_frame(pixels, model.FrameInfo(number), q, coder(lanes, qinit=q))


def flat(value):
    return [[value] * model.TILE for _ in range(model.TILE)]


def strip_starts(code_bits):
    starts = []
    position = model.FRAME_HDR_W
    for bits in code_bits:
        starts.append(position)
        position += model.STRIP_HDR_W + bits
    return starts


def rate_rule(q, spent, strip, budget, carry=0):
    excess = spent - strip * max(budget // 8 - carry // 8, 0)
    if excess > budget // 32:
        return min(q + 1, 7)
    if excess < -(budget // 32):
        return max(q - 1, 0)
    return q


def run_frames(config, count, seed=7, noise=4, events=None, post=model.POST_RESET):
    core = model.Slice(config, post)
    coded = []
    for event in events or model.port_events(count):
        pixels = model.frame_pixels(seed, 0, noise, event.index)
        coded.append(core.code(event, pixels))
    return core, coded


def load_case(name):
    values = json.loads((CASES / name / "case.json").read_text())
    return model.CaseConfig.from_json(values)


# =============================================================================
# Image generator
# =============================================================================
def test_mix32_wraps_at_32_bits():
    import numpy
    for value in (0, 1, 0x12345678, 0xFFFFFFFF, 0x80000000):
        word = numpy.uint32(value)
        with numpy.errstate(over="ignore"):
            word ^= word >> numpy.uint32(16)
            word *= numpy.uint32(0x7FEB352D)
            word ^= word >> numpy.uint32(15)
            word *= numpy.uint32(0x846CA68B)
            word ^= word >> numpy.uint32(16)
        assert model.mix32(value) == int(word)


def test_patterns():
    gradient = model.frame_pixels(3, 0, 0, 9)
    noisy = model.frame_pixels(3, 0, 4, 9)
    for row in range(model.TILE):
        for col in range(model.TILE):
            base = 384 + ((3 * col + 2 * row + 45) & 255)
            assert gradient[row][col] == base
            assert -8 <= noisy[row][col] - base <= 7
    offsets = {noisy[r][c] - gradient[r][c] for r in range(model.TILE) for c in range(model.TILE)}
    assert offsets == set(range(-8, 8))

    assert model.frame_pixels(3, 1, 4, 9) == flat(0)
    random = model.frame_pixels(3, 2, 0, 9)
    values = {value for row in random for value in row}
    assert min(values) >= 0 and max(values) <= 1023 and len(values) > 900
    assert model.frame_pixels(3, 2, 0, 10) != random


# =============================================================================
# Lane
# =============================================================================
def test_prediction():
    recon = [0] * 64
    assert model.predict(recon, 0) == 512
    recon[0:3] = [100, 200, 300]
    assert model.predict(recon, 3) == 300
    recon[8] = 50
    assert model.predict(recon, 16) == 50

    # median edge predictor, a = left, b = up, c = upper left
    cases = [((10, 20, 25), 10), ((10, 20, 5), 20), ((10, 20, 15), 15),
             ((30, 20, 30), 20), ((30, 20, 20), 30), ((7, 7, 7), 7)]
    for (left, up, corner), expected in cases:
        recon = [0] * 64
        recon[0] = corner
        recon[1] = up
        recon[8] = left
        assert model.predict(recon, 9) == expected, (left, up, corner)


def test_quantizer():
    assert model.quantize(-5, 2) == -1
    assert model.quantize(6, 2) == 2
    assert model.quantize(-6, 2) == -1
    assert model.quantize(-7, 2) == -2
    assert model.quantize(5, 0) == 5
    assert model.quantize(-1023, 7) == -8
    assert model.reconstruct(1000, 10, 3) == 1023
    assert model.reconstruct(3, -1, 3) == 0

    # error bound of the step
    for q in range(8):
        half = (1 << (q - 1)) if q else 0
        for residual in range(-1023, 1024):
            level = model.quantize(residual, q)
            error = (level << q) - residual
            assert (-half < error <= half) if q else error == 0
            assert -1024 <= level <= 1023


# =============================================================================
# Golomb-Rice coder
# =============================================================================
def test_mapping():
    mapped = [model.rice_map(level) for level in range(-1024, 1024)]
    assert sorted(mapped) == list(range(2048))
    assert model.rice_map(0) == 0 and model.rice_map(-1) == 1 and model.rice_map(1) == 2
    for level in range(-1024, 1024):
        assert model.rice_unmap(model.rice_map(level)) == level


def test_rice_codes():
    assert model.rice_code(0, 0) == (1, 1)
    assert model.rice_code(5, 1) == (12, 4)
    assert model.rice_code(6, 2) == (10, 4)
    assert model.rice_code(19, 0) == (1 << 19, 20)
    assert model.rice_code(20, 0) == (20 << 21 | 1 << 20, 32)
    assert model.rice_code(1023, 2) == (1023 << 21 | 1 << 20, 32)
    assert model.rice_code(2047, 10) == (1023 << 2 | 2, 12)
    longest = max(model.rice_code(value, k)[1] for value in range(2048) for k in range(11)
                  if value >> k < 20)
    assert longest <= 30


def test_parameter_update():
    assert model.next_k(0, 2) == 1
    assert model.next_k(3, 2) == 1
    assert model.next_k(4, 2) == 2
    assert model.next_k(7, 2) == 2
    assert model.next_k(8, 2) == 3
    assert model.next_k(0, 0) == 0
    assert model.next_k(2047, 10) == 10
    assert model.next_k(2047, 9) == 10


# =============================================================================
# Bitstream
# =============================================================================
def test_frame_header_fields():
    info = model.FrameInfo(0xBEEF, True, 37, True)
    words = model.encode_frame(flat(0), info, 0, coder()).words
    header = field(words[0], 0, 64)
    assert field(header, 0, 8) == 0xF5
    assert field(header, 8, 16) == 0xBEEF
    assert field(header, 24, 3) == 4
    assert field(header, 27, 1) == 1
    assert field(header, 28, 6) == 37
    assert field(header, 34, 1) == 1
    assert field(header, 35, 29) == 0
    assert model.decode_frame(words).info == info


def test_strip_header_and_interleave():
    # Block b starts at 512 + 4b, so each block's first code is distinct.
    pixels = flat(512)
    for block in range(8):
        pixels[0][8 * block] = 512 + 4 * block
    expected_order = {4: [0, 2, 4, 6, 1, 3, 5, 7], 2: [0, 4, 1, 5, 2, 6, 3, 7]}

    for lanes, order in expected_order.items():
        coded = encode(pixels, q=0, lanes=lanes)
        bits = as_bits(coded.words)
        for block in range(8):
            assert field(bits, 64 + 8 * block, 8) == 2 << 3
        position = 128
        for block in order:
            value, length = model.rice_code(8 * block, 2)
            assert field(bits, position, length) == value, (lanes, block)
            position += length


def check_round_trip(pixels, q, lanes=4):
    coded = encode(pixels, q, lanes, number=41)
    decoded = model.decode_frame(coded.words)
    assert decoded.recon == coded.recon
    assert decoded.info == coded.info
    assert decoded.lanes == lanes
    assert decoded.block_steps == [[step] * 8 for step in coded.steps]
    assert decoded.start_k == coded.start_k
    assert decoded.code_bits == coded.code_bits
    assert decoded.start_k[0] == [model.K_INIT] * 8
    for strip in range(7):
        assert decoded.start_k[strip + 1] == decoded.end_k[strip]
    assert len(coded.words) == -(-coded.bits // 256)
    return coded, decoded


def test_round_trip():
    for pattern, noise, q in [(0, 3, 0), (0, 4, 3), (0, 0, 7), (2, 0, 2), (2, 0, 5), (1, 0, 1)]:
        pixels = model.frame_pixels(11, pattern, noise, 5)
        coded, _ = check_round_trip(pixels, q)
        for row in range(64):
            for col in range(64):
                error = coded.recon[row][col] - pixels[row][col]
                assert abs(error) <= (1 << q) // 2, (pattern, q, row, col)


def test_lossless_at_step_0():
    for pattern, noise in [(0, 4), (2, 0), (1, 0)]:
        pixels = model.frame_pixels(12, pattern, noise, 3)
        coded, decoded = check_round_trip(pixels, 0)
        assert decoded.recon == pixels


def test_escape_codes():
    pixels = model.frame_pixels(13, 2, 0, 1)
    _, decoded = check_round_trip(pixels, 0)
    assert decoded.escapes > 10

    # flat zero: four escapes of 1,023 in every strip's first cycle
    coded, decoded = check_round_trip(flat(0), 0)
    assert decoded.escapes == 64
    bits = as_bits(coded.words)
    for start in strip_starts(coded.code_bits):
        for lane in range(4):
            code = field(bits, start + 64 + 32 * lane, 32)
            assert code == (1023 << 21) | (1 << 20)


def test_two_lanes():
    pixels = model.frame_pixels(14, 0, 3, 2)
    four, _ = check_round_trip(pixels, 1, lanes=4)
    two, decoded = check_round_trip(pixels, 1, lanes=2)
    assert decoded.lanes == 2
    assert two.recon == four.recon
    assert two.code_bits == four.code_bits
    assert two.words != four.words
    _, decoded = check_round_trip(model.frame_pixels(15, 2, 0, 0), 0, lanes=2)
    assert decoded.escapes > 0


def test_decoder_rejects_bad_frames():
    words = encode(model.frame_pixels(16, 0, 2, 0), q=1).words
    bad = [
        [words[0] ^ 1] + words[1:],
        [words[0] | 1 << 40] + words[1:],
        words + [0],
        words[:-1],
        words[:-1] + [words[-1] | 1 << 255],
    ]
    for frame in bad:
        try:
            model.decode_frame(frame)
        except ValueError:
            continue
        raise AssertionError("corrupted frame decoded")


# =============================================================================
# Rate control
# =============================================================================
def next_carry(carry, code_bits, budget):
    share = budget // 8
    return min(max(carry + sum(code_bits) - 8 * share, -4 * share), 4 * share)


def test_rate_steps_follow_rule():
    config = coder(rate_en=True, budget=10240, qinit=2)
    _, coded = run_frames(config, 8)
    expected_first = 2
    carry = 0
    moves = set()
    carries = []
    for frame in coded:
        decoded = model.decode_frame(frame.words)
        steps = [row[0] for row in decoded.block_steps]
        assert all(row == [row[0]] * 8 for row in decoded.block_steps)
        assert steps[0] == expected_first
        assert steps[1] == steps[0]
        for strip in range(1, 7):
            spent = sum(decoded.code_bits[:strip])
            assert steps[strip + 1] == rate_rule(steps[strip], spent, strip, 10240, carry)
            moves.add(steps[strip + 1] - steps[strip])
        expected_first = rate_rule(steps[0], sum(decoded.code_bits[:7]), 7, 10240, carry)
        carry = next_carry(carry, decoded.code_bits, 10240)
        carries.append(carry)
    assert moves == {-1, 0, 1}
    assert any(carry != 0 for carry in carries)


# Strip 7 is charged through the carry: a frame whose strip 7 alone runs
# over moves the next frame's targets.
def test_rate_carry_charges_strip_7():
    config = coder(rate_en=True, budget=10240, qinit=3)
    core = model.Slice(config)
    events = list(model.port_events(2))
    flat = [[500] * model.TILE for _ in range(model.TILE)]
    busy = [row[:] for row in flat]
    for row in range(56, 64):
        busy[row] = [500 + ((column * 37 + row * 11) % 97) - 48 for column in range(model.TILE)]
    first = core.code(events[0], busy)
    share = 10240 // 8
    assert first.code_bits[7] > 2 * share
    carry = next_carry(0, first.code_bits, 10240)
    assert core.carry == carry
    assert carry > sum(first.code_bits[:7]) - 7 * share

    # the next frame's targets are lowered by an eighth of the carry
    second = core.code(events[1], flat)
    decoded = model.decode_frame(second.words)
    steps = [row[0] for row in decoded.block_steps]
    assert steps[0] == rate_rule(first.steps[0], sum(first.code_bits[:7]), 7, 10240)
    for strip in range(1, 7):
        spent = sum(decoded.code_bits[:strip])
        assert steps[strip + 1] == rate_rule(steps[strip], spent, strip, 10240, carry)


# A carry formed at a larger BUDGET can exceed eight of the new shares, and
# the strip target then stops at 0 rather than turning negative.
def test_rate_target_floor():
    assert model.next_step(3, 4 * 1280, 0, 2, 2048) == 3
    assert model.next_step(3, 4 * 1280, 65, 2, 2048) == 4
    assert model.next_step(3, -4 * 1280, 0, 2, 2048) == 2


def test_rate_restart_after_rate_off():
    on = coder(rate_en=True, budget=10240, qinit=5)
    off = coder(rate_en=False, budget=10240, qinit=5)
    core = model.Slice(on)
    coded = []
    for index, event in enumerate(model.port_events(4)):
        core.config = off if index == 2 else on
        coded.append(core.code(event, model.frame_pixels(7, 0, 4, event.index)))
    assert coded[2].steps == [5] * 8
    assert coded[3].steps[0] == 5
    assert coded[3].carry == 0
    assert coded[1].carry != 0


# Code bits per frame follow BUDGET over many frames on unlike contents,
# and the ring holds at least 45 frames at 2.5 bits per pixel (R11).
def test_rate_follows_budget():
    sys.path.insert(0, str(REPO / "model"))
    import rate_study
    for name, content in rate_study.CONTENTS.items():
        coded, held = rate_study.run(content)
        result = rate_study.summary(coded, held)
        mean = sum(result["held_bits"]) / len(result["held_bits"])
        assert result["held"] >= 45, f"{name}: {result['held']} frames held"
        assert abs(mean - 10240) < 0.03 * 10240, f"{name}: {mean:.0f} code bits per held frame"


def test_rate_limits_and_modes():
    _, coded = run_frames(coder(rate_en=True, budget=64, qinit=5), 2)
    assert [frame.steps for frame in coded] == [[5, 5, 6, 7, 7, 7, 7, 7], [6, 6, 7, 7, 7, 7, 7, 7]]
    _, coded = run_frames(coder(rate_en=True, budget=0xFFFFF, qinit=2), 2)
    assert [frame.steps for frame in coded] == [[2, 2, 1, 0, 0, 0, 0, 0], [1, 1, 0, 0, 0, 0, 0, 0]]
    _, coded = run_frames(coder(rate_en=False, budget=64, qinit=3), 3)
    assert all(frame.steps == [3] * 8 for frame in coded)

    # an aborted frame sends the next one back to QINIT
    events = model.port_events(3, partial={1: 4})
    _, coded = run_frames(coder(rate_en=True, budget=64, qinit=4), 3, events=events)
    assert [frame.steps[0] for frame in coded] == [4, 5, 4]


# BUDGET written during frame J - 1 applies from frame J's header, so J - 1
# forms its carry with its own share and J targets the new one.
def test_rate_budget_change_between_frames():
    config = load_case("budget_step")
    change = config.budget_from["frame"]
    old_budget = config.budget
    new_budget = config.budget_from["budget"]
    assert config.rate_en and old_budget != new_budget and change >= 2
    frames = model.run_case(config).frames
    last_old = frames[change - 1]
    first_new = frames[change]

    # frame J - 1 at the old budget throughout
    decoded = model.decode_frame(last_old.words)
    steps = [row[0] for row in decoded.block_steps]
    for strip in range(1, 7):
        spent = sum(decoded.code_bits[:strip])
        assert steps[strip + 1] == rate_rule(steps[strip], spent, strip, old_budget, last_old.carry)

    # carry left by frame J - 1
    carry = next_carry(last_old.carry, last_old.code_bits, old_budget)
    wrong = next_carry(last_old.carry, last_old.code_bits, new_budget)
    assert first_new.carry == carry
    assert carry != wrong

    # frame J: first step from J - 1, targets of the new share
    decoded = model.decode_frame(first_new.words)
    steps = [row[0] for row in decoded.block_steps]
    assert steps[0] == rate_rule(last_old.steps[0], sum(last_old.code_bits[:7]), 7, old_budget, last_old.carry)
    for strip in range(1, 7):
        spent = sum(decoded.code_bits[:strip])
        assert steps[strip + 1] == rate_rule(steps[strip], spent, strip, new_budget, carry)
    assert frames[change + 1].carry == next_carry(carry, first_new.code_bits, new_budget)

    # the case shows the difference: J's steps move with the wrong carry
    pixels = model.frame_pixels(config.seed, config.pattern, config.noise_bits, change)
    recoded = model.encode_frame(pixels, first_new.info, steps[0], config.coder(change), wrong)
    assert recoded.steps != first_new.steps


# =============================================================================
# Pixel port marks
# =============================================================================
def test_port_marks():
    events = model.port_events(12, triggers=(3, 4, 9), dropped=(3, 4), partial={7: 10})
    by_index = {event.index: event for event in events}
    assert sorted(by_index) == [0, 1, 2, 5, 6, 7, 8, 9, 10, 11]
    assert by_index[5].info == model.FrameInfo(5, True, 2, True)
    assert by_index[6].info == model.FrameInfo(6)
    assert by_index[7].abort_after == 10
    assert by_index[8].info == model.FrameInfo(8, False, 0, True)
    assert by_index[9].info == model.FrameInfo(9, True, 0, False)

    events = model.port_events(80, triggers=(1,), dropped=range(1, 70))
    assert events[1].info == model.FrameInfo(70, True, 63, True)
    events = model.port_events(0x10003, triggers=(0xFFFF,))
    assert events[0xFFFF].info.number == 0xFFFF and events[0x10002].info.number == 2


# =============================================================================
# Allocator
# =============================================================================
def store(allocator, number, length, trigger=False, age=0, abort_after=None, restart=False):
    allocator.begin(model.FrameInfo(number, trigger, age, restart=restart))
    count = length if abort_after is None else abort_after
    for offset in range(count):
        allocator.write(number << 16 | offset)
    if abort_after is None:
        allocator.end()
    else:
        allocator.abort()


def check_held(allocator):
    for held in allocator.table:
        assert allocator.frame_words(held) == [held.number << 16 | i for i in range(held.length)]


def test_overwrite_removes_oldest():
    allocator = model.Allocator()
    for number in range(6):
        store(allocator, number, 300)
    assert [held.number for held in allocator.table] == list(range(6))

    # frame 6 wraps past address 0, where frame 0 starts
    store(allocator, 6, 300)
    assert [held.number for held in allocator.table] == list(range(1, 7))
    assert allocator.table[-1] == model.HeldFrame(1800, 300, 6)
    store(allocator, 7, 300)
    assert [held.number for held in allocator.table] == list(range(2, 8))
    check_held(allocator)

    # ending next to the oldest frame's start keeps it
    store(allocator, 8, 248)
    assert [held.number for held in allocator.table] == list(range(2, 9))
    store(allocator, 9, 1)
    assert [held.number for held in allocator.table] == list(range(3, 10))
    check_held(allocator)


def test_full_table_removes_oldest():
    allocator = model.Allocator()
    for number in range(64):
        store(allocator, number, 10)
    assert len(allocator.table) == 64 and allocator.table[0].number == 0
    store(allocator, 64, 10)
    assert len(allocator.table) == 64
    assert [held.number for held in allocator.table] == list(range(1, 65))
    assert allocator.appended == 65
    check_held(allocator)


def test_abort_returns_write_address():
    allocator = model.Allocator()
    for number in range(4):
        store(allocator, number, 500)
    assert allocator.write_address == 2000
    store(allocator, 4, 500, abort_after=120)
    assert allocator.write_address == 2000 and allocator.aborted == 1
    assert [held.number for held in allocator.table] == [1, 2, 3]
    store(allocator, 5, 40)
    assert allocator.table[-1] == model.HeldFrame(2000, 40, 5)
    assert [held.number for held in allocator.table] == [1, 2, 3, 5]
    check_held(allocator)


def test_trigger_and_freeze():
    allocator = model.Allocator(post=3)
    for number in range(12):
        store(allocator, number, 5, trigger=number in (5, 6, 10))
        assert allocator.frozen == (number >= 8)
    assert allocator.trigger_number == 5
    assert [held.number for held in allocator.table] == list(range(9))
    assert allocator.appended == 9

    # after release, counting restarts from the next mark
    allocator.release()
    assert not allocator.frozen and not allocator.table and not allocator.trigger_pending
    store(allocator, 12, 5, trigger=True, age=1)
    assert allocator.trigger_number == 11 and not allocator.frozen
    store(allocator, 13, 5, trigger=True)
    assert allocator.trigger_number == 11 and not allocator.frozen
    store(allocator, 14, 5)
    assert allocator.frozen

    # POST = 0 freezes on the trigger frame, and an age beyond POST at once
    allocator = model.Allocator(post=0)
    store(allocator, 3, 5)
    store(allocator, 4, 5, trigger=True)
    assert allocator.frozen and allocator.table[-1].number == 4
    allocator = model.Allocator(post=2)
    store(allocator, 0xFFFF, 5)
    store(allocator, 1, 5, trigger=True, age=3)
    assert allocator.trigger_number == 0xFFFE and allocator.frozen


# Frame numbers restart at pix_rst_n, and the frames after the trigger frame
# count on through it: frames 3 and 4, then frames 0 to 5 after the reset.
# Only the first frame after the resets carries the restart mark, whatever
# their number.
def test_trigger_count_across_pix_reset():
    allocator = model.Allocator(post=8)
    for number in range(5):
        store(allocator, number, 5, trigger=number == 2)
    assert allocator.trigger_pending and not allocator.frozen
    for number in range(10):
        store(allocator, number, 5, restart=number == 0)
        assert allocator.frozen == (number >= 5)
    assert [held.number for held in allocator.table] == [0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5]

    # frames dropped after the reset count by their numbers, and a frame
    # aborted after the trigger frame counts as well
    allocator = model.Allocator(post=4)
    store(allocator, 7, 5, trigger=True)
    store(allocator, 8, 5, abort_after=2)
    store(allocator, 2, 5, restart=True)
    assert allocator.frames_after == 4 and allocator.frozen


# A frame with the restart mark that is cut before its first word hands the
# mark on, so the next frame written counts from the reset.
def test_restart_mark_after_cut_frame():
    allocator = model.Allocator(post=8)
    for number in range(5):
        store(allocator, number, 5, trigger=number == 2)
    store(allocator, 0, 5, abort_after=0, restart=True)
    for number in range(1, 11):
        store(allocator, number, 5)
        assert allocator.frozen == (number >= 5)
    assert allocator.frames_after == 8
    assert [held.number for held in allocator.table] == [0, 1, 2, 3, 4, 1, 2, 3, 4, 5]

    # the mark is used once: the frame after the one that took it steps by one
    allocator = model.Allocator(post=8)
    store(allocator, 0, 5, trigger=True)
    store(allocator, 0, 5, abort_after=0, restart=True)
    store(allocator, 1, 5)
    store(allocator, 2, 5)
    assert allocator.frames_after == 3 and not allocator.frozen


def test_readout_beats():
    allocator = model.Allocator(post=0)
    assert allocator.readout() == [] and allocator.command_error
    for number in range(70):
        store(allocator, number, 3 + number % 5, trigger=number == 69)
    beats = allocator.readout()
    held = list(allocator.table)
    assert len(held) == 64 and held[0].number == 6
    assert len(beats) == 4 * sum(frame.length for frame in held)

    position = 0
    for frame in held:
        for offset in range(frame.length):
            word = 0
            for beat in range(4):
                last, data = beats[position]
                word |= data << (64 * beat)
                assert last == (offset == frame.length - 1 and beat == 3)
                position += 1
            assert word == frame.number << 16 | offset


# =============================================================================
# Registers
# =============================================================================
def test_revision():
    assert model.ID_VALUE == 0x4653_4302
    assert model.REVISION == 2
    assert (model.ID_VALUE >> 8).to_bytes(3, "big") == b"FSC"


def test_aborted_flag_set_and_clear():
    allocator = model.Allocator()
    store(allocator, 0, 20)
    assert not allocator.aborted_flag and allocator.status() == 1 << 8
    store(allocator, 1, 20, abort_after=5)
    assert allocator.aborted_flag and allocator.aborted == 1
    assert allocator.status() == model.ST_ABORTED | 1 << 8
    assert allocator.frames() == 1 << 16 | 1

    # write 1 to clear, each bit alone
    allocator.write_status(0)
    allocator.write_status(~model.ST_ABORTED & 0xFFFF_FFFF)
    assert allocator.aborted_flag
    assert allocator.readout() == [] and allocator.command_error
    allocator.write_status(model.ST_CMD_ERROR)
    assert allocator.aborted_flag and not allocator.command_error
    allocator.readout()
    allocator.write_status(model.ST_ABORTED)
    assert not allocator.aborted_flag and allocator.command_error
    assert allocator.status() == model.ST_CMD_ERROR | 1 << 8

    # a clear in the counting cycle loses no abort, cleared or set before
    allocator.begin(model.FrameInfo(2))
    allocator.abort(clear=True)
    assert allocator.aborted_flag and allocator.aborted == 2
    allocator.begin(model.FrameInfo(3))
    allocator.abort(clear=True)
    assert allocator.aborted_flag and allocator.aborted == 3


def test_aborted_flag_frozen_and_reset():
    allocator = model.Allocator(post=0)
    store(allocator, 0, 20, abort_after=3)
    store(allocator, 1, 20, trigger=True)
    assert allocator.frozen and allocator.aborted_flag
    assert allocator.status() & 0x3F == model.ST_FROZEN | model.ST_ABORTED

    # aborts while frozen are not counted and leave the flag
    store(allocator, 2, 20, abort_after=3)
    assert allocator.aborted_flag and allocator.aborted == 1
    allocator.write_status(model.ST_ABORTED)
    store(allocator, 3, 20, abort_after=3)
    assert not allocator.aborted_flag and allocator.aborted == 1
    allocator.begin(model.FrameInfo(4))
    allocator.abort(clear=True)
    assert not allocator.aborted_flag and allocator.aborted == 1

    # CMD.RELEASE leaves it, core reset clears it with the counts
    store(allocator, 5, 20, abort_after=3)
    allocator.release()
    assert not allocator.aborted_flag
    store(allocator, 6, 20, abort_after=3)
    allocator.release()
    assert allocator.aborted_flag and allocator.aborted == 2
    allocator.core_reset()
    assert not allocator.aborted_flag and allocator.frames() == 0 and allocator.status() == 0
    assert allocator.post == model.POST_RESET


# =============================================================================
# Cases
# =============================================================================
def test_exact_sequence_freeze():
    config = load_case("workload")
    result = model.run_case(config)
    numbers = [frame.number for frame in result.held]
    assert result.frozen and result.trigger_number == config.trigger
    assert result.appended == config.trigger + config.post + 1
    assert numbers == list(range(config.trigger + config.post + 1))[-len(numbers):]

    # beats back into words, frame by frame
    frames = []
    word = []
    words = []
    for last, data in result.beats:
        word.append(data)
        if len(word) == 4:
            words.append(sum(part << (64 * beat) for beat, part in enumerate(word)))
            word = []
        if last:
            assert not word
            frames.append(words)
            words = []
    assert not words
    assert frames == [result.frames[number].words for number in numbers]


def test_r11_frames_held():
    config = load_case("capacity")
    assert config.pattern == 0 and config.rate_en and config.budget == 10240
    result = model.run_case(config)
    assert result.frozen

    # the ring must hold at least 45 frames at this budget (R11)
    assert len(result.held) >= 45, f"{len(result.held)} frames held at 2.5 bits per pixel"


def test_case_files_current():
    command = [sys.executable, str(REPO / "model" / "gen_cases.py"), "--check", "--jobs", "2"]
    run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert run.returncode == 0, run.stdout + run.stderr


# -----------------------------------------------------------------------------
# Without pytest
# -----------------------------------------------------------------------------
def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            line = error.__traceback__.tb_next.tb_lineno if error.__traceback__.tb_next else 0
            print(f"FAILED {name} (line {line}): {type(error).__name__}: {error}")
        else:
            print(f"passed {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
