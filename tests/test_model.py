# =============================================================================
# test_model.py  Checks of the qru reference model and case files
# =============================================================================

import math
import os
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import qru_model as model

CASE_DIR = Path(os.environ.get("QRU_CASE_DIR", ROOT / "tests" / "cases"))

# Fixed-point error bounds of a tone against floating point
RECONSTRUCTION_BOUND = 2.0 ** -9
ORTHOGONALITY_BOUND = 2.0 ** -9
R_MAGNITUDE_BOUND = 2.0 ** -9
NEWTON_BOUND = 2.0 ** -13


# =============================================================================
# Arithmetic
# =============================================================================

def test_rounding_and_saturation():
    assert [model.rnd(v, 1) for v in (3, -3, 1, -1, 2, -2)] == [2, -2, 1, -1, 1, -1]
    assert [model.rnd(v, 2) for v in (5, -5, 6, -6, 7, -7)] == [1, -1, 2, -2, 2, -2]
    assert model.sat16(32768) == (32767, True)
    assert model.sat16(-32769) == (-32768, True)
    assert model.sat16(-32768) == (-32768, False)


def test_seed_tables():
    assert len(model.ISQRT_SEED) == 128 and len(model.RECIP_SEED) == 128
    for i in range(32, 128):
        assert model.ISQRT_SEED[i] == math.floor(4096 / math.sqrt((i + 0.5) / 32) + 0.5)
        assert 0 < model.ISQRT_SEED[i] < 4096
    for i in range(128):
        assert model.RECIP_SEED[i] == math.floor(4096 / (1 + (i + 0.5) / 128) + 0.5)
        assert 0 < model.RECIP_SEED[i] < 4096


def invsqrt_inputs():
    rng = random.Random(11)
    inputs = list(range(1, 1 << 16))
    inputs += [rng.randrange(1, 1 << 36) for _ in range(20000)]
    inputs += [(1 << 36) - 1, (1 << 35), (1 << 35) - 1]
    return inputs


def test_invsqrt_relative_error():
    worst = 0.0
    for x in invsqrt_inputs():
        y, e = model.invsqrt(x)
        assert 16384 <= y <= 32768
        exact = 1 / math.sqrt(x * 2.0 ** -24)
        worst = max(worst, abs(y * 2.0 ** (-3 - e) / exact - 1))
    assert worst < NEWTON_BOUND


def test_recip_relative_error():
    rng = random.Random(12)
    inputs = list(range(1, 1 << 16)) + [rng.randrange(1, 1 << 24) for _ in range(20000)] + [(1 << 24) - 1]
    worst = 0.0
    for x in inputs:
        z, k = model.recip(x)
        assert 16384 <= z <= 32768
        worst = max(worst, abs(z * 2.0 ** (-15 - k) * x - 1))
    assert worst < NEWTON_BOUND


# =============================================================================
# Tone update against floating point
# =============================================================================

def as_array(matrix, fraction):
    return np.array([[complex(*v) for v in row] for row in matrix]) / 2.0 ** fraction


def random_tones(count, seed):
    rng = random.Random(seed)
    for trial in range(count):
        m = 16 if trial % 3 else rng.randint(2, 16)
        n = rng.randrange(m)
        t = rng.randint(0, n)
        if trial < 4:
            m, n, t = [(16, 15, 0), (16, 12, 9), (16, 0, 0), (2, 1, 0)][trial]
        q, r = gen_cases.random_factors(rng, n)

        # The column lies in the span of the first m columns of Q, so p[m..15] is near zero
        weights = np.array([complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(m)]) * 0.4
        h = [gen_cases.quantise(v, 12) for v in as_array(q, 15)[:, :m] @ weights]
        yield q, r, h, m, n, t


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_tone_update_against_float(seed):
    for q, r, h, m, n, t in random_tones(40, seed):
        q_final, r_final, flags = model.tone_update(q, r, h, m, n, t)
        assert not flags["sat"] and not flags["zero_tail"]
        assert len(flags["swaps"]) == n - t

        q_in, r_in = as_array(q, 15), as_array(r, 12)
        column = np.array([complex(*v) for v in h]) / 4096
        channel = np.hstack([(q_in @ r_in)[:, :n], column[:, None]])
        order = list(range(t)) + [n] + list(range(t, n))
        expected = channel[:, order]

        q_out, r_out = as_array(q_final, 15), as_array(r_final, 12)
        assert np.abs(q_out @ r_out[:, :n + 1] - expected).max() < RECONSTRUCTION_BOUND
        assert np.abs(q_out.conj().T @ q_out - np.eye(16)).max() < ORTHOGONALITY_BOUND
        assert not np.tril(r_out, -1).any()

        # QR is unique up to a unit phase per row
        reference = np.linalg.qr(expected)[1]
        assert np.abs(np.abs(r_out[:n + 1, :n + 1]) - np.abs(reference)).max() < R_MAGNITUDE_BOUND


