SAMPLE_BITS = 10
TAP_SHIFT = 4
ACCUMULATOR_BITS = 16
PSUM_BITS = 13
SOFT_BITS = 14
ERROR_BITS = 8
HISTORY_BITS = 8
FILTER_SHIFT = 10

SYMBOLS = 1024
FRAMES = 256
FRAME_WORDS = 8
HISTORY_MAX_AGE = 768
LANE_WATCHDOG = 34

LEVEL_STEP = 128
LEVEL_MAX = 4032

PSUM_OFFSETS = (8, 34, 60, 86)
COMPLETING_WORD = {(offset + 2 * PSUM_BITS - 1) // 16: j for j, offset in enumerate(PSUM_OFFSETS)}


# fixed point helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def half_ceiling(taps):
    return (taps + 1) // 2


# filter

def tap_value(accumulator):
    return accumulator >> TAP_SHIFT


def sample_at(samples, index, periodic=False):
    if periodic:
        return samples[index % len(samples)]
    if index < 0:
        return (0, 0)
    return samples[index]


def partial_sum(window, accumulators):
    sum_i = 0
    sum_q = 0
    for (x_i, x_q), (acc_i, acc_q) in zip(window, accumulators):
        w_i = tap_value(acc_i)
        w_q = tap_value(acc_q)
        sum_i += w_i * x_i - w_q * x_q
        sum_q += w_i * x_q + w_q * x_i
    return (saturate(round_shift(sum_i, FILTER_SHIFT), PSUM_BITS),
            saturate(round_shift(sum_q, FILTER_SHIFT), PSUM_BITS))


def symbol_window(samples, symbol, taps, periodic=False):
    return [sample_at(samples, 2 * symbol + 1 - k, periodic) for k in range(taps)]


def filter_symbol(samples, accumulators, symbol, periodic=False):
    window = symbol_window(samples, symbol, len(accumulators), periodic)
    return partial_sum(window, accumulators)


# lane frame

def pack_psum(psum):
    return (to_unsigned(psum[0], PSUM_BITS) << PSUM_BITS) | to_unsigned(psum[1], PSUM_BITS)


def unpack_psum(field):
    return (to_signed(field >> PSUM_BITS, PSUM_BITS), to_signed(field, PSUM_BITS))


def pack_error(error):
    return (to_unsigned(error[0], ERROR_BITS) << ERROR_BITS) | to_unsigned(error[1], ERROR_BITS)


def unpack_error(word):
    return (to_signed(word >> ERROR_BITS, ERROR_BITS), to_signed(word, ERROR_BITS))


def psum_from_words(words, j):
    field = 0
    for index, word in enumerate(words[:7]):
        field |= word << (16 * index)
    return unpack_psum(field >> PSUM_OFFSETS[j])


def pack_frame(tag, psums, error):
    field = tag & 0xff
    for offset, psum in zip(PSUM_OFFSETS, psums):
        field |= pack_psum(psum) << offset
    words = [(field >> (16 * w)) & 0xffff for w in range(7)]
    words.append(pack_error(error))
    return words


def unpack_frame(words):
    tag = words[0] & 0xff
    psums = [psum_from_words(words, j) for j in range(4)]
    return tag, psums, unpack_error(words[7])


class Deframer:
    # one step is one core cycle; word is None when no payload word is taken
    def __init__(self):
        self.losses = 0
        self.reset()

    def reset(self):
        self.locked = False
        self.word = 0
        self.frame = 0
        self.tag = None
        self.idle = 0
        self.words = [0] * FRAME_WORDS

    def lose_lock(self, reason):
        self.locked = False
        self.losses = min(self.losses + 1, 255)
        return [("loss", reason)]

    def step(self, word=None, mark=False):
        if word is None:
            if not self.locked:
                return []
            self.idle += 1
            if self.idle >= LANE_WATCHDOG:
                return self.lose_lock("watchdog")
            return []
        self.idle = 0

        # lock and mark checks
        if not self.locked:
            if not mark:
                return []
            self.locked = True
            self.word = 0
            self.frame = 0
            self.tag = None
        elif mark and (self.word, self.frame) != (0, 0):
            return self.lose_lock("mark")
        elif not mark and (self.word, self.frame) == (0, 0):
            return self.lose_lock("missing mark")

        # tag continuity
        if self.word == 0:
            tag = word & 0xff
            if self.tag is not None and tag != (self.tag + 1) % 256:
                return self.lose_lock("tag")
            self.tag = tag

        events = []
        self.words[self.word] = word
        if self.word in COMPLETING_WORD:
            j = COMPLETING_WORD[self.word]
            events.append(("psum", 4 * self.frame + j, psum_from_words(self.words, j)))
        if self.word == 7:
            events.append(("error", self.tag, unpack_error(word)))

        self.word += 1
        if self.word == FRAME_WORDS:
            self.word = 0
            self.frame = (self.frame + 1) % FRAMES
        return events


# combiner and slicer

def soft_symbol(psums):
    return (saturate(sum(p[0] for p in psums), SOFT_BITS),
            saturate(sum(p[1] for p in psums), SOFT_BITS))


def decision(value):
    level = (value // LEVEL_STEP) * LEVEL_STEP + LEVEL_STEP // 2
    return min(max(level, -LEVEL_MAX), LEVEL_MAX)


def slicer_error(soft):
    return tuple(saturate(part - decision(part), ERROR_BITS) for part in soft)


def combine(psums):
    # a missing part (None) leaves the symbol unsummed, with soft and error 0
    if any(p is None for p in psums):
        return False, (0, 0), (0, 0)
    soft = soft_symbol(psums)
    return True, soft, slicer_error(soft)


# history and update

def round_history(value):
    return saturate(round_shift(value, 2), HISTORY_BITS)


def regressor(samples, symbol, taps, periodic=True):
    window = symbol_window(samples, symbol, taps, periodic)
    return [(round_history(x_i), round_history(x_q)) for x_i, x_q in window]


def gradient(error, history):
    e_i, e_q = error
    r_i, r_q = history
    return (e_i * r_i + e_q * r_q, e_q * r_i - e_i * r_q)


def update_pass(accumulators, errors, shift):
    # errors is a list of one or two (error, regressor) pairs
    updated = []
    saturated = False
    for k, (acc_i, acc_q) in enumerate(accumulators):
        step_i = 0
        step_q = 0
        for error, history in errors:
            g_i, g_q = gradient(error, history[k])
            step_i += round_shift(g_i, shift)
            step_q += round_shift(g_q, shift)
        new_i = saturate(acc_i - step_i, ACCUMULATOR_BITS)
        new_q = saturate(acc_q - step_q, ACCUMULATOR_BITS)
        saturated |= (new_i, new_q) != (acc_i - step_i, acc_q - step_q)
        updated.append((new_i, new_q))
    return updated, saturated


def error_accepted(symbol, newest, written, taps):
    age = (newest - symbol) % SYMBOLS
    return age + half_ceiling(taps) <= min(written, SYMBOLS) and age <= HISTORY_MAX_AGE
