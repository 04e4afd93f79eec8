# ==============================================================================
# channel.py  Uplink transmitter, multipath channel and DFE quantizer
# ==============================================================================

import functools
from dataclasses import dataclass, field

import numpy as np

from ceq import scramble

SLOT_CHIPS     = 2560
SLOT_SAMPLES   = 5120
FRAME_SLOTS    = 15
OFFSET_SAMPLES = 512
PILOTS         = (6, 8, 5, 7, 6, 8, 8, 8)
CHANNEL_TAPS   = 8
DFE_RMS        = 20.0

SF2_SYMBOLS    = 1280
SF4_SYMBOLS    = 640
DPCCH_SYMBOLS  = 10
WORDS_PER_SLOT = SF2_SYMBOLS + SF4_SYMBOLS


# ------------------------------------------------------------------------------
# Link description
# ------------------------------------------------------------------------------

@dataclass
class SlotPlan:
    code: int
    format: int = 0
    beta_c: int = 8
    beta_ed_sf2: int = 8
    beta_ed_sf4: int = 8


@dataclass
class UserLink:
    """One UE. Its slot k starts at frame sample 512 offset + 5120 k.

    plans and channels override the default plan and (2, 8) half-chip
    channel for single slots. A plan of None leaves the slot silent.
    """
    offset: int
    plan: SlotPlan
    channel: np.ndarray
    plans: dict = field(default_factory=dict)
    channels: dict = field(default_factory=dict)

    def plan_of(self, k):
        return self.plans.get(k, self.plan)

    def channel_of(self, k):
        return self.channels.get(k, self.channel)

    def slot_start(self, k):
        return OFFSET_SAMPLES * self.offset + SLOT_SAMPLES * k


# ------------------------------------------------------------------------------
# Symbol mapping
# ------------------------------------------------------------------------------

def pam_level(sign_bit, amp_bit):
    return (1 - 2 * sign_bit) * (1 + 2 * amp_bit)


def word_bits(sf2_bits, sf4_bits):
    """Transmitted bits in soft-bit word order: s2[2m], s2[2m+1], s4[m]."""
    bits = np.empty((WORDS_PER_SLOT, 4), dtype=np.int64)
    bits[0::3] = sf2_bits[0::2]
    bits[1::3] = sf2_bits[1::2]
    bits[2::3] = sf4_bits
    return bits


@functools.lru_cache(maxsize=None)
def code_chips(code, frame_slot):
    x_state, y_state = scramble.slot_states(code, frame_slot)
    real, imag = scramble.chips(x_state, y_state, SLOT_CHIPS * frame_slot, SLOT_CHIPS)
    return real + 1j * imag


# ------------------------------------------------------------------------------
# Transmitter
# ------------------------------------------------------------------------------

def transmit_slot(plan, frame_slot, rng):
    """Chips of one scrambled slot and the data bits it carries."""
    sf2_bits = rng.integers(0, 2, size=(SF2_SYMBOLS, 4))
    sf4_bits = rng.integers(0, 2, size=(SF4_SYMBOLS, 4))
    sf2 = pam_level(sf2_bits[:, 0], sf2_bits[:, 1]) + 1j * pam_level(sf2_bits[:, 2], sf2_bits[:, 3])
    sf4 = pam_level(sf4_bits[:, 0], sf4_bits[:, 1]) + 1j * pam_level(sf4_bits[:, 2], sf4_bits[:, 3])

    pilots = PILOTS[plan.format]
    dpcch = np.ones(DPCCH_SYMBOLS)
    dpcch[pilots:] = 1 - 2 * rng.integers(0, 2, size=DPCCH_SYMBOLS - pilots)

    beta_c = max(plan.beta_c, 1)
    chips = (plan.beta_ed_sf2 * np.repeat(sf2, 2) * np.tile([1, -1], SF2_SYMBOLS)
             + plan.beta_ed_sf4 * np.repeat(sf4, 4) * np.tile([1, 1, -1, -1], SF4_SYMBOLS)
             + 1j * beta_c * np.repeat(dpcch, SLOT_CHIPS // DPCCH_SYMBOLS))

    return chips * code_chips(plan.code, frame_slot), word_bits(sf2_bits, sf4_bits)


# ------------------------------------------------------------------------------
# Channel profiles
# ------------------------------------------------------------------------------

def normalized(taps):
    taps = np.asarray(taps, dtype=complex)
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2, axis=-1, keepdims=True))


