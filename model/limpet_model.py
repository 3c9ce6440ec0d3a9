import math
from pathlib import Path

import numpy as np

# GEOMETRY
CHIPS = 256
PERIOD_CYCLES = 32
DWELL_PERIODS = 34
DWELL_CYCLES = PERIOD_CYCLES * DWELL_PERIODS
SAMPLES_PER_CYCLE = 8
PREFIX_A = 0
PREFIX_B = 17
TAPS = 8
CELLS = 32
SNAPSHOTS = 16
MAX_LINKS = 16
LAGS_ACCEPTED = (16, 32)
DATA_MASK = (1 << 64) - 1

# REGISTER MAP
CONTROL = 0x000
STATUS = 0x004
LOSS = 0x008
SWEEPS = 0x00C
SETUP = 0x010
ID = 0x014
LINK_BASE = 0x100
CELL_BASE = 0x200
COEF_BASE = 0x300

# RECORD WORDS
KIND_LINK = 0x1
KIND_CELL = 0x2
KIND_TRAILER = 0xF
FLAG_DAMAGED = 1 << 16
FLAG_LOST = 1 << 17
FLAG_ABORTED = 1 << 18
FLAG_UNFILLED = 1 << 19
LAST = 1 << 32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return saturate(value)


def word_interval(lags):
    return 64 // lags


# GOLAY PAIR

def golay_pair():
    sequence_a = []
    sequence_b = []
    for k in range(CHIPS):
        bits = [(k >> n) & 1 for n in range(8)]
        s = 0
        for n in range(7):
            s ^= bits[n] & bits[n + 1]
        sequence_a.append(-1 if s else 1)
        sequence_b.append(-1 if s ^ bits[7] else 1)
    return sequence_a, sequence_b


GOLAY_A, GOLAY_B = golay_pair()


# AVERAGER

def unpack_dwell(lines):
    """Split 65-bit ADC lines into adc_valid and 4-bit I and Q, one row per cycle."""
    valid = np.array([(line >> 64) & 1 for line in lines], dtype=np.int64)
    data = np.array([line & DATA_MASK for line in lines], dtype=np.uint64)
    shifts = np.arange(2 * SAMPLES_PER_CYCLE, dtype=np.uint64) * np.uint64(4)
    nibbles = ((data[:, None] >> shifts) & np.uint64(0xF)).astype(np.int64)
    nibbles = np.where(nibbles >= 8, nibbles - 16, nibbles)
    return valid, nibbles[:, 0::2], nibbles[:, 1::2]


def average(lines):
    """Return (x_a, x_b, damaged) for one dwell, x as ([I], [Q]) over chips 0..255."""
    if len(lines) != DWELL_CYCLES:
        raise ValueError(f"a dwell has {DWELL_CYCLES} cycles, got {len(lines)}")
    valid, sample_i, sample_q = unpack_dwell(lines)

    # invalid cycles add nothing
    sample_i = (sample_i * valid[:, None]).reshape(DWELL_PERIODS, CHIPS)
    sample_q = (sample_q * valid[:, None]).reshape(DWELL_PERIODS, CHIPS)

    # sum periods 1..16 and 18..33
    summed_a = slice(PREFIX_A + 1, PREFIX_B)
    summed_b = slice(PREFIX_B + 1, DWELL_PERIODS)
    x_a = (sample_i[summed_a].sum(axis=0).tolist(), sample_q[summed_a].sum(axis=0).tolist())
    x_b = (sample_i[summed_b].sum(axis=0).tolist(), sample_q[summed_b].sum(axis=0).tolist())

    period_valid = valid.reshape(DWELL_PERIODS, PERIOD_CYCLES)
    damaged = not (period_valid[summed_a].all() and period_valid[summed_b].all())
    return x_a, x_b, damaged


# CORRELATOR

def correlate_passes(x_a, x_b, lags):
    """Yield (base lag, [I], [Q]) per pass of LAGS lags, as the correlator hands them on."""
    if lags not in LAGS_ACCEPTED:
        raise ValueError(f"LAGS must be one of {LAGS_ACCEPTED}")
    chip = np.arange(CHIPS)
    code_a = np.array(GOLAY_A, dtype=np.int64)
    code_b = np.array(GOLAY_B, dtype=np.int64)
    sums = [np.array(part, dtype=np.int64) for part in (*x_a, *x_b)]
    for base in range(0, CHIPS, lags):
        index = (chip[None, :] + np.arange(base, base + lags)[:, None]) % CHIPS
        h_i = sums[0][index] @ code_a + sums[2][index] @ code_b
        h_q = sums[1][index] @ code_a + sums[3][index] @ code_b
        yield base, h_i.tolist(), h_q.tolist()


def correlate(x_a, x_b, lags=16):
    h_i = []
    h_q = []
    for base, pass_i, pass_q in correlate_passes(x_a, x_b, lags):
        assert base == len(h_i)
        h_i += pass_i
        h_q += pass_q
    assert all(abs(v) <= 512 * 128 for v in h_i + h_q)
    return h_i, h_q


