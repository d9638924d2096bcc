# ============================================================================
# fluting_model.py  Bit-exact reference model of Fluting-INC
# ============================================================================

from fractions import Fraction

MAX32 = 0xFFFFFFFF
BEATS = 1024
SPAN_LIMIT = 1100
SOS_SPACING = 1562
WINDOW_MAX = 64
HISTORY = 16

# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

TONE_MAP_BASE = 0x0000
BASIS_BASE = 0x1000
ERASURE_MAP_BASE = 0x2000
REG_BASE = 0x3000

CTRL = 0x000
COMMAND = 0x004
STATUS = 0x008
PILOT_AMP = 0x00C
K_PILOT = 0x010
K_RESID = 0x014
ABS_PILOT = 0x018
ABS_RESID = 0x01C
RUN_LIMIT = 0x020
SYMBOL_COUNT = 0x024
ERASED_COUNT = 0x028
DROP_BEATS = 0x02C
DROP_SOS = 0x030
INCOMPLETE = 0x034
LAST_PILOT = 0x038
LAST_RESID = 0x03C
PILOT_MEAN = 0x040
PILOT_MAD = 0x044
NOTCH_BUSY = 0x048
INFO = 0x04C
NOTCH_0 = 0x100

REGISTER_NAMES = {
    CTRL: "CTRL", COMMAND: "COMMAND", STATUS: "STATUS", PILOT_AMP: "PILOT_AMP",
    K_PILOT: "K_PILOT", K_RESID: "K_RESID", ABS_PILOT: "ABS_PILOT",
    ABS_RESID: "ABS_RESID", RUN_LIMIT: "RUN_LIMIT", SYMBOL_COUNT: "SYMBOL_COUNT",
    ERASED_COUNT: "ERASED_COUNT", DROP_BEATS: "DROP_BEATS", DROP_SOS: "DROP_SOS",
    INCOMPLETE: "INCOMPLETE", LAST_PILOT: "LAST_PILOT", LAST_RESID: "LAST_RESID",
    PILOT_MEAN: "PILOT_MEAN", PILOT_MAD: "PILOT_MAD", NOTCH_BUSY: "NOTCH_BUSY",
    INFO: "INFO",
}

READ_ONLY = (SYMBOL_COUNT, ERASED_COUNT, DROP_BEATS, DROP_SOS, INCOMPLETE,
             LAST_PILOT, LAST_RESID, PILOT_MEAN, PILOT_MAD, NOTCH_BUSY, INFO)

CLASS_DATA = 0
CLASS_PILOT = 1
CLASS_MONITOR = 2
CLASS_MASKED = 3


# ----------------------------------------------------------------------------
# Number helpers
# ----------------------------------------------------------------------------

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp32(value):
    return max(0, min(MAX32, value))


def round_half_away(fraction):
    whole = abs(fraction.numerator) * 2 + fraction.denominator
    magnitude = whole // (2 * fraction.denominator)
    return magnitude if fraction >= 0 else -magnitude


def pack_tones(tones):
    """Beat tones (t0i, t0q, t1i, t1q) as {t1q, t1i, t0q, t0i}, 48 bits."""
    t0i, t0q, t1i, t1q = tones
    return ((t1q & 0xFFF) << 36) | ((t1i & 0xFFF) << 24) | ((t0q & 0xFFF) << 12) | (t0i & 0xFFF)


def notch_word(start, length, base, enable):
    return (start & 0x3FF) | ((length & 0x7F) << 10) | ((base & 0x1FF) << 17) | ((1 if enable else 0) << 31)


def decode_notch(word):
    return {
        "start": word & 0x3FF,
        "length": min((word >> 10) & 0x7F, WINDOW_MAX),
        "base": (word >> 17) & 0x1FF,
        "enable": (word >> 31) & 1,
    }


# ----------------------------------------------------------------------------
# Inverse Gram words
# ----------------------------------------------------------------------------

def gram_words(basis_pairs):
    """Inverse Gram words of a slot from its monitor-tone basis values.

    basis_pairs is a list of (b1, b2) raw integers, one per monitor tone.
    Returns (word 480 + 2n, word 481 + 2n, gsh). The largest gsh that keeps
    g11, g12 and g22 inside 16 bits is chosen.
    """
    g11_sum = sum(b1 * b1 for b1, _ in basis_pairs)
    g12_sum = sum(b1 * b2 for b1, b2 in basis_pairs)
    g22_sum = sum(b2 * b2 for _, b2 in basis_pairs)
    det = g11_sum * g22_sum - g12_sum * g12_sum
    if det == 0:
        raise ValueError("singular Gram matrix")
    inverse = (Fraction(g22_sum, det), Fraction(-g12_sum, det), Fraction(g11_sum, det))
    for gsh in range(31, -1, -1):
        scale = 1 << (gsh + 7)
        g = [round_half_away(value * scale) for value in inverse]
        if all(-32768 <= v <= 32767 for v in g):
            g11, g12, g22 = g
            word_a = ((g12 & 0xFFFF) << 16) | (g11 & 0xFFFF)
            word_b = (gsh << 16) | (g22 & 0xFFFF)
            return word_a, word_b, gsh
    raise ValueError("inverse Gram does not fit 16 bits")


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------