def rayleigh_channel(rng, decay=2.0):
    """Two antennas of independent Rayleigh taps, exponential power profile."""
    power = np.exp(-np.arange(CHANNEL_TAPS) / decay)
    taps = (rng.standard_normal((2, CHANNEL_TAPS)) + 1j * rng.standard_normal((2, CHANNEL_TAPS)))
    return normalized(taps * np.sqrt(power / 2))


def fixed_channel(name):
    profiles = {
        "direct": [[1, 0, 0, 0, 0, 0, 0, 0],
                   [1j, 0, 0, 0, 0, 0, 0, 0]],
        "echo": [[0.95, 0, 0.25j, 0, 0, 0, 0, 0],
                 [0.7j, 0.3, 0, 0, -0.2, 0, 0, 0]],
        "spread": [[0.8, 0.45j, -0.3, 0.2, 0.12j, -0.08, 0.05, 0.03j],
                   [0.5j, 0.6, 0.35, -0.25j, 0.15, 0.1j, -0.06, 0.04]],
    }
    return normalized(profiles[name])


# ------------------------------------------------------------------------------
# Receiver input
# ------------------------------------------------------------------------------

@dataclass
class Received:
    samples: np.ndarray
    first_sample: int
    bits: dict
    noise_var: float


def receive(links, first_sample, count, snr_db, rng):
    """Sum of the UEs through their channels plus noise, per antenna.

    Samples are frame samples first_sample onwards. bits maps (user, k) to
    the (1920, 4) bits of that slot in word order. The SNR is the mean signal
    power over the noise power of one antenna sample.
    """
    signal = np.zeros((2, count), dtype=complex)
    bits = {}
    span = SLOT_SAMPLES + CHANNEL_TAPS - 1

    for user, link in sorted(links.items()):
        first_slot = (first_sample - link.slot_start(0) - span) // SLOT_SAMPLES
        last_slot = (first_sample + count - link.slot_start(0)) // SLOT_SAMPLES
        for k in range(first_slot, last_slot + 1):
            plan = link.plan_of(k)
            if plan is None:
                continue
            chips, slot_bits = transmit_slot(plan, k % FRAME_SLOTS, rng)
            bits[(user, k)] = slot_bits
            impulses = np.zeros(SLOT_SAMPLES, dtype=complex)
            impulses[0::2] = chips
            start = link.slot_start(k) - first_sample
            low = max(start, 0)
            high = min(start + span, count)
            if high <= low:
                continue
            channel = link.channel_of(k)
            for antenna in range(2):
                path = np.convolve(impulses, channel[antenna])
                signal[antenna, low:high] += path[low - start:high - start]

    power = np.mean(np.abs(signal) ** 2)
    noise_var = power / 10 ** (snr_db / 10)
    noise = rng.standard_normal((2, count)) + 1j * rng.standard_normal((2, count))
    return Received(signal + noise * np.sqrt(noise_var / 2), first_sample, bits, noise_var)


# ------------------------------------------------------------------------------
# DFE quantizer and word packing
# ------------------------------------------------------------------------------

def dfe_gain(samples):
    rms = np.sqrt(np.mean(np.concatenate([samples.real.ravel(), samples.imag.ravel()]) ** 2))
    return DFE_RMS / rms


def quantize(samples, gain):
    """8-bit I and Q per antenna, shape (4, n): ant0 I, ant0 Q, ant1 I, ant1 Q."""
    scaled = samples * gain
    parts = np.stack([scaled[0].real, scaled[0].imag, scaled[1].real, scaled[1].imag])
    return np.clip(np.round(parts), -128, 127).astype(np.int64)


def pack_words(parts):
    fields = parts & 0xFF
    return fields[0] | (fields[1] << 8) | (fields[2] << 16) | (fields[3] << 24)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    parts = np.stack([(words >> shift) & 0xFF for shift in (0, 8, 16, 24)])
    return np.where(parts > 127, parts - 256, parts)