# CALIBRATION FIR

def calibrate(h, coefs, shift):
    """Cyclic 8-tap complex FIR over lag, rounded by shift and saturated to 16 bits."""
    h_i, h_q = h
    out_i = []
    out_q = []
    for lag in range(CHIPS):
        acc_i = 0
        acc_q = 0
        for t, (c_i, c_q) in enumerate(coefs):
            x_i = h_i[(lag + t) % CHIPS]
            x_q = h_q[(lag + t) % CHIPS]
            acc_i += c_i * x_i - c_q * x_q
            acc_q += c_i * x_q + c_q * x_i
        assert -(1 << 37) <= acc_i < (1 << 37) and -(1 << 37) <= acc_q < (1 << 37)
        out_i.append(round_shift(acc_i, shift))
        out_q.append(round_shift(acc_q, shift))
    return out_i, out_q


# DOPPLER DFT

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


TWIDDLE_REAL = [round_half_away(16384 * math.cos(2 * math.pi * m / SNAPSHOTS)) for m in range(SNAPSHOTS)]
TWIDDLE_IMAG = [round_half_away(-16384 * math.sin(2 * math.pi * m / SNAPSHOTS)) for m in range(SNAPSHOTS)]


def dft(entries):
    """16-point DFT of [(I, Q)] snapshots with the fixed twiddles, returns [(I, Q)] bins."""
    bins = []
    for k in range(SNAPSHOTS):
        acc_i = 0
        acc_q = 0
        for s, (x_i, x_q) in enumerate(entries):
            w_r = TWIDDLE_REAL[(s * k) % SNAPSHOTS]
            w_i = TWIDDLE_IMAG[(s * k) % SNAPSHOTS]
            acc_i += x_i * w_r - x_q * w_i
            acc_q += x_i * w_i + x_q * w_r
        assert -(1 << 35) <= acc_i < (1 << 35) and -(1 << 35) <= acc_q < (1 << 35)
        bins.append((saturate((acc_i + (1 << 17)) >> 18), saturate((acc_q + (1 << 17)) >> 18)))
    return bins


# RECORDS

