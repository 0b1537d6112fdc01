# ============================================================================
# test_model.py : tests of the reference model and case generator
# ============================================================================
import filecmp
import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as model  # noqa: E402
import gen_cases  # noqa: E402

RNG_SEED = 12345


# ============================================================================
# Direct evaluations
# ============================================================================
def direct_derotate(i, q, theta):
    k = theta // (1 << 24)
    c = math.floor(255 * math.cos(2 * math.pi * k / 256) + 0.5)
    s = math.floor(255 * math.sin(2 * math.pi * k / 256) + 0.5)
    return (i * c + q * s) // 256, (q * c - i * s) // 256


def direct_filter(d, taps=model.RRC_TAPS):
    out = []
    for n in range(len(d)):
        total = sum(taps[k] * d[n - k] for k in range(len(taps)) if n - k >= 0)
        out.append(total // 128)
    return out


def direct_lane_sums(capture, freq, taps=model.RRC_TAPS):
    di = []
    dq = []
    for n, (i, q) in enumerate(capture):
        a, b = direct_derotate(int(i), int(q), (n * freq) % (1 << 32))
        di.append(a)
        dq.append(b)
    yi = direct_filter(di, taps)
    yq = direct_filter(dq, taps)
    sums = [0, 0, 0, 0]
    for n in range(len(capture)):
        sums[n % 4] += yi[n] * yi[n] + yq[n] * yq[n]
    return sums


def check_lane_sums(capture, freq, taps=model.RRC_TAPS):
    got = model.lane_sums(capture, [freq])[0].tolist()
    want = direct_lane_sums(capture, freq, taps)
    assert got == want


def random_capture(rng, length=model.CAPTURE_SAMPLES):
    return rng.randint(-128, 128, size=(length, 2))


# ============================================================================
# Table, taps and formats
# ============================================================================
def test_sincos_table_formula():
    for k in range(256):
        assert model.COS_TABLE[k] == math.floor(255 * math.cos(2 * math.pi * k / 256) + 0.5)
        assert model.SIN_TABLE[k] == math.floor(255 * math.sin(2 * math.pi * k / 256) + 0.5)
    assert (model.COS_TABLE[0], model.SIN_TABLE[0]) == (255, 0)
    assert (model.COS_TABLE[32], model.SIN_TABLE[32]) == (180, 180)
    assert (model.COS_TABLE[64], model.SIN_TABLE[64]) == (0, 255)
    assert (model.COS_TABLE[128], model.SIN_TABLE[192]) == (-255, -255)
    assert np.abs(model.COS_TABLE).max() == 255


def test_rrc_taps():
    assert model.RRC_TAPS == [7, -3, -16, -22, -10, 24, 70, 111, 127, 111, 70, 24,
                              -10, -22, -16, -3, 7]
    assert model.rrc_taps_from_formula() == model.RRC_TAPS
    assert model.RRC_TAPS == model.RRC_TAPS[::-1]
    assert sum(abs(tap) for tap in model.RRC_TAPS) == 653


def test_format_helpers():
    assert model.shl(-3, 0) == 0
    assert model.shl(-3, 1) == model.wrap32(-3)
    assert model.shl(5, 4) == 40
    assert model.shl(1, 32) == 1 << 31
    assert model.shl(3, 32) == 1 << 31
    assert model.sat(5000, 13) == 4095
    assert model.sat(-5000, 13) == -4096
    assert model.sat(-33, 6) == -32
    assert model.sgn(0) == 1 and model.sgn(-1) == -1
    assert model.signed32(0xFFFFFFFF) == -1


# ============================================================================
# Lanes
# ============================================================================
def test_derotator_against_direct():
    rng = np.random.RandomState(RNG_SEED)
    i = rng.randint(-128, 128, size=2000)
    q = rng.randint(-128, 128, size=2000)
    theta = rng.randint(0, 1 << 32, size=2000, dtype=np.int64)
    di, dq = model.derotate(i.astype(np.int64), q.astype(np.int64), theta)
    for k in range(2000):
        want = direct_derotate(int(i[k]), int(q[k]), int(theta[k]))
        assert (int(di[k]), int(dq[k])) == want
        assert model.derotate(int(i[k]), int(q[k]), int(theta[k])) == want


def test_matched_filter_against_direct_and_range():
    rng = np.random.RandomState(RNG_SEED)
    d = rng.randint(-255, 256, size=500)
    assert model.matched_filter(d).tolist() == direct_filter(d.tolist())
    worst = np.array([255 if tap > 0 else -255 for tap in model.RRC_TAPS][::-1])
    assert model.matched_filter(worst)[-1] == 1300
    assert model.matched_filter(-worst)[-1] == -1301


def test_lane_sums_against_direct():
    rng = np.random.RandomState(RNG_SEED)
    capture = random_capture(rng)
    for freq in (0, 0x01234567, 0xF7000000):
        check_lane_sums(capture, freq)


def test_lane_check_fails_on_wrong_taps():
    rng = np.random.RandomState(RNG_SEED)
    capture = random_capture(rng, 4096)
    wrong = list(model.RRC_TAPS)
    wrong[3] += 1
    with pytest.raises(AssertionError):
        check_lane_sums(capture, 0x00400000, wrong)


def test_known_answer_full_scale_carrier():
    capture = np.full((model.CAPTURE_SAMPLES, 2), -128)
    sums = model.lane_sums(capture, [0])[0].tolist()
    # y[n] is minus the partial tap sum, 449 from n = 16 on
    assert sums == [411902476, 412010316, 412107300, 412197020]
    partial = np.cumsum(model.RRC_TAPS)
    steady = 2 * 449 * 449 * (1024 - 4)
    for f in range(4):
        start = sum(2 * int(partial[n]) ** 2 for n in range(f, 16, 4))
        assert sums[f] == steady + start


def test_metric_scale_and_bound():
    sums = np.array([[0xFFFFFFFF, 17, 16, 1]], dtype=np.int64)
    assert model.metric_scale(sums, 4).tolist() == [[0x0FFFFFFF, 1, 1, 0]]
    capture = np.full((model.CAPTURE_SAMPLES, 2), 127)
    capture[1::2] = -128
    assert model.lane_sums(capture, [1 << 31]).max() < 1 << 32


# ============================================================================
# Metric store and peak search
# ============================================================================
def test_running_sum_saturates():
    assert model.running_sum(5, 7, True) == 7
    assert model.running_sum(5, 7, False) == 12
    assert model.running_sum(0xFFFFFFF0, 0x20, False) == 0xFFFFFFFF
    assert model.running_sum(0xFFFFFFFF, 0xFFFFFFFF, False) == 0xFFFFFFFF


def test_peak_tie_goes_to_lowest_address():
    words = np.zeros(256, dtype=np.int64)
    words[128 + 9] = 500
    words[128 + 6] = 500
    words[128 + 30] = 900
    assert model.peak_search(words, 32) == (128 + 30, 900)
    assert model.peak_search(words, 7) == (128 + 6, 500)
    assert model.peak_search(np.zeros(256, dtype=np.int64), 32) == (128, 0)
    words[128:256] = 0xFFFFFFFF
    assert model.peak_search(words, 32) == (128, 0xFFFFFFFF)


def run_capture(acq, capture, registers):
    for name, value in registers.items():
        acq.write(model.ADDRESS[name], value)
    acq.send(capture, 1)
    acq.settle()
    return acq.search_log[-1]


def test_new_sum_rules_and_span_clamp():
    rng = np.random.RandomState(RNG_SEED)
    acq = model.AcqModel()
    base = {"GRID_STEP": 1 << 24, "GRID_SPAN": 0, "CAPTURES": 2, "METRIC_SHIFT": 3,
            "CTRL": model.CAPTURE_EN | model.SEARCH_EN}
    capture = random_capture(rng)
    first = run_capture(acq, capture, base)
    assert first["peak"] is None
    assert acq.search.job is None and acq.search.sum_count == 1
    words = first["words"]
    assert words[128] == words[0] and not words[4:128].any()
    second = run_capture(acq, capture, base)
    assert second["peak"]["bin"] == 0
    assert second["words"][128] == min(2 * words[0], model.MASK32)
    third = run_capture(acq, capture, base)
    assert third["words"][128] == words[0]
    acq.write(model.ADDRESS["COMMAND"], model.SUM_RESTART)
    fourth = run_capture(acq, capture, base)
    assert fourth["words"][128] == words[0]
    fifth = run_capture(acq, capture, dict(base, GRID_SPAN=63))
    assert fifth["words"][128] == words[0] and fifth["words"][255] > 0
    acq.ddc_link_down()
    sixth = run_capture(acq, capture, dict(base, GRID_SPAN=63))
    assert sixth["words"][128] == words[0] and sixth["peak"] is None


def test_capture_aligns_to_multiple_of_four():
    rng = np.random.RandomState(RNG_SEED)
    acq = model.AcqModel()
    acq.write(model.ADDRESS["CTRL"], model.CAPTURE_EN)
    acq.send(random_capture(rng, 6), 1)
    acq.ddc_link_down()
    acq.write(model.ADDRESS["CTRL"], model.CAPTURE_EN | model.SEARCH_EN)
    acq.send(random_capture(rng, 4100), 1)
    acq.settle()
    assert [entry["stamp"] for entry in acq.search_log] == [8]


# At spacing 1 the sample after a full capture comes 1.875 core cycles later
# at 75 MHz and 2.25 at 90 MHz, within the hand-over or not by its latency.
@pytest.mark.parametrize("core_period, handover, spacing, second_stamp", [
    (13.333, 4, 5, 4096), (13.333, 4, 1, 4100), (13.333, 2, 1, 4100), (13.333, 6, 4, 4096),
    (11.111, 2, 1, 4096), (11.111, 3, 1, 4100), (11.111, 6, 4, 4096)])
def test_hand_over_between_back_to_back_captures(core_period, handover, spacing, second_stamp):
    rng = np.random.RandomState(RNG_SEED)
    acq = model.AcqModel().set_clock(core_period, 25.0, handover)
    acq.write(model.ADDRESS["GRID_SPAN"], 1)
    acq.write(model.ADDRESS["CTRL"], model.CAPTURE_EN | model.SEARCH_EN)
    acq.send(random_capture(rng, 8200), spacing)
    acq.settle()
    assert [entry["stamp"] for entry in acq.search_log] == [0, second_stamp]
    assert acq.capture.skipped == 0


# ============================================================================
# Tracking loop
# ============================================================================
def quiet_config(**changes):
    config = {"kp": 0, "ki": 0, "kr": 0, "kt": 0, "qpsk": False, "soft_shift": 0,
              "carrier_threshold": 0, "timing_threshold": 0, "holdoff": 0}
    config.update(changes)
    return config


def test_first_strobe_and_soft_symbol_from_reset():
    loop = model.TrackLoop()
    for n in range(6):
        loop.process(64, 0, n, quiet_config())
    # d = 63 on I, y[n] = (63 * partial tap sum) >>> 7
    assert loop.strobes == 1
    assert loop.symbols == [(5, -22, 0)]
    assert loop.acc_t == 22 - 6
    assert loop.acc_c == 22


def test_strobe_decision():
    loop = model.TrackLoop()
    loop.tau = 2 << 14
    loop.since = 1
    assert not loop.strobe_decision(6) and loop.since == 2
    assert not loop.strobe_decision(7) and loop.since == 3
    assert not loop.strobe_decision(8) and loop.since == 3
    loop.since = 2
    assert loop.strobe_decision(10) and loop.since == 0


def test_nco_update_order():
    loop = model.TrackLoop()
    loop.seed({"freq": 1000, "phase": 0}, 0)
    config = quiet_config(kp=3, ki=2, kr=1)
    loop.update_nco(10, config)
    assert (loop.alpha, loop.omega, loop.theta) == (10, 1000 + 10 + 20, 1030 + 40)
    loop.update_nco(0, config)
    assert (loop.alpha, loop.omega, loop.theta) == (10, 1040, 1070 + 1040)


def test_lock_window_and_holdoff():
    loop = model.TrackLoop()
    config = quiet_config(carrier_threshold=100, holdoff=7)
    loop.carrier_lock = True
    for _ in range(255):
        loop.detect_carrier((0, 0), config, 0)
    assert loop.carrier_lock and loop.win_c == 255
    loop.detect_carrier((0, 0), config, 0)
    assert not loop.carrier_lock and loop.lock_lost and loop.hold == 7
    loop.detect_carrier((0, 0), config, 0)
    assert loop.hold == 6


# ============================================================================
# Workload and exact tracking
# ============================================================================
@pytest.fixture(scope="module")
def workload():
    case = gen_cases.workload_case()
    return case, gen_cases.loop_summary(case, gen_cases.WORKLOAD)


@pytest.fixture(scope="module")
def track_exact():
    case = gen_cases.track_exact_case()
    return case, gen_cases.loop_summary(case, gen_cases.TRACK_EXACT)


def check_lock(summary):
    assert summary["seeds"] == 1
    assert abs(summary["peak_bin"] - summary["true_bin"]) <= 1.5
    assert summary["carrier_lock_symbols"] is not None
    assert summary["carrier_lock_symbols"] <= 2048
    assert summary["timing_lock_symbols"] is not None
    assert summary["timing_lock_symbols"] <= 2048
    assert summary["locked_at_end"]
    assert summary["windows_unlocked_after_rise"] == 0
    assert summary["symbols_after_lock"] >= 1000
    assert summary["agreement"] >= 0.99


def test_workload_locks(workload):
    case, summary = workload
    check_lock(summary)
    assert summary["peak_phase"] == 1
    assert case.acq.peaks[0]["detected"]


def test_track_exact_locks(track_exact):
    case, summary = track_exact
    check_lock(summary)
    assert summary["seed_sample"] == gen_cases.TRACK_EXACT["pause_after"]
    assert not case.acq.seeds[0]["locked"]


def test_agreement_check_fails_on_corrupted_symbols(workload):
    case, _ = workload
    symbols = [(i, q) for _, i, q in case.acq.loop.symbols[-2000:]]
    first = int(round((case.acq.loop.symbols[-2000][0] - 9 - 1.35) / 4))
    offsets = range(first - 3, first + 4)
    good = model.decision_agreement(symbols, case.data, False, offsets)[0]
    assert good >= 0.99
    corrupted = [(-i, q) if k % 40 == 0 else (i, q) for k, (i, q) in enumerate(symbols)]
    assert model.decision_agreement(corrupted, case.data, False, offsets)[0] < 0.99


# ============================================================================
# Generated files
# ============================================================================
def test_generated_files_are_current(tmp_path):
    gen_cases.main([str(tmp_path)])
    committed = gen_cases.CASES_DIR
    fresh = sorted(os.path.relpath(os.path.join(root, name), tmp_path)
                   for root, _, names in os.walk(tmp_path) for name in names)
    assert fresh, "the generator wrote nothing"
    for relative in fresh:
        path = os.path.join(committed, relative)
        assert os.path.exists(path), relative
        assert filecmp.cmp(path, os.path.join(tmp_path, relative), shallow=False), relative
    for case in os.listdir(tmp_path):
        if os.path.isdir(os.path.join(tmp_path, case)):
            for root, _, names in os.walk(os.path.join(committed, case)):
                for name in names:
                    relative = os.path.relpath(os.path.join(root, name), committed)
                    assert relative in fresh, "stale file " + relative


# ============================================================================
# Clocks and the timing check
# ============================================================================
def test_clock_ratio():
    design = os.path.join(gen_cases.REPOSITORY, "design.json")
    assert model.design_clocks(design) == gen_cases.GRADES[0]
    assert model.core_cycles_per_ddc(13.333, 25.0) == 1.875
    assert model.core_cycles_per_ddc(11.111, 25.0) == 2.25
    assert model.AcqModel().cycles_per_ddc == 1.875
    assert gen_cases.REFERENCE == (13.333, 25.0, 4)
    assert len(gen_cases.TIMING_CLOCKS) == 10


# The sum and overrun streams as they were before the timing check. Their
# spacing-1 captures follow one another with a sample inside each hand-over.
def former_sum_case(clock=gen_cases.REFERENCE):
    case = gen_cases.Case("sum", clock)
    settings = {"qpsk": False, "doppler": 3.15 / 256, "rate": 0.0, "timing": 3.1,
                "es_n0_db": 25.0, "scale": 120.0, "seed": 404, "phase": 0.3}
    samples, _ = gen_cases.stimulus(settings, 7 * model.CAPTURE_SAMPLES)
    chunks = samples.reshape(7, model.CAPTURE_SAMPLES, 2)
    new_start = model.wrap32(-12 * gen_cases.BIN_STEP)
    registers = {"GRID_START": model.wrap32(-8 * gen_cases.BIN_STEP), "GRID_STEP": gen_cases.BIN_STEP,
                 "GRID_SPAN": 16, "METRIC_SHIFT": 0, "CAPTURES": 3, "DETECT_THRESHOLD": 100000000,
                 "CTRL": model.CAPTURE_EN | model.SEARCH_EN}
    writes = gen_cases.register_writes
    first_sum = writes(registers)
    for index in range(3):
        case.step(first_sum, chunks[index], 1, gen_cases.METRIC | (gen_cases.PEAK if index == 2 else 0))
    case.step(first_sum, chunks[3], 1, gen_cases.METRIC | gen_cases.MID_REGS,
              mid_registers=writes({"GRID_START": new_start, "COMMAND": model.SUM_RESTART}))
    without_start = dict(registers)
    del without_start["GRID_START"]
    case.step(writes(without_start), chunks[4], 1, gen_cases.METRIC)
    second_sum = writes(dict(registers, GRID_START=new_start))
    case.step(second_sum, chunks[5], 1, gen_cases.METRIC)
    case.step(second_sum, chunks[6], 1, gen_cases.PEAK | gen_cases.METRIC)
    zero_sum = writes(dict(registers, GRID_START=new_start, GRID_SPAN=32, CAPTURES=1))
    case.step(zero_sum, np.zeros((model.CAPTURE_SAMPLES, 2)), 1, gen_cases.PEAK | gen_cases.METRIC)
    saturating = writes({"GRID_START": model.wrap32(-2 << 28), "GRID_STEP": 1 << 28, "GRID_SPAN": 4,
                         "METRIC_SHIFT": 0, "CAPTURES": 12, "DETECT_THRESHOLD": 0x80000000,
                         "CTRL": model.CAPTURE_EN | model.SEARCH_EN})
    carrier = np.full((model.CAPTURE_SAMPLES, 2), -128)
    case.step(saturating, carrier, 1, gen_cases.METRIC)
    case.step(saturating, np.full((8 * (model.CAPTURE_SAMPLES + 4), 2), -128), 1, gen_cases.METRIC)
    case.step(saturating, carrier, 1, gen_cases.METRIC)
    case.step(saturating, carrier, 1, gen_cases.METRIC)
    case.step(saturating, carrier, 1, gen_cases.PEAK | gen_cases.METRIC)
    return case


def former_overrun_case(clock=gen_cases.REFERENCE):
    case = gen_cases.Case("overrun", clock)
    settings = {"qpsk": False, "doppler": 1.7 / 256, "rate": 0.0, "timing": 1.9,
                "es_n0_db": 15.0, "scale": 68.0, "seed": 707, "phase": 0.2}
    samples, _ = gen_cases.stimulus(settings, 3 * model.CAPTURE_SAMPLES)
    registers = dict(gen_cases.WORKLOAD["registers"], CARRIER_LOCK_THRESHOLD=0x7FFFFFFF)
    case.step(gen_cases.register_writes(registers), samples, 1,
              gen_cases.PEAK | gen_cases.METRIC | gen_cases.SEEDS, search_count=1)
    case.step([], samples[:0], 1, gen_cases.PEAK | gen_cases.METRIC)
    case.figures["SKIPPED_CAPTURES"] = case.acq.capture.skipped
    return case


FORMER_FAILURES = {
    former_sum_case: "sum step 12: PEAK_STAMP is 00013020 at 1.875 core cycles a DDC cycle with a "
                     "4-cycle hand-over and 00013000 at 2.25 core cycles a DDC cycle with a 2-cycle hand-over",
    former_overrun_case: "overrun step 1: PEAK_VALUE is 000ef3c7 at 1.875 core cycles a DDC cycle with a "
                         "4-cycle hand-over and 000ef46b at 2.25 core cycles a DDC cycle with a 2-cycle hand-over",
}


@pytest.mark.parametrize("build", list(FORMER_FAILURES), ids=["sum", "overrun"])
def test_timing_check_fails_on_former_streams(build):
    with pytest.raises(gen_cases.TimingError) as failure:
        gen_cases.check_timing(build, build(gen_cases.REFERENCE))
    assert str(failure.value) == FORMER_FAILURES[build]


def test_generator_stops_on_a_timing_dependence(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(gen_cases, "CASES", [gen_cases.span_case, former_overrun_case])
    with pytest.raises(SystemExit) as stop:
        gen_cases.main([str(tmp_path)])
    assert stop.value.code == "gen_cases.py: " + FORMER_FAILURES[former_overrun_case]
    assert not os.listdir(tmp_path), "files written before the check failed"


# The former definitions give the figures of the former case files, which
# failed at 11.111 ns, so the bad input is the stream that failed.
def test_former_streams_give_the_former_figures():
    sum_case = former_sum_case()
    overrun_case = former_overrun_case()
    assert len(sum_case.steps) == 13 and sum_case.steps[12]["peak"][3] == 0x13020
    peak = overrun_case.steps[1]["peak"]
    assert (peak[0], peak[3]) == (0xEF3C7, 0x1004)
    assert overrun_case.figures["SKIPPED_CAPTURES"] == 1
