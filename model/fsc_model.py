# =============================================================================
# fsc_model.py : frame-level reference model of the frame-store slice
# =============================================================================

from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
TILE          = 64
BLOCK         = 8
BLOCKS        = 8
STRIPS        = 8
BLOCK_PIXELS  = BLOCK * BLOCK
PIX_MAX       = 1023
PRED_START    = 512
Q_MAX         = 7
K_INIT        = 2
K_MAX         = 10
ESC_UNARY     = 20
ESC_BITS      = 11
FRAME_SYNC    = 0xF5
FRAME_HDR_W   = 64
STRIP_HDR_W   = 64
WORD_W        = 256
BEAT_W        = 64
BEATS         = WORD_W // BEAT_W
RING_WORDS    = 2048
FRAME_SLOTS   = 64
FRAME_NO_MASK = 0xFFFF
AGE_MAX       = 63
POST_RESET    = 32
MASK32        = 0xFFFF_FFFF
WORD_MASK     = (1 << WORD_W) - 1
BEAT_MASK     = (1 << BEAT_W) - 1
LANE_CHOICES  = (2, 4)

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
ID_VALUE      = 0x4653_4302
REVISION      = ID_VALUE & 0xFF
ST_FROZEN     = 1 << 0
ST_PENDING    = 1 << 1
ST_CMD_ERROR  = 1 << 4
ST_ABORTED    = 1 << 5
ST_HELD_SHIFT = 8


# =============================================================================
# Image generator
# =============================================================================
def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def pixel(seed, pattern, noise_bits, frame, row, col):
    if pattern == 1:
        return 0
    hashed = mix32(seed ^ ((frame << 12) & MASK32) ^ (row << 6) ^ col)
    if pattern == 2:
        return hashed & PIX_MAX
    if pattern != 0:
        raise ValueError(f"unknown pattern {pattern}")
    base = 384 + ((3 * col + 2 * row + 5 * frame) & 255)
    noise = 0
    if noise_bits:
        noise = (hashed & ((1 << noise_bits) - 1)) - (1 << (noise_bits - 1))
    return min(max(base + noise, 0), PIX_MAX)


def frame_pixels(seed, pattern, noise_bits, frame):
    return [[pixel(seed, pattern, noise_bits, frame, row, col) for col in range(TILE)]
            for row in range(TILE)]


# =============================================================================
# Lane: prediction, quantizer, reconstruction
# =============================================================================
def predict(recon, position):
    x = position % BLOCK
    y = position // BLOCK
    if y == 0:
        return PRED_START if x == 0 else recon[position - 1]
    if x == 0:
        return recon[position - BLOCK]
    left = recon[position - 1]
    up = recon[position - BLOCK]
    corner = recon[position - BLOCK - 1]
    if corner >= max(left, up):
        return min(left, up)
    if corner <= min(left, up):
        return max(left, up)
    return left + up - corner


def quantize(residual, q):
    offset = (1 << (q - 1)) if q else 0
    return (residual + offset) >> q


def reconstruct(prediction, level, q):
    return min(max(prediction + (level << q), 0), PIX_MAX)


# =============================================================================
# Golomb-Rice coder
# =============================================================================
def rice_map(level):
    return 2 * level if level >= 0 else -2 * level - 1


def rice_unmap(mapped):
    return mapped >> 1 if mapped % 2 == 0 else -((mapped + 1) >> 1)


def rice_code(mapped, k):
    unary = mapped >> k
    if unary < ESC_UNARY:
        value = (mapped & ((1 << k) - 1)) << (unary + 1) | (1 << unary)
        return value, unary + 1 + k
    return (mapped << (ESC_UNARY + 1)) | (1 << ESC_UNARY), ESC_UNARY + 1 + ESC_BITS


def next_k(mapped, k):
    unary = mapped >> k
    if unary == 0 and k > 0:
        return k - 1
    if unary >= 2 and k < K_MAX:
        return k + 1
    return k


