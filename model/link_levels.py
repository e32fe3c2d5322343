#!/usr/bin/env python3
# =============================================================================
# link_levels.py : model SINR and RLM outputs of one path at set SINRs
# =============================================================================

import argparse
import math
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import ancud_ce_model as model
import tables

NOISE_RMS   = 60.0                       # LSB per component of each FFT sample
OFFSET      = -160                       # EESM_OFFSET, -10 dB
BETAS       = (1.0, 1.3, 1.8, 2.5)
LEVELS_DB   = (29, 19, 9, -1, -11, -51)  # true SINR of a data RE, four antennas combined
DOPPLER_HZ  = 1600.0
SLOTS       = 30


def map_tables():
    eesm = []
    for beta in BETAS:
        for entry in range(64):
            sinr = 10 ** ((OFFSET / 16 + 0.5 * entry) / 10)
            eesm.append(int(round((2 ** 32 - 1) * math.exp(-sinr / beta))))
    bler = []
    for cls in range(4):
        middle = 20 + 2 * cls
        slope = math.log(1e4) / (63 - middle)
        for entry in range(64):
            bler.append(min(0xFFFF, int(round(65536 / (1 + math.exp(slope * (entry - middle)))))))
    return eesm, bler


def block():
    unit = model.AncudCe()
    for word, value in enumerate(tables.coefficient_table(5)):
        unit.write(model.ADDR_COEF_WINDOW + 8 * word, value & 0xFFFFFFFF)
        unit.write(model.ADDR_COEF_WINDOW + 8 * word + 4, value >> 32)
    eesm, bler = map_tables()
    for entry, value in enumerate(eesm):
        unit.write(model.ADDR_EESM_WINDOW + 4 * entry, value)
    for entry, value in enumerate(bler):
        unit.write(model.ADDR_BLER_WINDOW + 4 * entry, value)
    unit.write(model.ADDR_EESM_OFFSET, OFFSET & 0xFFF)
    unit.write(model.ADDR_CTRL, 0x2)
    unit.write(model.ADDR_CTRL, 0x1)
    return unit


def samples(generator, slot, symbol, amplitude, phases):
    """One path of equal magnitude on the four antennas, pilots of |s|^2 = 2."""
    time = (14 * slot + symbol) * 0.5e-3 / 14
    channel = amplitude * np.exp(1j * (2 * np.pi * DOPPLER_HZ * time + phases))
    bits = generator.integers(0, 2, (model.SUBCARRIERS, 2))
    sent = (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])
    sign_re, sign_im = model.pilot_signs(slot % 20, symbol, 0)
    sent[4 * np.arange(model.PILOTS)] = sign_re + 1j * sign_im
    received = channel[None, :] * sent[:, None]
    received = received + generator.normal(0, NOISE_RMS, received.shape) + 1j * generator.normal(0, NOISE_RMS, received.shape)
    quantized = np.stack([np.round(received.real), np.round(received.imag)], axis=-1)
    return np.clip(quantized, -2048, 2047).astype(np.int64)


def passes(level_db, seed):
    generator = np.random.default_rng(seed)
    unit = block()
    amplitude = math.sqrt(10 ** (level_db / 10) * NOISE_RMS ** 2 / 4)
    phases = generator.uniform(0, 2 * np.pi, 4)
    results = []
    for slot in range(SLOTS):
        for symbol in (4, 8):
            unit.ingest_symbol(slot % 20, symbol, samples(generator, slot, symbol, amplitude, phases))
        results.append(unit.strobe())
    return results


def line(level_db, kind, result):
    sinr = result.sinr / 16
    linear = 10 * math.log10(np.mean(10 ** (sinr / 10)))
    return (f"{level_db:+5d}  {kind:<7} {np.mean(sinr):+7.1f}  {np.median(sinr):+7.1f}  {linear:+7.1f}  "
            f"{np.mean(result.sinr == -2048):6.3f}  {result.eff_index:3d}  {result.bler / 65536:6.3f}  "
            f"{result.in_sync:2d}  {result.out_of_sync:3d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print("true   pass      mean  median  linear  at-128  eff    bler  is  oos")
    for level_db in LEVELS_DB:
        results = passes(level_db, arguments.seed)
        print(line(level_db, "first", results[0]))
        print(line(level_db, "age 2", results[-1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
