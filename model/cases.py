#!/usr/bin/env python3
import argparse
import math
import random
import zlib
from pathlib import Path

import numpy as np

import limpet_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Q8 units of one ADC step
UNIT = 256
MAIN_GAIN = 3 * UNIT
ECHO_GAIN = 360
FAR_GAIN = 230
ROTATION_SCALE = 4096

ROTATION = [
    (model.round_half_away(ROTATION_SCALE * math.cos(2 * math.pi * m / model.SNAPSHOTS)),
     model.round_half_away(ROTATION_SCALE * math.sin(2 * math.pi * m / model.SNAPSHOTS)))
    for m in range(model.SNAPSHOTS)
]

COEFS = [
    (15400, -2600), (-2100, 1300), (900, -700), (-450, 380),
    (260, -190), (-150, 120), (90, -60), (-40, 30),
]


# TRANSMITTER AND CHANNEL

def rotate(gain, steps):
    cos_value, sin_value = ROTATION[steps % model.SNAPSHOTS]
    real = gain[0] * cos_value - gain[1] * sin_value
    imag = gain[0] * sin_value + gain[1] * cos_value
    return (real + ROTATION_SCALE // 2) // ROTATION_SCALE, (imag + ROTATION_SCALE // 2) // ROTATION_SCALE


def channel_for(select):
    """Taps (delay, (gain I, gain Q) in Q8, Doppler rate in bins per sweep) of the link with this sw_sel.

    The main tap sits at delay 0..6 so that its FIR output wraps past lag 255. An echo
    rotates by +3 bins a sweep, and a far tap rotates by -2 bins (bin 14).
    """
    rng = random.Random(0x51E0 + select)
    taps = []
    for gain, rate, delays in ((MAIN_GAIN, 0, (0, 6)), (ECHO_GAIN, 3, (12, 60)), (FAR_GAIN, -2, (100, 250))):
        step = rng.randrange(model.SNAPSHOTS)
        taps.append((rng.randint(*delays), rotate((gain, 0), step), rate))
    return taps


def dwell_lines(taps, sweep, rng, invalid_cycles=()):
    """ADC lines of one dwell of the sounder transmitter seen through a multipath channel.

    The transmitter sends Golay A (chips +1 and -1) in periods 0..16 and B in periods
    17..33 without a break, so period 0 follows B of the previous dwell. Each tap delays
    the chip stream by its delay (0..255 chips) and scales it by its complex gain, which
    turns by rate * 2 pi / 16 per sweep. The sum, in Q8, gets noise that is the sum of
    four uniform bytes (-128..127) per I and per Q, and is then rounded half up to whole
    ADC steps and saturated to -8..7. Cycles in invalid_cycles keep their samples but have
    adc_valid low.
    """
    sequence_a = np.array(model.GOLAY_A, dtype=np.int64)
    sequence_b = np.array(model.GOLAY_B, dtype=np.int64)
    gains = [(delay, rotate(gain, rate * sweep)) for delay, gain, rate in taps]

    # noise from one random integer per dwell
    count = model.DWELL_PERIODS * model.CHIPS * 2 * 4
    noise = np.frombuffer(rng.getrandbits(8 * count).to_bytes(count, "little"), dtype=np.int8)
    noise = noise.astype(np.int64).reshape(model.DWELL_PERIODS, 2, model.CHIPS, 4).sum(axis=3)

    received_i = np.zeros((model.DWELL_PERIODS, model.CHIPS), dtype=np.int64)
    received_q = np.zeros((model.DWELL_PERIODS, model.CHIPS), dtype=np.int64)
    for period in range(model.DWELL_PERIODS):
        current = sequence_a if period < model.PREFIX_B else sequence_b
        previous = current
        if period == model.PREFIX_A:
            previous = sequence_b
        elif period == model.PREFIX_B:
            previous = sequence_a
        stream = np.concatenate((previous, current))
        for delay, (gain_i, gain_q) in gains:
            chips = stream[model.CHIPS - delay:2 * model.CHIPS - delay]
            received_i[period] += gain_i * chips
            received_q[period] += gain_q * chips

    # quantize to 4 bits
    sample_i = np.clip((received_i + noise[:, 0] + UNIT // 2) >> 8, -8, 7)
    sample_q = np.clip((received_q + noise[:, 1] + UNIT // 2) >> 8, -8, 7)

    # pack eight samples a cycle, sample 0 in the low byte
    packed = ((sample_i & 0xF) | ((sample_q & 0xF) << 4)).astype(np.uint8)
    words = np.frombuffer(packed.reshape(-1).tobytes(), dtype="<u8")
    invalid = set(invalid_cycles)
    return [((0 if cycle in invalid else 1) << 64) | int(word) for cycle, word in enumerate(words)]


# CONFIGURATIONS

def setup_writes(links, shift, selects, cells, coefs=COEFS):
    writes = [(model.SETUP, (shift << 8) | links)]
    for index in range(model.MAX_LINKS):
        writes.append((model.LINK_BASE + 4 * index, selects[index] if index < len(selects) else 0))
    for index, (link, lag) in enumerate(cells):
        writes.append((model.CELL_BASE + 4 * index, (link << 8) | lag))
    for index, (value_i, value_q) in enumerate(coefs):
        writes.append((model.COEF_BASE + 4 * index, ((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)))
    return writes


def table_selects(links):
    return [(((index // 4) + 1) << 4) | ((index % 4) + 1) for index in range(links)]


def tap_cells(selects, count):
    """Cells on the taps of the links and on the lags the FIR spreads them to, then on noise."""
    candidates = []
    for link, select in enumerate(selects):
        lags = []
        for spread in range(model.TAPS):
            lags += [(delay - spread) % model.CHIPS for delay, _, _ in channel_for(select)]
        lags += [(lag + 128) % model.CHIPS for lag in lags]
        candidates.append([(link, lag) for lag in dict.fromkeys(lags)])

    # round-robin over the links
    cells = []
    for depth in range(2 * 3 * model.TAPS):
        for per_link in candidates:
            if depth < len(per_link) and per_link[depth] not in cells and len(cells) < count:
                cells.append(per_link[depth])
    return cells


class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.runs = []
        self.sweep = 0

    def add_run(self, writes, dwells, invalid=None):
        invalid = invalid or {}
        registers = model.Registers()
        for run in self.runs:
            for address, data in run["writes"]:
                registers.write(address, data)
        for address, data in writes:
            registers.write(address, data)

        lines = []
        for index in range(dwells):
            link = index % registers.links
            if index and link == 0:
                self.sweep += 1
            taps = channel_for(registers.selects[link])
            lines.append(dwell_lines(taps, self.sweep, self.rng, invalid.get(index, ())))
        self.sweep += 1
        self.runs.append({"writes": writes, "dwells": lines, "registers": registers})

    def write(self, lags):
        directory = CASES_DIR / self.name
        directory.mkdir(parents=True, exist_ok=True)
        for stale in directory.glob("setup_*.hex"):
            stale.unlink()

        # inputs
        adc = [line for run in self.runs for dwell in run["dwells"] for line in dwell]
        (directory / "adc.hex").write_text("".join(f"{line:017x}\n" for line in adc))
        for number, run in enumerate(self.runs):
            text = "".join(f"{address:03x}{data:08x}\n" for address, data in run["writes"])
            (directory / f"setup_{number}.hex").write_text(text)

        # expected records
        link_words = []
        cell_words = []
        link_count = 0
        cell_count = 0
        status = {"damaged": False, "unfilled": False}
        summary = []
        for number, run in enumerate(self.runs):
            link_records, cell_records, sweeps, run_status = model.run(run["registers"], run["dwells"], lags)
            link_words += [word for record in link_records for word in record]
            cell_words += [word for record in cell_records for word in record]
            link_count += len(link_records)
            cell_count += len(cell_records)
            for key in status:
                status[key] |= run_status[key]
            registers = run["registers"]
            summary.append(f"run {number} dwells {len(run['dwells'])} links {registers.links} "
                           f"sweeps {sweeps} shift {registers.shift} cell_records {len(cell_records)}")
        (directory / "links.hex").write_text("".join(f"{word:09x}\n" for word in link_words))
        (directory / "cells.hex").write_text("".join(f"{word:09x}\n" for word in cell_words))

        params = [
            f"case {self.name}",
            f"lags {lags}",
            f"link_word_interval {model.word_interval(lags)}",
            f"runs {len(self.runs)}",
            *summary,
            f"link_records {link_count}",
            f"cell_records {cell_count}",
            f"link_words {len(link_words)}",
            f"cell_words {len(cell_words)}",
            f"sweeps {sweeps}",
            f"status damaged {int(status['damaged'])} unfilled {int(status['unfilled'])}",
            f"exercises {self.purpose}",
        ]
        (directory / "params.txt").write_text("\n".join(params) + "\n")


# CASES

def workload():
    case = Case("workload", "a full 16-link sweep, then 32 sweeps of one link that complete two Doppler frames, "
                "so the second frame fills while the first is transformed and sent")
    selects = table_selects(16)
    case.add_run(setup_writes(16, 15, selects, tap_cells(selects, model.CELLS)), 16)
    single = [0x27]
    case.add_run(setup_writes(1, 15, single, tap_cells(single, model.CELLS)), 32)
    return case


def short():
    case = Case("short", "two sweeps of a two-link table for stall, AXI, restart and reset tests")
    selects = [0x31, 0x13]
    case.add_run(setup_writes(2, 15, selects, tap_cells(selects, model.CELLS)), 4)
    return case


def cells():
    case = Case("cells", "duplicate and unreachable cells, zero entries and unfilled flags, FIR and DFT saturation")
    selects = [0x42]
    layout = tap_cells(selects, model.CELLS)

    # duplicates lose to the lower-numbered cell
    layout[9] = layout[2]
    layout[31] = layout[2]
    layout[30] = layout[17]

    # links at or above SETUP.links
    taps = channel_for(selects[0])
    layout[12] = (1, taps[0][0])
    layout[20] = (15, 0)
    layout[27] = (3, taps[1][0])

    # Shift 11 saturates the main tap at the FIR output and two DFT bins of its cell.
    case.add_run(setup_writes(1, 11, selects, layout), 16)
    return case


def damaged():
    case = Case("damaged", "adc_valid low in summed periods (damaged) and in prefix periods (not damaged)")
    selects = [0x24, 0x42]
    invalid = {
        0: (1 * model.PERIOD_CYCLES,),
        1: (model.PERIOD_CYCLES - 1, model.PREFIX_B * model.PERIOD_CYCLES),
        2: (5 * model.PERIOD_CYCLES + 7, 5 * model.PERIOD_CYCLES + 8, 20 * model.PERIOD_CYCLES + 3),
        3: (model.DWELL_CYCLES - 1,),
    }
    case.add_run(setup_writes(2, 14, selects, tap_cells(selects, model.CELLS)), 4, invalid)
    return case


def partial():
    case = Case("partial", "a run stopped after 10 sweeps discards its frame, the next run starts at snapshot 0")
    selects = [0x35]
    writes = setup_writes(1, 15, selects, tap_cells(selects, model.CELLS))
    case.add_run(writes, 10)
    case.add_run(writes, 16)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lags", type=int, default=16, choices=model.LAGS_ACCEPTED)
    arguments = parser.parse_args()
    for build in (workload, short, cells, damaged, partial):
        case = build()
        case.write(arguments.lags)
        print(f"{case.name}: {sum(len(run['dwells']) for run in case.runs)} dwells")


if __name__ == "__main__":
    main()