# =============================================================================
# Headers
# =============================================================================
@dataclass(frozen=True)
class FrameInfo:
    number: int
    trigger: bool = False
    age: int = 0
    drop: bool = False
    restart: bool = False


def frame_header(info, lanes):
    return (FRAME_SYNC
            | (info.number & FRAME_NO_MASK) << 8
            | lanes << 24
            | int(info.trigger) << 27
            | (info.age & AGE_MAX) << 28
            | int(info.drop) << 34)


def parse_frame_header(value):
    if value & 0xFF != FRAME_SYNC:
        raise ValueError(f"frame sync {value & 0xFF:#04x}")
    if value >> 35:
        raise ValueError("frame header bits 63:35 not 0")
    info = FrameInfo(number=(value >> 8) & FRAME_NO_MASK,
                     trigger=bool((value >> 27) & 1),
                     age=(value >> 28) & AGE_MAX,
                     drop=bool((value >> 34) & 1))
    return info, (value >> 24) & 7


def strip_header(steps, start_k):
    value = 0
    for block in range(BLOCKS):
        value |= (steps[block] | start_k[block] << 3) << (8 * block)
    return value


def parse_strip_header(value):
    steps = []
    start_k = []
    for block in range(BLOCKS):
        field_value = (value >> (8 * block)) & 0xFF
        if field_value >> 7:
            raise ValueError(f"block {block} header bit 7 set")
        steps.append(field_value & 7)
        start_k.append(field_value >> 3)
    if max(start_k) > K_MAX:
        raise ValueError(f"start parameter above {K_MAX}")
    return steps, start_k


