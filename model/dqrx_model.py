# Appenzell-DQRX reference model

PINS = 8
SYMS = 21
GROUPS = 3
GROUP_SYMS = 7
DATA_W = 11
PIN_WORD_W = 33
SAMPLE_W = 504
WORD_W = 264
ATOM_SLICE_W = 32
VALUES = 1 << DATA_W
PATTERNS = 3 ** GROUP_SYMS
FILL_VALUE = 0

CODE_BITS = 7
FRACTION_BITS = 10
ACC_MAX = (1 << (CODE_BITS + FRACTION_BITS)) - 1
CODE_RESET = 64
ACC_RESET = (CODE_RESET << FRACTION_BITS) | 512
MAX_SHIFT = 10
GAIN_RESET = 0x666
ERRCNT_MAX = (1 << 32) - 1
TRAIN_MAX = (1 << 16) - 1
SAVE_VALID_BIT = 63

CMD_FREEZE_SAVE = 1 << 0
CMD_LOAD_RELEASE = 1 << 1
CMD_WINDOW_OPEN = 1 << 2
CMD_WINDOW_CLOSE = 1 << 3
CMD_CLEAR_ERRCNT = 1 << 4
CMD_FREEZE = 1 << 5
CMD_RELEASE = 1 << 6
CMD_INVALIDATE_SAVE = 1 << 7

KIND_THR_HI = 0
KIND_THR_LO = 1
KIND_LVL = 2


def ncodes(taps):
    return taps + 3


def code_width(taps):
    return PINS * ncodes(taps) * CODE_BITS


# 11b7s table

