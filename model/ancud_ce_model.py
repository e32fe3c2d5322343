# =============================================================================
# ancud_ce_model.py : bit-exact transaction model of Ancud-CE
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

import tables

# =============================================================================
# Sizes
# =============================================================================

ANTENNAS        = 4
SUBCARRIERS     = 3276
PILOTS          = 819
LAST_PILOT      = 818
HISTORY_SLOTS   = 4
HISTORY_WORDS   = 164
FIELDS_PER_WORD = 5
SYMBOLS         = 14
RES_PER_SLOT    = 45864
SLOTS_PER_FRAME = 20
TRS_SPACING     = 4
LAST_PAIR_START = 5

# =============================================================================
# Register map
# =============================================================================

ADDR_ID           = 0x0000
ADDR_CTRL         = 0x0004
ADDR_STATUS       = 0x0008
ADDR_SCRAMBLE     = 0x000C
ADDR_LAYOUT       = 0x0010
ADDR_LOOP_GAIN    = 0x0014
ADDR_LOCK         = 0x0018
ADDR_LOCK_COUNT   = 0x001C
ADDR_CLASS_THRESH = 0x0020
ADDR_ICI_COEF     = 0x0024
ADDR_ICI_RATIO01  = 0x0028
ADDR_ICI_RATIO23  = 0x002C
ADDR_EESM_OFFSET  = 0x0030
ADDR_QIN01        = 0x0034
ADDR_QIN23        = 0x0038
ADDR_QOUT01       = 0x003C
ADDR_QOUT23       = 0x0040
ADDR_DOPPLER      = 0x0044
ADDR_NOISE        = 0x0048
ADDR_RLM          = 0x004C
ADDR_MBIST_CTRL   = 0x0050
ADDR_MBIST_STATUS = 0x0054
ADDR_MBIST_FAIL   = 0x0058
ADDR_MBIST_ADDR   = 0x0080
ADDR_EESM_WINDOW  = 0x2000
ADDR_BLER_WINDOW  = 0x2400

# 1,024 words of 8 bytes need 8 KB, which does not fit below the EESM window
# at 0x1000, so the coefficient window sits in its own aligned block.
ADDR_COEF_WINDOW  = 0x4000
COEF_WINDOW_BYTES = 0x2000
MAP_WINDOW_BYTES  = 0x0400

BLOCK_ID = 0x41434501

# reset value and writable bits of each configuration register
CONFIG_REGISTERS = {
    ADDR_CTRL:         (0x00000000, 0x00000001),
    ADDR_SCRAMBLE:     (0x00000000, 0x000003FF),
    ADDR_LAYOUT:       (0x00000050, 0x000000F3),
    ADDR_LOOP_GAIN:    (0x00005231, 0x0000FFFF),
    ADDR_LOCK:         (0x10000400, 0xFFFFFFFF),
    ADDR_LOCK_COUNT:   (0x00000004, 0x0000000F),
    ADDR_CLASS_THRESH: (0x088CB4C8, 0xFFFFFFFF),
    ADDR_ICI_COEF:     (0x00000000, 0xFFFFFFFF),
    ADDR_ICI_RATIO01:  (0x00000000, 0xFFFFFFFF),
    ADDR_ICI_RATIO23:  (0x00000000, 0xFFFFFFFF),
    ADDR_EESM_OFFSET:  (0x00000F60, 0x00000FFF),
    ADDR_QIN01:        (0x199A199A, 0xFFFFFFFF),
    ADDR_QIN23:        (0x199A199A, 0xFFFFFFFF),
    ADDR_QOUT01:       (0x66666666, 0xFFFFFFFF),
    ADDR_QOUT23:       (0x66666666, 0xFFFFFFFF),
}

INGEST_REGISTERS = (ADDR_SCRAMBLE, ADDR_LAYOUT, ADDR_ICI_COEF)
LOOP_REGISTERS   = (ADDR_LOOP_GAIN, ADDR_LOCK, ADDR_LOCK_COUNT, ADDR_CLASS_THRESH)
PASS_REGISTERS   = (ADDR_LAYOUT, ADDR_ICI_RATIO01, ADDR_ICI_RATIO23, ADDR_EESM_OFFSET,
                    ADDR_QIN01, ADDR_QIN23, ADDR_QOUT01, ADDR_QOUT23)

