import random
from pathlib import Path

import pytest

import cases
import limpet_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "short", "cells", "damaged", "partial")


def pack_dwell(chips_a, chips_b, summed_periods=None, delay=0):
    """ADC lines carrying the chips as I samples, Q zero, in the given periods only."""
    lines = []
    for period in range(model.DWELL_PERIODS):
        chips = chips_a if period < model.PREFIX_B else chips_b
        active = summed_periods is None or period in summed_periods
        for cycle in range(model.PERIOD_CYCLES):
            data = 0
            for k in range(model.SAMPLES_PER_CYCLE):
                sample = chips[(8 * cycle + k - delay) % model.CHIPS] if active else 0
                data |= (sample & 0xF) << (8 * k)
            lines.append((1 << 64) | data)
    return lines


def direct_correlation(x_a, x_b):
    return [
        sum(x_a[(k + lag) % model.CHIPS] * model.GOLAY_A[k] + x_b[(k + lag) % model.CHIPS] * model.GOLAY_B[k]
            for k in range(model.CHIPS))
        for lag in range(model.CHIPS)
    ]


# GOLAY PAIR

def test_golay_pair_is_complementary():
    sequence_a, sequence_b = model.golay_pair()
    assert set(sequence_a) == set(sequence_b) == {-1, 1}
    for lag in range(model.CHIPS):
        total = sum(sequence_a[k] * sequence_a[(k + lag) % model.CHIPS] + sequence_b[k] * sequence_b[(k + lag) % model.CHIPS]
                    for k in range(model.CHIPS))
        assert total == (512 if lag == 0 else 0), f"lag {lag}"


# AVERAGER AND CORRELATOR

@pytest.mark.parametrize("lags", model.LAGS_ACCEPTED)
def test_delta_channel_one_period(lags):
    lines = pack_dwell(model.GOLAY_A, model.GOLAY_B, summed_periods={1, 18})
    x_a, x_b, damaged = model.average(lines)
    h_i, h_q = model.correlate(x_a, x_b, lags)
    assert not damaged
    assert h_i == [512] + [0] * (model.CHIPS - 1)
    assert h_q == [0] * model.CHIPS


@pytest.mark.parametrize("lags", model.LAGS_ACCEPTED)
def test_delta_channel_full_dwell(lags):
    lines = pack_dwell(model.GOLAY_A, model.GOLAY_B, delay=37)
    x_a, x_b, _ = model.average(lines)
    h_i, _ = model.correlate(x_a, x_b, lags)
    assert h_i == [16 * 512 if lag == 37 else 0 for lag in range(model.CHIPS)]


def test_correlator_passes_match_direct_sum():
    rng = random.Random(7)
    x_a = ([rng.randint(-128, 112) for _ in range(model.CHIPS)], [rng.randint(-128, 112) for _ in range(model.CHIPS)])
    x_b = ([rng.randint(-128, 112) for _ in range(model.CHIPS)], [rng.randint(-128, 112) for _ in range(model.CHIPS)])
    expected = (direct_correlation(x_a[0], x_b[0]), direct_correlation(x_a[1], x_b[1]))
    for lags in model.LAGS_ACCEPTED:
        assert model.correlate(x_a, x_b, lags) == expected


def test_prefix_and_invalid_cycles():
    lines = pack_dwell(model.GOLAY_A, model.GOLAY_B)
    reference = model.average(lines)

    # prefix periods do not count
    prefix_low = list(lines)
    prefix_low[5] &= model.DATA_MASK
    prefix_low[model.PREFIX_B * model.PERIOD_CYCLES] &= model.DATA_MASK
    assert model.average(prefix_low) == reference

    # a summed cycle with adc_valid low adds nothing and marks the link
    summed_low = list(lines)
    summed_low[model.DWELL_CYCLES - 1] &= model.DATA_MASK
    x_a, x_b, damaged = model.average(summed_low)
    assert damaged
    assert x_a == reference[0]
    assert x_b[0][:248] == reference[1][0][:248]
    assert x_b[0][-8:] == [value - model.GOLAY_B[248 + k] for k, value in enumerate(reference[1][0][-8:])]


# CALIBRATION FIR

def test_fir_delta_shifts_input():
    rng = random.Random(11)
    h = ([rng.randint(-65536, 65536) for _ in range(model.CHIPS)], [rng.randint(-65536, 65536) for _ in range(model.CHIPS)])
    for tap in (0, 3, 7):
        coefs = [(0, 0)] * model.TAPS
        coefs[tap] = (1, 0)
        out_i, out_q = model.calibrate(h, coefs, 2)
        for lag in range(model.CHIPS):
            source = (lag + tap) % model.CHIPS
            assert out_i[lag] == (h[0][source] + 2) >> 2
            assert out_q[lag] == (h[1][source] + 2) >> 2


