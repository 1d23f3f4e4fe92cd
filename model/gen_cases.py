#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rrs_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
REFILL_ORDERS = ("rtl", "round_robin", "low_first", "high_first")


# STIMULUS
def accept_word(number):
    bunch = (number * 37 + 11) % 3564
    event = number & 0xFF
    trigger_type = number % 16
    return bunch << 12 | event << 4 | trigger_type


class Source:
    """Trigger source: a new word every `period` cycles while it runs, shown on
    the port until taken, with at least `period` cycles between takes."""

    def __init__(self, period=6):
        self.period = period
        self.running = True
        self.pending = 0
        self.created = 0
        self.next_create = 0
        self.last_take = None

    def present(self, cycle):
        if self.running and cycle >= self.next_create:
            self.pending += 1
            self.next_create = cycle + self.period
        spaced = self.last_take is None or cycle - self.last_take >= self.period
        if self.pending and spaced:
            return True, accept_word(self.created)
        return False, 0

    def taken(self, cycle):
        self.pending -= 1
        self.created += 1
        self.last_take = cycle

    def stop(self):
        self.running = False
        self.pending = min(self.pending, 1) if self.pending else 0


# CASE RUNNER
class Case:
    def __init__(self, name, description, margin=model.DEFAULT_MARGIN):
        self.name = name
        self.description = description
        self.core = model.Core()
        self.core.configure(model.ADDRESS_MARGIN, margin)
        self.masks = [0] * model.BANKS
        self.readouts = {}
        self.records = []
        self.checks = [model.RefillCheck(self.core, order) for order in REFILL_ORDERS]
        self.peak = [0] * model.LINKS
        self.accept_cycles = []
        self.frame_cycles = []
        self.hold_cycles = 0

    def enable(self, bank, mask, readout):
        self.masks[bank] = mask
        for local in range(model.LINKS_PER_BANK):
            if mask >> local & 1:
                link = bank * model.LINKS_PER_BANK + local
                self.readouts[link] = readout
                self.core.configure(
                    model.ADDRESS_BANK_BASE + bank * model.ADDRESS_BANK_STRIDE + 0x08 + local, readout)
        self.core.configure(model.ADDRESS_BANK_BASE + bank * model.ADDRESS_BANK_STRIDE, mask)

    def enable_link(self, link, readout):
        bank = link // model.LINKS_PER_BANK
        local = link % model.LINKS_PER_BANK
        self.masks[bank] |= 1 << local
        self.readouts[link] = readout
        base = model.ADDRESS_BANK_BASE + bank * model.ADDRESS_BANK_STRIDE
        self.core.configure(base + 0x08 + local, readout)
        self.core.configure(base, self.masks[bank])

    def cycle(self, source):
        core = self.core
        cycle = len(self.records)
        valid, data = source.present(cycle) if source is not None else (False, 0)
        ready, throttle, frame, lanes = core.outputs()
        self.records.append((int(valid), data if valid else 0, int(ready), int(throttle),
                             int(frame), lanes))
        if frame:
            self.frame_cycles.append(cycle)
        if throttle:
            self.hold_cycles += 1
        for check in self.checks:
            check.before()
        taken = core.edge(valid, data)
        for check in self.checks:
            check.after()
        if taken:
            source.taken(cycle)
            self.accept_cycles.append(cycle)
        threshold = core.config.threshold()
        for link in range(model.LINKS):
            occupancy = core.occupancy(link)
            self.peak[link] = max(self.peak[link], occupancy)
            if core.config.enable[link] and occupancy > threshold:
                raise AssertionError(f"{self.name}: link {link} at {occupancy} in cycle {cycle}")

    def idle(self):
        core = self.core
        return (not core.queue and core.port_word is None and core.admit is None
                and core.push is None and core.tx_cycle is None
                and all(core.occupancy(link) == 0 for link in range(model.LINKS)))

    def run(self, source, cycles):
        for _ in range(cycles):
            self.cycle(source)

    def run_until(self, source, condition, limit):
        for _ in range(limit):
            if condition():
                return
            self.cycle(source)
        raise AssertionError(f"{self.name}: condition not reached in {limit} cycles")

    def verify(self):
        for check in self.checks:
            if check.late:
                edge, link, _ = check.late[0]
                raise AssertionError(
                    f"{self.name}: refill late under {check.order} order at edge {edge}, link {link}")

    def lines(self):
        core = self.core
        yield (f"# model/gen_cases.py wrote this file ({self.name}: {self.description}); "
               f"regenerate with python3 model/gen_cases.py")
        yield f"G {core.config.margin} {core.config.rtt} {core.config.persist}"
        for bank, mask in enumerate(self.masks):
            yield f"E {bank} {mask:02x}"
        for link in sorted(self.readouts):
            yield f"R {link} {self.readouts[link]}"
        yield "S"
        for valid, data, ready, throttle, frame, lanes in self.records:
            yield f"T {valid} {data:06x} {ready} {throttle} {frame} {lanes:03x}"

    def summary(self):
        accepts = len(self.accept_cycles)
        frames = len(self.frame_cycles)
        latency = sorted({f - a - 1 for a, f in zip(self.accept_cycles, self.frame_cycles)})
        waits = max(check.longest_wait for check in self.checks)
        return (f"{self.name}: {len(self.records)} cycles, {accepts} accepts, {frames} request frames, "
                f"{self.hold_cycles} throttle cycles, peak occupancy {max(self.peak)}, "
                f"latency {latency[0] if latency else '-'} to {latency[-1] if latency else '-'} "
                f"cycles, longest refill wait {waits}")


