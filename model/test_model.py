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


def rtl_order_case(readouts, period, cycles):
    case = gen_cases.Case("rtl_order", "rtl_order")
    case.checks = [model.RefillCheck(case.core, "rtl")]
    for link, readout in readouts.items():
        case.enable_link(link, readout)
    case.run(gen_cases.Source(period), cycles)
    return case.checks[0]


def test_rtl_order_keeps_four_sources_exact_from_readout_seven():
    # lockstep pairs and one link per pair: at most four read sources, each waits
    # for at most three reads, and 4 + 3 <= readout
    lockstep = {link: 7 for link in range(model.LINKS)}
    single = {link: 7 + (link // 2) % 3 for link in range(0, model.LINKS, 2)}
    for readouts in (lockstep, single):
        check = rtl_order_case(readouts, 1, 3000)
        assert not check.late and check.longest_wait <= 3


def test_rtl_order_keeps_any_mix_exact_from_readout_fifteen():
    generator = random.Random(11)
    for _ in range(4):
        readouts = {link: generator.randint(15, 40) for link in range(model.LINKS)}
        check = rtl_order_case(readouts, 1, 2500)
        assert not check.late and check.longest_wait <= 7


def test_rtl_order_can_fall_behind_with_mixed_readouts_of_eight_to_ten():
    # outside the assured range: late drains, never early ones
    generator = random.Random(12)
    margin = generator.choice((0, 4, 30))
    readouts = {link: generator.randint(8, 10) for link in range(model.LINKS) if generator.random() < 0.85}
    period = generator.choice((1, 1, 2, 3, 6))
    case = gen_cases.Case("rtl_order", "rtl_order", margin=margin)
    case.checks = [model.RefillCheck(case.core, "rtl")]
    for link, readout in readouts.items():
        case.enable_link(link, readout)
    case.run(gen_cases.Source(period), 2500)
    late = case.checks[0].late
    assert late and all(difference > 0 for _, _, difference in late)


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


class FrontEnd:
    """Busy-return frames for a Core. In echo mode a frame returns the model's own
    busy and drained bits from `delay` cycles back, as a front end that agrees. In
    front mode each link keeps its own queue of events with its own readout time.
    In script mode the test sets the bits. A frame is dispatched every `interval`
    cycles, or in two cycles out of eight with `pairs`, and its done bits cover
    the cycles since the last one. The next `lost` frames are sent and lost, and the next
    `undone_lost` frames that carry no done are lost with a frame-loss pulse."""

    def __init__(self, core, mode="echo", delay=18, interval=4, phase=0, pairs=False):
        self.core = core
        self.mode = mode
        self.delay = delay
        self.interval = interval
        self.phase = phase
        self.pairs = pairs
        self.done_mask = (1 << model.LINKS) - 1
        self.readout = [model.DEFAULT_READOUT] * model.LINKS
        self.queues = [[] for _ in range(model.LINKS)]
        self.tail = [0] * model.LINKS
        self.busy_log = {}
        self.drain_log = {}
        self.script = (0, 0)
        self.cycle = 1000
        self.last_frame = self.cycle
        self.running = True
        self.lost = 0
        self.undone_lost = 0
        self.loss = False
        self.extra = False

    def stray(self, link, length):
        self.queues[link].append(self.cycle + length)
        self.tail[link] = max(self.tail[link], self.cycle + length)

    def frame(self):
        cycle = self.cycle
        if self.pairs:
            due = (cycle - self.phase) % 8 < 2
        else:
            due = (cycle - self.phase) % self.interval == 0
        due = due or self.extra
        self.extra = False
        if not self.running or not due:
            return None
        # a lost frame takes its dones with it
        if self.lost:
            self.lost -= 1
            self.last_frame = cycle
            return None
        if self.mode == "script":
            self.last_frame = cycle
            return self.script
        done = 0
        for back in range(min(cycle - self.last_frame, 16)):
            done |= self.drain_log.get(cycle - self.delay - back, 0)
        self.last_frame = cycle
        # a frame without its marker leaves a word without a frame in the next cycle
        if self.undone_lost and not done & self.done_mask:
            self.undone_lost -= 1
            self.loss = True
            return None
        return self.busy_log.get(cycle - self.delay, 0), done & self.done_mask

    def step(self, acc_valid=False, acc_data=0):
        core = self.core
        applied = core.push[2] if core.push is not None else 0
        lost = self.loss
        self.loss = False
        taken = core.edge(acc_valid, acc_data, frame=self.frame(), lost=lost)
        busy = 0
        drained = 0
        for link in range(model.LINKS):
            if self.mode == "front":
                queue = self.queues[link]
                if queue and queue[0] <= self.cycle:
                    queue.pop(0)
                    drained |= 1 << link
                if applied >> link & 1:
                    base = self.tail[link] if queue and self.tail[link] > self.cycle else self.cycle
                    self.tail[link] = base + self.readout[link]
                    queue.append(self.tail[link])
                busy |= (1 if queue else 0) << link
            else:
                busy |= (1 if core.occupancy(link) else 0) << link
        if self.mode != "front":
            for bank in core.banks:
                for link in bank.drains:
                    drained |= 1 << link
        self.busy_log[self.cycle] = busy
        self.drain_log[self.cycle] = drained
        self.cycle += 1
        return taken

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def accepts(self, count, gap):
        word = 0x000100
        while count:
            if self.step(True, word):
                count -= 1
                word += 0x10
                self.run(gap - 1)


def link_core(mask=0x01, readout=6, rtt=4, persist=2, margin=4):
    core = model.Core()
    core.configure(model.ADDRESS_MARGIN, margin)
    core.configure(model.ADDRESS_RTT, rtt)
    core.configure(model.ADDRESS_PERSIST, persist)
    for local in range(model.LINKS_PER_BANK):
        core.configure(model.ADDRESS_BANK_BASE + 0x08 + local, readout)
    core.configure(model.ADDRESS_BANK_BASE, mask)
    return core


def balances(core):
    return [link.balance for link in core.banks[0].links]


def test_busy_frames_on_empty_model_add_one_phantom():
    core = single_link_core()
    front = FrontEnd(core, mode="script")
    front.run(40)
    front.script = (1, 0)
    front.run(9)
    front.script = (0, 0)
    front.run(4)
    assert core.occupancy(0) == 1
    assert core.mismatch_counts[0] == 1


def test_one_busy_frame_is_not_enough():
    core = single_link_core()
    front = FrontEnd(core, mode="script")
    front.run(40)
    front.script = (1, 0)
    front.run(4)
    front.script = (0, 0)
    front.run(40)
    assert core.occupancy(0) == 0 and core.mismatch_counts[0] == 0


def test_idle_frames_keep_events_issued_during_the_round_trip():
    core = single_link_core(readout=400, rtt=2)
    for _ in range(3):
        push_one(core)
    for _ in range(40):
        core.edge(False)
    push_one(core)
    assert core.occupancy(0) == 4
    # the front end shows idle: the three old events are stale, the last one is not
    front = FrontEnd(core, mode="script")
    front.run(9)
    front.running = False
    front.run(8)
    assert core.occupancy(0) == 1
    assert core.mismatch_counts[0] == 1


def test_stale_kill_keeps_the_pushes_since_entry_r_plus_one():
    # idle frames that start 8 to 11 cycles after the last push, round trip 2: the push
    # falls in the period of entry r + 1 at the latest and survives the first stale kill
    for offset in (8, 11):
        core = link_core(mask=0x01, readout=400, rtt=2)
        front = FrontEnd(core, mode="script")
        front.script = (1, 0)
        front.accepts(3, 4)
        front.run(60)
        front.accepts(1, 1)
        front.run(offset)
        front.script = (0, 0)
        before = core.mismatch_counts[0]
        while core.mismatch_counts[0] == before:
            front.step()
        front.run(6)
        assert core.occupancy(0) == 1, offset


def test_done_balance_kills_one_event():
    # frames run from the start, since a gap before the pushes would disarm the balance
    core = single_link_core(readout=400, rtt=2, persist=2)
    front = FrontEnd(core, mode="script")
    front.run(8)
    front.accepts(1, 8)
    front.script = (1, 0)
    front.accepts(2, 6)
    front.run(40)
    front.script = (1, 1)
    front.run(8)
    front.script = (1, 0)
    front.run(8)
    assert core.occupancy(0) == 2
    assert core.mismatch_counts[0] == 1


def test_agreeing_front_end_counts_no_mismatch():
    for delay, interval, pairs in ((17, 4, False), (18, 4, False), (18, 3, False), (18, 5, False),
                                   (18, 4, True)):
        core = link_core(mask=0xFF, readout=8)
        front = FrontEnd(core, mode="echo", delay=delay, interval=interval, pairs=pairs)
        front.run(80)
        front.accepts(60, 6)
        front.accepts(30, 11)
        front.run(400)
        assert sum(core.mismatch_counts) == 0, (delay, interval, pairs, core.mismatch_counts[:8])
        assert balances(core) == [0] * 8, (delay, interval, pairs, balances(core))


def test_slow_front_end_leaves_no_balance():
    # a phantom that follows a slow event adds one to a negative balance, the balance
    # runs through the blanking and agreed idle frames clear it
    core = link_core(mask=0x01, readout=6, rtt=4)
    front = FrontEnd(core, mode="front", delay=17, phase=1)
    front.readout[0] = 22
    front.run(80)
    front.accepts(10, 100)
    front.run(300)
    assert balances(core)[0] == 0
    assert not core.any_flag()
    assert core.mismatch_counts[0] > 0


def test_phantoms_of_a_busy_front_end_keep_the_balance_bounded():
    # each phantom stands for a drain that the balance already counted
    core = link_core(mask=0x01, readout=6, rtt=4)
    front = FrontEnd(core, mode="script")
    front.script = (1, 0)
    front.run(40)
    front.accepts(1, 4)
    front.run(400)
    assert core.mismatch_counts[0] > 4
    assert balances(core)[0] >= -2


def test_stray_events_leave_no_balance():
    core = link_core(mask=0x01, readout=40, rtt=2)
    front = FrontEnd(core, mode="front", delay=9, phase=1)
    front.readout[0] = 40
    front.run(60)
    for _ in range(2):
        front.stray(0, 3)
        front.run(24)
    front.run(16)
    front.accepts(1, 4)
    front.run(200)
    assert core.mismatch_counts[0] == 0
    assert balances(core)[0] == 0
    assert core.occupancy(0) == 0


def test_slow_front_end_raises_the_flag_term():
    core = link_core(mask=0x01, readout=8, rtt=1, margin=60)
    front = FrontEnd(core, mode="script")
    front.script = (1, 0)
    front.run(8)
    lowest = 0
    for _ in range(4):
        front.accepts(1, 9)
        lowest = min(lowest, balances(core)[0])
    front.run(60)
    link = core.banks[0].links[0]
    assert lowest < -1 and link.flag_term > link.occupancy
    assert core.mismatch_counts[0] >= 1


def test_lower_balance_at_the_threshold_sets_the_flag_at_its_own_edge():
    # threshold 4, drains that the front end never confirms: the edge that takes the
    # flag term to the threshold also loads the flag
    core = link_core(mask=0x01, readout=10, rtt=1, margin=60)
    front = FrontEnd(core, mode="script")
    front.script = (1, 0)
    front.run(8)
    link = core.banks[0].links[0]
    seen = 0
    for cycle in range(400):
        balance = link.balance
        front.step(cycle % 9 == 0, 0x300)
        if link.balance < balance and link.flag_term >= core.banks[0].threshold():
            seen += 1
            assert core.banks[0].flag, cycle
    assert seen


def test_newly_enabled_link_holds_the_flag_until_an_idle_frame():
    core = link_core(mask=0x01, readout=20, rtt=2)
    front = FrontEnd(core, mode="script")
    front.script = (0x02, 0)
    front.run(20)
    core.write_register(model.ADDRESS_BANK_BASE, 0x03)
    front.run(1)
    assert core.any_flag()
    front.run(40)
    assert core.any_flag()
    front.script = (0, 0)
    front.run(12)
    assert not core.any_flag()


def test_phantom_far_below_the_threshold_does_not_hold():
    core = single_link_core(readout=40, rtt=3)
    front = FrontEnd(core, mode="script")
    front.run(40)
    flags = 0
    front.script = (1, 0)
    for _ in range(30):
        front.step()
        flags += core.any_flag()
    front.script = (0, 0)
    for _ in range(200):
        front.step()
        flags += core.any_flag()
    assert core.mismatch_counts[0] > 0
    assert flags == 0


def test_front_end_without_dones_stays_within_the_threshold():
    # margin 0 and no done ever: the front end holds occupancy plus -balance events,
    # less the one-frame tolerance
    core = link_core(mask=0x01, readout=100, rtt=1, margin=0)
    front = FrontEnd(core, mode="script")
    front.script = (1, 0)
    front.run(8)
    held = 0
    for _ in range(72 * 4 + 400):
        word = 0x000200
        front.step(True, word)
        held += core.holds > 0
        link = core.banks[0].links[0]
        assert link.occupancy + max(0, -link.balance - 1) <= model.DEPTH
    assert held


def test_readout_write_to_an_enabled_link_is_ignored():
    core = single_link_core(readout=100)
    core.write_register(model.ADDRESS_BANK_BASE + 0x08, 7)
    core.edge(False)
    assert core.config.readout[0] == 100
    core.write_register(model.ADDRESS_BANK_BASE + 0x09, 7)
    core.edge(False)
    assert core.config.readout[1] == 7


def test_new_round_trip_skips_seventeen_dispatches():
    core = link_core(mask=0x01, readout=40, rtt=2)
    front = FrontEnd(core, mode="script")
    front.run(20)
    core.write_register(model.ADDRESS_RTT, 3)
    front.run(3)
    link = core.banks[0].links[0]
    assert link.settle and link.blank == 17 and not link.armed
    front.script = (1, 0)
    front.run(4 * 17 - 2)
    assert core.mismatch_counts[0] == 0
    front.run(16)
    assert core.mismatch_counts[0] == 1


# FRAME GAP
def test_dispatches_three_to_five_cycles_apart_never_disarm():
    for interval in (3, 4, 5):
        core = link_core(mask=0xFF, readout=8)
        front = FrontEnd(core, mode="echo", delay=18, interval=interval)
        front.run(40)
        links = core.banks[0].links
        assert all(link.armed for link in links), interval
        for cycle in range(1200):
            front.step(cycle % 6 == 0, 0x400)
            assert all(link.armed for link in links), (interval, cycle)
        assert sum(core.mismatch_counts) == 0, interval


def test_sixth_quiet_cycle_disarms():
    # a pulse in the cycle before edge e, then none: quiet cycles end at e + 1 to e + 6,
    # and the link is disarmed at edge e + 6
    for quiet in (4, 5, 6, 7):
        core = link_core(mask=0x01, readout=40)
        link = core.banks[0].links[0]
        core.edge(False, frame=(0, 0))
        disarmed = None
        for edge in range(1, quiet + 1):
            core.edge(False)
            if disarmed is None and not link.armed:
                disarmed = edge
        core.edge(False, frame=(0, 0))
        assert disarmed == (6 if quiet >= 6 else None), (quiet, disarmed)


def test_frame_gap_keeps_the_balance_until_a_clean_dispatch():
    # A drain that no done confirms brings the balance to -1, and a gap disarms it. The value
    # is kept, read back and counted in the full term through busy frames with dones. Their
    # steps gather in the gap count instead: the period drained in the gap takes it to -1,
    # since its done was lost, and the later dones take it up. The full term counts the
    # count while it is negative, with the step for a lag of two. The first dispatch with no
    # done and no pending drained period arms and clears the balance and the count, and a
    # positive sum adds no cleared lag.
    core = link_core(mask=0x01, readout=8, rtt=1, margin=60)
    front = FrontEnd(core, mode="script")
    front.script = (1, 0)
    front.run(8)
    link = core.banks[0].links[0]
    while link.balance > -1:
        front.accepts(1, 9)
    assert link.balance == -1
    front.running = False
    front.run(8)
    assert not link.armed and link.balance == -1 and link.gap_net == 0
    front.running = True
    front.script = (1, 1)
    counts = []
    for cycle in range(40):
        front.step(cycle in (0, 9), 0x100)
        counts.append(link.gap_net)
        assert not link.armed and link.balance == -1, cycle
        assert core.read_register(model.ADDRESS_BANK_BASE + 0x18) == (model.STATUS_OK, 0xFFFFFFFF), cycle
        lag = 1 - min(0, link.gap_net)
        assert link.flag_term == link.occupancy + lag + int(lag >= 2), cycle
    assert min(counts) == -1 and counts[-1] >= 2, counts
    front.script = (1, 0)
    for _ in range(12):
        front.step()
        if link.armed:
            break
    assert link.armed and link.balance == 0
    assert link.gap_net == 0 and link.lag_cleared == 0


def test_frame_gap_leaves_a_balance_of_minus_two_armed():
    # drains that no done confirms bring the balance to -2: the front end is slower than its
    # model, so the gap leaves the balance running and the full flag counts one more step
    for lost in (False, True):
        core = link_core(mask=0x01, readout=8, rtt=1, margin=60)
        front = FrontEnd(core, mode="script")
        front.script = (1, 0)
        front.run(8)
        link = core.banks[0].links[0]
        while link.balance > -2:
            front.accepts(1, 9)
        kept = link.balance
        if lost:
            while front.cycle % 4 != 3:
                front.run(1)
            front.loss = True
            front.run(1)
        else:
            front.running = False
            front.run(8)
        assert link.armed and link.balance == kept
        assert link.flag_term == link.occupancy - kept + 1
        front.running = True
        counted = core.mismatch_counts[0]
        front.accepts(2, 9)
        front.run(20)
        assert link.armed and link.balance < kept and core.mismatch_counts[0] > counted
        front.script = (0, 0)
        front.run(48)
        assert link.armed and link.balance == 0


def test_lost_frames_in_traffic_leave_the_balance_within_one():
    # an agreeing front end whose frames are lost in traffic: 30 frames, then two
    for lost in (30, 2):
        for phase in range(4):
            core = link_core(mask=0xFF, readout=9)
            front = FrontEnd(core, mode="echo", delay=18, phase=phase)
            front.run(80)
            front.accepts(20, 6)
            front.lost = lost
            links = core.banks[0].links
            disarmed = False
            for cycle in range(540):
                front.step(cycle % 6 == 0, 0x500)
                disarmed = disarmed or not all(link.armed for link in links)
                assert all(-1 <= link.balance <= 1 for link in links), (lost, phase, balances(core))
            # the links are busy here, and a dispatch with no done and no pending period arms them
            assert disarmed and all(link.armed for link in links), (lost, phase)
            front.run(400)
            assert sum(core.mismatch_counts) == 0, (lost, phase, core.mismatch_counts[:8])
            assert all(link.armed for link in links) and balances(core) == [0] * 8


def test_frame_loss_disarms_at_its_edge_and_keeps_the_balance():
    # a loss pulse away from any dispatch disarms a balance of +1 at its own edge, the kept
    # value holds through frames with dones, whose steps go to the gap count with no done
    # kill, and the first dispatch with no done and no pending drained period arms and
    # clears both
    core = link_core(mask=0x01, readout=300, rtt=1, margin=60)
    front = FrontEnd(core, mode="script")
    front.script = (1, 0)
    front.run(8)
    link = core.banks[0].links[0]
    front.accepts(1, 12)
    front.script = (1, 1)
    front.run(4)
    front.script = (1, 0)
    front.run(4)
    assert link.armed and link.balance == 1
    while front.cycle % 4 != 3:
        front.run(1)
    front.loss = True
    front.run(1)
    assert not link.armed and link.balance == 1
    front.script = (1, 1)
    kills = 0
    for _ in range(20):
        front.step()
        kills += len(core.banks[0].kills)
    assert not link.armed and link.balance == 1 and link.occupancy > 0 and kills == 0
    assert core.read_register(model.ADDRESS_BANK_BASE + 0x18) == (model.STATUS_OK, 1)
    assert link.gap_net == 5
    front.script = (1, 0)
    for _ in range(12):
        front.step()
        if link.armed:
            break
    assert link.armed and link.balance == 0
    assert link.gap_net == 0 and link.lag_cleared == 0


def test_frame_loss_at_a_serving_edge():
    # a quiet gap disarms every link, then an agreed idle frame comes with a loss pulse
    # at the edge where one half of the bank is served: that half stays disarmed. A pulse
    # one cycle after the frame's pulse meets links 0 to 3, and links 4 to 7 take the idle
    # frame one edge later; a pulse two cycles after it meets links 4 to 7 and disarms
    # links 0 to 3 again.
    for half in (0, 1):
        core = link_core(mask=0xFF, readout=40)
        links = core.banks[0].links
        for _ in range(8):
            core.edge(False)
        assert not any(link.armed for link in links)
        core.edge(False, frame=(0, 0))
        core.edge(False, lost=half == 0)
        core.edge(False, lost=half == 1)
        armed = [link.armed for link in links]
        assert armed == [False] * 4 + [half == 0] * 4, (half, armed)
        assert balances(core) == [0] * 8
        core.edge(False, frame=(0, 0))
        for _ in range(3):
            core.edge(False)
        assert all(link.armed for link in links), half


def test_frame_loss_before_the_high_half_is_served():
    # the RTL serves links 4 to 7 one edge after links 0 to 3, so a loss pulse in the cycle
    # right after a frame's pulse reaches them before their half of that frame, whose
    # agreed idle arms them again
    core = link_core(mask=0xFF, readout=40)
    links = core.banks[0].links
    core.edge(False, frame=(0, 0))
    for _ in range(3):
        core.edge(False)
    assert all(link.armed for link in links)
    core.edge(False, frame=(0, 0))
    core.edge(False, lost=True)
    assert [link.armed for link in links] == [False] * 8
    core.edge(False)
    assert [link.armed for link in links] == [False] * 4 + [True] * 4


def test_enable_write_at_a_frame_loss_arms():
    core = link_core(mask=0x0F, readout=40)
    bank = core.banks[0]
    core.edge(False, frame=(0, 0))
    for _ in range(3):
        core.edge(False)
    assert [link.armed for link in bank.links] == [True] * 4 + [False] * 4
    core.edge(False, lost=True)
    core.configure(model.ADDRESS_BANK_BASE, 0xFF)
    assert [link.armed for link in bank.links] == [False] * 4 + [True] * 4


def test_cut_frame_with_a_loss_word_leaves_the_balance_within_one():
    # a frame cut short by an early marker: its dones are lost and the next frame comes
    # one cycle after its slot, five cycles after the last one, so no quiet gap fires.
    # The loss word between them disarms the links. Without it a balance falls to -2 at
    # some rx phase and mismatches are counted.
    unseen = 0
    for phase in range(4):
        for with_loss in (True, False):
            core = link_core(mask=0xFF, readout=9)
            front = FrontEnd(core, mode="echo", delay=18, phase=phase)
            front.run(80)
            front.accepts(20, 6)
            links = core.banks[0].links
            low = 0
            cut = False
            for cycle in range(400):
                if cycle >= 100 and not cut and (front.cycle - phase) % 4 == 0:
                    cut = True
                    front.lost = 1
                    front.loss = with_loss
                    front.step(False)
                    front.extra = True
                front.step(cycle % 6 == 0, 0x500)
                low = min(low, min(link.balance for link in links))
            front.run(400)
            if with_loss:
                assert low >= -1, (phase, balances(core))
                assert sum(core.mismatch_counts) == 0, (phase, core.mismatch_counts[:8])
            else:
                unseen += sum(core.mismatch_counts)
    assert unseen > 0


# LINK BENCH
class LinkBench:
    """One bank with link 0 enabled, stepped edge by edge from now = 0. A dispatch pulse
    comes in every fourth cycle and link 0 takes it at the next edge. The frame returns
    the model's own busy bit from `delay` cycles back, unless `busy` is set, and a done
    bit for the model's drains over the same span, unless `echo_done` is cleared. The
    next `done` frames carry a done in any case."""

    def __init__(self, readout=40, rtt=2, persist=2, margin=4, delay=12, phase=0):
        self.config = model.Config()
        self.config.margin = margin
        self.config.rtt = rtt
        self.config.persist = persist
        self.config.readout[0] = readout
        self.bank = model.Bank(0, self.config, 0)
        self.bank.set_enable(0, True, confirmed=True)
        self.config.enable[0] = True
        self.link = self.bank.links[0]
        self.delay = delay
        self.phase = phase
        self.frames = True
        self.busy = None
        self.done = 0
        self.echo_done = True
        self.loss = False
        self.busy_log = {}
        self.drain_log = {}
        self.last_frame = 0
        self.mismatches = 0
        self.drained = []
        self.killed = []

    def frame(self):
        edge = self.bank.now
        if not self.frames or (edge - self.phase) % model.FRAME_CYCLES:
            return None
        done = self.echo_done and any(self.drain_log.get(edge - self.delay - back, False)
                                      for back in range(edge - self.last_frame))
        self.last_frame = edge
        extra = self.done > 0
        self.done = max(0, self.done - 1)
        busy = self.busy_log.get(edge - self.delay, False) if self.busy is None else self.busy
        return int(busy), int(done or extra)

    def serving(self):
        """Link 0 takes a frame at the coming edge."""
        return self.bank.low_waiting and not self.bank.serve_high

    def edge(self, push=False, loaded=None):
        now = self.bank.now
        self.bank.edge(0x01 if push else None, self.frame(), self.loss,
                       None if loaded is None else {0: loaded})
        self.loss = False
        self.mismatches += self.bank.mismatch[0]
        self.busy_log[now] = self.link.occupancy > 0
        self.drain_log[now] = bool(self.bank.drains)
        if self.bank.drains:
            self.drained.append(now)
        if self.bank.kills:
            self.killed.append(now)

    def run(self, edges):
        for _ in range(edges):
            self.edge()

    def run_to(self, now):
        while self.bank.now != now:
            self.edge()

    def push(self):
        """A push at the coming edge and three edges without one; returns its time."""
        self.edge(push=True)
        time = self.link.tail
        self.run(3)
        return time


# DONE KILL
def test_done_kill_at_a_backlog_shifts_later_drains_one_readout_earlier():
    bench = LinkBench(readout=40)
    link = bench.link
    bench.run(40)
    times = [bench.push() for _ in range(4)]
    assert times == [times[0] + 40 * k for k in range(4)]
    bench.run(8)
    bench.done = 2
    while not bench.killed:
        balance = link.balance
        bench.edge()
    # the head goes at the serving edge, the next one takes its time and tail moves back
    assert bench.killed[0] < times[0] and balance == 1
    assert list(link.times) == [times[0], times[2], times[3]]
    assert link.tail == times[3] - 40 and link.kill == 0
    assert link.balance == 1 and bench.mismatches == 1
    # a push behind the shifted events follows them by one readout
    bench.run_to(times[0] + 2)
    assert bench.drained == [times[0]]
    later = bench.push()
    assert later == times[3]
    bench.run(300)
    assert bench.drained == [times[0], times[1], times[2], times[3]]
    assert bench.bank.reschedules == 3 and bench.mismatches == 1
    assert link.occupancy == 0 and link.balance == 0


def test_done_kill_of_the_only_event():
    bench = LinkBench(readout=200)
    link = bench.link
    bench.run(40)
    time = bench.push()
    bench.run(8)
    bench.done = 2
    bench.run(12)
    assert len(bench.killed) == 1 and link.occupancy == 0
    assert link.tail == time - 200 and bench.mismatches == 1
    # the next push into the empty link takes now
    now = bench.bank.now
    assert bench.push() == now + 200


def kill_waits(bench, blocked, loaded=None, push=False):
    """Frames with a done take the balance to the limit at a serving edge where
    `blocked` holds. The kill must wait there and go at the next dispatch."""
    link = bench.link
    bench.done = 1
    while bench.done:
        bench.edge()
    assert bench.serving() and link.balance == 1 and link.armed
    assert blocked(), "the case does not block the kill"
    occupancy = link.occupancy
    drained = len(bench.drained)
    mismatches = bench.mismatches
    tail = link.tail
    bench.edge(push=push, loaded=loaded)
    # nothing is removed and the balance takes the plain step
    assert not bench.killed and link.kill == 0
    assert link.occupancy == occupancy - (len(bench.drained) - drained) + int(push)
    assert link.balance == 2 and bench.mismatches == mismatches
    assert push or link.tail == tail
    while not bench.serving():
        bench.edge()
    bench.edge()
    assert len(bench.killed) == 1 and link.balance == 1 and bench.mismatches == mismatches + 1


def backlog_bench(readout=40, phase=0):
    bench = LinkBench(readout=readout, phase=phase)
    bench.run(40)
    times = [bench.push() for _ in range(4)]
    bench.run(8)
    bench.done = 1
    while bench.link.balance != 1:
        bench.edge()
    return bench, times


def test_done_kill_waits_for_a_head_that_is_not_loaded():
    bench, _ = backlog_bench()
    kill_waits(bench, lambda: bench.link.occupancy == 4, loaded=(False, False))


def test_done_kill_waits_for_a_next_register_that_is_not_loaded():
    bench, _ = backlog_bench()
    kill_waits(bench, lambda: bench.link.occupancy == 4, loaded=(True, False))
    # with one event the next register is not needed
    bench = LinkBench(readout=200)
    bench.run(40)
    bench.push()
    bench.run(8)
    bench.done = 2
    while not bench.killed:
        bench.edge(loaded=(True, False))
    assert bench.link.occupancy == 0


def test_done_kill_waits_for_a_due_head():
    # frames at the phase whose serving edge is the head's time
    for phase in range(4):
        bench, times = backlog_bench(phase=phase)
        if (times[0] - 1 - phase) % 4:
            continue
        bench.run_to(times[0] - 3)
        kill_waits(bench, lambda: bench.bank.now == times[0])
        assert bench.drained == [times[0]]
        return
    raise AssertionError("no phase serves the link at the head's time")


def test_done_kill_waits_for_a_push():
    bench, times = backlog_bench()
    kill_waits(bench, lambda: bench.link.occupancy == 4, push=True)
    pushed = times[3] + 40
    assert list(bench.link.times) == [times[0], times[2], times[3], pushed]
    assert bench.link.tail == pushed - 40


def test_done_kill_waits_for_stale_drains():
    # persistence 1: a stale kill sets forced drains for most of the backlog, and dones at
    # the next two dispatches, which take the balance to 2, must neither add to them nor
    # take a head meanwhile
    bench = LinkBench(readout=200, persist=1)
    link = bench.link
    bench.run(40)
    for _ in range(12):
        bench.push()
    bench.busy = False
    while link.kill == 0:
        bench.edge()
    bench.busy = True
    killing = link.kill
    assert killing >= 8 and link.balance == 0
    bench.done = 2
    while link.balance < 1:
        bench.edge()
    while bench.done:
        bench.edge()
    assert bench.serving() and link.kill > 0 and link.balance == 1
    mismatches = bench.mismatches
    bench.edge()
    assert link.balance == 2 and link.kill > 0
    assert not bench.killed and bench.mismatches == mismatches
    bench.run(40)
    assert link.kill == 0 and len(bench.killed) == 1 and bench.mismatches == mismatches + 1
    assert link.occupancy == 12 - killing - 1


def test_balance_of_one_never_kills():
    # persistence 1: one done ahead of its drained period leaves a balance of 1, which kills
    # nothing, so an agreeing link keeps its events
    bench, _ = backlog_bench()
    bench.config.persist = 1
    bench.bank.persist = 1
    bench.run(12)
    assert bench.link.balance == 1 and not bench.killed and bench.link.occupancy == 4
    bench.done = 1
    bench.run(8)
    assert len(bench.killed) == 1 and bench.link.balance == 1
    assert bench.link.occupancy == 4 - 1 - len(bench.drained)


def test_done_kill_waits_for_a_busy_frame():
    # a front end that reports itself idle is left to the busy check
    bench, _ = backlog_bench()
    link = bench.link
    bench.done = 1
    bench.busy = False
    while bench.done:
        bench.edge()
    bench.busy = None
    assert bench.serving() and link.balance == 1
    bench.edge()
    assert not bench.killed and link.balance == 2 and link.persist == 1
    assert bench.mismatches == 0 and link.occupancy == 4
    while not bench.serving():
        bench.edge()
    bench.edge()
    assert len(bench.killed) == 1 and link.balance == 1 and bench.mismatches == 1


# STALE KILL AND HEAD ENTRY
def test_stale_kill_keeps_tail_and_reschedules_the_survivors_at_head_entry():
    bench = LinkBench(readout=200)
    link = bench.link
    bench.run(40)
    times = [bench.push() for _ in range(12)]
    bench.busy = False
    while link.kill == 0:
        bench.edge()
    bench.busy = None
    killing = link.kill
    survivors = times[killing:]
    assert 0 < len(survivors) < 4
    while link.kill:
        last = bench.bank.now
        bench.edge()
        assert link.tail == times[-1]
    # the first survivor enters the head at the last forced drain, the others at their
    # predecessors' drains, each one readout after it
    assert list(link.times) == [last + 200] + survivors[1:]
    pushed = bench.push()
    assert pushed == times[-1] + 200
    bench.run(1200)
    expected = [last + 200 * (k + 1) for k in range(len(survivors) + 1)]
    assert bench.drained == expected, (bench.drained, expected)
    assert link.occupancy == 0


def test_push_into_the_head_takes_the_bound():
    # after a stale kill that leaves tail later, a push at the edge where the last survivor
    # drains goes straight into the head with now + readout, not tail + readout. One edge
    # earlier it goes behind the survivor and moves up at that drain with the same bound.
    for early in (False, True):
        bench = LinkBench(readout=100)
        link = bench.link
        bench.run(40)
        for _ in range(6):
            bench.push()
        bench.busy = False
        while link.kill == 0:
            bench.edge()
        bench.busy = None
        while not (link.occupancy == 1 and link.kill == 0
                   and bench.bank.now == (link.times[0] - int(early)) & model.TIME_MASK):
            bench.edge()
        drain = (link.times[0] - 1) & model.TIME_MASK
        tail = link.tail
        assert model.signed16(tail - bench.bank.now) > 100
        bench.edge(push=True)
        if early:
            bench.edge()
        assert list(link.times) == [(drain + 1 + 100) & model.TIME_MASK]
        assert link.tail == (tail + 100) & model.TIME_MASK


def test_head_entry_bound_never_binds_without_kills():
    generator = random.Random(15)
    for _ in range(6):
        case = gen_cases.Case("chain", "chain", margin=generator.choice((0, 4, 30)))
        case.checks = []
        for link in generator.sample(range(model.LINKS), 12):
            case.enable_link(link, generator.randint(1, 40))
        source = gen_cases.Source(generator.choice((1, 2, 4, 6, 9)))
        case.run(source, 1500)
        source.stop()
        case.run(source, 600)
        assert max(case.peak) >= 3
        assert sum(bank.reschedules for bank in case.core.banks) == 0


# PUSH GUARD
def test_push_takes_a_far_tail_as_it_is():
    bench = LinkBench(readout=511)
    bank = bench.bank
    now = bank.now
    assert bank.completion(1, now + 0x7DFF, 0) == (now + 0x7DFF + 511) & model.TIME_MASK
    assert bank.completion(1, now + 0x7E00, 0) == now + 0x7E00
    assert bank.completion(1, now + 0x7FFF, 0) == now + 0x7FFF
    # an empty link takes now whatever its tail says
    assert bank.completion(0, now + 0x7E00, 0) == now + 511


def test_push_guard_after_a_stale_kill_of_a_full_link():
    # sixty events at readout 511 leave tail about 30,400 ahead, a stale kill keeps it
    # with the newest events, and the pushes after it reach the guard
    bench = LinkBench(readout=511)
    link = bench.link
    bench.run(40)
    for _ in range(60):
        bench.push()
    bench.busy = False
    while link.kill == 0:
        bench.edge()
    bench.busy = None
    bench.run(80)
    assert 0 < link.occupancy < 4
    guarded = 0
    for _ in range(8):
        ahead = model.signed16(link.tail - bench.bank.now)
        before = link.tail
        bench.edge(push=True)
        if ahead >= model.PUSH_GUARD:
            assert link.tail == before
            guarded += 1
        else:
            assert link.tail == (before + 511) & model.TIME_MASK
        for time in link.times:
            assert 0 <= model.signed16(time - bench.bank.now) < model.PUSH_GUARD + 512
        bench.run(3)
    assert guarded >= 2


# PERSISTENCE AND ARMING
def busy_bench(readout=400, events=3, phase=0):
    bench = LinkBench(readout=readout, phase=phase)
    bench.run(40)
    for _ in range(events):
        bench.push()
    bench.run(12)
    assert bench.link.armed
    return bench


def disarm(bench):
    """A frame-loss pulse away from the dispatches."""
    while (bench.bank.now - bench.phase) % model.FRAME_CYCLES != 2:
        bench.edge()
    bench.loss = True
    bench.edge()
    assert not bench.link.armed


def test_frame_gap_clears_the_persistence():
    # one busy frame on an empty model, a gap, and one more: no phantom. Without the gap
    # the two frames correct the link.
    for gap in (None, "quiet", "loss"):
        bench = LinkBench(readout=40)
        link = bench.link
        bench.run(40)
        bench.busy = True
        while link.persist == 0:
            bench.edge()
        bench.busy = False
        if gap == "quiet":
            bench.frames = False
            bench.run(9)
            bench.frames = True
        elif gap == "loss":
            disarm(bench)
        if gap is not None:
            assert link.persist == 0 and not link.armed
        bench.busy = True
        while not bench.serving():
            bench.edge()
        bench.edge()
        bench.busy = False
        bench.run(12)
        corrected = gap is None
        assert bench.mismatches == int(corrected), gap
        assert link.occupancy == int(corrected), gap


def test_clean_dispatch_clears_a_small_balance_or_a_negative_sum_and_arms_any_other_at_the_sum():
    # The clean dispatch clears a balance of -1 to +1, and any balance whose sum with the gap
    # count is negative, and arms any other at that sum. It clears the gap count as well,
    # and a negative sum goes to the cleared lag, where eight events restart the busy link.
    # A kept -2 or below, which a gap leaves armed, takes the same rule.
    for kept in (-7, -2, -1, 0, 1, 2, 7):
        for count in (-6, -1, 0, 2):
            bench = busy_bench()
            link = bench.link
            disarm(bench)
            link.balance = kept
            link.gap_net = count
            while not bench.serving():
                bench.edge()
            assert link.pending == 0
            bench.edge()
            total = kept + count
            clear = abs(kept) <= 1 or total < 0
            cleared = max(0, -total) if clear else 0
            if cleared >= model.LAG_RESTART:
                assert link.unconfirmed and not link.armed and link.balance == 0, (kept, count)
                assert link.gap_net == 0 and link.lag_cleared == 0, (kept, count)
                continue
            assert link.armed and not link.unconfirmed, (kept, count)
            assert link.balance == (0 if clear else total), (kept, count, link.balance)
            assert link.gap_net == 0 and link.lag_cleared == cleared, (kept, count, link.lag_cleared)


def test_no_arming_at_a_dispatch_with_a_done_or_a_pending_period():
    # frames at phase 2: a drained period becomes pending at the edge where link 0 is
    # served, the loss comes in the next cycle, and the next dispatch takes the period. The
    # balance keeps its value and the gap count takes the steps. The clean dispatch clears
    # the count and the balance of a negative sum, which goes to the cleared lag.
    expected = {
        -3: [(False, 1, False, -3, -1, 0), (True, 0, False, -3, 0, 0), (False, 0, True, 0, 0, 3)],
        -1: [(False, 1, False, -1, -1, 0), (True, 0, False, -1, 0, 0), (False, 0, True, 0, 0, 1)],
        1: [(False, 1, False, 1, -1, 0), (True, 0, False, 1, 0, 0), (False, 0, True, 0, 0, 0)],
    }
    for kept, wanted in expected.items():
        bench = busy_bench(readout=24, events=8, phase=2)
        link = bench.link
        bench.echo_done = False
        while not link.pending:
            bench.edge()
        disarm(bench)
        link.balance = kept
        steps = []
        for _ in range(3):
            while not bench.serving():
                bench.edge()
            done = bool(bench.bank.frame[1] & 1)
            pending = link.pending
            bench.edge()
            steps.append((done, pending, link.armed, link.balance, link.gap_net, link.lag_cleared))
            bench.done = int(len(steps) == 1)
        assert steps == wanted, (kept, steps)


def test_no_arming_at_a_stale_kill():
    bench = busy_bench()
    link = bench.link
    bench.config.persist = 1
    bench.bank.persist = 1
    disarm(bench)
    link.balance = -3
    bench.busy = False
    while link.kill == 0:
        bench.edge()
    assert not link.armed and link.balance == 0
    bench.run(8)
    assert link.armed


def test_first_clean_dispatch_after_settling_arms():
    bench = busy_bench(readout=400, events=3)
    link = bench.link
    bench.config.rtt = 3
    bench.delay = 16
    bench.run(3)
    assert link.settle and not link.armed
    while link.settle:
        bench.edge()
    assert not link.armed
    while not bench.serving():
        bench.edge()
    bench.edge()
    assert link.armed and link.balance == 0


# FRONT ENDS OFF BY ONE CYCLE
def front_end_run(front_readout, phase, lost_at=None, cycles=6000):
    core = link_core(mask=0x01, readout=14, rtt=4)
    front = FrontEnd(core, mode="front", delay=17, phase=phase)
    front.readout[0] = front_readout
    front.run(80)
    bank = core.banks[0]
    peak = 0
    kills = 0
    lowest = 0
    for cycle in range(cycles):
        if cycle == lost_at:
            front.lost = 1
        front.step(cycle % 6 == 0, 0x600)
        peak = max(peak, len(front.queues[0]))
        kills += len(bank.kills)
        lowest = min(lowest, bank.links[0].balance)
    return core, peak, kills, lowest


def test_faster_front_end_at_a_backlog():
    # readout 14 against a front end at 13 that is held at the threshold: about one done
    # kill in 14 events, and the front end never holds more than the model
    for phase in range(4):
        core, peak, kills, lowest = front_end_run(13, phase)
        events = sum(1 for entry in core.log if entry[0] == "issue")
        assert peak <= model.DEPTH - model.DEFAULT_MARGIN, (phase, peak)
        assert events / 17 < kills < events / 11, (phase, events, kills)
        assert core.mismatch_counts[0] == kills and lowest >= -1, (phase, lowest)


def test_slower_front_end_with_a_lost_frame():
    # readout 14 against a front end at 15: the balance keeps counting across the lost
    # frame, and its full term counts one more step once it is -2 or below, so the front
    # end stays within the threshold as in an unbroken stream
    for phase in (0, 2):
        _, unbroken, _, _ = front_end_run(15, phase)
        core, peak, _, lowest = front_end_run(15, phase, lost_at=1500)
        assert peak == unbroken <= model.DEPTH - model.DEFAULT_MARGIN, (phase, peak, unbroken)
        assert lowest < -2 and core.holds > 0


# PENDING OVERFLOW
def test_long_frame_loss_overflows_pending_and_holds_until_the_front_end_is_idle():
    # Readout 6, an event every eight cycles and frames of a front end that agrees. One lost
    # frame leaves at most three drained periods pending and holds nothing. In a loss of 40
    # frames the fourth untaken period overflows the count, while the model runs on time
    # alone and holds nothing. The first dispatch after the loss clears and disarms a balance
    # of -2 with no mismatch, and its busy frame loads the flag and leaves the link
    # unconfirmed and disarmed until a frame reports it idle.
    for busy_after in (True, False):
        core = link_core(mask=0x01, readout=6, rtt=4, persist=15)
        front = FrontEnd(core, mode="echo", delay=18)
        bank = core.banks[0]
        link = bank.links[0]
        front.run(80)
        cycle = 0

        def traffic(cycles):
            nonlocal cycle
            for _ in range(cycles):
                front.step(cycle % 8 == 0, 0x900)
                cycle += 1

        def serve():
            while not (bank.low_waiting and not bank.serve_high):
                traffic(1)
            traffic(1)

        traffic(200)
        front.lost = 1
        for _ in range(200):
            traffic(1)
            assert not core.any_flag()
        assert link.armed and link.balance == 0 and core.mismatch_counts[0] == 0

        # a front end two events behind
        front.done_mask = 0
        while link.balance > -2:
            traffic(1)
        front.done_mask = (1 << model.LINKS) - 1
        traffic(100)
        assert link.armed and link.balance == -2 and not core.any_flag()

        front.lost = 40
        holds = core.holds
        overflow_from = None
        for edge in range(160):
            traffic(1)
            if overflow_from is None and link.overflow:
                overflow_from = edge
            assert link.occupancy <= 1
            assert not bank.full() and not core.any_flag(), edge
            if overflow_from is not None:
                assert link.overflow, edge
        assert overflow_from is not None and overflow_from < 60, overflow_from
        assert core.holds == holds

        front.mode = "script"
        front.script = (1, 0) if busy_after else (0, 0)
        counted = core.mismatch_counts[0]
        serve()
        assert link.balance == 0 and not link.armed and core.mismatch_counts[0] == counted
        assert link.unconfirmed == busy_after and core.any_flag() == busy_after
        if not busy_after:
            traffic(1)
            assert not core.any_flag()
            continue

        # an event issued before the hold may still drain, and none is added
        for _ in range(12):
            occupancy = link.occupancy
            serve()
            assert not link.armed and link.unconfirmed and core.any_flag()
            assert link.pending <= 1 and link.occupancy <= occupancy
        assert link.occupancy == 0
        front.script = (0, 0)
        serve()
        assert link.armed and link.balance == 0 and not link.unconfirmed
        traffic(1)
        assert not core.any_flag()


def test_slower_front_end_over_a_long_frame_loss_stays_within_the_threshold():
    # readout 6 against a front end at 7, an accept every six cycles while throttle is low,
    # and frames lost for 300 to 1,200 cycles from 25 or 400 cycles after the first accept
    for start, pause in ((25, 400), (25, 1200), (400, 300), (400, 1200)):
        for phase in (0, 2):
            core = link_core(mask=0x01, readout=6, rtt=4)
            front = FrontEnd(core, mode="front", delay=17, phase=phase)
            front.readout[0] = 7
            front.run(80)
            peak = 0
            for cycle in range(3000):
                if cycle == start:
                    front.lost = pause // model.FRAME_CYCLES
                front.step(cycle % 6 == 0 and not core.throttle, 0xA00)
                peak = max(peak, len(front.queues[0]))
            assert peak <= model.DEPTH - model.DEFAULT_MARGIN, (start, pause, phase, peak)
            assert core.holds > 0


def test_round_trip_write_clears_an_overflow():
    # a new round trip during the loss restarts the link and clears the pending count with
    # its overflow, so the busy frame after the loss leaves the link confirmed
    core = link_core(mask=0x01, readout=6, rtt=4, persist=15)
    front = FrontEnd(core, mode="echo", delay=18)
    bank = core.banks[0]
    link = bank.links[0]
    front.run(80)
    for cycle in range(200):
        front.step(cycle % 8 == 0, 0x900)
    front.lost = 40
    for cycle in range(60):
        front.step(cycle % 8 == 0, 0x900)
    assert link.overflow and not bank.full()
    front.run(8)
    core.write_register(model.ADDRESS_RTT, 5)
    front.run(3)
    assert link.settle and not link.overflow
    for _ in range(40):
        front.step()
        assert not bank.full() and link.pending == 0 and not link.overflow and link.occupancy == 0
    front.mode = "script"
    front.script = (1, 0)
    while not (bank.low_waiting and not bank.serve_high):
        front.step()
    front.step()
    assert not link.unconfirmed and not core.any_flag()


def test_unconfirmed_link_is_not_armed_again():
    # a new link disarmed by a quiet gap stays disarmed through busy frames with no done
    # and no drained period, and an agreed idle frame arms it
    core = link_core(mask=0x01, readout=20, rtt=2, persist=15)
    bank = core.banks[0]
    link = bank.links[1]
    front = FrontEnd(core, mode="script")
    front.script = (0x02, 0)
    front.run(20)
    core.write_register(model.ADDRESS_BANK_BASE, 0x03)
    front.run(1)
    assert link.armed and link.unconfirmed
    front.running = False
    front.run(8)
    assert not link.armed
    front.running = True
    front.run(40)
    assert not link.armed and link.unconfirmed and core.any_flag()
    assert link.pending == 0 and link.occupancy == 0
    front.script = (0, 0)
    front.run(8)
    assert link.armed and not link.unconfirmed and not core.any_flag()


# GAP COUNT AND CLEARED LAG
def serve(bench):
    """Step to the edge at which link 0 takes a frame, that edge included."""
    while not bench.serving():
        bench.edge()
    bench.edge()


def idle_frame(bench):
    """One frame that reports link 0 not busy, served at the last edge."""
    bench.busy = False
    while not bench.serving():
        bench.edge()
    bench.busy = None
    bench.edge()


def undone_bench(readout=24, events=8, phase=2):
    """Busy frames without dones over a backlog that drains every readout. At phase 2 a
    drained period becomes pending at a serving edge."""
    bench = LinkBench(readout=readout, phase=phase)
    bench.run(40)
    for _ in range(events):
        bench.push()
    bench.run(12)
    assert bench.link.armed
    bench.echo_done = False
    return bench


def draining_bench(events):
    """A backlog at readout 4 that drains a period before every dispatch, and a front end
    that agrees until the balance is armed at 0 with a drained period pending."""
    bench = LinkBench(readout=4, phase=2)
    link = bench.link
    bench.run(40)
    for _ in range(events):
        bench.edge(push=True)
        bench.edge()
    while not (link.armed and link.balance == 0 and link.pending):
        bench.edge()
    return bench


def clear_at_rearm(bench, busy=None):
    """A drain with no done brings the armed balance to -1, a loss pulse disarms it, and
    the next clean dispatch arms the link or restarts it. `busy` sets the busy bit of every
    frame sent while no drained period is pending, and at phase 0 none becomes pending
    before link 0 takes the frame. Returns the sum of the balance and the gap count at that
    dispatch."""
    link = bench.link
    for _ in range(200):
        if link.armed and link.balance == -1:
            break
        bench.edge()
    assert link.armed and link.balance == -1
    disarm(bench)
    assert link.balance == -1
    for _ in range(40):
        total = link.balance + link.gap_net
        if (bench.bank.now - bench.phase) % model.FRAME_CYCLES == 0 and link.pending == 0:
            bench.busy = busy
        bench.edge()
        bench.busy = None
        if link.armed or link.unconfirmed:
            break
    return total


def test_gap_count_keeps_the_lag_until_the_rearm_counts_it():
    # A drain with no done leaves -1, and a gap disarms it. The dispatch after the gap takes
    # the next drained period into the gap count, the balance stays at -1 and no fall is
    # counted. The next clean dispatch arms and clears the balance and adds the two events
    # to the cleared lag, which busy frames keep.
    bench = undone_bench()
    link = bench.link
    while link.balance != -1:
        bench.edge()
    assert link.armed
    while not link.pending:
        bench.edge()
    disarm(bench)
    assert link.balance == -1 and link.gap_net == 0
    serve(bench)
    assert not link.armed and link.balance == -1 and link.gap_net == -1
    assert bench.mismatches == 0
    serve(bench)
    assert link.armed and link.balance == 0
    assert link.lag_cleared == 2 and link.gap_net == 0
    bench.run(20)
    assert link.lag_cleared == 2 and not link.unconfirmed and not bench.bank.flag


def test_eighth_cleared_event_restarts_a_busy_link():
    # Seven gaps each clear one event and hold nothing. The eighth restarts the link as a
    # pending overflow does: balance 0 and disarmed, the flag loaded at that edge, and the
    # link unconfirmed, holding the flag through busy frames until a frame reports it idle.
    bench = undone_bench(events=14, phase=0)
    link = bench.link
    for gap in range(7):
        clear_at_rearm(bench)
        assert link.armed and link.balance == 0 and not link.unconfirmed, gap
        assert link.lag_cleared == gap + 1 and not bench.bank.flag, gap
    clear_at_rearm(bench)
    assert link.unconfirmed and not link.armed and link.balance == 0
    assert bench.bank.flag and bench.mismatches == 0
    for _ in range(6):
        serve(bench)
        assert link.unconfirmed and not link.armed and link.gap_net == 0 and bench.bank.full()
    idle_frame(bench)
    assert not link.unconfirmed and not bench.bank.full()
    serve(bench)
    assert link.armed and link.balance == 0 and bench.mismatches == 0
    assert link.lag_cleared == 0 and link.gap_net == 0


def test_not_busy_frame_resets_the_cleared_lag():
    # Four cleared events, one frame that reports the link not busy, and seven more: no
    # restart. The eighth gap after the frame restarts the link.
    bench = undone_bench(events=18, phase=0)
    link = bench.link
    for _ in range(4):
        clear_at_rearm(bench)
        assert link.armed
    idle_frame(bench)
    assert link.armed
    for gap in range(7):
        clear_at_rearm(bench)
        assert link.armed and not link.unconfirmed and not bench.bank.flag, gap
    clear_at_rearm(bench)
    assert link.unconfirmed and not link.armed and bench.bank.flag


def test_new_round_trip_resets_the_cleared_lag():
    # Four cleared events, then a new round trip. After the settling the count starts from
    # 0, and the link restarts at the gap that takes it to eight.
    bench = undone_bench(events=20, phase=0)
    link = bench.link
    for _ in range(4):
        clear_at_rearm(bench)
        assert link.armed
    assert link.lag_cleared == 4
    bench.config.rtt = 3
    bench.delay = 16
    bench.run(3)
    assert link.settle and link.lag_cleared == 0
    while not link.armed:
        total = link.balance + link.gap_net
        bench.edge()
    cleared = max(0, -total)
    assert link.lag_cleared == cleared
    for gap in range(8):
        cleared -= clear_at_rearm(bench)
        if cleared >= model.LAG_RESTART:
            break
        assert link.armed and not link.unconfirmed and not bench.bank.flag, gap
        assert link.lag_cleared == cleared, (gap, cleared, link.lag_cleared)
    assert cleared >= model.LAG_RESTART
    assert link.unconfirmed and not link.armed and bench.bank.flag


def test_gap_keeps_a_small_balance_and_counts_the_drained_period():
    # Dones ahead of the drains bring the armed balance to 0, +1 or +2 (no kill below the
    # persistence of 3), and a gap disarms it just before a dispatch that takes a drained
    # period. The balance is kept and the gap count goes to -1. The clean dispatch clears 0
    # and +1 and arms +2 at its sum with the count, +1, and only the sum of -1 from 0 adds a
    # cleared event.
    for kept in (0, 1, 2):
        bench = LinkBench(readout=24, persist=3, phase=2)
        link = bench.link
        bench.run(40)
        bench.echo_done = False
        bench.push()
        bench.done = kept
        for _ in range(7):
            bench.push()
        while not link.pending:
            bench.edge()
        assert link.armed and link.balance == kept, (kept, link.balance)
        disarm(bench)
        serve(bench)
        assert not link.armed and link.balance == kept and link.gap_net == -1, (kept, link.balance)
        serve(bench)
        assert link.armed and link.balance == (1 if kept == 2 else 0), kept
        assert link.gap_net == 0 and link.lag_cleared == int(kept == 0), kept
        assert bench.mismatches == 0


def test_full_term_counts_the_gap_count_as_it_falls_and_the_lag_that_the_rearm_clears():
    # A backlog that drains at every dispatch. The front end agrees until a gap finds the
    # balance at 0, and then sends busy frames with no done. The balance stays at 0 while
    # the gap count falls by one at every drained period, and the full term counts the
    # count. The rearm after the last one moves the count to the cleared lag, which the
    # full term counts in its place.
    bench = draining_bench(6)
    link = bench.link
    bench.echo_done = False
    bench.busy = True
    disarm(bench)
    counts = []
    for _ in range(20):
        pending = link.pending
        count = link.gap_net
        serve(bench)
        if link.armed:
            break
        lag = -link.gap_net
        assert link.balance == 0 and link.flag_term == link.occupancy + lag + int(lag >= 2)
        assert link.gap_net == count - pending, (count, pending, link.gap_net)
        counts.append(link.gap_net)
    assert counts[-1] <= -2, counts
    lag = -counts[-1]
    assert link.armed and link.balance == 0 and link.flag_term == link.occupancy + lag + 1
    assert link.lag_cleared == -counts[-1] and link.gap_net == 0 and bench.mismatches == 0


def test_gap_count_gathers_at_busy_frames_only():
    # A disarmed balance over a backlog that drains a period before every dispatch. Busy
    # frames take the periods into the gap count. A not-busy frame with a drained period
    # pending neither arms the link nor steps the count, and clears the count and the
    # cleared lag. A new round trip clears both, and so does the busy frame after a loss
    # that overflows the pending count, which restarts the link.
    for ending in ("not busy", "round trip", "overflow"):
        bench = draining_bench(16)
        link = bench.link
        bench.echo_done = False
        bench.busy = True
        disarm(bench)
        link.lag_cleared = 3
        serve(bench)
        serve(bench)
        assert not link.armed and link.balance == 0 and link.gap_net == -2, ending
        assert link.lag_cleared == 3 and link.pending, ending
        if ending == "not busy":
            idle_frame(bench)
            assert not link.armed and link.balance == 0, ending
        elif ending == "round trip":
            bench.config.rtt = 3
            bench.run(2)
            assert link.settle, ending
        else:
            bench.frames = False
            bench.run(20)
            assert link.overflow, ending
            bench.frames = True
            serve(bench)
            assert link.unconfirmed and bench.bank.flag, ending
        assert link.gap_net == 0 and link.lag_cleared == 0, ending
        if ending == "not busy":
            bench.busy = True
            serve(bench)
            assert not link.armed and link.gap_net == -1


def test_phantom_credits_the_gap_count_under_a_negative_sum():
    # Persistence 1 and a busy frame with a done on an empty model: the phantom comes at a
    # dispatch that does not arm the link. With a kept -1 and a count of -3 the sum is
    # negative, so the phantom adds one to the count as well as the done, and the rearm
    # clears two events. A kept +2 or +7 under a lower count takes the credit too, and the
    # rearm arms it at the sum when that is no longer negative and clears it otherwise. The
    # credit needs no range of the balance, so a kept -2 under +1 takes it as well. A sum of
    # 0 from +1, and one of +5 from +8, take no credit.
    cases = ((-1, -3, -1, 0, 2), (1, -1, 0, 0, 0), (2, -3, -1, 1, 0), (2, -5, -3, 0, 1),
             (7, -8, -6, 1, 0), (8, -3, -2, 6, 0), (-2, 1, 3, 1, 0))
    for kept, count, after, balance, cleared in cases:
        bench = LinkBench(readout=40, persist=1)
        link = bench.link
        bench.run(40)
        disarm(bench)
        link.balance = kept
        link.gap_net = count
        bench.busy = True
        bench.done = 1
        serve(bench)
        assert link.occupancy == 1 and bench.mismatches == 1, kept
        assert not link.armed and link.balance == kept and link.gap_net == after, (kept, link.gap_net)
        serve(bench)
        assert link.armed and link.balance == balance, (kept, count, link.balance)
        assert link.gap_net == 0 and link.lag_cleared == cleared, (kept, count, link.lag_cleared)


def test_gap_count_restarts_past_minus_eight_and_saturates_at_plus_seven():
    # Drained periods without dones take the count down to -8, and the next one restarts a
    # busy link before any rearm. Dones without drained periods take it up to +7, where it
    # stays, with no done kill.
    bench = draining_bench(16)
    link = bench.link
    bench.echo_done = False
    bench.busy = True
    disarm(bench)
    counts = []
    while not (link.armed or link.unconfirmed):
        serve(bench)
        counts.append(link.gap_net)
    assert counts[-2:] == [-8, 0] and counts.count(-8) == 1, counts
    assert link.unconfirmed and link.balance == 0 and link.lag_cleared == 0
    assert bench.bank.flag and bench.mismatches == 0

    bench = busy_bench()
    link = bench.link
    disarm(bench)
    bench.done = 10
    counts = []
    for _ in range(10):
        serve(bench)
        counts.append(link.gap_net)
    assert counts == [1, 2, 3, 4, 5, 6, 7, 7, 7, 7], counts
    assert not link.armed and link.balance == 0 and not bench.killed and bench.mismatches == 0
    serve(bench)
    assert link.armed and link.gap_net == 0 and link.lag_cleared == 0


def test_lag_restart_needs_a_busy_frame():
    # Seven cleared events, and a gap whose rearm clears the eighth at a frame that reports
    # the link not busy while its model is busy. The link is armed and does not restart,
    # and the not-busy frame clears the count, so the next seven gaps restart nothing.
    bench = undone_bench(events=20, phase=0)
    link = bench.link
    for _ in range(7):
        clear_at_rearm(bench)
    assert link.lag_cleared == 7 and link.armed
    assert clear_at_rearm(bench, busy=False) == -1
    assert link.armed and link.balance == 0 and not link.unconfirmed
    assert link.lag_cleared == 0 and not bench.bank.flag and bench.mismatches == 0
    for gap in range(7):
        clear_at_rearm(bench)
        assert link.armed and not link.unconfirmed and not bench.bank.flag, gap

def test_full_term_counts_the_cleared_lag_until_a_not_busy_frame():
    # Three gaps each clear one event. Over the busy frames that follow, the full term counts
    # the cleared lag with the balance and the gap count, and one step more for a lag of two
    # or more, and the bank is full once that term reaches the threshold. A frame that
    # reports the link not busy takes the cleared lag out of the term.
    bench = undone_bench(events=14, phase=0)
    link = bench.link
    for gap in range(3):
        clear_at_rearm(bench)
        assert link.armed and link.balance == 0 and link.lag_cleared == gap + 1, gap
        lag = gap + 1
        assert link.flag_term == link.occupancy + lag + int(lag >= 2), gap
    for _ in range(12):
        bench.edge()
        lag = max(0, -link.balance) + link.lag_cleared - min(0, link.gap_net)
        assert link.lag_cleared == 3 and link.flag_term == link.occupancy + lag + int(lag >= 2)
    for short, full in ((0, True), (1, False)):
        bench.config.margin = bench.bank.margin = model.DEPTH - link.flag_term - short
        assert bench.bank.full() == full, short
    bench.config.margin = bench.bank.margin = model.DEFAULT_MARGIN
    idle_frame(bench)
    lag = max(0, -link.balance) - min(0, link.gap_net)
    assert link.lag_cleared == 0 and link.flag_term == link.occupancy + lag + int(lag >= 2)


def test_gap_count_fall_at_the_threshold_loads_the_flag_at_its_own_edge():
    # A disarmed balance over a backlog that drains a period before every dispatch, and
    # busy frames with no done. The fall of the gap count at a dispatch brings the occupancy
    # and the lag after it to the threshold, one more than the term before, and the flag is
    # loaded at that edge. With the threshold one higher the fall loads nothing.
    for short in (0, 1):
        bench = draining_bench(16)
        link = bench.link
        bench.echo_done = False
        bench.busy = True
        disarm(bench)
        serve(bench)
        serve(bench)
        assert not link.armed and link.gap_net == -2, short
        while not bench.serving():
            bench.edge()
        assert link.pending == 1 and not bench.bank.flag, short
        lag = 1 - link.gap_net
        threshold = link.occupancy + lag + 1 + short
        bench.config.margin = bench.bank.margin = model.DEPTH - threshold
        assert not bench.bank.full(), short
        bench.edge()
        assert link.gap_net == -lag and not link.unconfirmed, short
        assert bench.bank.flag == (short == 0) and bench.mismatches == 0, short


def test_gap_count_past_minus_eight_restarts_the_link():
    # A kept +3 with three events of cleared lag, and busy frames with no done over a
    # backlog that drains a period before every dispatch. The gap count falls to -8 with no
    # restart. The next drained period would take it past -8, and the link restarts there
    # as after an overflowed pending count: balance 0 and disarmed, cleared lag and gap
    # count 0, no mismatch, the flag loaded at that edge, and the link unconfirmed until a
    # frame reports it not busy.
    bench = draining_bench(20)
    link = bench.link
    bench.echo_done = False
    bench.busy = True
    disarm(bench)
    link.balance = 3
    link.lag_cleared = 3
    counts = []
    for _ in range(12):
        assert not bench.bank.full(), counts
        serve(bench)
        if link.unconfirmed:
            break
        assert not link.armed and link.balance == 3 and link.lag_cleared == 3, counts
        counts.append(link.gap_net)
    assert counts == [-1, -2, -3, -4, -5, -6, -7, -8], counts
    assert link.unconfirmed and not link.armed and link.balance == 0
    assert link.gap_net == 0 and link.lag_cleared == 0
    assert bench.bank.flag and bench.mismatches == 0
    for _ in range(3):
        serve(bench)
        assert link.unconfirmed and link.gap_net == 0 and bench.bank.full()
    idle_frame(bench)
    assert not link.unconfirmed and not bench.bank.full() and bench.mismatches == 0


def test_rearm_clears_a_kept_balance_of_two_or_more_under_a_negative_sum():
    # A balance of two or more kept at a gap, whose sum with the gap count is negative at
    # the rearm, is cleared like a small one, and the negative sum goes to the cleared lag
    # and into the full term. With a sum of 0 or more the balance is armed at the sum.
    for kept in (2, 5, 7, 8, 9):
        for count in sorted({-kept - 1, -kept, -8, -1, 3}):
            if count < model.GAP_NET_MIN:
                continue
            bench = busy_bench()
            link = bench.link
            disarm(bench)
            link.balance = kept
            link.gap_net = count
            lag = max(0, -count)
            assert link.flag_term == link.occupancy + lag + int(lag >= 2), (kept, count)
            while not bench.serving():
                bench.edge()
            assert link.pending == 0
            bench.edge()
            total = kept + count
            clear = total < 0
            assert link.armed and link.gap_net == 0, (kept, count)
            assert link.balance == (0 if clear else total), (kept, count, link.balance)
            lag = -total if clear else 0
            assert link.lag_cleared == lag, (kept, count, link.lag_cleared)
            assert link.flag_term == link.occupancy + lag + int(lag >= 2), (kept, count)
            assert not link.unconfirmed and bench.mismatches == 0, (kept, count)


def test_rearm_arms_a_kept_balance_of_two_or_more_at_its_sum_with_the_gap_count():
    # Ten events at readout 400 and a balance of two or more kept at a gap. The rearm arms
    # the balance at its sum with the gap count (+5 under -5 at 0, +7 under -3 at +4, +20
    # under +3 at +23, +125 under +6 at the limit of +127). The busy dispatches after it
    # take done kills for the sum alone, one each down to a balance of one, and none for
    # the lead that the steps since the gap took back.
    for kept, count, total in ((5, -5, 0), (7, -3, 4), (20, 3, 23), (125, 6, 127)):
        bench = busy_bench(events=10)
        link = bench.link
        disarm(bench)
        link.balance = kept
        link.gap_net = count
        while not bench.serving():
            bench.edge()
        assert link.pending == 0
        bench.edge()
        assert link.armed and link.balance == total, (kept, count, link.balance)
        assert link.gap_net == 0 and link.lag_cleared == 0 and not bench.killed, (kept, count)
        bench.busy = True
        for _ in range(8):
            serve(bench)
        kills = min(8, max(0, total - 1))
        assert len(bench.killed) == kills, (kept, count, len(bench.killed))
        assert link.balance == total - kills and link.occupancy == 10 - kills, (kept, count)
        assert bench.mismatches == kills and not link.unconfirmed, (kept, count)


def test_slower_front_end_losing_single_frames_is_held():
    # readout 6 against a front end at 7, an accept every six cycles while throttle is low,
    # and one busy-return frame lost every 31, 42 or 59 cycles from 45 cycles after the
    # first accept
    for spacing in (31, 42, 59):
        for phase in range(4):
            core = link_core(mask=0x01, readout=6, rtt=4)
            front = FrontEnd(core, mode="front", delay=17, phase=phase)
            front.readout[0] = 7
            front.run(80)
            peak = 0
            for cycle in range(4000):
                if cycle >= 45 and (cycle - 45) % spacing == 0:
                    front.lost = 1
                front.step(cycle % 6 == 0 and not core.throttle, 0xC00)
                peak = max(peak, len(front.queues[0]))
            assert peak <= model.DEPTH - model.DEFAULT_MARGIN, (spacing, phase, peak)
            assert core.holds > 0, (spacing, phase)


def test_slower_front_end_losing_frames_then_none_is_held_by_its_cleared_lag():
    # readout 6 against a front end at 7, an accept every six cycles while throttle is low,
    # and, from 20 to 50 cycles after the first accept, one frame without a done lost every
    # 38 to 52 cycles until the front end holds 6 to 9 events, then none. The cleared lag
    # stays in the full term until a frame reports the link not busy, and none does.
    settings = ((38, 20, 6), (45, 35, 9), (52, 50, 7), (41, 27, 8))
    for phase in range(4):
        for spacing, start, stop in settings:
            core = link_core(mask=0x01, readout=6, rtt=4)
            link = core.banks[0].links[0]
            front = FrontEnd(core, mode="front", delay=17, phase=phase)
            front.readout[0] = 7
            front.run(80)
            peak = 0
            cleared = 0
            losses = 0
            next_loss = None
            for cycle in range(3200):
                if next_loss is not None and len(front.queues[0]) >= stop:
                    next_loss = -1
                if cycle == next_loss:
                    front.undone_lost = 1
                    losses += 1
                    next_loss += spacing
                if front.step(cycle % 6 == 0 and not core.throttle, 0xD00) and next_loss is None:
                    next_loss = cycle + start
                peak = max(peak, len(front.queues[0]))
                cleared = max(cleared, link.lag_cleared)
            setting = (phase, spacing, start, stop)
            assert peak <= model.DEPTH - model.DEFAULT_MARGIN, (setting, peak)
            assert losses >= 3 and cleared >= 3 and core.holds > 0, (setting, losses, cleared)


# BUSY HISTORY
def test_agreeing_front_ends_at_readouts_one_to_three_count_no_mismatch():
    # Accepts every four cycles: each event lasts less than a frame period, so no period is
    # busy throughout and busy-any comes from the push bits. Round trips of 1, 4 and 15
    # frames, the last of which reads entry 16.
    for rtt in (1, 4, 15):
        for readout in (1, 3):
            for phase in range(4):
                core = link_core(mask=0xFF, readout=readout, rtt=rtt)
                front = FrontEnd(core, mode="echo", delay=4 * rtt + 2, phase=phase)
                links = core.banks[0].links
                front.run(100)
                recorded = False
                for cycle in range(400):
                    front.step(cycle % 4 == 0, 0xB00)
                    recorded = recorded or any(any(link.busy_history) for link in links)
                assert core.accepts == 100
                assert sum(core.mismatch_counts) == 0, (rtt, readout, phase, core.mismatch_counts[:8])
                assert not recorded


def test_one_empty_edge_in_the_window_is_not_busy_all():
    # The link's event drains one edge before the next push, so it is empty after a single
    # edge inside a run of busy periods. A frame that samples that edge says not busy, and
    # with persistence 1 a busy-all window would make it a stale kill.
    sampled = 0
    for phase in range(4):
        for start in range(4):
            bench = LinkBench(readout=40, rtt=2, persist=1, delay=12, phase=phase)
            bench.run(40 + start)
            idle = bench.push()
            bench.run_to(idle)
            bench.edge()
            assert bench.link.occupancy == 0
            bench.edge(push=True)
            bench.run(3)
            for _ in range(10):
                bench.push()
            bench.run(40)
            sampled += any((frame - bench.delay) == idle
                           for frame in range(idle, idle + 40) if (frame - phase) % 4 == 0)
            assert bench.mismatches == 0 and bench.link.occupancy == 9, (phase, start)
    assert sampled >= 4


def test_single_event_is_busy_any_at_the_far_end_of_the_window():
    # Frames that sample the last period of the window. An event pushed there or held into
    # it is seen through the push bit or the busy-throughout bit of entry r + 2, which is
    # entry 16 at a round trip of 15.
    for rtt, delays in ((2, (13, 14)), (15, (63, 64))):
        for delay in delays:
            for readout in (3, 5, 40):
                for phase in range(4):
                    for start in range(4):
                        bench = LinkBench(readout=readout, rtt=rtt, persist=1, delay=delay, phase=phase)
                        bench.run(40 + start)
                        bench.push()
                        bench.run(readout + 4 * rtt + 40)
                        assert bench.mismatches == 0, (rtt, delay, readout, phase, start)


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