def test_new_line_lands_at_target():
    rng = random.Random(21)
    q, r = gen_cases.random_factors(rng, 12)
    h = gen_cases.random_column(rng, 12)
    q_final, r_final, flags = model.tone_update(q, r, h, 16, 12, 9)
    q_out, r_out = as_array(q_final, 15), as_array(r_final, 12)
    column = np.array([complex(*v) for v in h]) / 4096
    assert np.abs(q_out @ r_out[:, 9] - column).max() < RECONSTRUCTION_BOUND
    old = as_array(q, 15) @ as_array(r, 12)
    assert np.abs(q_out @ r_out[:, 12] - old[:, 11]).max() < RECONSTRUCTION_BOUND
    assert np.abs(q_out @ r_out[:, 8] - old[:, 8]).max() < RECONSTRUCTION_BOUND


def test_zero_tail_takes_identity_reflection():
    rng = random.Random(31)
    q, r = gen_cases.random_factors(rng, 5)
    q_final, r_final, flags = model.tone_update(q, r, [model.ZERO] * 16, 16, 5, 5)
    reflection = flags["householder"]
    assert flags["zero_tail"] and not flags["sat"]
    assert q_final == q
    assert reflection["alpha"] == model.ZERO
    assert all(v == model.ZERO for v in reflection["x"] + reflection["w"])
    assert [r_final[k][5] for k in range(6)] == [model.ZERO] * 6

    # Nonzero head with a zero tail keeps p above the diagonal
    h = [(100 * (k + 1), -50 * k) if k < 5 else model.ZERO for k in range(16)]
    q_final, r_final, flags = model.tone_update(gen_cases.identity_q(), r, h, 16, 5, 5)
    assert flags["zero_tail"]
    assert [r_final[k][5] for k in range(5)] == flags["p"][:5]


def test_householder_annihilates_tail():
    rng = random.Random(41)
    p = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)) for _ in range(16)]
    reflection = model.householder(p, 16, 4)
    x = np.array([complex(*v) for v in reflection["x"]]) / 2 ** 14
    w = np.array([complex(*v) for v in reflection["w"]]) / 2 ** 14
    vector = np.array([complex(*v) for v in p]) / 2 ** 12
    result = vector - x * (w @ vector)
    assert np.abs(result[5:]).max() < 2 ** -10
    assert abs(result[4] - complex(*reflection["alpha"]) / 4096) < 2 ** -10
    assert model.householder(p, 16, 15)["x"][:15] == [model.ZERO] * 15


# =============================================================================
# Stream rules
# =============================================================================

def tone_factors(rng, tone, width=4):
    q, r = gen_cases.random_factors(rng, width)
    return gen_cases.factor_packet(tone, q, r)


def column(rng, tone, line=4):
    return gen_cases.column_packet(tone, gen_cases.random_column(rng, line))


def statuses_of(egress):
    return [data for tuser, _, data in egress if tuser == model.BEAT_STATUS]


def statuses(beats):
    return statuses_of(model.process_stream(beats))


def flags_of(status):
    return {bit for bit in range(6) if status >> (40 + bit) & 1}


def fields(status):
    return dict(tone=status & 0xFFF, m=(status >> 16) & 0x1F, n=(status >> 24) & 0xF,
                t=(status >> 28) & 0xF, swaps=(status >> 32) & 0xF, count=status >> 48)


def test_egress_framing_and_count():
    rng = random.Random(51)
    beats = gen_cases.config_packet(16, 4, 1)
    for tone in range(3):
        beats += column(rng, tone) + tone_factors(rng, tone)
    beats += tone_factors(rng, 9)
    egress = model.process_stream(beats)
    assert len(egress) == 4 * 99
    for k in range(4):
        tone = egress[99 * k:99 * k + 99]
        assert [b[0] for b in tone] == [0] * 64 + [1] * 34 + [2]
        assert [b[1] for b in tone] == [0] * 98 + [1]
    assert [fields(s)["count"] for s in statuses(beats)] == [0, 1, 2, 3]
    assert (model.status_word(0, 0, 0, 0, 0, set(), 65537) >> 48) == 1