# =============================================================================
# Coding schedule
# =============================================================================
def strip_order(lanes):
    if lanes not in LANE_CHOICES:
        raise ValueError(f"LANES = {lanes} is not supported")
    per_lane = BLOCKS // lanes
    order = []
    for cycle in range(BLOCK_PIXELS * per_lane):
        for lane in range(lanes):
            order.append((lane * per_lane + cycle % per_lane, cycle // per_lane))
    return order


def block_values(pixels, strip, block):
    return [pixels[BLOCK * strip + position // BLOCK][BLOCK * block + position % BLOCK]
            for position in range(BLOCK_PIXELS)]


def store_block(image, strip, block, values):
    for position, value in enumerate(values):
        image[BLOCK * strip + position // BLOCK][BLOCK * block + position % BLOCK] = value


# =============================================================================
# Bit packing
# =============================================================================
class BitWriter:

    def __init__(self):
        self.words = []
        self.buffer = 0
        self.fill = 0
        self.position = 0

    def put(self, value, length):
        self.buffer |= value << self.fill
        self.fill += length
        self.position += length
        while self.fill >= WORD_W:
            self.words.append(self.buffer & WORD_MASK)
            self.buffer >>= WORD_W
            self.fill -= WORD_W

    def finish(self):
        if self.fill:
            self.words.append(self.buffer)
        return self.words


class BitReader:

    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self, length):
        index = self.position // WORD_W
        window = 0
        for word in reversed(self.words[index:index + 2]):
            window = (window << WORD_W) | word
        return (window >> (self.position % WORD_W)) & ((1 << length) - 1)

    def take(self, length):
        if self.position + length > WORD_W * len(self.words):
            raise ValueError(f"read past the end at bit {self.position}")
        value = self.peek(length)
        self.position += length
        return value


# =============================================================================
# Rate control
# =============================================================================
@dataclass(frozen=True)
class CoderConfig:
    lanes: int = 4
    rate_en: bool = False
    budget: int = 10240
    qinit: int = 0


def strip_share(budget):
    return budget // 8


# The carry takes an eighth of itself off each strip's share, with floor
# division as the hardware's arithmetic shift gives, down to a target of 0.
def next_step(q, carry, spent, strip, budget):
    excess = spent - strip * max(strip_share(budget) - carry // 8, 0)
    margin = budget // 32
    if excess > margin and q < Q_MAX:
        return q + 1
    if excess < -margin and q > 0:
        return q - 1
    return q


def frame_step(coded, config):
    # next frame's first step, from this frame's first step, its carry and its
    # first seven strips, which the rate controller has seen before strip 7 starts
    return next_step(coded.steps[0], coded.carry, sum(coded.code_bits[:STRIPS - 1]),
                     STRIPS - 1, config.budget)


# Strip 7 is counted only at the frame's end, so it reaches the next frame's
# steps through the carry and the first step of the frame after that.
def frame_carry(coded, config):
    share = strip_share(config.budget)
    error = coded.carry + sum(coded.code_bits) - STRIPS * share
    return min(max(error, -4 * share), 4 * share)


def strip_step(strip, steps, code_bits, carry, config):
    if not config.rate_en:
        return config.qinit
    if strip == 1:
        return steps[0]
    return next_step(steps[-1], carry, sum(code_bits[:strip - 1]), strip - 1, config.budget)


# =============================================================================
# Frame encoder
# =============================================================================
@dataclass
class CodedFrame:
    info: FrameInfo
    words: list
    bits: int
    steps: list
    start_k: list
    code_bits: list
    recon: list
    carry: int = 0


def code_block(values, q, k):
    # The arithmetic is written out here rather than calling the lane and
    # coder helpers, so that the round trip through decode_frame compares two
    # separate codings of the same rules.
    recon = [0] * BLOCK_PIXELS
    codes = []
    offset = (1 << (q - 1)) if q else 0
    for position in range(BLOCK_PIXELS):
        x = position & 7
        if position < BLOCK:
            prediction = recon[position - 1] if x else PRED_START
        elif x == 0:
            prediction = recon[position - BLOCK]
        else:
            left = recon[position - 1]
            up = recon[position - BLOCK]
            corner = recon[position - BLOCK - 1]
            low, high = (left, up) if left < up else (up, left)
            if corner >= high:
                prediction = low
            elif corner <= low:
                prediction = high
            else:
                prediction = left + up - corner

        level = (values[position] - prediction + offset) >> q
        value = prediction + (level << q)
        recon[position] = 0 if value < 0 else PIX_MAX if value > PIX_MAX else value

        mapped = level + level if level >= 0 else -level - level - 1
        unary = mapped >> k
        if unary < ESC_UNARY:
            codes.append((((mapped & ((1 << k) - 1)) << (unary + 1)) | (1 << unary),
                          unary + 1 + k))
        else:
            codes.append(((mapped << (ESC_UNARY + 1)) | (1 << ESC_UNARY),
                          ESC_UNARY + 1 + ESC_BITS))
        if unary == 0:
            k = k - 1 if k else 0
        elif unary >= 2 and k < K_MAX:
            k += 1
    return codes, recon, k


def encode_frame(pixels, info, q0, config, carry=0):
    order = strip_order(config.lanes)
    writer = BitWriter()
    writer.put(frame_header(info, config.lanes), FRAME_HDR_W)
    recon = [[0] * TILE for _ in range(TILE)]
    k_state = [K_INIT] * BLOCKS
    steps = []
    start_k = []
    code_bits = []

    for strip in range(STRIPS):
        q = q0 if strip == 0 else strip_step(strip, steps, code_bits, carry, config)
        steps.append(q)
        start_k.append(list(k_state))

        # every block of the strip, in raster order
        block_codes = []
        for block in range(BLOCKS):
            codes, block_recon, k_state[block] = code_block(
                block_values(pixels, strip, block), q, k_state[block])
            block_codes.append(codes)
            store_block(recon, strip, block, block_recon)

        # block headers, then codes cycle by cycle
        writer.put(strip_header([q] * BLOCKS, start_k[-1]), STRIP_HDR_W)
        strip_bits = 0
        for block, position in order:
            value, length = block_codes[block][position]
            writer.put(value, length)
            strip_bits += length
        code_bits.append(strip_bits)

    bits = writer.position
    return CodedFrame(info, writer.finish(), bits, steps, start_k, code_bits, recon, carry)


def replace_header(words, info, lanes):
    low_mask = (1 << FRAME_HDR_W) - 1
    first = (words[0] & ~low_mask & WORD_MASK) | frame_header(info, lanes)
    return [first] + list(words[1:])


# =============================================================================
# Decoder
# =============================================================================
@dataclass
class DecodedFrame:
    info: FrameInfo
    lanes: int
    block_steps: list
    start_k: list
    end_k: list
    code_bits: list
    escapes: int
    bits: int
    recon: list


def decode_code(reader, k):
    zeros = reader.peek(ESC_UNARY + 1)
    if zeros == 0:
        raise ValueError(f"no stop bit in escape at bit {reader.position}")
    unary = (zeros & -zeros).bit_length() - 1
    reader.take(unary + 1)
    if unary == ESC_UNARY:
        return reader.take(ESC_BITS), True
    return (unary << k) | reader.take(k), False


def rebuild_block(levels, q):
    recon = [0] * BLOCK_PIXELS
    for position, level in enumerate(levels):
        recon[position] = reconstruct(predict(recon, position), level, q)
    return recon


def decode_strip(reader, order, k_state):
    levels = [[0] * BLOCK_PIXELS for _ in range(BLOCKS)]
    escapes = 0
    start = reader.position
    for block, position in order:
        mapped, escaped = decode_code(reader, k_state[block])
        escapes += escaped
        levels[block][position] = rice_unmap(mapped)
        k_state[block] = next_k(mapped, k_state[block])
    return levels, escapes, reader.position - start


def check_padding(reader, words):
    used = -(-reader.position // WORD_W)
    if used != len(words):
        raise ValueError(f"frame of {len(words)} words, {used} used")
    tail = WORD_W * used - reader.position
    if tail and reader.peek(tail):
        raise ValueError("padding not 0")


def decode_frame(words):
    reader = BitReader(words)
    info, lanes = parse_frame_header(reader.take(FRAME_HDR_W))
    order = strip_order(lanes)
    recon = [[0] * TILE for _ in range(TILE)]
    decoded = DecodedFrame(info, lanes, [], [], [], [], 0, 0, recon)

    for strip in range(STRIPS):
        steps, start_k = parse_strip_header(reader.take(STRIP_HDR_W))
        k_state = list(start_k)
        levels, escapes, strip_bits = decode_strip(reader, order, k_state)
        for block in range(BLOCKS):
            store_block(recon, strip, block, rebuild_block(levels[block], steps[block]))
        decoded.block_steps.append(steps)
        decoded.start_k.append(start_k)
        decoded.end_k.append(k_state)
        decoded.code_bits.append(strip_bits)
        decoded.escapes += escapes

    decoded.bits = reader.position
    check_padding(reader, words)
    return decoded


# =============================================================================
# Pixel port, frame level
# =============================================================================
@dataclass(frozen=True)
class FrameEvent:
    index: int
    info: FrameInfo
    abort_after: int = None


def port_events(count, triggers=(), dropped=(), partial=None):
    # dropped: frames whose pix_sof word was dropped. partial: frames accepted
    # and then cut, mapped to the words they wrote before their abort.
    partial = partial or {}
    events = []
    held_trigger = None
    lost_word = False
    for index in range(count):
        triggered = index in triggers
        if index in dropped:
            lost_word = True
            if triggered and held_trigger is None:
                held_trigger = index
            continue

        age = 0
        if held_trigger is not None:
            age = min(index - held_trigger, AGE_MAX)
            triggered = True
            held_trigger = None
        info = FrameInfo(index & FRAME_NO_MASK, triggered, age, lost_word)
        events.append(FrameEvent(index, info, partial.get(index)))
        lost_word = index in partial
    return events


# =============================================================================
# Allocator: ring, frame table, trigger and freeze
# =============================================================================
@dataclass(frozen=True)
class HeldFrame:
    start: int
    length: int
    number: int


class Allocator:

    def __init__(self, post=POST_RESET):
        self.post = post
        self.ring = [0] * RING_WORDS
        self.write_address = 0
        self.table = deque()
        self.frame_start = None
        self.frame_length = 0
        self.frame_number = 0
        self.frame_info = None
        self.trigger_pending = False
        self.trigger_number = 0
        self.post_count = 0
        self.frames_after = 0
        self.last_number = 0
        self.restart_pending = False
        self.frozen = False
        self.appended = 0
        self.aborted = 0
        self.command_error = False
        self.aborted_flag = False

    # frame start, carrying the trigger mark
    def begin(self, info):
        self.restart_pending |= info.restart
        if self.frozen:
            return
        self.frame_info = info
        self.frame_start = self.write_address
        self.frame_length = 0
        self.frame_number = info.number

    # The trigger mark is taken with the frame's first word, where the frames
    # after the trigger frame are also counted. The restart mark is held from
    # the header of the first frame begun after pix_rst_n until a first word
    # is written. That frame counts its number plus 1, since numbers restart
    # at 0, however many resets came and frames were cut before a first word.
    def take_trigger(self, info):
        if self.restart_pending:
            step = info.number + 1
        else:
            step = info.number - self.last_number
        self.restart_pending = False
        self.frames_after = (self.frames_after + step) & FRAME_NO_MASK
        self.last_number = info.number
        if info.trigger and not self.trigger_pending:
            self.trigger_pending = True
            self.trigger_number = (info.number - info.age) & FRAME_NO_MASK
            self.post_count = self.post
            self.frames_after = info.age

    def write(self, word):
        if self.frozen:
            self.restart_pending = False
            return
        if self.frame_length == 0:
            self.take_trigger(self.frame_info)
        if self.table and self.table[0].start == self.write_address:
            self.table.popleft()
        self.ring[self.write_address] = word
        self.write_address = (self.write_address + 1) % RING_WORDS
        self.frame_length += 1

    def end(self):
        if self.frozen:
            return
        if len(self.table) == FRAME_SLOTS:
            self.table.popleft()
        self.table.append(HeldFrame(self.frame_start, self.frame_length, self.frame_number))
        self.appended += 1
        if self.trigger_pending and self.frames_after >= self.post_count:
            self.frozen = True

    # clear is a write of 1 to STATUS bit 5 that takes effect in the counting cycle
    def abort(self, clear=False):
        if self.frozen:
            if clear:
                self.aborted_flag = False
            return
        self.write_address = self.frame_start
        self.aborted += 1
        self.aborted_flag = True

    # core_rst_n alone returns the table, counts, flags and POST to reset
    def core_reset(self):
        self.__init__(POST_RESET)

    # STATUS and FRAMES, with the readout taken as instantaneous
    def status(self):
        return (int(self.frozen) * ST_FROZEN
                | int(self.trigger_pending and not self.frozen) * ST_PENDING
                | int(self.command_error) * ST_CMD_ERROR
                | int(self.aborted_flag) * ST_ABORTED
                | len(self.table) << ST_HELD_SHIFT)

    def write_status(self, value):
        if value & ST_CMD_ERROR:
            self.command_error = False
        if value & ST_ABORTED:
            self.aborted_flag = False

    def frames(self):
        return (self.aborted & FRAME_NO_MASK) << 16 | (self.appended & FRAME_NO_MASK)

    # commands, with the readout taken as instantaneous
    def release(self):
        self.table.clear()
        self.trigger_pending = False
        self.frozen = False

    def readout(self):
        if not self.frozen:
            self.command_error = True
            return []
        return self.readout_beats()

    def frame_words(self, held):
        return [self.ring[(held.start + offset) % RING_WORDS] for offset in range(held.length)]

    def readout_beats(self):
        beats = []
        for held in self.table:
            for offset, word in enumerate(self.frame_words(held)):
                for beat in range(BEATS):
                    last = offset == held.length - 1 and beat == BEATS - 1
                    beats.append((last, (word >> (BEAT_W * beat)) & BEAT_MASK))
        return beats


# =============================================================================
# Slice: coder state and allocator over a frame sequence
# =============================================================================
class Slice:

    def __init__(self, config, post=POST_RESET):
        self.config = config
        self.allocator = Allocator(post)
        self.last_step = None
        self.carry = 0

    def first_step(self):
        if not self.config.rate_en or self.last_step is None:
            return self.config.qinit
        return self.last_step

    # config may be replaced between frames, as a register write would be
    def code(self, event, pixels):
        coded = encode_frame(pixels, event.info, self.first_step(), self.config, self.carry)
        self.store(event, coded.words)
        if event.abort_after is None and self.config.rate_en:
            self.last_step = frame_step(coded, self.config)
            self.carry = frame_carry(coded, self.config)
        else:
            self.last_step = None
            self.carry = 0
        return coded

    def store(self, event, words):
        self.allocator.begin(event.info)
        if event.abort_after is None:
            for word in words:
                self.allocator.write(word)
            self.allocator.end()
            return
        for word in words[:event.abort_after]:
            self.allocator.write(word)
        self.allocator.abort()


# =============================================================================
# Test case
# =============================================================================
@dataclass(frozen=True)
class CaseConfig:
    seed: int
    pattern: int
    noise_bits: int
    frames: int
    period: int
    rate_en: bool
    budget: int
    qinit: int
    post: int
    trigger: int = None
    readout: bool = True
    lanes: int = 4
    fixed: bool = False
    budget_from: dict = None
    purpose: str = ""

    @classmethod
    def from_json(cls, values):
        return cls(**values)

    # the second BUDGET applies from frame budget_from["frame"] on
    def coder(self, index=0):
        budget = self.budget
        if self.budget_from is not None and index >= self.budget_from["frame"]:
            budget = self.budget_from["budget"]
        return CoderConfig(self.lanes, bool(self.rate_en), budget, self.qinit)

    def fixed_coder(self):
        return CoderConfig(self.lanes, False, self.budget, self.qinit)


@dataclass
class CaseResult:
    config: CaseConfig
    frames: list = field(default_factory=list)
    fixed: list = field(default_factory=list)
    held: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    frozen: bool = False
    trigger_number: int = None
    appended: int = 0


def run_case(config):
    triggers = () if config.trigger is None else (config.trigger,)
    core = Slice(config.coder(), config.post)
    result = CaseResult(config)

    # exact sequence
    for event in port_events(config.frames, triggers):
        pixels = frame_pixels(config.seed, config.pattern, config.noise_bits, event.index)
        core.config = config.coder(event.index)
        coded = core.code(event, pixels)
        result.frames.append(coded)
        if config.fixed:
            result.fixed.append(fixed_frame(config, event.index, pixels, coded))

    allocator = core.allocator
    result.held = list(allocator.table)
    result.frozen = allocator.frozen
    result.appended = allocator.appended
    if allocator.trigger_pending:
        result.trigger_number = allocator.trigger_number
    if allocator.frozen:
        result.beats = allocator.readout_beats()
    return result


def fixed_frame(config, index, pixels, coded):
    info = FrameInfo(index & FRAME_NO_MASK)
    if all(step == config.qinit for step in coded.steps):
        return replace_header(coded.words, info, config.lanes)
    return encode_frame(pixels, info, config.qinit, config.fixed_coder()).words
