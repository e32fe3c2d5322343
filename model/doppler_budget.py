#!/usr/bin/env python3
# =============================================================================
# doppler_budget.py : Doppler estimator error budget and loop settling
# =============================================================================

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import ancud_ce_model as model
from channel import Scenario, TrainChannel

HERTZ_PER_UNIT = 2000 / 16384
RESOLVE_MARGIN = 1000.0
BIN_UNITS      = 512
SYMBOL_SECONDS = 0.5e-3 / 14
TAP_SYMBOLS    = 6
NO_SIGNAL_DB   = -60.0

# =============================================================================
# Estimator error on the train channel
# =============================================================================


def new_block():
    block = model.AncudCe()
    block.write(model.ADDR_SCRAMBLE, 5)
    block.write(model.ADDR_LAYOUT, 0x51)
    return block


def estimates(snr_db, shift, slots, seed):
    """Coarse and resolved phase per slot in Hz, and the updates the gate skipped."""
    channel = TrainChannel(Scenario(seed=seed, snr_db=snr_db, doppler_steps=((0.0, shift),)))
    block = new_block()
    coarse, resolved, gated = [], [], []
    for slot in range(slots):
        for symbol in (4, 8):
            samples = channel.receive(14 * slot + symbol, slot % 20, symbol, 5, 1)
            result = block.ingest_symbol(slot % 20, symbol, samples)
            if result.lag2_valid:
                coarse.append(result.coarse * HERTZ_PER_UNIT)
                resolved.append(result.phi * HERTZ_PER_UNIT)
                gated.append(result.gated)
    return np.array(coarse), np.array(resolved), np.array(gated)


def error_budget(seeds, slots):
    print("SNR dB   shift Hz   coarse mean   std    max     resolved mean   std    max   margin/std")
    rows = [(snr_db, shift) for snr_db in (12.0, 0.0, -10.0) for shift in (1600.0, -1600.0, 700.0)]
    rows += [(-13.0, 1600.0), (-15.0, 1600.0), (NO_SIGNAL_DB, 1600.0)]
    for snr_db, shift in rows:
        coarse, resolved, gated = [], [], []
        for seed in seeds:
            one_coarse, one_resolved, one_gated = estimates(snr_db, shift, slots, seed)
            coarse.extend(one_coarse - shift)
            resolved.extend(one_resolved - shift)
            gated.extend(one_gated)
        coarse = np.array(coarse)
        resolved = np.array(resolved)
        gated = np.array(gated, dtype=bool)
        wrong = int(((np.abs(resolved) > RESOLVE_MARGIN) & ~gated).sum())
        label = "none" if snr_db == NO_SIGNAL_DB else f"{snr_db:.0f}"
        print(f"{label:>6} {shift:10.0f} {coarse.mean():13.1f} {coarse.std():6.1f} {np.abs(coarse).max():6.1f}"
              f" {resolved.mean():15.1f} {resolved.std():6.1f} {np.abs(resolved).max():6.1f}"
              f" {(RESOLVE_MARGIN - abs(coarse.mean())) / coarse.std():11.1f}  ({len(coarse)} updates,"
              f" {int(gated.sum())} skipped by the gate, {wrong} others resolved wrongly)")


# =============================================================================
# Bursts of one slot: every update from the coarse phase alone
# =============================================================================

def tap_error_db(error_hz):
    """Mean error power of a tap rotated over six symbols, relative to the channel."""
    phase = 2 * np.pi * np.asarray(error_hz) * TAP_SYMBOLS * SYMBOL_SECONDS
    return 10 * np.log10(np.mean(2 * (1 - np.cos(phase))))