# CASES
def workload():
    case = Case("workload", "every link at readout 6, one accept per six cycles")
    for bank in range(model.BANKS):
        case.enable(bank, 0xFF, 6)
    case.run(Source(6), 3000)
    return case


def holds():
    case = Case("holds", "five links at readouts 100 to 300, margin 4, fill, hold, throttle and drain")
    slow = {0: 100, 13: 150, 26: 200, 35: 250, 39: 300}
    for link, readout in slow.items():
        case.enable_link(link, readout)
    source = Source(6)
    case.run(source, 1500)
    source.stop()
    case.run_until(source, case.idle, 40000)
    case.run(source, 20)
    return case


def r7():
    case = Case("r7", "margin 4, link 0 at 59 with two accepts queued behind a hold")
    case.enable(0, 0x01, 100)
    case.enable(1, 0xFF, 6)
    source = Source(6)
    core = case.core
    case.run_until(source, lambda: core.any_flag() and core.words() == 2, 2000)
    source.stop()
    case.run_until(source, lambda: core.words() == 0 and core.push is None and core.admit is None, 1000)
    case.run(source, 40)
    return case


def r4():
    case = Case("r4", "readout 30 and 31 backlogs whose refills meet the pushes, hold, pause and drain")
    case.enable(0, 0xFF, 30)
    for local in range(model.LINKS_PER_BANK):
        case.enable_link(model.LINKS_PER_BANK + local, 30 if local % 2 == 0 else 31)
    core = case.core
    source = Source(1)
    case.run_until(source, core.any_flag, 2000)
    case.run(source, 100)
    source.stop()
    case.run_until(source, case.idle, 4000)
    case.run(source, 20)
    return case


def bursts():
    case = Case("bursts", "accepts back to back at readouts 5, 6 and 7, a hold, a pause and a second burst")
    case.enable(0, 0xFF, 5)
    case.enable(1, 0xAA, 5)
    case.enable(2, 0xFF, 6)
    case.enable(3, 0xAA, 6)
    case.enable(4, 0x8F, 7)
    core = case.core
    source = Source(1)
    case.run_until(source, core.any_flag, 2000)
    case.run(source, 200)
    source.stop()
    case.run_until(source, case.idle, 2000)
    source = Source(1)
    case.run(source, 300)
    source.stop()
    case.run_until(source, case.idle, 2000)
    case.run(source, 20)
    return case


def exact7():
    case = Case("exact7", "every link at readout 7, one accept per six cycles, fill and hold")
    for bank in range(model.BANKS):
        case.enable(bank, 0xFF, 7)
    case.run(Source(6), 4000)
    return case


CASES = {"workload": workload, "holds": holds, "r7": r7, "r4": r4, "bursts": bursts, "exact7": exact7}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    failed = False
    for name in names:
        case = CASES[name]()
        case.verify()
        text = "\n".join(case.lines()) + "\n"
        path = os.path.join(arguments.out, name + ".vec")
        if arguments.check:
            with open(path) as handle:
                same = handle.read() == text
            print(f"{name}: {'same' if same else 'DIFFERS'}")
            failed |= not same
            continue
        os.makedirs(arguments.out, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(case.summary())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
