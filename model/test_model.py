import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import rrs_model as model  # noqa: E402


# HELPERS
def filled_case(name, margin, readouts, period, cycles):
    case = gen_cases.Case(name, name, margin=margin)
    for link, readout in readouts.items():
        case.enable_link(link, readout)
    case.run(gen_cases.Source(period), cycles)
    return case


def uniform_case(readout, period, cycles, now=0, margin=model.DEFAULT_MARGIN):
    case = gen_cases.Case("uniform", "uniform", margin=margin)
    case.core = model.Core(now=now)
    case.core.configure(model.ADDRESS_MARGIN, margin)
    case.checks = []
    for bank in range(model.BANKS):
        case.enable(bank, 0xFF, readout)
    case.run(gen_cases.Source(period), cycles)
    return case


# THRESHOLD
def test_threshold_never_exceeded():
    # Case.cycle raises when an enabled link passes 64 - margin
    for margin in (0, 4, 60):
        readouts = {0: 40, 9: 7, 23: 90, 39: 13}
        case = filled_case("threshold", margin, readouts, 6, 3000)
        peak = max(case.peak[link] for link in readouts)
        assert peak == model.DEPTH - margin, (margin, peak)


def test_threshold_random_configurations():
    generator = random.Random(7)
    for _ in range(6):
        margin = generator.choice((0, 2, 4, 30, 60))
        links = generator.sample(range(model.LINKS), 6)
        readouts = {link: generator.randint(1, model.READOUT_MAX) for link in links}
        case = filled_case("random", margin, readouts, generator.choice((1, 6)), 2500)
        for link in links:
            assert case.peak[link] <= model.DEPTH - margin


# LATENCY
def test_latency_four_without_hold():
    case = uniform_case(6, 6, 600)
    assert case.accept_cycles
    for accepted, frame in zip(case.accept_cycles, case.frame_cycles):
        # accept driven in cycle n is sampled at edge n + 1, the frame starts at edge n + 5
        assert frame - (accepted + 1) == 4


def test_first_request_frame_carries_every_enabled_link():
    case = uniform_case(6, 6, 40)
    first = case.frame_cycles[0]
    for offset in range(model.FRAME_CYCLES):
        valid, data, ready, throttle, frame, lanes = case.records[first + offset]
        assert frame == (1 if offset == 0 else 0)
        assert lanes == (1 << (model.LINKS // model.FRAME_CYCLES)) - 1


# THROUGHPUT
def test_one_accept_per_six_cycles_at_readout_six():
    case = uniform_case(6, 6, 3000)
    assert len(case.accept_cycles) == 500
    gaps = {b - a for a, b in zip(case.accept_cycles, case.accept_cycles[1:])}
    assert gaps == {6}
    assert case.hold_cycles == 0
    assert all(record[2] == 1 for record in case.records)
    assert max(case.peak) <= 1


def test_readout_seven_settles_at_one_issue_per_seven_cycles():
    case = uniform_case(7, 6, 4000)
    issues = [entry[1] for entry in case.core.log if entry[0] == "issue"]
    late = [b - a for a, b in zip(issues, issues[1:]) if a > 3200]
    assert late and set(late) == {7}


# EXACT TIMING
def test_vector_cases_keep_exact_time_for_every_refill_order():
    for name in ("bursts", "exact7", "r7"):
        case = gen_cases.CASES[name]()
        for check in case.checks:
            assert not check.late, (name, check.order, check.late[:3])
            assert check.longest_wait <= 3, (name, check.order, check.longest_wait)


def test_independent_pair_links_fall_behind_and_only_late():
    # links of one pair with different readouts need separate reads
    case = gen_cases.Case("independent", "independent")
    for link in range(model.LINKS):
        case.enable_link(link, 5 if link % 2 == 0 else 6)
    case.run(gen_cases.Source(1), 1500)
    late = [entry for check in case.checks for entry in check.late]
    assert late, "expected refills after their time outside the exact range"
    assert all(difference > 0 for _, _, difference in late)


def test_independent_pair_links_keep_exact_time_from_readout_eight():
    case = gen_cases.Case("independent", "independent")
    for link in range(model.LINKS):
        case.enable_link(link, 8 if link % 2 == 0 else 9)
    case.run(gen_cases.Source(1), 2500)
    for check in case.checks:
        assert not check.late, (check.order, check.late[:3])
        assert check.longest_wait <= 7


def test_port_behaviour_does_not_depend_on_start_time():
    first = uniform_case(7, 6, 1200, now=0)
    second = uniform_case(7, 6, 1200, now=0xFFF3)
    assert first.records == second.records


# RECONCILIATION RULES
def single_link_core(readout=100, rtt=2, persist=2):
    core = model.Core()
    core.configure(model.ADDRESS_RTT, rtt)
    core.configure(model.ADDRESS_PERSIST, persist)
    core.configure(model.ADDRESS_BANK_BASE + 0x08, readout)
    core.configure(model.ADDRESS_BANK_BASE, 0x01)
    return core


def push_one(core, word=0x123456):
    core.edge(True, word)
    for _ in range(5):
        core.edge(False)


def test_busy_frame_on_empty_model_adds_one_phantom():
    core = single_link_core()
    for _ in range(40):
        core.edge(False)
    core.edge(False, frame=(1, 0))
    core.edge(False, frame=(1, 0))
    assert core.occupancy(0) == 1
    assert core.mismatch_counts[0] == 1


def test_idle_frames_keep_events_issued_during_the_round_trip():
    core = single_link_core(readout=400, rtt=2)
    for _ in range(3):
        push_one(core)
    for _ in range(40):
        core.edge(False)
    push_one(core)
    assert core.occupancy(0) == 4
    # the front end shows idle: the three old events are stale, the last one is not
    core.edge(False, frame=(0, 0))
    core.edge(False, frame=(0, 0))
    for _ in range(8):
        core.edge(False)
    assert core.occupancy(0) == 1
    assert core.mismatch_counts[0] == 1


def test_done_balance_kills_one_event():
    core = single_link_core(readout=400, rtt=2, persist=2)
    for _ in range(3):
        push_one(core)
    for _ in range(40):
        core.edge(False)
    for _ in range(2):
        core.edge(False, frame=(1, 1))
        for _ in range(3):
            core.edge(False)
    assert core.occupancy(0) == 2
    assert core.mismatch_counts[0] == 1


def test_missing_dones_raise_excess_and_the_flag():
    core = single_link_core(readout=8, rtt=1, persist=2)
    core.configure(model.ADDRESS_MARGIN, 60)
    for _ in range(4):
        push_one(core)
        for _ in range(4):
            core.edge(False)
    for _ in range(60):
        core.edge(False)
        if core.edge_count % 4 == 0:
            core.edge(False, frame=(1, 0))
    bank = core.banks[0]
    assert bank.links[0].excess > 0
    assert core.mismatch_counts[0] >= 1


# RUNNER
def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