class Symbol:
    def __init__(self, start, dtu, notches):
        self.start = start
        self.dtu = dtu & 0x7F
        self.notches = notches
        self.beats = []
        self.close_cycle = None
        self.incomplete = False

    @property
    def count(self):
        return len(self.beats)


class OutputSymbol:
    def __init__(self, symbol, erase, beats):
        self.close_cycle = symbol.close_cycle
        self.start = symbol.start
        self.dtu = symbol.dtu
        self.erase = erase
        self.beats = beats
        self.incomplete = symbol.incomplete
        self.cut_ok = False
        self.pe = 0
        self.rsum = 0
        self.coef = []


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Fluting:
    def __init__(self, notches):
        self.notches = notches
        self.tone_map = [None] * 1024
        self.basis = [None] * 512
        self.erasure_map = [None] * 1024
        self.outputs = []
        self.closes = []
        self.accepts = []
        self.reset_core(0, 0)

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def reset_core(self, assert_cycle, release_cycle):
        """Core reset seen by edges assert_cycle .. release_cycle - 1."""
        self.ctrl = 0
        self.status_run_limit = 0
        self.pilot_amp = 0x200
        self.k_pilot = 0x30
        self.k_resid = 0x30
        self.abs_pilot = MAX32
        self.abs_resid = MAX32
        self.run_limit = 8
        self.notch_regs = [0] * self.notches
        self.symbol_count = 0
        self.erased_count = 0
        self.drop_beats = 0
        self.drop_sos = 0
        self.incomplete_count = 0
        self.last_pilot = 0
        self.last_resid = 0
        self.history = []
        self.erase_run = 0
        self.open = None
        self.last_accept = None
        self.dropping = False
        self.accept_from = release_cycle + 2
        self.reset_window = (assert_cycle, release_cycle)

    # ------------------------------------------------------------------------
    # Framing
    # ------------------------------------------------------------------------

    def advance(self, cycle):
        """Close a symbol whose 1,100-cycle span ends at or before cycle."""
        if self.open is not None and cycle >= self.open.start + SPAN_LIMIT:
            symbol = self.open
            symbol.incomplete = True
            self._close(symbol, symbol.start + SPAN_LIMIT)

    def beat(self, cycle, sos, dtu, tones):
        self.advance(cycle)
        if cycle < self.accept_from:
            return "ignored"
        if sos:
            enabled = self.ctrl & 1
            spaced = self.last_accept is None or cycle - self.last_accept >= SOS_SPACING
            if enabled and spaced:
                assert self.open is None
                sample = [decode_notch(word) for word in self.notch_regs]
                self.open = Symbol(cycle, dtu, sample)
                self.open.beats.append(tuple(tones))
                self.last_accept = cycle
                self.dropping = False
                self.accepts.append(cycle)
                return "accepted"
            self.drop_sos = (self.drop_sos + 1) & 0xFFFF
            self.dropping = True
            return "drop_sos"
        if self.dropping or self.open is None:
            self.drop_beats = (self.drop_beats + 1) & 0xFFFF
            return "drop_beat"
        symbol = self.open
        symbol.beats.append(tuple(tones))
        if symbol.count == BEATS:
            self._close(symbol, cycle)
        return "accepted"

    # ------------------------------------------------------------------------
    # Windows
    # ------------------------------------------------------------------------

    @staticmethod
    def window_of(notches, beat):
        for slot, notch in enumerate(notches):
            if notch["enable"] and notch["start"] <= beat < notch["start"] + notch["length"]:
                return slot
        return None

    def basis_word(self, address):
        word = self.basis[address % 512]
        if word is None:
            raise ValueError("basis word %d used before it was written" % (address % 512))
        return word

    def tone_codes(self, beat):
        entry = self.tone_map[beat]
        if entry is None:
            raise ValueError("tone map entry %d used before it was written" % beat)
        return entry & 0xF, (entry >> 4) & 0xF

    # ------------------------------------------------------------------------
    # Close: fit, pilot error, decision, log, output
    # ------------------------------------------------------------------------

    def _close(self, symbol, cycle):
        self.open = None
        symbol.close_cycle = cycle
        notches = symbol.notches
        slots = len(notches)
        s1 = [[0, 0] for _ in range(slots)]
        s2 = [[0, 0] for _ in range(slots)]
        energy = [0] * slots
        pe = 0
        hits = []

        # accumulation and pilot error
        for index, tones in enumerate(symbol.beats):
            codes = self.tone_codes(index)
            slot = self.window_of(notches, index)
            hits.append(slot)
            pairs = ((tones[0], tones[1]), (tones[2], tones[3]))
            if slot is not None:
                notch = notches[slot]
                word = self.basis_word(notch["base"] + index - notch["start"])
                for lane in range(2):
                    if codes[lane] & 3 != CLASS_MONITOR:
                        continue
                    b1 = signed(word >> (16 * lane), 8)
                    b2 = signed(word >> (16 * lane + 8), 8)
                    y_i, y_q = pairs[lane]
                    s1[slot][0] += b1 * y_i
                    s1[slot][1] += b1 * y_q
                    s2[slot][0] += b2 * y_i
                    s2[slot][1] += b2 * y_q
                    energy[slot] += y_i * y_i + y_q * y_q
            else:
                for lane in range(2):
                    code = codes[lane]
                    if code & 3 != CLASS_PILOT:
                        continue
                    ref_i = -self.pilot_amp if code & 4 else self.pilot_amp
                    ref_q = -self.pilot_amp if code & 8 else self.pilot_amp
                    y_i, y_q = pairs[lane]
                    pe += (y_i - ref_i) ** 2 + (y_q - ref_q) ** 2
        pe = min(pe, MAX32)

        # solve and residual
        coef = [None] * slots
        rsum = 0
        for slot in range(slots):
            if not notches[slot]["enable"]:
                coef[slot] = (0, 0, 0, 0)
                continue
            word_a = self.basis_word(480 + 2 * slot)
            word_b = self.basis_word(481 + 2 * slot)
            g11 = signed(word_a, 16)
            g12 = signed(word_a >> 16, 16)
            g22 = signed(word_b, 16)
            gsh = (word_b >> 16) & 0x1F
            a_i = sat((g11 * s1[slot][0] + g12 * s2[slot][0]) >> gsh, 16)
            a_q = sat((g11 * s1[slot][1] + g12 * s2[slot][1]) >> gsh, 16)
            b_i = sat((g12 * s1[slot][0] + g22 * s2[slot][0]) >> gsh, 16)
            b_q = sat((g12 * s1[slot][1] + g22 * s2[slot][1]) >> gsh, 16)
            fitted = (a_i * s1[slot][0] + a_q * s1[slot][1] + b_i * s2[slot][0] + b_q * s2[slot][1]) >> 7
            rsum += clamp32(energy[slot] - fitted)
            coef[slot] = (a_i, a_q, b_i, b_q)
        rsum = min(rsum, MAX32)

        # decision
        warmup = len(self.history) < HISTORY
        if symbol.incomplete:
            erase = True
        elif warmup:
            erase = pe > self.abs_pilot or rsum > self.abs_resid
        else:
            mean, mad = self.statistics()
            tp = min(MAX32, mean + ((self.k_pilot * mad) >> 3))
            tr = min(MAX32, mean + ((self.k_resid * mad) >> 3))
            erase = pe > tp or rsum > tr

        if erase:
            self.erase_run += 1
            if self.erase_run > self.run_limit:
                self.status_run_limit = 1
                self.history = []
                self.erase_run = 0
        else:
            self.history.insert(0, pe)
            del self.history[HISTORY:]
            self.erase_run = 0

        # log and counters
        self.last_log = (self.symbol_count % 1024, self.erasure_map[self.symbol_count % 1024])
        self.erasure_map[self.symbol_count % 1024] = ((1 if erase else 0) << 7) | symbol.dtu
        self.symbol_count = (self.symbol_count + 1) & 0xFFFF
        if erase:
            self.erased_count = (self.erased_count + 1) & 0xFFFF
        if symbol.incomplete:
            self.incomplete_count = (self.incomplete_count + 1) & 0xFFFF
        self.last_pilot = pe
        self.last_resid = rsum

        # reconstruction
        out_beats = []
        for index in range(BEATS):
            if index >= symbol.count:
                out_beats.append((0, 0, 0, 0))
                continue
            tones = symbol.beats[index]
            slot = hits[index]
            if slot is None:
                out_beats.append(tuple(tones))
                continue
            notch = notches[slot]
            word = self.basis_word(notch["base"] + index - notch["start"])
            a_i, a_q, b_i, b_q = coef[slot]
            corrected = []
            for lane in range(2):
                b1 = signed(word >> (16 * lane), 8)
                b2 = signed(word >> (16 * lane + 8), 8)
                leak_i = (a_i * b1 + b_i * b2) >> 7
                leak_q = (a_q * b1 + b_q * b2) >> 7
                corrected.append(sat(tones[2 * lane] - leak_i, 12))
                corrected.append(sat(tones[2 * lane + 1] - leak_q, 12))
            out_beats.append(tuple(corrected))

        output = OutputSymbol(symbol, erase, out_beats)
        output.pe = pe
        output.rsum = rsum
        output.coef = coef
        self.outputs.append(output)
        self.closes.append(cycle)

    def drop_undecided(self):
        """The last closed symbol loses its decision, log entry and output."""
        entry, previous = self.last_log
        self.erasure_map[entry] = previous
        self.outputs.pop()
        self.closes.pop()

    # ------------------------------------------------------------------------
    # Statistics
    # ------------------------------------------------------------------------

    def statistics(self):
        if len(self.history) < HISTORY:
            return 0, 0
        mean = sum(self.history) // HISTORY
        mad = sum(abs(h - mean) for h in self.history) // HISTORY
        return mean, mad

    def restart_statistics(self):
        self.history = []

    # ------------------------------------------------------------------------
    # Bus access
    # ------------------------------------------------------------------------

    def access(self, write, address, data=0, size=2):
        """One AHB transfer. Returns (ok, read data)."""
        if size != 2 or address & 3:
            return False, 0
        address &= 0x3FFF
        if address < 0x1000:
            entry = address >> 2
            if write:
                self.tone_map[entry] = data & 0xFF
                return True, 0
            value = self.tone_map[entry]
            return True, (0 if value is None else value)
        if address < 0x1800:
            word = (address - BASIS_BASE) >> 2
            if write:
                self.basis[word] = data & MAX32
                return True, 0
            value = self.basis[word]
            return True, (0 if value is None else value)
        if address < 0x2000:
            return False, 0
        if address < 0x3000:
            if write:
                return False, 0
            value = self.erasure_map[(address - ERASURE_MAP_BASE) >> 2]
            return True, (0 if value is None else value)
        return self.register(write, address - REG_BASE, data)

    def register(self, write, offset, data):
        if NOTCH_0 <= offset < NOTCH_0 + 4 * self.notches:
            slot = (offset - NOTCH_0) >> 2
            if write:
                self.notch_regs[slot] = data & 0x83FFFFFF
                return True, 0
            return True, self.notch_regs[slot]
        if offset not in REGISTER_NAMES:
            return False, 0
        if write:
            if offset in READ_ONLY:
                return False, 0
            if offset == CTRL:
                self.ctrl = data & 3
            elif offset == COMMAND:
                if data & 1:
                    self.restart_statistics()
            elif offset == STATUS:
                if data & 2:
                    self.status_run_limit = 0
            elif offset == PILOT_AMP:
                self.pilot_amp = data & 0x7FF
            elif offset == K_PILOT:
                self.k_pilot = data & 0xFF
            elif offset == K_RESID:
                self.k_resid = data & 0xFF
            elif offset == ABS_PILOT:
                self.abs_pilot = data & MAX32
            elif offset == ABS_RESID:
                self.abs_resid = data & MAX32
            elif offset == RUN_LIMIT:
                self.run_limit = data & 0xFF
            return True, 0
        mean, mad = self.statistics()
        values = {
            CTRL: self.ctrl,
            COMMAND: 0,
            STATUS: (1 if len(self.history) < HISTORY else 0) | (self.status_run_limit << 1),
            PILOT_AMP: self.pilot_amp,
            K_PILOT: self.k_pilot,
            K_RESID: self.k_resid,
            ABS_PILOT: self.abs_pilot,
            ABS_RESID: self.abs_resid,
            RUN_LIMIT: self.run_limit,
            SYMBOL_COUNT: self.symbol_count,
            ERASED_COUNT: self.erased_count,
            DROP_BEATS: self.drop_beats,
            DROP_SOS: self.drop_sos,
            INCOMPLETE: self.incomplete_count,
            LAST_PILOT: self.last_pilot,
            LAST_RESID: self.last_resid,
            PILOT_MEAN: mean,
            PILOT_MAD: mad,
            NOTCH_BUSY: self.notch_busy_idle(),
            INFO: 0x100 | self.notches,
        }
        return True, values[offset]

    def notch_busy_idle(self):
        """NOTCH_BUSY with no symbol in flight."""
        value = 0
        for slot, word in enumerate(self.notch_regs):
            if word >> 31:
                value |= 1 << slot
        return value

    def irq(self):
        return self.status_run_limit & (self.ctrl >> 1) & 1
