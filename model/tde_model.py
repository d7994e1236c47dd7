# -----------------------------------------------------------------------------
# tde_model.py: bit-exact word-level model of hop_estimator
# -----------------------------------------------------------------------------
import math
import re
from pathlib import Path

import numpy as np

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "tde_pkg.sv"


def package_constant(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise RuntimeError(f"{name} is not defined in {PACKAGE}")
    return int(match.group(1))


LANES = package_constant("LANES")
BINS = 16
DELAYS = 128
CHIPS = 128
SEGMENTS = 4
HOP_SAMPLES = 256
ACCUMULATOR_MAX = (1 << 32) - 1

# -----------------------------------------------------------------------------
# Sine and cosine table
# -----------------------------------------------------------------------------
COSINE = np.array([math.floor(127 * math.cos(2 * math.pi * k / 256) + 0.5) for k in range(256)], dtype=np.int64)
SINE = np.array([math.floor(127 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(256)], dtype=np.int64)

# -----------------------------------------------------------------------------
# Configuration registers
# -----------------------------------------------------------------------------
DWELL_LENGTH = 0x10
POWER_SHIFT = 0x11
THRESHOLD = 0x12
DELAY_GAINS = 0x13
FREQUENCY_GAINS = 0x14
COMMIT = 0x1F

REGISTER_WIDTHS = {bin_index: 16 for bin_index in range(BINS)}
REGISTER_WIDTHS.update({DWELL_LENGTH: 9, POWER_SHIFT: 4, THRESHOLD: 16, DELAY_GAINS: 8, FREQUENCY_GAINS: 8})

RESET_REGISTERS = {bin_index: ((2 * bin_index - 15) * 128) & 0xFFFF for bin_index in range(BINS)}
RESET_REGISTERS.update({DWELL_LENGTH: 2, POWER_SHIFT: 0, THRESHOLD: 0, DELAY_GAINS: 0x41, FREQUENCY_GAINS: 0x41})

# -----------------------------------------------------------------------------
# Status bits
# -----------------------------------------------------------------------------
STATUS_REPLY = 1 << 0
STATUS_LOCK = 1 << 1
STATUS_OVERRUN = 1 << 2
STATUS_HOP_ERROR = 1 << 3
STATUS_CONFIG_ERROR = 1 << 4
STATUS_SATURATED = 1 << 5
STATUS_EDGE = 1 << 6
STATUS_CLIPPED = 1 << 7

# I or Q byte at either end of the 8-bit range
CLIP_VALUES = (0x80, 0x7F)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def overrun_status(status, replaced):
    """Status of a correction word that replaced an unpresented word of status replaced."""
    # A clip is an event that a newer word does not supersede, so the replaced word's flag is kept.
    return status | STATUS_OVERRUN | (replaced & STATUS_CLIPPED)


def configuration_set(registers):
    return {
        "centres": [signed(registers[bin_index], 16) for bin_index in range(BINS)],
        "dwell_length": registers[DWELL_LENGTH],
        "power_shift": registers[POWER_SHIFT],
        "threshold": registers[THRESHOLD],
        "delay_kp": registers[DELAY_GAINS] & 0xF,
        "delay_ki": registers[DELAY_GAINS] >> 4,
        "frequency_kp": registers[FREQUENCY_GAINS] & 0xF,
        "frequency_ki": registers[FREQUENCY_GAINS] >> 4,
    }


# -----------------------------------------------------------------------------
# Input words
# -----------------------------------------------------------------------------
def sample_word(in_phase, quadrature, chip=0, start=False, end=False):
    return int(start) << 21 | int(end) << 20 | (chip & 1) << 19 | (quadrature & 0xFF) << 8 | (in_phase & 0xFF)


def write_word(address, value):
    return 1 << 22 | (address & 0x3F) << 16 | (value & 0xFFFF)


def read_word(address):
    return 2 << 22 | (address & 0x3F) << 16


# -----------------------------------------------------------------------------
# Hop powers
# -----------------------------------------------------------------------------
def hop_powers(in_phase, quadrature, chips, centres, power_shift, lanes=LANES):
    """Return the shifted hop power of every (bin, d + 64) as a 16 x 128 array."""
    in_phase = np.asarray(in_phase, dtype=np.int64)
    quadrature = np.asarray(quadrature, dtype=np.int64)
    sign = 1 - 2 * np.asarray(chips, dtype=np.int64)
    passes = DELAYS // lanes
    window = CHIPS + lanes - 1

    # Phase per bin and window position
    position = np.arange(window)
    phase = (position[None, :] * np.asarray(centres, dtype=np.int64)[:, None]) & 0xFFFF
    cosine = COSINE[phase >> 8]
    sine = SINE[phase >> 8]

    # Window of every pass, hop sample 64 + d0 + t
    sample_index = (np.arange(passes) * lanes)[:, None] + position[None, :]
    window_i = in_phase[sample_index][:, None, :]
    window_q = quadrature[sample_index][:, None, :]

    # Derotation
    derotated_i = (window_i * cosine + window_q * sine) >> 7
    derotated_q = (window_q * cosine - window_i * sine) >> 7

    # Lane k takes window position k + n with chip n
    tap = np.arange(lanes)[:, None] + np.arange(CHIPS)[None, :]
    shape = (passes, BINS, lanes, SEGMENTS, CHIPS // SEGMENTS)
    partial_i = (derotated_i[:, :, tap] * sign).reshape(shape).sum(axis=-1)
    partial_q = (derotated_q[:, :, tap] * sign).reshape(shape).sum(axis=-1)

    # Segment powers
    power = (partial_i * partial_i + partial_q * partial_q).sum(axis=-1) >> power_shift
    return power.transpose(1, 0, 2).reshape(BINS, DELAYS)


# -----------------------------------------------------------------------------
# Estimator
# -----------------------------------------------------------------------------
class HopEstimator:
    def __init__(self, lanes=LANES):
        if lanes < 1 or DELAYS % lanes:
            raise ValueError(f"LANES must divide {DELAYS}, got {lanes}")
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.registers = dict(RESET_REGISTERS)
        self.commit_pending = False
        self.previous_set = configuration_set(RESET_REGISTERS)

        self.hop = None
        self.hop_error = False
        self.config_error = False
        self.clipped = False

        self.dwell_index = 0
        self.dwell_hops = 0
        self.dwell_set = None
        self.bank = 0
        self.accumulators = np.zeros((2, BINS, DELAYS), dtype=np.int64)

        self.tau = 0
        self.rho = 0
        self.frequency = 0
        self.rate = 0

        self.corrections = []
        self.replies = []
        self.dwells = []

    def push(self, word):
        if not 0 <= word < 1 << 24:
            raise ValueError(f"input word {word:#x} is wider than 24 bits")
        kind = word >> 22
        address = word >> 16 & 0x3F
        if kind == 0:
            self._sample(word)
        elif kind == 1:
            self._write(address, word & 0xFFFF)
        elif kind == 2:
            self._read(address)

    # -------------------------------------------------------------------------
    # Configuration
    # -------------------------------------------------------------------------
    def _write(self, address, value):
        # Any value written to COMMIT commits, because bit 0 is not defined as an enable.
        if address == COMMIT:
            self.commit_pending = True
            return
        if address not in REGISTER_WIDTHS:
            self.config_error = True
            return
        # DWELL_LENGTH is range-checked on the whole value, so 0x0202 is ignored
        if address == DWELL_LENGTH and not 2 <= value <= 256:
            self.config_error = True
            return
        value &= (1 << REGISTER_WIDTHS[address]) - 1
        self.registers[address] = value
        self.commit_pending = False

    def _read(self, address):
        if address == COMMIT:
            value = int(self.commit_pending)
        else:
            value = self.registers.get(address, 0)
        self.replies.append((address << 16 | value, STATUS_REPLY))

    # -------------------------------------------------------------------------
    # Hop framing
    # -------------------------------------------------------------------------
    def _sample(self, word):
        start = word >> 21 & 1
        end = word >> 20 & 1

        # Samples discarded by framing count too, so the compare comes first.
        if (word & 0xFF) in CLIP_VALUES or (word >> 8 & 0xFF) in CLIP_VALUES:
            self.clipped = True

        if start:
            if self.hop is not None:
                self.hop_error = True
            self.hop = []
        elif self.hop is None:
            return

        self.hop.append(word)
        if len(self.hop) < HOP_SAMPLES:
            if end:
                self.hop = None
                self.hop_error = True
            return

        hop = self.hop
        self.hop = None
        if end:
            self._good_hop(hop)
        else:
            self.hop_error = True

    # -------------------------------------------------------------------------
    # Accumulation
    # -------------------------------------------------------------------------
    def _good_hop(self, hop):
        if self.dwell_hops == 0:
            if self.commit_pending:
                self.previous_set = configuration_set(self.registers)
                self.commit_pending = False
            self.dwell_set = self.previous_set
            self.bank = self.dwell_index & 1

        words = np.array(hop, dtype=np.int64)
        in_phase = ((words & 0xFF) ^ 0x80) - 0x80
        quadrature = ((words >> 8 & 0xFF) ^ 0x80) - 0x80
        chips = words[64:64 + CHIPS] >> 19 & 1
        power = hop_powers(in_phase, quadrature, chips, self.dwell_set["centres"],
                           self.dwell_set["power_shift"], self.lanes)

        accumulator = self.accumulators[self.bank]
        if self.dwell_hops == 0:
            accumulator[:] = power
        else:
            np.minimum(accumulator + power, ACCUMULATOR_MAX, out=accumulator)

        self.dwell_hops += 1
        if self.dwell_hops == self.dwell_set["dwell_length"]:
            self._end_dwell()

    # -------------------------------------------------------------------------
    # Search, discriminators and loops
    # -------------------------------------------------------------------------
    def _end_dwell(self):
        settings = self.dwell_set
        accumulator = self.accumulators[self.bank]

        # Peak, lowest global index on a tie
        index = int(np.argmax(accumulator.reshape(-1)))
        peak_bin, column = divmod(index, DELAYS)
        delay = column - 64
        peak = int(accumulator[peak_bin, column])

        # Neighbours, zero when missing
        has_early = delay > -64
        has_late = delay < 63
        has_below = peak_bin > 0
        has_above = peak_bin < BINS - 1
        early = int(accumulator[peak_bin, column - 1]) if has_early else 0
        late = int(accumulator[peak_bin, column + 1]) if has_late else 0
        below = int(accumulator[peak_bin - 1, column]) if has_below else 0
        above = int(accumulator[peak_bin + 1, column]) if has_above else 0

        detected = peak != 0 and peak >= settings["threshold"] << 16
        complete = has_early and has_late and has_below and has_above

        # Discriminators
        delay_error = 0
        frequency_error = 0
        if detected and has_early and has_late:
            delay_error = ratio(late - early, peak + early + late)
        if detected and has_below and has_above:
            frequency_error = ratio(above - below, peak + below + above)

        # Measured delay and frequency
        centres = settings["centres"]
        measured_delay = delay * 256 + (delay_error >> 7)
        if frequency_error > 0:
            spacing = centres[peak_bin + 1] - centres[peak_bin]
        elif frequency_error < 0:
            spacing = centres[peak_bin] - centres[peak_bin - 1]
        else:
            spacing = 0
        measured_frequency = signed(centres[peak_bin] * 256 + ((spacing * frequency_error) >> 7), 24)

        # Delay loop and frequency tracker
        if detected:
            self.rho = signed(self.rho + (measured_delay >> settings["delay_ki"]), 20)
            self.tau = signed(self.tau + (measured_delay >> settings["delay_kp"]) + self.rho, 20)
            self.rate = signed(self.rate + (measured_frequency >> settings["frequency_ki"]), 20)
            self.frequency = signed(self.frequency + (measured_frequency >> settings["frequency_kp"]) + self.rate, 24)

        # Correction word
        data = (self.tau & 0xFFFFF) << 44 | (self.frequency & 0xFFFFFF) << 20 | (self.rate & 0xFFFFF)
        saturated = peak == ACCUMULATOR_MAX
        edge = detected and not complete
        status = (STATUS_LOCK * detected | STATUS_HOP_ERROR * self.hop_error
                  | STATUS_CONFIG_ERROR * self.config_error | STATUS_SATURATED * saturated
                  | STATUS_EDGE * edge | STATUS_CLIPPED * self.clipped)
        self.corrections.append((data, status))

        self.dwells.append({
            "index": self.dwell_index,
            "bank": self.bank,
            "set": dict(settings, centres=list(centres)),
            "peak": peak,
            "peak_bin": peak_bin,
            "peak_delay": delay,
            "E": early,
            "L": late,
            "B-": below,
            "B+": above,
            "Dt": delay_error,
            "Df": frequency_error,
            "mt": measured_delay,
            "mf": measured_frequency,
            "detected": detected,
            "hop_error": self.hop_error,
            "config_error": self.config_error,
            "clipped": self.clipped,
            "saturated": saturated,
            "edge": edge,
            "status": status,
            "tau": self.tau,
            "f": self.frequency,
            "r": self.rate,
        })

        # Next window
        self.hop_error = False
        self.config_error = False
        self.clipped = False
        self.dwell_index += 1
        self.dwell_hops = 0


def ratio(difference, denominator):
    quotient = (abs(difference) << 15) // denominator
    return -quotient if difference < 0 else quotient
