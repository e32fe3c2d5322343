# =============================================================================
# tables.py : fixed constants and table contents
# =============================================================================

import math

# =============================================================================
# Fixed constants
# =============================================================================

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]
LOG2_TABLE    = [round(64 * math.log2(1 + i / 64)) for i in range(64)]

BINS              = 64
BINS_PER_TURN     = 32
SYMBOL_ENTRIES    = 16
SYMBOLS_PER_SLOT  = 14
TRS_SYMBOLS       = (4, 8)
MAP_ENTRIES       = 64

EESM_BETA         = (6.0, 8.0, 11.0, 15.0)
BLER_MIDPOINT_DB  = (4.0, 5.0, 6.5, 8.5)
BLER_SLOPE_PER_DB = 1.1

# Steeper maps for the link-loss case, with BLER 0.5 at entry 20 + 2c and
# 1e-4 at the last entry
LINK_EESM_BETA    = (1.0, 1.3, 1.8, 2.5)
LINK_BLER_LAST    = 1e-4


def bin_phase_per_slot(doppler_bin):
    """Centre of a Doppler bin as a fraction of a turn per slot (14 symbols), 62.5 Hz per bin."""
    return (doppler_bin - 32 + 0.5) / BINS_PER_TURN


def q14(value):
    return max(-32768, min(32767, int(round(value * 16384))))


# =============================================================================
# Coefficient table
# =============================================================================

def tap_positions(symbol, tap_split, trs_symbols=TRS_SYMBOLS):
    """Symbol positions (older, newer) of the two taps used for a symbol of the slot."""
    early, late = trs_symbols
    if symbol < tap_split:
        return late - SYMBOLS_PER_SLOT, early
    return early, late


def coefficient_word(doppler_bin, symbol, tap_split, trs_symbols=TRS_SYMBOLS):
    """64-bit word {w_old_re, w_old_im, w_new_re, w_new_im}, each signed Q1.14.

    The two weights estimate the channel of symbol l of the slot from the two
    tap symbols at positions p_old and p_new (l = -6 is symbol 8 of the previous
    slot, see tap_positions). Both taps are first rotated to symbol l by the
    Doppler phase of the bin, exp(j*2*pi*f*(l - p)*T), where f*T is the bin
    centre (bin - 32 + 1/2) / 64 turns per slot divided by 14 symbols. The
    rotated taps are then combined linearly in time with the fraction
    a = (l - p_old) / (p_new - p_old), so that

        w_old = (1 - a) * exp(j*phi*(l - p_old))
        w_new =      a  * exp(j*phi*(l - p_new))

    and the estimate is w_old * h_old + w_new * h_new. A symbol beyond the
    newer tap is an extrapolation (a > 1). The fraction is limited to
    [-1/2, 3/2], which keeps every weight inside the Q1.14 range and the noise
    gain of an extrapolated estimate at most 2.5. Entries 14 and 15 follow
    the same rule for the newer pair. A pass without the older tap reads
    entry 14 mirrored when the TRS is on symbols 5 and 9.
    """
    old_position, new_position = tap_positions(symbol, tap_split, trs_symbols)
    fraction = (symbol - old_position) / (new_position - old_position)
    fraction = max(-0.5, min(1.5, fraction))
    phase = 2 * math.pi * bin_phase_per_slot(doppler_bin) / SYMBOLS_PER_SLOT

    old_weight = (1 - fraction) * complex(math.cos(phase * (symbol - old_position)),
                                          math.sin(phase * (symbol - old_position)))
    new_weight = fraction * complex(math.cos(phase * (symbol - new_position)),
                                    math.sin(phase * (symbol - new_position)))

    fields = (q14(old_weight.real), q14(old_weight.imag), q14(new_weight.real), q14(new_weight.imag))
    word = 0
    for field in fields:
        word = (word << 16) | (field & 0xFFFF)
    return word


def coefficient_table(tap_split, trs_symbols=TRS_SYMBOLS):
    return [coefficient_word(address // SYMBOL_ENTRIES, address % SYMBOL_ENTRIES, tap_split, trs_symbols)
            for address in range(BINS * SYMBOL_ENTRIES)]


# =============================================================================
# EESM and BLER maps
# =============================================================================

def map_sinr_db(offset_db16, entry):
    return offset_db16 / 16 + 0.5 * entry


def eesm_map(offset_db16, betas=EESM_BETA):
    """exp(-SINR / beta) of each class, SINR of entry i = offset + 0.5 dB * i."""
    table = []
    for beta in betas:
        for entry in range(MAP_ENTRIES):
            sinr = 10 ** (map_sinr_db(offset_db16, entry) / 10)
            table.append(int(round(math.exp(-sinr / beta) * 0xFFFFFFFF)))
    return table


def bler_map(offset_db16):
    """Block error rate against the effective EESM index, unsigned Q0.16."""
    table = []
    for midpoint in BLER_MIDPOINT_DB:
        for entry in range(MAP_ENTRIES):
            sinr_db = map_sinr_db(offset_db16, entry)
            bler = 1 / (1 + math.exp(BLER_SLOPE_PER_DB * (sinr_db - midpoint)))
            table.append(min(0xFFFF, int(round(bler * 65536))))
    return table


def link_bler_map():
    """BLER falling from 1 to 1e-4 across the entries, 0.5 at entry 20 + 2c."""
    table = []
    for cls in range(len(LINK_EESM_BETA)):
        middle = 20 + 2 * cls
        slope = math.log(1 / LINK_BLER_LAST) / (MAP_ENTRIES - 1 - middle)
        for entry in range(MAP_ENTRIES):
            bler = 1 / (1 + math.exp(slope * (entry - middle)))
            table.append(min(0xFFFF, int(round(bler * 65536))))
    return table