def stale_buffer(rng, config=None):
    """Columns of tones 0 to 31, all awaiting factors."""
    beats = gen_cases.config_packet(*config) if config else []
    for tone in range(32):
        beats += column(rng, tone)
    return beats


def test_displace_oldest_at_32_awaiting():
    rng = random.Random(52)
    beats = stale_buffer(rng) + column(rng, 32)
    for tone in range(33):
        beats += tone_factors(rng, tone)
    result = statuses(beats)
    assert flags_of(result[0]) == {model.FLAG_NO_COLUMN, model.FLAG_COL_DROPPED}
    assert all(not flags_of(s) for s in result[1:])
    assert fields(result[32])["m"] == 16


def test_stale_columns_give_way():
    rng = random.Random(62)
    beats = stale_buffer(rng)
    for k in range(32):
        beats += column(rng, 200 + k) + tone_factors(rng, 300 + k)
    for k in range(32):
        beats += tone_factors(rng, 200 + k)
    result = statuses(beats)
    assert all(flags_of(s) == {model.FLAG_NO_COLUMN, model.FLAG_COL_DROPPED} for s in result[:32])
    assert all(not flags_of(s) for s in result[32:])


def test_displacement_then_discard():
    rng = random.Random(63)
    beats = stale_buffer(rng)
    for tone in range(200, 203):
        beats += column(rng, tone) + tone_factors(rng, tone)
    result = statuses(beats)
    assert flags_of(result[0]) == {model.FLAG_COL_DROPPED, model.FLAG_COL_DISCARD}
    assert all(not flags_of(s) for s in result[1:])


def test_hold_with_31_awaiting():
    rng = random.Random(53)
    beats = []
    for tone in range(32):
        beats += column(rng, tone)
    beats += tone_factors(rng, 0) + column(rng, 32)
    for tone in range(1, 33):
        beats += tone_factors(rng, tone)
    assert all(not flags_of(s) for s in statuses(beats))


def malformed_columns(rng, tone):
    good = column(rng, tone)
    return {
        "early tlast": good[:3] + [(1, 1, 0)],
        "tlast on beat 1": good[:1] + [(1, 1, 0)],
        "missing tlast": [(1, 0, d) for _, _, d in good] + [(1, 1, 0)],
        "type change": good[:2] + [(0, 0, 0)] + good[3:],
        "type change on tlast": good[:4] + [(2, 1, 0)],
    }


@pytest.mark.parametrize("case", list(malformed_columns(random.Random(0), 40)))
def test_malformed_column_after_good_header_displaces(case):
    rng = random.Random(54)
    beats = stale_buffer(rng) + malformed_columns(rng, 40)[case]
    beats += tone_factors(rng, 0) + tone_factors(rng, 1)
    result = statuses(beats)
    assert flags_of(result[0]) == {model.FLAG_NO_COLUMN, model.FLAG_PKT_ERROR, model.FLAG_COL_DROPPED}
    assert flags_of(result[1]) == set()


def test_header_with_tlast_displaces_nothing():
    rng = random.Random(64)
    beats = stale_buffer(rng) + [(1, 1, 40)] + tone_factors(rng, 0)
    assert flags_of(statuses(beats)[0]) == {model.FLAG_PKT_ERROR}


def test_factor_header_then_column_beats_displaces_nothing():
    rng = random.Random(65)
    good = column(rng, 40)
    beats = stale_buffer(rng) + [(0, 0, 40)] + good[1:] + tone_factors(rng, 0)
    assert flags_of(statuses(beats)[0]) == {model.FLAG_PKT_ERROR}


def test_out_of_range_column_displaces_nothing():
    rng = random.Random(66)
    beats = stale_buffer(rng, (16, 4, 1, 0, 31)) + column(rng, 40)
    beats += malformed_columns(rng, 41)["early tlast"]
    beats += tone_factors(rng, 0) + tone_factors(rng, 40)
    result = statuses(beats)
    assert flags_of(result[0]) == {model.FLAG_PKT_ERROR}
    assert fields(result[0])["m"] == 16
    assert flags_of(result[1]) == {model.FLAG_NO_COLUMN}


def test_range_in_force_at_header():
    rng = random.Random(67)
    beats = stale_buffer(rng, (16, 4, 1, 0, 31)) + column(rng, 40)
    beats += gen_cases.config_packet(16, 4, 1, 0, 4095) + column(rng, 41)
    beats += tone_factors(rng, 0) + tone_factors(rng, 1) + tone_factors(rng, 41)
    result = statuses(beats)
    assert flags_of(result[0]) == {model.FLAG_NO_COLUMN, model.FLAG_COL_DROPPED}
    assert flags_of(result[1]) == set()
    assert flags_of(result[2]) == {model.FLAG_COL_DISCARD}


