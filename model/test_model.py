# Kerava-SRT reference model tests

import cmath
import os
import random

import pytest

import gen_cases as gc
import kerava_model as km

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = [build.__name__ for build in gc.CASES]


def track_case(hypothesis, offset, occasions=12, count=128):
    case = gc.Case("physics", 7)
    case.setup([gc.Channel(0, 100.0, hypothesis, paths=((offset, 1.0),))], shift=6, recentre=64)
    for occasion in range(occasions):
        case.occasion([0], 200 + occasion, count=count, wait=True)
    return case.run()


def field(report, beat, low, width):
    return (report[beat] >> low) & ((1 << width) - 1)


# Packing

def test_f21_packing():
    assert km.f21(0) == 0
    assert km.f21(65535) == 65535
    assert km.f21(65536) == (1 << 16) | 32768
    assert km.f21(131071) == (1 << 16) | 65535
    assert km.f21(1 << 46) == (31 << 16) | 32768
    assert km.lin(km.f21(12345678)) == 12345678 >> 8 << 8
    with pytest.raises(ValueError):
        km.f21(1 << 47)


def test_f21_order_follows_power():
    rng = random.Random(3)
    powers = sorted(rng.getrandbits(rng.randint(1, 46)) for _ in range(2000))
    packed = [km.f21(power) for power in powers]
    assert packed == sorted(packed)
    for power, value in zip(powers, packed):
        assert km.lin(value) <= power < km.lin(value) + (1 << (value >> 16))


def test_sine_quadrants():
    table = km.SineTable()
    table.write(10, (1234 << 16) | (0x10000 - 4321))
    points = table.points()
    assert points[10] == (-4321, 1234)
    assert points[256 + 10] == (-1234, -4321)
    assert points[512 + 10] == (4321, -1234)
    assert points[768 + 10] == (1234, 4321)


# Transforms

def loaded_model(shift):
    model = km.Model(check_timing=False, check_order=False)
    for table in (model.ingress_table, model.idft_table):
        for index, word in enumerate(gc.sine_entries()):
            table.write(index, word)
        table.valid = True
    model.idft_shift = shift
    return model


def test_idft_matches_a_float_transform():
    rng = random.Random(11)
    model = loaded_model(5)
    samples = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(96)]
    window = model.idft(samples)
    for b in range(-32, 32):
        exact = sum(complex(i, q) * cmath.exp(2j * cmath.pi * k * b / 512) for k, (i, q) in enumerate(samples)) / 32
        i, q = window[b + 32]
        assert abs(complex(i, q) - exact) < 2.0, b


def test_despreader_cancels_sequence_and_ramp():
    model = loaded_model(0)
    step, ramp = gc.zc_step(2), 37 << 16
    samples = []
    for k in range(64):
        turns = -(step * k * (k + 1) + ramp * k) / (1 << 25)
        value = 8000 * cmath.exp(2j * cmath.pi * (turns + 0.1))
        samples.append((round(value.real), round(value.imag)))

    # Allow the truncation of the angle to a 1,024th of a turn
    for i, q in model.despread(samples, step, ramp):
        assert abs(complex(i, q) - 8000 * cmath.exp(0.2j * cmath.pi)) < 8000 * 2 * cmath.pi / 1024 + 4


# Physics

def test_positive_doppler_found_at_its_bin_and_hypothesis():
    reports = track_case(64, 5.0)
    last = reports[-1]
    assert field(last, 2, 56, 7) == 64
    assert field(last, 2, 48, 6) == 32 + 5
    assert field(last, 0, 53, 1) == 1


def test_negative_doppler_keeps_its_sign():
    reports = track_case(16, -3.0)
    last = reports[-1]
    assert field(last, 2, 56, 7) == 16
    assert field(last, 2, 48, 6) == 32 - 3


def test_mirrored_hypothesis_is_far_below_the_peak():
    case = gc.Case("mirror", 8)
    case.setup([gc.Channel(0, 100.0, 64)], shift=6, recentre=64)
    model = km.Model(check_timing=False, check_order=False)
    for flags, data in case.beats:
        model.beat(flags, data)
    for occasion in range(8):
        for port in range(km.PORTS):
            words = km.block_packet(0, port, 300 + occasion, case.channels[0].samples(port, 300 + occasion, 64, 300, case.rng))
            for position, word in enumerate(words):
                model.beat(km.TLAST if position == len(words) - 1 else 0, word)
    job = km.Update(0, model.tracks[0], "ports")
    phasors = model.phasors()
    samples = [model.store[((job.occasion - age) % km.SLOTS, 0, 0)][32] for age in range(8)]

    def power(h):
        total_i = sum(i * phasors[h][age][0] - q * phasors[h][age][1] for age, (i, q) in enumerate(samples))
        total_q = sum(i * phasors[h][age][1] + q * phasors[h][age][0] for age, (i, q) in enumerate(samples))
        return total_i * total_i + total_q * total_q

    assert power(64) > 50 * power(32)


# Track update

def model_with_gains(alpha, beta, recentre):
    model = km.Model()
    model.alpha, model.beta, model.recentre = alpha, beta, recentre
    return model