ACQUIRE = 0
LOCKED  = 1

OKAY   = 0
SLVERR = 2


# =============================================================================
# Arithmetic helpers
# =============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def class_field(register_pair, cls, width):
    """Field of class cls from a pair of per-class registers or one packed register."""
    per_register = 32 // width
    register = register_pair[cls // per_register]
    return (register >> (width * (cls % per_register))) & ((1 << width) - 1)


# =============================================================================
# Gold sequence
# =============================================================================

def scrambling_init(slot, symbol, n_id):
    return ((1 << 10) * (14 * slot + symbol + 1) * (2 * n_id + 1) + n_id) % (1 << 31)


def gold_sequence(c_init, length):
    """c(0..length-1) from two 31-bit shift registers advanced past the first 1600 outputs."""
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        feedback1 = ((x1 >> 3) ^ x1) & 1
        feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def pilot_signs(slot, symbol, n_id):
    bits = np.array(gold_sequence(scrambling_init(slot, symbol, n_id), 2 * PILOTS), dtype=np.int64)
    return 1 - 2 * bits[0::2], 1 - 2 * bits[1::2]


# =============================================================================
# CORDIC and logarithm
# =============================================================================

def cordic_vectoring(x, y):
    """Angle (16-bit, one turn = 65536) and magnitude (gain 1.6468) of x + jy."""
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000

    for i, step in enumerate(tables.CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step

    assert -(1 << 33) <= x < (1 << 33) and -(1 << 33) <= y < (1 << 33)
    return z % 65536, x


LOG2_TABLE = np.array(tables.LOG2_TABLE, dtype=np.int64)


def log2_fixed(x):
    """L(x): 64 * log2(x) from the leading one and six mantissa bits, L(0) = 0."""
    x = np.asarray(x, dtype=np.int64)
    safe = np.maximum(x, 1)
    exponent = np.frexp(safe.astype(np.float64))[1].astype(np.int64) - 1
    mantissa = ((safe << 6) >> exponent) & 63
    return np.where(x > 0, 64 * exponent + LOG2_TABLE[mantissa], 0)


def db16(x):
    return (log2_fixed(x) * 193) >> 8


# =============================================================================
# Results
# =============================================================================

@dataclass
class SymbolResult:
    slot:         int
    symbol:       int
    history_slot: int
    noise:        int
    lag1_valid:   bool
    lag2_valid:   bool
    r1:           tuple = (0, 0)
    p1:           int   = 0
    r2:           tuple = (0, 0)
    alpha:        int   = 0
    beta:         int   = 0
    refined:      bool  = False
    gated:        bool  = False
    update:       str   = "-"
    coarse:       int   = 0
    phi:          int   = 0
    magnitude:    int   = 0
    error:        int   = 0
    doppler:      int   = 0
    ici_coef:     int   = 0


@dataclass
class PassResult:
    sinr:         np.ndarray
    doppler_bin:  int
    cls:          int
    noise:        int
    hist_ptr:     int
    valid:        tuple
    older:        bool = False
    taps:         list = field(default_factory=list)
    words:        list = field(default_factory=list)
    accumulator:  int  = 0
    eff_index:    int  = 0
    bler:         int  = 0
    in_sync:      int  = 0
    out_of_sync:  int  = 0
    after_symbol: int  = -1

    @property
    def rlm_outputs(self):
        return (self.cls << 18) | (self.out_of_sync << 17) | (self.in_sync << 16) | self.bler

    @property
    def rlm_register(self):
        return (self.cls << 26) | (self.out_of_sync << 25) | (self.in_sync << 24) \
            | (self.eff_index << 16) | self.bler


# =============================================================================
# Block model
# =============================================================================

class AncudCe:

    def __init__(self):
        self.coef_table = np.zeros(1024, dtype=np.uint64)
        self.eesm_table = np.zeros(256, dtype=np.int64)
        self.bler_table = np.zeros(256, dtype=np.int64)
        self.history = np.zeros((HISTORY_SLOTS, ANTENNAS, PILOTS, 2), dtype=np.int64)
        self.tags = [(0, 0)] * HISTORY_SLOTS
        self.axi_reset()
        self.core_reset()

    # -------------------------------------------------------------------------
    # Resets and BIST
    # -------------------------------------------------------------------------

    def axi_reset(self):
        self.registers = {address: reset for address, (reset, _) in CONFIG_REGISTERS.items()}
        self.coef_staging = 0

    def core_reset(self):
        reset_values = {address: reset for address, (reset, _) in CONFIG_REGISTERS.items()}
        self.ingest_shadow = {address: reset_values[address] for address in INGEST_REGISTERS}
        self.loop_shadow = {address: reset_values[address] for address in LOOP_REGISTERS}
        self.pass_shadow = {address: reset_values[address] for address in PASS_REGISTERS}

        self.valid = [False] * HISTORY_SLOTS
        self.tags = [(0, 0)] * HISTORY_SLOTS
        self.hist_ptr = 3
        self.theta = 0
        self.omega = 0
        self.lock_state = ACQUIRE
        self.lock_count = 0
        self.loop_loaded = False
        self.doppler_class = 0
        self.noise = 0
        self.tables_lost = 1
        self.pass_overrun = 0
        self.bist_refused = 0
        self.rlm_register = 0
        self.mbist_status = 0

    def bist(self):
        """An accepted March C- run ends with every macro word at zero."""
        self.valid = [False] * HISTORY_SLOTS
        self.tags = [(0, 0)] * HISTORY_SLOTS
        self.hist_ptr = 3
        self.tables_lost = 1
        self.history[:] = 0
        self.coef_table[:] = 0
        self.eesm_table[:] = 0
        self.bler_table[:] = 0
        self.mbist_status = 0x2

    # -------------------------------------------------------------------------
    # Register access
    # -------------------------------------------------------------------------

    @staticmethod
    def window(address):
        if address % 4:
            return None
        if ADDR_COEF_WINDOW <= address < ADDR_COEF_WINDOW + COEF_WINDOW_BYTES:
            return 'coef', (address - ADDR_COEF_WINDOW) >> 3
        if ADDR_EESM_WINDOW <= address < ADDR_EESM_WINDOW + MAP_WINDOW_BYTES:
            return 'eesm', (address - ADDR_EESM_WINDOW) >> 2
        if ADDR_BLER_WINDOW <= address < ADDR_BLER_WINDOW + MAP_WINDOW_BYTES:
            return 'bler', (address - ADDR_BLER_WINDOW) >> 2
        return None

    def tables_open(self):
        return (self.registers[ADDR_CTRL] & 1) == 0

    def write(self, address, data):
        address &= 0xFFFC
        if address in CONFIG_REGISTERS:
            self.registers[address] = data & CONFIG_REGISTERS[address][1]
            if address == ADDR_CTRL and (data >> 1) & 1:
                self.tables_lost = 0
            return OKAY

        if address == ADDR_STATUS:
            if (data >> 4) & 1:
                self.pass_overrun = 0
            if (data >> 5) & 1:
                self.bist_refused = 0
            return OKAY

        if address == ADDR_MBIST_CTRL:
            if data & 1:
                self.bist()
            return OKAY

        window = self.window(address)
        if window is not None:
            if not self.tables_open():
                return SLVERR
            table, entry = window
            if table == 'coef' and address & 4:
                self.coef_table[entry] = np.uint64((data << 32) | self.coef_staging)
            elif table == 'coef':
                self.coef_staging = data
            elif table == 'eesm':
                self.eesm_table[entry] = data
            else:
                self.bler_table[entry] = data
            return OKAY

        if address in (ADDR_ID, ADDR_DOPPLER, ADDR_NOISE, ADDR_RLM, ADDR_MBIST_STATUS, ADDR_MBIST_FAIL):
            return OKAY
        if ADDR_MBIST_ADDR <= address < ADDR_MBIST_ADDR + 4 * 22 and address % 4 == 0:
            return OKAY
        return SLVERR

    def doppler_bin(self):
        return max(0, min(63, (self.theta >> 9) + 32))

    def doppler_register(self):
        return ((self.theta & 0xFFFF) << 16) | (self.lock_state << 12) | (self.doppler_class << 8) \
            | self.doppler_bin()

    def status_register(self):
        valid_bits = sum(1 << slot for slot in range(HISTORY_SLOTS) if self.valid[slot])
        return (self.hist_ptr << 12) | (valid_bits << 8) | (self.bist_refused << 5) \
            | (self.pass_overrun << 4) | (self.tables_lost << 3)

    def read(self, address):
        address &= 0xFFFC
        if address in CONFIG_REGISTERS:
            return self.registers[address], OKAY
        fixed = {
            ADDR_ID:           BLOCK_ID,
            ADDR_STATUS:       self.status_register(),
            ADDR_DOPPLER:      self.doppler_register(),
            ADDR_NOISE:        self.noise,
            ADDR_RLM:          self.rlm_register,
            ADDR_MBIST_CTRL:   0,
            ADDR_MBIST_STATUS: self.mbist_status,
            ADDR_MBIST_FAIL:   0,
        }
        if address in fixed:
            return fixed[address], OKAY
        if ADDR_MBIST_ADDR <= address < ADDR_MBIST_ADDR + 4 * 22 and address % 4 == 0:
            return 0, OKAY
        window = self.window(address)
        if window is not None:
            if not self.tables_open():
                return 0, SLVERR
            table, entry = window
            if table == 'coef':
                word = int(self.coef_table[entry])
                return (word >> 32 if address & 4 else word) & 0xFFFFFFFF, OKAY
            if table == 'eesm':
                return int(self.eesm_table[entry]), OKAY
            return int(self.bler_table[entry]), OKAY
        return 0, SLVERR

    # -------------------------------------------------------------------------
    # Ingest of one TRS symbol
    # -------------------------------------------------------------------------

    def least_squares(self, samples, slot, symbol, n_id, k0, coefficient):
        """LS estimates (antenna, pilot, re/im) after ICI cancellation."""
        padded = np.zeros((SUBCARRIERS + 2, ANTENNAS, 2), dtype=np.int64)
        padded[1:-1] = samples

        # pilot and neighbours
        position = k0 + 4 * np.arange(PILOTS) + 1
        centre = padded[position]
        difference = padded[position + 1] - padded[position - 1]

        # ICI cancellation
        leakage = (coefficient * difference) >> 7
        z_re = centre[..., 0] - leakage[..., 0]
        z_im = centre[..., 1] - leakage[..., 1]

        # descrambling
        sign_re, sign_im = pilot_signs(slot, symbol, n_id)
        sign_re = sign_re[:, None]
        sign_im = sign_im[:, None]
        h_re = np.clip((z_re * sign_re + z_im * sign_im) >> 1, -2048, 2047)
        h_im = np.clip((z_im * sign_re - z_re * sign_im) >> 1, -2048, 2047)
        return np.stack([h_re.T, h_im.T], axis=-1)

    @staticmethod
    def noise_power(estimates):
        step = np.diff(estimates, axis=1)
        return int((step * step).sum() >> 13) & 0xFFFFFFFF

    @staticmethod
    def correlate(new, partner):
        h_re, h_im = new[..., 0], new[..., 1]
        g_re, g_im = partner[..., 0], partner[..., 1]
        real = int(((h_re * g_re + h_im * g_im + 128) >> 8).sum())
        imag = int(((h_im * g_re - h_re * g_im + 128) >> 8).sum())
        power = int(((h_re * h_re + h_im * h_im + g_re * g_re + g_im * g_im + 128) >> 8).sum())
        assert -(1 << 31) <= real < (1 << 31) and -(1 << 31) <= imag < (1 << 31)
        assert power < (1 << 32)
        return (real, imag), power

    # -------------------------------------------------------------------------
    # Lag partners
    # -------------------------------------------------------------------------

    def in_slot_partner(self, partner, slot, symbol):
        """The partner is the first TRS symbol of the same slot."""
        partner_slot, partner_symbol = self.tags[partner]
        return self.valid[partner] and partner_slot == slot and partner_symbol + TRS_SPACING == symbol

    def one_slot_partner(self, partner, slot, symbol):
        """The partner is the same TRS symbol of the previous slot."""
        previous = slot - 1 if slot else SLOTS_PER_FRAME - 1
        return self.valid[partner] and self.tags[partner] == (previous, symbol)

    def ingest_symbol(self, slot, symbol, samples):
        """Ingest 3,276 REs (subcarrier, antenna, I/Q) of one TRS symbol and run the loop."""
        samples = np.asarray(samples, dtype=np.int64)

        # first RE
        self.ingest_shadow = {address: self.registers[address] for address in INGEST_REGISTERS}
        n_id = self.ingest_shadow[ADDR_SCRAMBLE] & 0x3FF
        k0 = self.ingest_shadow[ADDR_LAYOUT] & 0x3
        coefficient = signed(class_field([self.ingest_shadow[ADDR_ICI_COEF]], self.doppler_class, 8), 8)
        target = (self.hist_ptr + 1) % HISTORY_SLOTS
        self.valid[target] = False
        self.tags[target] = (slot, symbol)
        lag1_slot = (target - 1) % HISTORY_SLOTS
        lag2_slot = (target - 2) % HISTORY_SLOTS
        lag1_valid = self.in_slot_partner(lag1_slot, slot, symbol)
        lag2_valid = lag1_valid and self.one_slot_partner(lag2_slot, slot, symbol)

        # LS words and noise
        estimates = self.least_squares(samples, slot, symbol, n_id, k0, coefficient)
        result = SymbolResult(slot, symbol, target, self.noise_power(estimates), lag1_valid, lag2_valid,
                              ici_coef=coefficient)

        # lag correlations
        if lag1_valid:
            result.r1, result.p1 = self.correlate(estimates, self.history[lag1_slot])
        if lag2_valid:
            result.r2, _ = self.correlate(estimates, self.history[lag2_slot])

        # last word written
        self.history[target] = estimates
        self.valid[target] = True
        self.hist_ptr = target
        self.noise = result.noise

        # estimator, loop and class
        self.loop_shadow = {address: self.registers[address] for address in LOOP_REGISTERS}
        if lag1_valid:
            self.estimate(result)
            result.gated = self.gate(result.magnitude, result.p1)
        if lag1_valid and result.gated:
            result.update = "g"
        elif lag1_valid:
            result.update = ("r" if result.refined else "c") if self.loop_loaded else "f"
            result.error = self.loop_update(result.phi, result.refined)
            self.class_update(result.magnitude, result.p1)

        result.doppler = self.doppler_register()
        return result

    @staticmethod
    def estimate(result):
        """Phase advance per slot from the in-slot lag, refined by the one-slot lag."""
        angle, result.magnitude = cordic_vectoring(*result.r1)
        result.alpha = signed(angle, 16)
        result.coarse = (7 * result.alpha) >> 3
        result.phi = result.coarse
        result.refined = result.lag2_valid and result.r2 != (0, 0)
        if result.refined:
            angle, _ = cordic_vectoring(*result.r2)
            result.beta = angle >> 2
            result.phi = result.coarse + signed(result.beta - result.coarse, 14)

    def gate(self, magnitude, power):
        """A weak or empty in-slot correlation leaves the loop and the class unchanged."""
        t_gate = (self.loop_shadow[ADDR_CLASS_THRESH] >> 24) & 0xFF
        return magnitude * 256 <= t_gate * power

    def loop_update(self, phi, refined=True):
        gains = self.loop_shadow[ADDR_LOOP_GAIN]
        lock = self.loop_shadow[ADDR_LOCK]
        lock_thresh = lock & 0xFFFF
        unlock_thresh = lock >> 16
        lock_count = self.loop_shadow[ADDR_LOCK_COUNT] & 0xF

        error = phi - self.theta
        if not self.loop_loaded:
            self.loop_loaded = True
            self.theta = saturate(phi, 16)
            self.omega = 0
            return error

        if self.lock_state == ACQUIRE:
            kp, ki = gains & 0xF, (gains >> 4) & 0xF
        else:
            kp, ki = (gains >> 8) & 0xF, (gains >> 12) & 0xF

        self.omega = saturate(self.omega + (error >> ki), 16)
        self.theta = saturate(self.theta + self.omega + (error >> kp), 16)

        # a coarse-only update neither counts toward lock nor clears the count
        magnitude = abs(error)
        if not refined:
            if self.lock_state == LOCKED and magnitude > 2 * unlock_thresh:
                self.lock_state = ACQUIRE
                self.lock_count = 0
        elif self.lock_state == ACQUIRE:
            if magnitude < lock_thresh:
                self.lock_count = min(self.lock_count + 1, 15)
            else:
                self.lock_count = 0
            if self.lock_count >= lock_count:
                self.lock_state = LOCKED
        elif magnitude > unlock_thresh:
            self.lock_state = ACQUIRE
            self.lock_count = 0
        return error

    def class_update(self, magnitude, power):
        thresholds = self.loop_shadow[ADDR_CLASS_THRESH]
        self.doppler_class = sum(1 for i in range(3)
                                 if magnitude * 256 < ((thresholds >> (8 * i)) & 0xFF) * power)

    # -------------------------------------------------------------------------
    # Pass over one slot
    # -------------------------------------------------------------------------

    def pass_ready(self):
        newest = self.hist_ptr
        slot, symbol = self.tags[newest]
        partner = (newest - 1) % HISTORY_SLOTS
        return (self.registers[ADDR_CTRL] & 1) == 1 and self.tables_lost == 0 and self.valid[newest] \
            and self.in_slot_partner(partner, slot, symbol) and self.tags[partner][1] <= LAST_PAIR_START

    def strobe(self):
        """Slot strobe after a symbol's end. Returns the pass result, or None if dropped."""
        if not self.pass_ready():
            return None
        return self.run_pass()

    def time_interpolate(self, old_slot, new_slot, word, mirror=False):
        w_old_re = signed(word >> 48, 16)
        w_old_im = signed(word >> 32, 16)
        w_new_re = signed(word >> 16, 16)
        w_new_im = signed(word, 16)
        if mirror:
            w_old_im = signed(-w_old_im, 16)
            w_new_im = signed(-w_new_im, 16)
        old = self.history[old_slot]
        new = self.history[new_slot]

        sum_re = w_old_re * old[..., 0] - w_old_im * old[..., 1] + w_new_re * new[..., 0] - w_new_im * new[..., 1]
        sum_im = w_old_re * old[..., 1] + w_old_im * old[..., 0] + w_new_re * new[..., 1] + w_new_im * new[..., 0]
        t_re = np.clip((sum_re + 8192) >> 14, -32768, 32767)
        t_im = np.clip((sum_im + 8192) >> 14, -32768, 32767)
        return t_re, t_im

    @staticmethod
    def frequency_interpolate(pilots, k0):
        offset = np.arange(SUBCARRIERS) - k0
        index = np.clip(offset >> 2, 0, LAST_PILOT)
        fraction = offset & 3
        inside = (offset > 0) & (offset < 4 * LAST_PILOT)
        following = np.minimum(index + 1, LAST_PILOT)
        blend = ((4 - fraction) * pilots[:, index] + fraction * pilots[:, following]) >> 2
        return np.where(inside, blend, pilots[:, index])

    @staticmethod
    def noise_unit(word, noise, mirror=False):
        """U = (5 x NP x G) >> 10, G the time weights' noise gain in units of 2^-14."""
        weights = [signed(word >> shift, 16) for shift in (48, 32, 16, 0)]
        if mirror:
            weights[1] = signed(-weights[1], 16)
            weights[3] = signed(-weights[3], 16)
        gain = sum((weight >> 7) ** 2 for weight in weights)
        return (5 * noise * gain) >> 10

    @staticmethod
    def spread_weights(k0):
        """c(k) in sixteenths: the frequency weights' noise gain of RE k."""
        offset = np.arange(SUBCARRIERS) - k0
        inside = (offset > 0) & (offset < 4 * LAST_PILOT)
        return np.where(inside, np.array([16, 10, 8, 10])[offset & 3], 16)

    def run_pass(self):
        self.pass_shadow = {address: self.registers[address] for address in PASS_REGISTERS}
        layout = self.pass_shadow[ADDR_LAYOUT]
        k0 = layout & 0x3
        tap_split = (layout >> 4) & 0xF
        ratios = [self.pass_shadow[ADDR_ICI_RATIO01], self.pass_shadow[ADDR_ICI_RATIO23]]
        eesm_offset = signed(self.pass_shadow[ADDR_EESM_OFFSET], 12)
        qin = [self.pass_shadow[ADDR_QIN01], self.pass_shadow[ADDR_QIN23]]
        qout = [self.pass_shadow[ADDR_QOUT01], self.pass_shadow[ADDR_QOUT23]]

        # latched at pass start
        newest = self.hist_ptr
        valid = tuple(self.valid)
        doppler_bin = self.doppler_bin()
        cls = self.doppler_class
        noise = self.noise
        ratio = class_field(ratios, cls, 16)
        ages = [newest, (newest - 1) % HISTORY_SLOTS, (newest - 2) % HISTORY_SLOTS]
        slot, newest_symbol = self.tags[newest]
        mirror_base = newest_symbol + self.tags[ages[1]][1]
        older = self.one_slot_partner(ages[2], slot, newest_symbol)
        result = PassResult(np.zeros(RES_PER_SLOT, dtype=np.int64), doppler_bin, cls, noise, newest, valid, older)
        spread = self.spread_weights(k0)

        for symbol in range(SYMBOLS):
            mirror = symbol < tap_split and not older
            if symbol < tap_split and older:
                old_slot, new_slot, entry = ages[2], ages[1], symbol
            elif mirror:
                old_slot, new_slot, entry = ages[0], ages[1], (mirror_base - symbol) % 16
            else:
                old_slot, new_slot, entry = ages[1], ages[0], symbol
            result.taps.append((old_slot, new_slot))
            result.words.append(entry)

            # time and frequency interpolation
            word = int(self.coef_table[doppler_bin * 16 + entry])
            t_re, t_im = self.time_interpolate(old_slot, new_slot, word, mirror)
            g_re = self.frequency_interpolate(t_re, k0)
            g_im = self.frequency_interpolate(t_im, k0)

            # SINR, without the estimates' own noise
            power = (g_re * g_re + g_im * g_im).sum(axis=0)
            estimate_noise = (self.noise_unit(word, noise, mirror) * spread) >> 8
            signal = np.maximum(power - estimate_noise, 0)
            interference = (signal * ratio) >> 16
            denominator = noise + interference
            denominator = np.where(denominator == 0, 1, denominator)
            sinr = np.clip(db16(signal) - db16(denominator), -2048, 2047)
            sinr = np.where(signal == 0, -2048, sinr)
            result.sinr[symbol * SUBCARRIERS:(symbol + 1) * SUBCARRIERS] = sinr

        # EESM and effective index
        eesm = self.eesm_table[cls * 64:(cls + 1) * 64]
        index = np.clip((result.sinr - eesm_offset) >> 3, 0, 63)
        result.accumulator = int(eesm[index].sum())
        assert result.accumulator < (1 << 48)
        result.eff_index = min(63, int((eesm * RES_PER_SLOT > result.accumulator).sum()))

        # BLER and indications
        result.bler = int(self.bler_table[cls * 64 + result.eff_index]) & 0xFFFF
        result.in_sync = int(result.bler <= class_field(qin, cls, 16))
        result.out_of_sync = int(result.bler >= class_field(qout, cls, 16))
        self.rlm_register = result.rlm_register
        return result

    # -------------------------------------------------------------------------
    # Memory contents
    # -------------------------------------------------------------------------

    def history_words(self, slot, antenna):
        """The 164 words of one history macro, pilot 818 repeated in field 4 of word 163."""
        estimates = self.history[slot, antenna]
        fields = ((estimates[:, 0] & 0xFFF) << 12) | (estimates[:, 1] & 0xFFF)
        fields = np.append(fields, fields[LAST_PILOT])
        words = []
        for word in range(HISTORY_WORDS):
            value = 0
            for position in range(FIELDS_PER_WORD):
                value |= int(fields[FIELDS_PER_WORD * word + position]) << (24 * position)
            words.append(value)
        return words