def test_older_awaiting_columns_discarded():
    rng = random.Random(55)
    beats = column(rng, 5) + column(rng, 6) + column(rng, 7) + column(rng, 7)
    beats += tone_factors(rng, 7) + tone_factors(rng, 5) + tone_factors(rng, 7) + tone_factors(rng, 7)
    result = statuses(beats)
    assert flags_of(result[0]) == {model.FLAG_COL_DISCARD}
    assert flags_of(result[1]) == {model.FLAG_NO_COLUMN}
    assert flags_of(result[2]) == set()
    assert flags_of(result[3]) == {model.FLAG_NO_COLUMN}


def test_pass_through_keeps_factors():
    rng = random.Random(56)
    factors = tone_factors(rng, 77)
    beats = gen_cases.config_packet(16, 4, 1, 0, 50) + column(rng, 77) + factors
    egress = model.process_stream(beats)
    assert [b[2] for b in egress[:98]] == [b[2] for b in factors[1:]]
    status = fields(egress[98][2])
    assert status == dict(tone=77, m=0, n=0, t=0, swaps=0, count=0)
    assert flags_of(egress[98][2]) == {model.FLAG_NO_COLUMN}


def test_reset_configuration():
    rng = random.Random(57)
    result = statuses(column(rng, 3, 0) + tone_factors(rng, 3, 0))
    assert fields(result[0]) == dict(tone=3, m=16, n=0, t=0, swaps=0, count=0)


def malformed_cases(rng):
    factors = tone_factors(rng, 2)
    good_column = column(rng, 2)
    return {
        "reserved type": [(3, 1, 0)],
        "reserved type, long": [(3, 0, 0), (3, 0, 0), (3, 1, 0)],
        "early tlast, factors": factors[:40] + [(0, 1, 0)],
        "early tlast, column": good_column[:2] + [(1, 1, 0)],
        "missing tlast, column": [(1, 0, d) for _, _, d in good_column] + [(1, 1, 0)],
        "missing tlast, factors": [(0, 0, d) for _, _, d in factors] + [(0, 1, 0)],
        "missing tlast, configuration": [(2, 0, model.config_word(16, 9, 9, 0, 4095)), (2, 1, 0)],
        "type change": good_column[:2] + [(0, 0, 0)] + good_column[3:],
        "type change on tlast": good_column[:4] + [(2, 1, 0)],
        "M below range": gen_cases.config_packet(1, 0, 0),
        "M above range": gen_cases.config_packet(17, 0, 0),
        "n not below M": gen_cases.config_packet(8, 8, 0),
        "t above n": gen_cases.config_packet(8, 2, 3),
        "last before first": gen_cases.config_packet(16, 2, 1, 9, 8),
    }


@pytest.mark.parametrize("case", list(malformed_cases(random.Random(0))))
def test_malformed_packet(case):
    rng = random.Random(58)
    bad = malformed_cases(rng)[case]
    beats = gen_cases.config_packet(16, 4, 1) + column(rng, 1) + tone_factors(rng, 1)
    beats += bad + column(rng, 2) + tone_factors(rng, 2) + tone_factors(rng, 3)
    result = statuses(beats)
    assert len(result) == 3
    assert flags_of(result[0]) == set()
    assert flags_of(result[1]) == {model.FLAG_PKT_ERROR}
    assert flags_of(result[2]) == {model.FLAG_NO_COLUMN}
    assert fields(result[1])["tone"] == 2
    assert (fields(result[1])["m"], fields(result[1])["n"], fields(result[1])["t"]) == (16, 4, 1)


def test_dropped_factors_send_no_tone():
    rng = random.Random(59)
    beats = column(rng, 1) + column(rng, 2) + tone_factors(rng, 1)[:60] + [(0, 1, 0)]
    beats += tone_factors(rng, 2)
    result = statuses(beats)
    assert len(result) == 1
    assert flags_of(result[0]) == {model.FLAG_PKT_ERROR, model.FLAG_COL_DISCARD}


def test_flags_follow_stream_order():
    rng = random.Random(60)
    beats = column(rng, 1) + tone_factors(rng, 1) + [(3, 1, 0)]
    beats += column(rng, 2) + column(rng, 2) + tone_factors(rng, 2) + tone_factors(rng, 3)
    result = statuses(beats)
    assert flags_of(result[0]) == set()
    assert flags_of(result[1]) == {model.FLAG_PKT_ERROR}
    assert flags_of(result[2]) == {model.FLAG_NO_COLUMN}