def test_track_update_detected():
    model = model_with_gains(1, 2, 4)
    track = km.Track()
    track.arrival, track.rate, track.track_occasion = 100 << 16, 1 << 15, 10
    assert not model.advance_track(track, 12, 100 << 16, 35, True)
    assert track.arrival == 102 << 16
    assert track.rate == 1 << 16
    assert track.track_occasion == 12


def test_track_update_not_detected_and_wrap():
    model = model_with_gains(0, 0, 8)
    track = km.Track()
    track.arrival, track.rate, track.track_occasion = 511 << 16, 2 << 16, 65535
    assert not model.advance_track(track, 0, 511 << 16, 32, False)
    assert track.arrival == 1 << 16
    assert track.rate == 2 << 16
    assert not model.advance_track(track, 1, 511 << 16, 32, True)
    assert track.arrival == 511 << 16
    assert track.rate == -(2 << 16)


def test_track_rate_saturates():
    model = model_with_gains(0, 0, 300)
    track = km.Track()
    track.rate = (1 << 23) - 10
    model.advance_track(track, 0, 200 << 16, 63, True)
    assert track.rate == (1 << 23) - 1


def test_recentring_moves_the_ramp_and_clears_the_slots():
    model = model_with_gains(0, 0, 1)
    track = km.Track()
    track.arrival, track.rate, track.track_occasion = 50 << 16, 3, 7
    track.has_current, track.current = True, 8
    track.valid[5] = [True] * km.PORTS
    assert model.advance_track(track, 7, 50 << 16, 34, True)
    assert (track.base, track.drift, track.origin) == (52 << 16, 3 + (2 << 16), 7)
    assert not any(any(row) for row in track.valid)
    assert track.suppressed


# Lanes and hazards

def test_lane_count_does_not_change_reports():
    build = gc.missing
    case, _ = build()
    results = []
    for lanes in range(1, 5):
        model = km.Model(lanes, check_timing=False, check_order=False)
        results.append(model.run([tuple(beat) for beat in case.beats]))
    assert all(result == results[0] for result in results)


def test_drop_behind_an_update_is_rejected():
    case = gc.Case("hazard", 9)
    case.setup([gc.Channel(0, 100.0, 48)])
    case.occasion([0], 1)
    case.packet([7 << 60])
    with pytest.raises(km.CaseHazard):
        case.run()


def waiting_case(words, position):
    case = gc.Case("waiting", 10)
    case.setup([gc.Channel(2, 150.0, 56)], recentre=300)
    case.block(2, 0, 20)
    case.block(2, 1, 20)
    case.packet(words, reset=(position, km.RESET_INGRESS), relax=True)
    case.occasion([2], 21, count=8)
    return case


def test_cut_behind_a_running_update_counts_in_its_report():
    reports = waiting_case(km.register_packet([(0x30, 0)] * 8), 6).run()
    assert [field(report, 0, 36, 16) for report in reports] == [20, 21]
    assert [field(report, 4, 16, 16) for report in reports] == [1, 1]


def test_table_cut_behind_a_running_update_stays_valid():
    case = waiting_case(km.table_packet(km.IDFT_TABLE, gc.sine_entries()), 7)
    reports = case.run()
    assert case.model.idft_table.valid
    assert field(reports[1], 0, 54, 4) == 0xF


def test_cut_after_the_fifo_may_stall_is_rejected():
    with pytest.raises(km.CaseHazard):
        waiting_case(km.table_packet(km.IDFT_TABLE, gc.sine_entries()), 8).run()


def test_table_cut_with_nothing_to_wait_behind_is_rejected():
    case = gc.Case("hazard", 11)
    case.setup([gc.Channel(2, 150.0, 56)])
    case.packet(km.table_packet(km.INGRESS_TABLE, gc.sine_entries()), reset=(6, km.RESET_INGRESS))
    with pytest.raises(km.CaseHazard):
        case.run()


def test_least_recently_updated_ue_first_below_three_lanes():
    case, _ = gc.least_recent()
    order = {}
    for lanes in (1, 3):
        reports = km.Model(lanes, check_timing=False, check_order=False).run(case.beats)
        order[lanes] = [field(report, 0, 58, 2) for report in reports[1:5]]
    assert order == {1: [1, 2, 3, 0], 3: [0, 1, 2, 3]}


# Committed cases

@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_the_model(name):
    base = os.path.join(CASES, name)
    for suffix in (".stim.hex", ".rpt.hex", ".mask.hex"):
        with open(base + suffix) as handle:
            assert handle.readline().strip() == gc.HEADER
    beats = km.read_stimulus(base + ".stim.hex")
    reports = km.Model(check_timing=False, check_order=False).run(beats)
    assert reports
    assert km.compare(reports, km.read_hex(base + ".rpt.hex"), km.read_hex(base + ".mask.hex")) == []


def test_generator_reproduces_committed_cases(tmp_path):
    for build in gc.CASES:
        case, reports = build()
        case.write(str(tmp_path), reports)
        for suffix in (".stim.hex", ".rpt.hex", ".mask.hex"):
            with open(os.path.join(CASES, build.__name__ + suffix)) as committed:
                with open(os.path.join(str(tmp_path), build.__name__ + suffix)) as fresh:
                    assert committed.read() == fresh.read(), build.__name__ + suffix
