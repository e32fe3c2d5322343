# =============================================================================
# channel.py : high-speed-train channel seen at the FFT output
# =============================================================================

from dataclasses import dataclass

import numpy as np

from ancud_ce_model import ANTENNAS, PILOTS, SUBCARRIERS, pilot_signs

# =============================================================================
# Numerology
# =============================================================================

FFT_SIZE           = 4096
CYCLIC_PREFIX      = 288
SUBCARRIER_SPACING = 30e3
SAMPLE_RATE        = FFT_SIZE * SUBCARRIER_SPACING
SLOT_SECONDS       = 0.5e-3
SYMBOL_SECONDS     = SLOT_SECONDS / 14
SAMPLE_RMS         = 400.0
SAMPLE_LIMIT       = 2047


@dataclass
class Scenario:
    seed:          int
    snr_db:        float
    doppler_steps: tuple = ((0.0, 700.0),)
    path_delays:   tuple = (0, 14, 37, 81)
    path_gains_db: tuple = (0.0, -12.0, -17.0, -23.0)
    rician_k_db:   float = 12.0
    scatterers:    int   = 8


class TrainChannel:
    """Four antennas behind a tapped delay line whose taps move with the train.

    The first path is Rician, a line-of-sight ray at the full Doppler shift
    plus scattered rays. The other paths are scattered rays only. A scattered
    ray arrives at angle a and is shifted by f_D * cos(a), which gives the
    Doppler spread. The Doppler shift may step at given times, and the phase
    of every ray stays continuous across a step.
    """

    def __init__(self, scenario):
        self.scenario = scenario
        self.rng = np.random.default_rng(scenario.seed)
        paths = len(scenario.path_delays)
        rays = scenario.scatterers

        self.path_power = 10 ** (np.array(scenario.path_gains_db) / 10)
        self.path_power /= self.path_power.sum()
        rician_k = 10 ** (scenario.rician_k_db / 10)

        # ray amplitudes, Doppler factors and phases per antenna
        amplitude = np.zeros((paths, rays + 1))
        amplitude[:, 1:] = np.sqrt(self.path_power[:, None] / rays)
        amplitude[0, 0] = np.sqrt(self.path_power[0] * rician_k / (rician_k + 1))
        amplitude[0, 1:] *= np.sqrt(1 / (rician_k + 1))
        self.amplitude = amplitude
        self.factor = np.cos(self.rng.uniform(0, 2 * np.pi, (ANTENNAS, paths, rays + 1)))
        self.factor[:, :, 0] = 1.0
        self.phase = self.rng.uniform(0, 2 * np.pi, (ANTENNAS, paths, rays + 1))

        self.delay_ramp = np.exp(-2j * np.pi * np.outer(scenario.path_delays, np.arange(FFT_SIZE)) / FFT_SIZE)
        self.bins = (np.arange(SUBCARRIERS) - SUBCARRIERS // 2) % FFT_SIZE

    def doppler_cycles(self, time):
        """Integral of the Doppler shift from 0 to time, in cycles."""
        cycles = np.zeros_like(time)
        steps = self.scenario.doppler_steps
        for index, (start, shift) in enumerate(steps):
            end = steps[index + 1][0] if index + 1 < len(steps) else np.inf
            cycles += shift * np.clip(np.minimum(time, end) - start, 0, None)
        return cycles

    def transmit(self, slot, symbol, n_id, k0):
        """Frequency-domain symbol: scrambled QPSK pilots, random QPSK data elsewhere."""
        bits = self.rng.integers(0, 2, (SUBCARRIERS, 2))
        symbols = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)
        sign_re, sign_im = pilot_signs(slot, symbol, n_id)
        symbols[k0 + 4 * np.arange(PILOTS)] = (sign_re + 1j * sign_im) / np.sqrt(2)
        return symbols

    def receive(self, symbol_index, slot, symbol, n_id, k0):
        """12-bit I/Q samples (subcarrier, antenna, I/Q) of TRS symbol (slot, symbol)."""
        spectrum = np.zeros(FFT_SIZE, dtype=complex)
        spectrum[self.bins] = self.transmit(slot, symbol, n_id, k0)

        # delayed copies
        delayed = np.fft.ifft(spectrum[None, :] * self.delay_ramp, axis=1)

        # time-varying taps
        start = symbol_index * SYMBOL_SECONDS + CYCLIC_PREFIX / SAMPLE_RATE
        time = start + np.arange(FFT_SIZE) / SAMPLE_RATE
        cycles = self.doppler_cycles(time)
        rotation = np.exp(1j * (2 * np.pi * self.factor[..., None] * cycles + self.phase[..., None]))
        taps = (self.amplitude[None, :, :, None] * rotation).sum(axis=2)
        received = np.fft.fft((taps * delayed[None]).sum(axis=1), axis=1)[:, self.bins]

        # noise and quantization
        noise_power = 10 ** (-self.scenario.snr_db / 10)
        noise = self.rng.normal(0, np.sqrt(noise_power / 2), (ANTENNAS, SUBCARRIERS, 2))
        received = received + noise[..., 0] + 1j * noise[..., 1]
        scale = SAMPLE_RMS / np.sqrt((1 + noise_power) / 2)
        quantized = np.stack([np.round(received.real * scale), np.round(received.imag * scale)], axis=-1)
        quantized = np.clip(quantized, -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
        return quantized.transpose(1, 0, 2)