def test_configuration_copied_with_column():
    rng = random.Random(61)
    beats = gen_cases.config_packet(16, 6, 2) + column(rng, 1, 6)
    beats += gen_cases.config_packet(8, 3, 3) + column(rng, 2, 3)
    beats += tone_factors(rng, 1, 6) + tone_factors(rng, 2, 3)
    result = [fields(s) for s in statuses(beats)]
    assert (result[0]["m"], result[0]["n"], result[0]["t"], result[0]["swaps"]) == (16, 6, 2, 4)
    assert (result[1]["m"], result[1]["n"], result[1]["t"], result[1]["swaps"]) == (8, 3, 3, 0)


# =============================================================================
# Case files
# =============================================================================

def test_pass_through_case_runs():
    egress = gen_cases.build("pass_through")[2]
    tones = [(fields(s)["m"], fields(s)["n"], fields(s)["t"], model.FLAG_NO_COLUMN in flags_of(s))
             for s in statuses_of(egress)]

    # Updated configurations that follow each length of run of tones passed through
    after_run = {}
    passed = 0
    for m, n, t, no_column in tones:
        if no_column:
            passed += 1
            continue
        if passed:
            after_run.setdefault(passed, set()).add((m, n, t))
        passed = 0
    for run in (1, 2, 3):
        assert (16, 0, 0) in after_run[run]
    assert (16, 1, 0) in after_run[2] and (16, 1, 0) in after_run[5]

    short = [(2, 1, 1, False)] * 3
    assert any(tones[k - 3:k] == short and tones[k][:3] == (16, 0, 0) for k in range(3, len(tones)))


def packets_of(beats):
    """Packets of a stream as (tuser, first beat index, beats)."""
    packets = []
    start = 0
    for index, (tuser, tlast, _) in enumerate(beats):
        if tlast:
            packets.append((beats[start][0], start, beats[start:index + 1]))
            start = index + 1
    return packets


@pytest.mark.parametrize("name", ["workload", "pass_through"])
def test_budget_cases_are_sustained(name):
    beats = gen_cases.CASES[name]()[1]
    packets = packets_of(beats)
    assert sum(len(p[2]) for p in packets) == len(beats)
    for tuser, _, packet in packets:
        assert all(b[0] == tuser for b in packet)
        assert len(packet) == model.PACKET_BEATS[tuser]

    # Beats of other packets between two factor packets
    factors = [(start, packet) for tuser, start, packet in packets if tuser == model.PKT_FACTORS]
    gaps = [start - (previous + 99) for (previous, _), (start, _) in zip(factors, factors[1:])]
    assert max(gaps) <= gen_cases.SUSTAINED_GAP_BEATS

    # Factor packets by which a column leads its own
    order = {packet[0][2] & 0xFFF: number for number, (_, packet) in enumerate(factors)}
    seen = 0
    for tuser, _, packet in packets:
        if tuser == model.PKT_FACTORS:
            seen += 1
        elif tuser == model.PKT_COLUMN and packet[0][2] & 0xFFF in order:
            assert order[packet[0][2] & 0xFFF] - seen <= gen_cases.COLUMN_LEAD_TONES


def test_pass_through_case_widest_gaps():
    beats = gen_cases.CASES["pass_through"]()[1]
    factors = [start for tuser, start, _ in packets_of(beats) if tuser == model.PKT_FACTORS]
    egress = gen_cases.build("pass_through")[2]
    tones = [((fields(s)["m"], fields(s)["n"], fields(s)["t"]), model.FLAG_NO_COLUMN in flags_of(s))
             for s in statuses_of(egress)]
    assert len(tones) == len(factors)

    # Tone k two after a tone passed through, 68 beats after factor packet k-1
    widest = [tones[k][0] for k in range(2, len(tones))
              if factors[k] - (factors[k - 1] + 99) == gen_cases.SUSTAINED_GAP_BEATS
              and tones[k - 2][1] and not tones[k - 1][1] and not tones[k][1]]
    assert sorted(widest) == [(16, 0, 0), (16, 1, 0)]


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_are_current(name):
    text_in, text_out, egress = gen_cases.build(name)
    assert (CASE_DIR / f"{name}.in").read_text() == text_in
    assert (CASE_DIR / f"{name}.out").read_text() == text_out
    assert gen_cases.read_beats(CASE_DIR / f"{name}.out") == egress
    beats = gen_cases.read_beats(CASE_DIR / f"{name}.in")
    assert model.process_stream(beats) == egress
    assert sum(1 for b in egress if b[0] == model.BEAT_STATUS) <= 88