def data_word(value_i, value_q):
    return ((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)


def link_header(link, select, sweep):
    return (KIND_LINK << 28) | (link << 24) | (select << 16) | (sweep & 0xFFFF)


def cell_header(cell, frame):
    return (KIND_CELL << 28) | (cell << 16) | (frame & 0xFFFF)


def trailer(kind, count, flags=0):
    return LAST | (KIND_TRAILER << 28) | (kind << 24) | flags | count


def link_record(link, select, sweep, values, damaged):
    words = [link_header(link, select, sweep)]
    words += [data_word(i, q) for i, q in zip(*values)]
    words.append(trailer(KIND_LINK, CHIPS, FLAG_DAMAGED if damaged else 0))
    return words


def cell_record(cell, frame, bins, unfilled):
    words = [cell_header(cell, frame)]
    words += [data_word(i, q) for i, q in bins]
    words.append(trailer(KIND_CELL, len(bins), FLAG_UNFILLED if unfilled else 0))
    return words


# RESULT FIFO LOSS

def cut(record, sent, lost, aborted):
    """Header, the first `sent` data words and a trailer with the count and the given flags."""
    kind = (record[0] >> 28) & 0xF
    flags = record[-1] & (FLAG_DAMAGED | FLAG_UNFILLED)
    if lost:
        flags |= FLAG_LOST
    if aborted:
        flags |= FLAG_ABORTED
    return record[:1 + sent] + [trailer(kind, sent, flags)]


def deliver(record, drop_point=None):
    """Words that pass the result FIFO and the (words, records) added to LOSS.

    drop_point None: every word found room. drop_point -1: the header found fewer
    than two free entries. drop_point n: data word n was the first to find fewer
    than two free entries.
    """
    data_words = len(record) - 2
    if drop_point is None or drop_point >= data_words:
        return list(record), (0, 0)
    if drop_point < 0:
        return [], (0, 1)
    return cut(record, drop_point, lost=True, aborted=False), (data_words - drop_point, 0)


# REGISTERS

class Registers:
    def __init__(self):
        self.links = 1
        self.shift = 0
        self.selects = [0] * MAX_LINKS
        self.cells = [(0, 0)] * CELLS
        self.coefs = [(0, 0)] * TAPS

    def write(self, address, data):
        """Apply a setup write while not busy. Writes that would return SLVERR raise."""
        if address == SETUP:
            links = data & 0x1F
            if not 1 <= links <= MAX_LINKS:
                raise ValueError(f"SETUP.links {links} out of range")
            self.links = links
            self.shift = (data >> 8) & 0x1F
        elif LINK_BASE <= address < LINK_BASE + 4 * MAX_LINKS and address % 4 == 0:
            self.selects[(address - LINK_BASE) // 4] = data & 0xFF
        elif CELL_BASE <= address < CELL_BASE + 4 * CELLS and address % 4 == 0:
            cells = list(self.cells)
            cells[(address - CELL_BASE) // 4] = ((data >> 8) & 0xF, data & 0xFF)
            self.cells = cells
        elif COEF_BASE <= address < COEF_BASE + 4 * TAPS and address % 4 == 0:
            coefs = list(self.coefs)
            coefs[(address - COEF_BASE) // 4] = (signed(data, 16), signed(data >> 16, 16))
            self.coefs = coefs
        elif address in (CONTROL, STATUS):
            raise ValueError("CONTROL and STATUS are driven by the testbench, not by a setup file")
        else:
            raise ValueError(f"no writable register at 0x{address:03x}")


# DOPPLER ENGINE

class DopplerEngine:
    """Corner-turn of the cells over the snapshots of one frame, then a DFT per cell."""

    def __init__(self, cells):
        self.match = {}
        for index, cell in enumerate(cells):
            self.match.setdefault(cell, index)
        self.unfilled_events = 0
        self.start_frame()

    def start_frame(self):
        self.entries = [[(0, 0)] * CELLS for _ in range(SNAPSHOTS)]
        self.unfilled = [False] * CELLS
        self.written = [False] * CELLS

    def link_output(self, link, lag, value):
        index = self.match.get((link, lag))
        if index is not None:
            self.entries[self.snapshot][index] = value
            self.written[index] = True

    def start_snapshot(self, snapshot):
        self.snapshot = snapshot
        self.written = [False] * CELLS

    def sweep_done(self, frame):
        """Zero-fill the cells missed in this snapshot; after snapshot 15 return the cell records."""
        for index in range(CELLS):
            if not self.written[index]:
                self.entries[self.snapshot][index] = (0, 0)
                self.unfilled[index] = True
                self.unfilled_events += 1
        if self.snapshot != SNAPSHOTS - 1:
            return []
        records = []
        for index in range(CELLS):
            column = [self.entries[s][index] for s in range(SNAPSHOTS)]
            records.append(cell_record(index, frame, dft(column), self.unfilled[index]))
        self.start_frame()
        return records


# RUNS

def run(registers, dwells, lags=16):
    """Records of one run, one dwell of ADC lines per link in sweep order.

    The run is taken to be cleared during its last dwell, so that dwell's link is the last.
    """
    links = registers.links
    doppler = DopplerEngine(registers.cells)
    link_records = []
    cell_records = []
    damaged_any = False

    for index, lines in enumerate(dwells):
        link = index % links
        sweep = index // links
        if link == 0:
            doppler.start_snapshot(sweep % SNAPSHOTS)

        # averager, correlator, FIR
        x_a, x_b, damaged = average(lines)
        damaged_any |= damaged
        h = correlate(x_a, x_b, lags)
        values = calibrate(h, registers.coefs, registers.shift)
        link_records.append(link_record(link, registers.selects[link], sweep, values, damaged))

        # corner-turn
        for lag in range(CHIPS):
            doppler.link_output(link, lag, (values[0][lag], values[1][lag]))
        if link == links - 1:
            cell_records += doppler.sweep_done(sweep // SNAPSHOTS)

    sweeps = len(dwells) // links
    status = {"damaged": damaged_any, "unfilled": doppler.unfilled_events > 0}
    return link_records, cell_records, sweeps, status


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_params(path):
    params = {"run": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "run":
            settings = dict(zip(fields[2::2], fields[3::2]))
            params["run"].append({key: int(value) for key, value in settings.items()})
        elif fields[0] in ("lags", "runs", "link_records", "cell_records", "sweeps"):
            params[fields[0]] = int(fields[1])
    return params


def simulate_case(directory):
    """Expected link and cell words of a case, computed from its own input files."""
    directory = Path(directory)
    params = read_params(directory / "params.txt")
    adc = read_hex(directory / "adc.hex")
    registers = Registers()
    link_words = []
    cell_words = []
    line = 0
    if len(params["run"]) != params["runs"]:
        raise ValueError(f"{directory.name}: params.txt lists {len(params['run'])} of {params['runs']} runs")
    for number, settings in enumerate(params["run"]):
        for setup in read_hex(directory / f"setup_{number}.hex"):
            registers.write(setup >> 32, setup & 0xFFFFFFFF)
        dwells = []
        for _ in range(settings["dwells"]):
            dwells.append(adc[line:line + DWELL_CYCLES])
            line += DWELL_CYCLES
        link_records, cell_records, _, _ = run(registers, dwells, params["lags"])
        link_words += [word for record in link_records for word in record]
        cell_words += [word for record in cell_records for word in record]
    if line != len(adc):
        raise ValueError(f"{directory.name}: adc.hex has {len(adc)} lines, runs need {line}")
    return link_words, cell_words