def encode_group(value):
    if not 0 <= value < VALUES:
        raise ValueError(f"value {value} outside 11 bits")
    trits = []
    for position in range(GROUP_SYMS):
        trits.append((value // 3 ** (GROUP_SYMS - 1 - position)) % 3)
    return trits


def pattern_value(trits):
    value = 0
    for trit in trits:
        value = value * 3 + trit
    return value


def pattern_trits(value):
    return [(value // 3 ** (GROUP_SYMS - 1 - position)) % 3 for position in range(GROUP_SYMS)]


def invalid_patterns():
    return list(range(VALUES, PATTERNS))


def decode_group(trits):
    value = pattern_value(trits)
    if value < VALUES:
        return value, False
    return FILL_VALUE, True


# symbol levels

def symbol_level(up, lo):
    """Return (level, bubble) for one symbol's thermometer bits."""
    if up and not lo:
        return 0, True
    if up:
        return 1, False
    if lo:
        return 0, False
    return -1, False


def level_bits(level):
    """Return (up, lo) for a level of -1, 0 or +1."""
    return {-1: (0, 0), 0: (0, 1), 1: (1, 1)}[level]


BUBBLE_BITS = (1, 0)


# sample bus

def sample_bit_index(pin, symbol, field):
    return 63 * pin + 3 * symbol + field


def build_sample(up, lo, es):
    """Pack per-pin, per-symbol comparator and error-sign bits into a 504-bit sample."""
    sample = 0
    for pin in range(PINS):
        for symbol in range(SYMS):
            bits = lo[pin][symbol] | (up[pin][symbol] << 1) | (es[pin][symbol] << 2)
            sample |= bits << sample_bit_index(pin, symbol, 0)
    return sample


def sample_from_levels(levels, es, bubbles=()):
    """Pack levels [pin][symbol] into a sample, forcing (1,0) at each (pin, symbol) in bubbles."""
    up = [[0] * SYMS for _ in range(PINS)]
    lo = [[0] * SYMS for _ in range(PINS)]
    for pin in range(PINS):
        for symbol in range(SYMS):
            up[pin][symbol], lo[pin][symbol] = level_bits(levels[pin][symbol])
    for pin, symbol in bubbles:
        up[pin][symbol], lo[pin][symbol] = BUBBLE_BITS
    return build_sample(up, lo, es)


def pin_symbols(sample, pin):
    """Return [(lo, up, es)] of the 21 symbols of one pin, earliest first."""
    field = (sample >> (63 * pin)) & ((1 << 63) - 1)
    return [((field >> (3 * s)) & 1, (field >> (3 * s + 1)) & 1, (field >> (3 * s + 2)) & 1)
            for s in range(SYMS)]


def pin_decisions(sample, pin):
    """Return decisions d, error signs e and bubble flags of one pin."""
    decisions = []
    errors = []
    bubbles = []
    for lo, up, es in pin_symbols(sample, pin):
        level, bubble = symbol_level(up, lo)
        decisions.append(level)
        errors.append(1 if es else -1)
        bubbles.append(bubble)
    return decisions, errors, bubbles


# decode

def decode_pin_groups(sample, pin):
    """Return per group (data, bubble symbols, invalid pattern) of one pin."""
    decisions, _, bubbles = pin_decisions(sample, pin)
    groups = []
    for group in range(GROUPS):
        span = range(GROUP_SYMS * group, GROUP_SYMS * (group + 1))
        data, invalid = decode_group([decisions[k] + 1 for k in span])
        groups.append((data, sum(bubbles[k] for k in span), invalid))
    return groups


def decode_pin(sample, pin):
    """Return (33-bit pin word, code errors) of one pin."""
    word = 0
    errors = 0
    for group, (data, bubble_count, invalid) in enumerate(decode_pin_groups(sample, pin)):
        word |= data << (DATA_W * group)
        if bubble_count or invalid:
            errors += 1
    return word, errors


def decode_word(sample):
    """Return (264-bit word, list of per-pin code errors)."""
    word = 0
    errors = []
    for pin in range(PINS):
        pin_word, pin_errors = decode_pin(sample, pin)
        word |= pin_word << (PIN_WORD_W * pin)
        errors.append(pin_errors)
    return word, errors


def pin_word(word, pin):
    return (word >> (PIN_WORD_W * pin)) & ((1 << PIN_WORD_W) - 1)


class Decoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.error_count = [0] * PINS

    def clear(self):
        self.error_count = [0] * PINS

    def word(self, sample):
        word, errors = decode_word(sample)
        for pin in range(PINS):
            self.error_count[pin] = min(ERRCNT_MAX, self.error_count[pin] + errors[pin])
        return word


# read-start mark

class Ingress:
    def __init__(self):
        self.reset()

    def reset(self):
        # A stream already running when reset ends must not be marked, so the previous valid resets to 1.
        self.previous_valid = 1

    def cycle(self, valid):
        mark = bool(valid) and not self.previous_valid
        self.previous_valid = 1 if valid else 0
        return mark


# 33-to-32 packing

class Gearbox:
    def __init__(self):
        self.reset()

    def reset(self):
        self.residue = [0] * PINS
        self.residue_bits = 0
        self.synced = False

    def push(self, word, mark):
        """Take one decoded word and return the atoms that it completes."""
        if mark:
            self.residue = [0] * PINS
            self.residue_bits = 0
            self.synced = True
        if not self.synced:
            return []

        # append pin streams
        for pin in range(PINS):
            self.residue[pin] |= pin_word(word, pin) << self.residue_bits
        self.residue_bits += PIN_WORD_W

        # emit full atoms
        atoms = []
        while self.residue_bits >= ATOM_SLICE_W:
            atom = 0
            for pin in range(PINS):
                atom |= (self.residue[pin] & 0xFFFFFFFF) << (ATOM_SLICE_W * pin)
                self.residue[pin] >>= ATOM_SLICE_W
            self.residue_bits -= ATOM_SLICE_W
            atoms.append(atom)
        return atoms


def pack_reads(reads):
    """Pack a list of reads (each a list of decoded words) into atoms."""
    gearbox = Gearbox()
    atoms = []
    for words in reads:
        for index, word in enumerate(words):
            atoms.extend(gearbox.push(word, index == 0))
    return atoms


# adaptation

def gain_shifts(gain):
    """Return (tap, threshold, level) shifts, each at most 10."""
    return tuple(min(MAX_SHIFT, (gain >> (4 * field)) & 0xF) for field in range(3))


def code_shift(gain, taps, code):
    tap_shift, threshold_shift, level_shift = gain_shifts(gain)
    if code < taps:
        return tap_shift
    if code < taps + 2:
        return threshold_shift
    return level_shift


def code_sums(decisions, errors, history, taps):
    """Return the sign-sign sums S of every code of one pin for one word.

    history[m - 1] is the decision of symbol 21 - m of the previous valid word.
    """
    def decision(k):
        return decisions[k] if k >= 0 else history[-k - 1]

    sums = []
    for tap in range(1, taps + 1):
        sums.append(sum(errors[k] * decision(k - tap) for k in range(SYMS)))
    sums.append(sum(errors[k] for k in range(SYMS) if decisions[k] >= 0))
    sums.append(sum(errors[k] for k in range(SYMS) if decisions[k] <= 0))
    sums.append(sum(errors[k] * decisions[k] for k in range(SYMS) if decisions[k] != 0))
    return sums


def next_history(decisions, taps):
    return [decisions[SYMS - m] for m in range(1, taps + 1)]


def accumulate(acc, step_sum, shift):
    """Return (new acc, -1 low clamp / 0 none / +1 high clamp)."""
    total = acc + step_sum * (1 << (FRACTION_BITS - shift))
    if total < 0:
        return 0, -1
    if total > ACC_MAX:
        return ACC_MAX, 1
    return total, 0


def pack_codes(codes):
    value = 0
    for code, code_value in enumerate(codes):
        value |= (code_value & 0x7F) << (CODE_BITS * code)
    return value


def unpack_codes(value, count):
    return [(value >> (CODE_BITS * code)) & 0x7F for code in range(count)]


class Adapt:
    def __init__(self, taps=3):
        if not 2 <= taps <= 5:
            raise ValueError("TAPS must be 2 to 5")
        self.taps = taps
        self.ncodes = ncodes(taps)
        self.reset()

    def reset(self):
        self.acc = [[ACC_RESET] * self.ncodes for _ in range(PINS)]
        self.history = [[0] * self.taps for _ in range(PINS)]
        self.frozen = True
        self.shadow = [[CODE_RESET] * self.ncodes for _ in range(PINS)]
        self.save = [[CODE_RESET] * self.ncodes for _ in range(PINS)]
        self.save_valid = False
        self.override = [[CODE_RESET] * self.ncodes for _ in range(PINS)]
        self.override_enable = 0
        self.gain = GAIN_RESET
        self.saturations_low = [[0] * self.ncodes for _ in range(PINS)]
        self.saturations_high = [[0] * self.ncodes for _ in range(PINS)]

    def overridden(self, pin, code):
        return (self.override_enable >> (8 * code + pin)) & 1 == 1

    def word(self, sample):
        """Apply one valid word and return the sums S [pin][code]."""
        all_sums = []
        for pin in range(PINS):
            decisions, errors, _ = pin_decisions(sample, pin)
            sums = code_sums(decisions, errors, self.history[pin], self.taps)
            all_sums.append(sums)
            for code in range(self.ncodes):
                if self.frozen or self.overridden(pin, code):
                    continue
                shift = code_shift(self.gain, self.taps, code)
                self.acc[pin][code], clamp = accumulate(self.acc[pin][code], sums[code], shift)
                if clamp < 0:
                    self.saturations_low[pin][code] += 1
                elif clamp > 0:
                    self.saturations_high[pin][code] += 1

            # history follows every valid word, frozen or not
            self.history[pin] = next_history(decisions, self.taps)
        return all_sums

    def live_codes(self, pin):
        return [acc >> FRACTION_BITS for acc in self.acc[pin]]

    def output_codes(self, pin):
        live = self.live_codes(pin)
        return [self.override[pin][c] if self.overridden(pin, c) else live[c] for c in range(self.ncodes)]

    def phy_code(self):
        value = 0
        for pin in range(PINS):
            for code, code_value in enumerate(self.output_codes(pin)):
                value |= code_value << (CODE_BITS * (pin * self.ncodes + code))
        return value

    # commands

    def freeze_save(self):
        self.frozen = True
        self.save = [self.live_codes(pin) for pin in range(PINS)]
        self.save_valid = True

    def load_release(self):
        self.acc = [[(code << FRACTION_BITS) | 512 for code in self.shadow[pin]] for pin in range(PINS)]
        self.frozen = False

    def freeze(self):
        self.frozen = True

    def release(self):
        self.frozen = False

    def invalidate_save(self):
        self.save_valid = False

    # registers

    def code_mask(self):
        return (1 << (CODE_BITS * self.ncodes)) - 1

    def override_enable_mask(self):
        return (1 << (8 * self.ncodes)) - 1

    def write_shadow(self, pin, value):
        self.shadow[pin] = unpack_codes(value, self.ncodes)

    def write_override(self, pin, value):
        self.override[pin] = unpack_codes(value, self.ncodes)

    def shadow_register(self, pin):
        return pack_codes(self.shadow[pin])

    def live_register(self, pin):
        return pack_codes(self.live_codes(pin))

    def save_register(self, pin):
        return pack_codes(self.save[pin]) | (int(self.save_valid) << SAVE_VALID_BIT)

    def override_register(self, pin):
        return pack_codes(self.override[pin])


# training counters

class TrainCounters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.window_open = False
        self.counts = [[0, 0, 0] for _ in range(PINS)]
        self.words = 0

    def open(self):
        self.counts = [[0, 0, 0] for _ in range(PINS)]
        self.words = 0
        self.window_open = True

    def close(self):
        self.window_open = False

    def word(self, sample):
        if not self.window_open:
            return
        for pin in range(PINS):
            symbols = pin_symbols(sample, pin)
            for field in range(3):
                ones = sum(symbol[field] for symbol in symbols)
                self.counts[pin][field] = min(TRAIN_MAX, self.counts[pin][field] + ones)
        self.words = min(TRAIN_MAX, self.words + 1)

    def register(self, pin):
        lo_ones, up_ones, es_ones = self.counts[pin]
        return lo_ones | (up_ones << 16) | (es_ones << 32) | (self.words << 48)


# partition

class Partition:
    """Word-clock side of one channel partition, one call of cycle() per word-clock edge."""

    def __init__(self, taps=3):
        self.taps = taps
        self.ingress = Ingress()
        self.decoder = Decoder()
        self.adapt = Adapt(taps)
        self.train = TrainCounters()
        self.rate = 0

    def reset(self):
        self.ingress.reset()
        self.decoder.reset()
        self.adapt.reset()
        self.train.reset()

    def cycle(self, sample, valid):
        """Return (word, mark) for a valid word, else None."""
        mark = self.ingress.cycle(valid)
        if not valid:
            return None
        word = self.decoder.word(sample)
        self.adapt.word(sample)
        self.train.word(sample)
        return word, mark

    def command(self, bits):
        # act in bit order so FREEZE_SAVE then LOAD_RELEASE works in one write
        actions = [
            (CMD_FREEZE_SAVE, self.adapt.freeze_save),
            (CMD_LOAD_RELEASE, self.adapt.load_release),
            (CMD_WINDOW_OPEN, self.train.open),
            (CMD_WINDOW_CLOSE, self.train.close),
            (CMD_CLEAR_ERRCNT, self.decoder.clear),
            (CMD_FREEZE, self.adapt.freeze),
            (CMD_RELEASE, self.adapt.release),
            (CMD_INVALIDATE_SAVE, self.adapt.invalidate_save),
        ]
        for bit, action in actions:
            if bits & bit:
                action()

    def write(self, address, data):
        adapt = self.adapt
        if address < 0x08:
            adapt.write_shadow(address, data)
        elif 0x18 <= address < 0x20:
            adapt.write_override(address - 0x18, data)
        elif address == 0x20:
            adapt.override_enable = data & adapt.override_enable_mask()
        elif address == 0x21:
            adapt.gain = data & 0xFFF
        elif address == 0x22:
            self.command(data & 0xFF)

    def read(self, address):
        adapt = self.adapt
        if address < 0x08:
            return adapt.shadow_register(address)
        if address < 0x10:
            return adapt.live_register(address - 0x08)
        if address < 0x18:
            return adapt.save_register(address - 0x10)
        if address < 0x20:
            return adapt.override_register(address - 0x18)
        if address == 0x20:
            return adapt.override_enable
        if address == 0x21:
            return adapt.gain
        if address == 0x23:
            return (int(adapt.frozen) | (int(self.train.window_open) << 1)
                    | (int(adapt.save_valid) << 2) | (self.rate << 3))
        if 0x28 <= address < 0x30:
            return self.decoder.error_count[address - 0x28]
        if 0x30 <= address < 0x38:
            return self.train.register(address - 0x30)
        return 0


# training sweep

TRAIN_FIELD = {KIND_THR_HI: 16, KIND_THR_LO: 0, KIND_LVL: 32}


def swept_code(kind, taps):
    if kind not in TRAIN_FIELD:
        raise ValueError(f"training kind {kind} is rejected")
    return taps + kind


def sweep_codes(start, step, steps):
    """Return the codes of a sweep, ending early at a code beyond 127."""
    step = step or 1
    steps = min(steps or 1, 128)
    codes = []
    for index in range(steps):
        code = start + index * step
        if code > 127:
            break
        codes.append(code)
    return codes


def training_sweep(kind, start, step, steps, scale, measure):
    """Run a sweep against measure(code) -> eight TRAIN[p] values.

    Return the log entries, the result code of every pin and the found flags.
    """
    field = TRAIN_FIELD[kind]
    log = []
    results = [0] * PINS
    found = [False] * PINS
    for code in sweep_codes(start & 0x7F, step & 0x7, steps & 0xFF):
        train = measure(code)
        entry = 0
        for pin in range(PINS):
            count = (train[pin] >> field) & 0xFFFF
            words = (train[pin] >> 48) & 0xFFFF
            entry |= min(255, count >> (scale & 0xF)) << (8 * pin)
            if not found[pin] and words > 0 and 2 * count >= SYMS * words:
                found[pin] = True
                results[pin] = code
        log.append(entry)
    return log, results, found


def train_channel(partition, kind, start, step, steps, scale, run_window):
    """Sweep one partition through its registers; run_window(partition, code) feeds the window's words."""
    code_index = swept_code(kind, partition.taps)
    enables = sum(1 << (8 * code_index + pin) for pin in range(PINS))
    partition.write(0x20, partition.read(0x20) | enables)
    field_mask = 0x7F << (CODE_BITS * code_index)

    def measure(code):
        for pin in range(PINS):
            value = partition.read(0x18 + pin) & ~field_mask
            partition.write(0x18 + pin, value | (code << (CODE_BITS * code_index)))
        partition.command(CMD_WINDOW_OPEN)
        run_window(partition, code)
        partition.command(CMD_WINDOW_CLOSE)
        return [partition.read(0x30 + pin) for pin in range(PINS)]

    result = training_sweep(kind, start, step, steps, scale, measure)
    partition.write(0x20, partition.read(0x20) & ~enables)
    return result


def result_registers(results, found):
    """Return RESULT_LO, RESULT_HI and the found bits [23:16] and [15:12] of SEQ_STATUS."""
    result_lo = sum((results[pin] & 0x7F) << (8 * pin) for pin in range(4))
    result_hi = sum((results[pin + 4] & 0x7F) << (8 * pin) for pin in range(4))
    found_bits = sum(int(flag) << pin for pin, flag in enumerate(found))
    status = (found_bits << 16) | ((found_bits & 0xF) << 12)
    return result_lo, result_hi, status


# state store

STORE_ENTRIES = 128
STORE_VALID = 1 << 63
KIND_BASELINE = 0
KIND_LIVE = 1


def store_index(channel, pin, rate, kind):
    return ((channel * PINS + pin) << 2) | (rate << 1) | kind


class StateStore:
    def __init__(self):
        self.entries = [0] * STORE_ENTRIES

    def shadow_value(self, channel, pin, rate, taps):
        """Pick live, else baseline, else all codes 64 for the given rate."""
        for kind in (KIND_LIVE, KIND_BASELINE):
            entry = self.entries[store_index(channel, pin, rate, kind)]
            if entry & STORE_VALID:
                return entry & ((1 << (CODE_BITS * ncodes(taps))) - 1)
        return pack_codes([CODE_RESET] * ncodes(taps))

    def write_baseline(self, channel, pin, rate, code, value):
        index = store_index(channel, pin, rate, KIND_BASELINE)
        shift = CODE_BITS * code
        kept = self.entries[index] & ~(0x7F << shift) & (STORE_VALID - 1)
        self.entries[index] = kept | ((value & 0x7F) << shift) | STORE_VALID


def rate_switch(store, partitions, old_rate, new_rate):
    """Switch every channel in turn, keeping the store bookkeeping."""
    for channel, partition in enumerate(partitions):
        for pin in range(PINS):
            partition.write(pin, store.shadow_value(channel, pin, new_rate, partition.taps))
        partition.command(CMD_FREEZE_SAVE)
        partition.rate = new_rate
        partition.command(CMD_LOAD_RELEASE)
        for pin in range(PINS):
            save = partition.read(0x10 + pin)
            if save & STORE_VALID:
                store.entries[store_index(channel, pin, old_rate, KIND_LIVE)] = save | STORE_VALID
        partition.command(CMD_INVALIDATE_SAVE)


def reload_channel(store, partition, channel, rate):
    """Restore a channel after its word-clock reset; nothing is saved."""
    for pin in range(PINS):
        partition.write(pin, store.shadow_value(channel, pin, rate, partition.taps))
    partition.command(CMD_LOAD_RELEASE)


def train_baseline(store, channel, rate, kind, taps, results, found):
    code = swept_code(kind, taps)
    for pin in range(PINS):
        if found[pin]:
            store.write_baseline(channel, pin, rate, code, results[pin])