@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3), (-5, 1, -2), (6, 2, 2), (-6, 2, -1), (-2, 2, 0), (2, 2, 1), (7, 0, 7),
    (65536, 0, 32767), (-65536, 0, -32768), (65535, 1, 32767), (-65536, 1, -32768),
])
def test_fir_rounding_and_saturation(value, shift, expected):
    h = ([value] + [0] * (model.CHIPS - 1), [0] * model.CHIPS)
    coefs = [(1, 0)] + [(0, 0)] * (model.TAPS - 1)
    assert model.calibrate(h, coefs, shift)[0][0] == expected


def test_fir_complex_product():
    h = ([0] * model.CHIPS, [0] * model.CHIPS)
    h[0][10] = 3
    h[1][10] = 4
    coefs = [(0, 0)] * model.TAPS
    coefs[2] = (5, -6)
    out_i, out_q = model.calibrate(h, coefs, 0)
    assert (out_i[8], out_q[8]) == (3 * 5 + 4 * 6, 4 * 5 - 3 * 6)


# DOPPLER DFT

def test_twiddles():
    assert model.TWIDDLE_REAL[:5] == [16384, 15137, 11585, 6270, 0]
    assert model.TWIDDLE_IMAG[:5] == [0, -6270, -11585, -15137, -16384]


def test_dft_of_constant_is_bin_zero():
    bins = model.dft([(1234, -567)] * model.SNAPSHOTS)
    assert bins[0] == (1234, -567)
    assert bins[1:] == [(0, 0)] * (model.SNAPSHOTS - 1)


def test_dft_of_rotation_is_one_bin():
    entries = [(model.TWIDDLE_REAL[(-3 * s) % 16] // 2, model.TWIDDLE_IMAG[(-3 * s) % 16] // 2) for s in range(model.SNAPSHOTS)]
    bins = model.dft(entries)
    assert max(range(model.SNAPSHOTS), key=lambda k: abs(complex(*bins[k]))) == 3
    assert abs(bins[3][0] - 8192) <= 2 and abs(bins[3][1]) <= 2


# CORNER-TURN

def test_duplicate_and_unreachable_cells_are_zero_filled():
    cells = [(0, 40), (0, 41), (0, 40), (1, 40)] + [(0, 100 + index) for index in range(model.CELLS - 4)]
    doppler = model.DopplerEngine(cells)
    records = []
    for snapshot in range(model.SNAPSHOTS):
        doppler.start_snapshot(snapshot)
        for lag in range(model.CHIPS):
            doppler.link_output(0, lag, (lag + snapshot, -lag))
        records += doppler.sweep_done(0)
    assert len(records) == model.CELLS

    expected_first = model.dft([(40 + s, -40) for s in range(model.SNAPSHOTS)])
    assert records[0][1:-1] == [model.data_word(*value) for value in expected_first]
    assert not records[0][-1] & model.FLAG_UNFILLED
    for index in (2, 3):
        assert records[index][1:-1] == [0] * model.SNAPSHOTS
        assert records[index][-1] == model.trailer(model.KIND_CELL, 16, model.FLAG_UNFILLED)
    assert doppler.unfilled_events == 2 * model.SNAPSHOTS


# RECORDS AND LOSS

def test_record_words():
    values = (list(range(-128, 128)), [-1] * model.CHIPS)
    record = model.link_record(5, 0xA3, 65537, values, damaged=True)
    assert record[0] == 0x15A30001
    assert record[1] == 0xFFFFFF80
    assert record[-1] == (1 << 32) | 0xF1010100
    assert len(record) == 258


def test_fifo_loss_rules():
    record = model.cell_record(4, 2, [(index, -index) for index in range(16)], unfilled=True)
    assert model.deliver(record) == (record, (0, 0))
    assert model.deliver(record, -1) == ([], (0, 1))
    words, loss = model.deliver(record, 5)
    assert words == record[:6] + [(1 << 32) | 0xF20A0005]
    assert loss == (11, 0)
    words, _ = model.deliver(record, 0)
    assert words == [record[0], (1 << 32) | 0xF20A0000]


# CASE FILES

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    directory = CASES_DIR / name
    link_words, cell_words = model.simulate_case(directory)
    params = model.read_params(directory / "params.txt")
    assert model.read_hex(directory / "links.hex") == link_words
    assert model.read_hex(directory / "cells.hex") == cell_words
    assert params["link_records"] * 258 == len(link_words)
    assert params["cell_records"] * 18 == len(cell_words)


def test_generator_is_deterministic(tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "CASES_DIR", tmp_path)
    monkeypatch.setattr("sys.argv", ["cases.py"])
    cases.main()
    for name in CASE_NAMES:
        for path in (CASES_DIR / name).iterdir():
            assert (tmp_path / name / path.name).read_bytes() == path.read_bytes(), f"{name}/{path.name}"