def burst_budget(seeds, bursts, settle=4):
    print("SNR dB   shift Hz   theta mean   std    rms   LOCKED   bins off >= 2   tap error dB")
    for snr_db in (12.0, -10.0):
        for shift in (1600.0, -1600.0):
            errors, locked, off = [], [], []
            true_bin = int(np.clip(np.floor(shift / HERTZ_PER_UNIT / BIN_UNITS) + 32, 0, 63))
            for seed in seeds:
                channel = TrainChannel(Scenario(seed=seed, snr_db=snr_db, doppler_steps=((0.0, shift),)))
                block = new_block()
                for burst in range(bursts):
                    slot = 20 * burst + 3
                    for symbol in (4, 8):
                        samples = channel.receive(14 * slot + symbol, slot % 20, symbol, 5, 1)
                        block.ingest_symbol(slot % 20, symbol, samples)
                    if burst >= settle:
                        errors.append(block.theta * HERTZ_PER_UNIT - shift)
                        locked.append(block.lock_state == model.LOCKED)
                        off.append(abs(block.doppler_bin() - true_bin) >= 2)
            errors = np.array(errors)
            print(f"{snr_db:6.0f} {shift:10.0f} {errors.mean():12.1f} {errors.std():6.1f}"
                  f" {np.sqrt((errors ** 2).mean()):6.1f} {np.mean(locked):8.2f} {np.mean(off):15.2f}"
                  f" {tap_error_db(errors):14.1f}  ({len(errors)} passes)")


# =============================================================================
# Loop settling, noise-free, every start and end bin
# =============================================================================

def settling(gains, lock, lock_count, updates=300):
    """Worst updates to LOCKED for good, to the final bin within one, and to the final bin."""
    kp_acquire, ki_acquire = gains & 0xF, (gains >> 4) & 0xF
    kp_track, ki_track = (gains >> 8) & 0xF, (gains >> 12) & 0xF
    lock_thresh, unlock_thresh = lock & 0xFFFF, lock >> 16

    start, end = np.meshgrid(np.arange(64), np.arange(64), indexing="ij")
    pairs = start != end
    start, end = start[pairs], end[pairs]
    theta = np.zeros_like(start)
    omega = np.zeros_like(start)
    locked = np.zeros_like(start, dtype=bool)
    count = np.zeros_like(start)

    def update(phi):
        nonlocal theta, omega, locked, count
        error = phi - theta
        kp = np.where(locked, kp_track, kp_acquire)
        ki = np.where(locked, ki_track, ki_acquire)
        omega = np.clip(omega + (error >> ki), -32768, 32767)
        theta = np.clip(theta + omega + (error >> kp), -32768, 32767)
        below = np.abs(error) < lock_thresh
        count = np.where(locked, count, np.where(below, np.minimum(count + 1, 15), 0))
        unlock = locked & (np.abs(error) > unlock_thresh)
        count = np.where(unlock, 0, count)
        locked = np.where(locked, ~unlock, count >= lock_count)

    def doppler_bin(value):
        return np.clip((value >> 9) + 32, 0, 63)

    for _ in range(updates):
        update((start - 32) * BIN_UNITS + BIN_UNITS // 2)
    assert np.all(doppler_bin(theta) == start) and np.all(locked)

    history = {"locked": [], "within one": [], "equal": []}
    for _ in range(updates):
        update((end - 32) * BIN_UNITS + BIN_UNITS // 2)
        found = doppler_bin(theta)
        history["locked"].append(locked.copy())
        history["within one"].append(np.abs(found - end) <= 1)
        history["equal"].append(found == end)

    for name, rows in history.items():
        good = np.array(rows)
        last_bad = np.where(~good.all(axis=0), updates - 1 - np.argmax(~good[::-1], axis=0), -1)
        print(f"{name:12s} {int(last_bad.max()) + 2:4d} updates")


def main():
    parser = argparse.ArgumentParser(description="Ancud-CE Doppler budget")
    parser.add_argument("--slots", type=int, default=12)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--bursts", type=int, default=24)
    arguments = parser.parse_args()

    gains = model.CONFIG_REGISTERS[model.ADDR_LOOP_GAIN][0]
    lock = model.CONFIG_REGISTERS[model.ADDR_LOCK][0]
    lock_count = model.CONFIG_REGISTERS[model.ADDR_LOCK_COUNT][0]
    print(f"settling at LOOP_GAIN 0x{gains:04X}, LOCK 0x{lock:08X}, LOCK_COUNT {lock_count}")
    settling(gains, lock, lock_count)
    print()
    error_budget(range(1, arguments.seeds + 1), arguments.slots)
    print()
    burst_budget(range(1, arguments.seeds + 1), arguments.bursts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
