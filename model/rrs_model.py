from collections import deque

# SIZES
LINKS = 40
BANKS = LINKS // 8
LINKS_PER_BANK = 8
DEPTH = 64
QUEUE_WORDS = 8
THROTTLE_WORDS = 6
ISSUE_SPACING = 4
FRAME_CYCLES = 4
LANES = 12
HISTORY_FRAMES = 16
PENDING_LIMIT = 3
LAG_RESTART = 8
GAP_NET_MIN = -8
GAP_NET_MAX = 7
HISTORY_ENTRIES = 1024
MARGIN_MAX = 60
READOUT_MAX = 511
BALANCE_LIMIT = 127
TIME_MASK = 0xFFFF
SLOT_MASK = DEPTH - 1

GAP_CYCLES = 6
PUSH_GUARD = 0x7E00

# DEFAULTS
DEFAULT_MARGIN = 4
DEFAULT_RTT = 4
DEFAULT_PERSIST = 2
DEFAULT_READOUT = 6

# REGISTER MAP
ADDRESS_ID = 0x0000
ADDRESS_MARGIN = 0x0001
ADDRESS_RTT = 0x0002
ADDRESS_PERSIST = 0x0003
ADDRESS_ACCEPTS = 0x0010
ADDRESS_HOLDS = 0x0011
ADDRESS_THROTTLE_CYCLES = 0x0012
ADDRESS_FRAMES = 0x0020
ADDRESS_FRAME_ERRORS = 0x0021
ADDRESS_ALIGN_ERRORS = 0x0022
ADDRESS_BANK_BASE = 0x0100
ADDRESS_BANK_STRIDE = 0x0040
ADDRESS_MISMATCH_BASE = 0x0400
ADDRESS_HISTORY_BASE = 0x1000
ID_VALUE = 0x5252_0000 | LINKS

STATUS_OK = 0x00
STATUS_REJECTED = 0x01
STATUS_NO_ADDRESS = 0x02


def signed16(value):
    value &= TIME_MASK
    return value - 0x10000 if value & 0x8000 else value


def effective_readout(value):
    return max(1, value & 0x1FF)


def counted_lag(balance, cleared, gap_net):
    return max(0, -balance) + cleared + max(0, -gap_net)


def lag_term(lag):
    # a front end two or more events behind runs up to one more event ahead of its lag
    # within a round trip
    return lag + (1 if lag >= 2 else 0)


def earlier(first, second):
    return first if signed16(first - second) < 0 else second


def effective_small(value):
    return min(max(1, value), 15)


class Config:
    def __init__(self):
        self.margin = DEFAULT_MARGIN
        self.rtt = DEFAULT_RTT
        self.persist = DEFAULT_PERSIST
        self.enable = [False] * LINKS
        self.readout = [DEFAULT_READOUT] * LINKS

    def threshold(self):
        return DEPTH - self.margin


# LINK MODEL
class Link:
    def __init__(self):
        self.clear()

    def clear(self):
        self.times = deque()
        self.tail = 0
        self.kill = 0
        self.balance = 0
        self.persist = 0
        self.blank = 0
        self.settle = False
        self.armed = False
        self.pending = 0
        self.overflow = False  # a drained period beyond three was left untaken, pending stays 3
        self.unconfirmed = False
        self.gap_net = 0  # steps of a disarmed balance at busy frames, -8 to +7
        self.lag_cleared = 0  # events cleared at rearms since the last not-busy frame
        self.busy_history = [False] * (HISTORY_FRAMES + 1)
        self.drain_history = [False] * HISTORY_FRAMES
        self.drained = False
        self.throughout = False

    @property
    def occupancy(self):
        return len(self.times)

    @property
    def lag(self):
        return counted_lag(self.balance, self.lag_cleared, self.gap_net)

    @property
    def flag_term(self):
        """Occupancy plus the counted lag: one step of a slow front end is counted ahead,
        and one more for a lag of two or more."""
        return self.occupancy + lag_term(self.lag)


class Bank:
    def __init__(self, index, config, now):
        self.index = index
        self.config = config
        self.links = [Link() for _ in range(LINKS_PER_BANK)]
        self.now = now & TIME_MASK
        self.flag = False
        self.push_history = [False] * (HISTORY_FRAMES + 1)
        self.period_push = False
        self.mismatch = [False] * LINKS_PER_BANK
        self.drains = []
        self.kills = []
        self.reschedules = 0
        # settings as the bank registers them, one edge after the global registers
        self.margin = config.margin
        self.rtt = config.rtt
        self.rtt_seen = config.rtt
        self.persist = config.persist
        # dispatch schedule: links 0 to 3 at the edge after the pulse, links 4 to 7 one edge later
        self.low_waiting = False
        self.serve_high = False
        self.frame = (0, 0)
        self.high = (0, 0)
        self.quiet_cycles = 0

    def link_number(self, local):
        return self.index * LINKS_PER_BANK + local

    def enabled(self, local):
        return self.config.enable[self.link_number(local)]

    def readout(self, local):
        return effective_readout(self.config.readout[self.link_number(local)])

    def threshold(self):
        return DEPTH - self.margin

    def full(self):
        threshold = self.threshold()
        for local, link in enumerate(self.links):
            if self.enabled(local) and (link.flag_term >= threshold or link.unconfirmed):
                return True
        return False

    def completion(self, occupancy, tail, local):
        base = self.now
        if occupancy != 0 and signed16(tail - self.now) > 0:
            # a tail left late by a stale kill is taken as it is, to keep every time within 2^15
            if signed16(tail - self.now) >= PUSH_GUARD:
                return tail
            base = tail
        return (base + self.readout(local)) & TIME_MASK

    def edge(self, push_mask, frame, lost=False, loaded=None):
        """One core_clk edge. push_mask: links of the push applied at this edge
        (None when none), frame: (busy, done) of a dispatch pulse in the cycle
        before this edge, or None. lost: a frame-loss pulse in that cycle.
        loaded: {link: (head, next)}, the register valid bits before this edge
        for links whose refills the model does not follow. Others have their
        registers loaded whenever they hold the events."""
        threshold = self.threshold()
        flag_next = self.full()
        self.drains = []
        self.kills = []
        mismatch = [False] * LINKS_PER_BANK
        rtt = effective_small(self.rtt)
        persist_limit = effective_small(self.persist)
        rtt_changed = self.rtt != self.rtt_seen
        # Busy-all reads the busy bits of entries r - 1 to r + 1. Busy-any reads those of r to
        # r + 2 and the bank's push bits of r - 1 to r + 2, because, phantoms aside, a link that
        # held an event after some edge of entry j had a push in j or j + 1 or was busy
        # throughout j + 1.
        all_window = [index for index in (rtt - 1, rtt, rtt + 1) if 0 <= index < HISTORY_FRAMES]
        any_window = [index for index in (rtt, rtt + 1, rtt + 2) if index <= HISTORY_FRAMES]
        push_window = [index for index in range(rtt - 1, rtt + 3) if index <= HISTORY_FRAMES]
        window_push = any(self.push_history[i] for i in push_window)
        period_end = (self.now & (FRAME_CYCLES - 1)) == FRAME_CYCLES - 1
        pushes_since = int(self.period_push) + sum(self.push_history[:rtt + 1])
        serve_low = self.low_waiting and not self.serve_high
        # six cycles without a dispatch pulse mean that a frame was lost, and so does a
        # word without a frame
        frame_gap = (self.quiet_cycles == GAP_CYCLES - 1 and frame is None) or lost

        for local, link in enumerate(self.links):
            if not self.enabled(local):
                continue
            settle_before = link.settle
            readout = self.readout(local)

            # DRAIN AND PUSH
            occupancy = link.occupancy
            pushed = push_mask is not None and bool(push_mask >> local & 1)
            killing = link.kill > 0
            forced = killing and not pushed and occupancy > 0
            due = occupancy > 0 and signed16(self.now - link.times[0]) >= 0
            time_drain = due and not killing
            drain = forced or time_drain
            completion = self.completion(occupancy, link.tail, local)
            if loaded is not None and local in loaded:
                head_loaded, next_loaded = loaded[local]
            else:
                head_loaded, next_loaded = occupancy > 0, occupancy > 1

            # RECONCILIATION
            served = serve_low if local < 4 else self.serve_high
            source = self.frame if local < 4 else self.high
            busy = bool(source[0] >> local & 1)
            done = bool(source[1] >> local & 1)
            active = served and not link.settle and not rtt_changed
            check = active and link.blank == 0
            busy_any = window_push or any(link.busy_history[i] for i in any_window)
            busy_all = all(link.busy_history[i] for i in all_window)
            busy_disagree = busy and not busy_any
            idle_disagree = not busy and busy_all
            correct = check and (busy_disagree or idle_disagree) and link.persist + 1 >= persist_limit
            phantom = correct and busy_disagree and occupancy == 0 and not pushed
            stale_kill = correct and idle_disagree
            # The dispatch after an overflow takes the count with no step of the balance, which
            # it clears and disarms instead.
            overflow_taken = served and link.overflow
            idle_agree = active and not busy and not done and link.pending == 0 and not busy_any
            # An unconfirmed link keeps a disarmed balance, since its front end may hold events
            # that the model no longer counts.
            rearm = (active and not link.armed and not done and link.pending == 0
                     and not stale_kill and not link.unconfirmed)
            # The steps of a disarmed balance at busy frames gather in the gap count, which
            # keeps the lag that the front end gains until the rearm. A negative sum of the
            # balance and that count at the rearm is lag or the dones of lost frames, which the
            # link cannot tell apart, so the rearm clears the balance and the sum adds up until
            # a frame reports the link not busy. A balance of two or more otherwise takes the
            # sum, so that it keeps no lead that the steps since the gap took back. The full
            # term counts both counts. At eight events, or a gap count that would pass -8, a
            # busy link restarts as after an overflow.
            small = -1 <= link.balance <= 1
            net_total = link.balance + link.gap_net
            net_run = (active and not link.armed and not link.unconfirmed and not stale_kill
                       and not idle_agree and not overflow_taken and busy)
            net_credit = 1 if phantom and net_total < 0 else 0
            net_sum = link.gap_net + int(done) - link.pending + net_credit
            net_fall = net_run and int(done) + net_credit < link.pending
            net_low = net_run and net_sum < GAP_NET_MIN
            lag_clear = rearm and (small or net_total < 0)
            cleared = min(LAG_RESTART, -net_total) if lag_clear and net_total < 0 else 0
            lag_sum = link.lag_cleared + cleared
            lag_restart = (lag_sum >= LAG_RESTART or net_low) and busy
            restart = overflow_taken or lag_restart
            step = active and link.armed and not stale_kill and not idle_agree and not restart
            credit = 1 if phantom and link.balance < 0 else 0
            if overflow_taken:
                balance_new = 0
            else:
                balance_new = max(-BALANCE_LIMIT, min(BALANCE_LIMIT,
                                                     link.balance + int(done) - link.pending + credit))
            lower = step and balance_new < link.balance
            # The head goes now or the kill waits for a later dispatch, and a front end that
            # reports itself idle is left to the busy check. A balance of one never kills, so a
            # done one dispatch ahead of its drained period spares an agreeing link at P = 1.
            takeable = (head_loaded and not due and not pushed and not killing
                        and (next_loaded or occupancy == 1))
            done_kill = step and busy and balance_new >= max(2, persist_limit) and takeable
            if correct or done_kill or (lower and balance_new < -1):
                mismatch[local] = True

            # Balance, cleared lag and gap count after the dispatch
            if stale_kill or idle_agree or restart:
                balance_after = 0
            elif link.armed:
                balance_after = balance_new - 1 if done_kill else balance_new
            elif lag_clear:
                balance_after = 0
            elif rearm:
                balance_after = min(BALANCE_LIMIT, net_total)
            else:
                balance_after = link.balance
            if not busy or restart or idle_agree or stale_kill:
                lag_cleared_new = 0
            else:
                lag_cleared_new = lag_sum
            if net_run and not rearm and not restart:
                gap_net_new = min(GAP_NET_MAX, net_sum)
            else:
                gap_net_new = 0

            # A phantom or a fall loads the flag at its own edge when the lag after the
            # dispatch makes the link full.
            balance_seen = balance_new if link.armed else balance_after
            lag_new = counted_lag(balance_seen, lag_cleared_new, gap_net_new)
            if (phantom or lower or net_fall) and occupancy + int(phantom) + lag_term(lag_new) >= threshold:
                flag_next = True

            # An event that enters the head takes at most now + readout, and one that moves up
            # at a done kill takes the removed head's time. The model's registers are loaded
            # on time, so the next event moves up at every drain.
            entering = occupancy == 0
            bound = (self.now + readout) & TIME_MASK
            if drain or done_kill:
                removed = link.times.popleft()
                entering = True
                if time_drain:
                    self.drains.append(self.link_number(local))
                if done_kill:
                    bound = removed
                    link.tail = (link.tail - readout) & TIME_MASK
                    self.kills.append(self.link_number(local))
            if pushed or phantom:
                link.times.append(completion)
                link.tail = completion
            if entering and link.times:
                head = earlier(link.times[0], bound)
                if head != link.times[0]:
                    link.times[0] = head
                    self.reschedules += 1

            if stale_kill:
                link.kill = max(0, occupancy - pushes_since - int(drain))
            elif idle_agree:
                link.kill = 0
            else:
                link.kill = link.kill - int(forced)

            # A busy frame at a restart makes the link unconfirmed, as a newly enabled one.
            if served and not busy:
                link.unconfirmed = False
            elif restart:
                link.unconfirmed = True
                if active:
                    flag_next = True

            # A period's busy bit means that the link was occupied after every edge from the
            # previous close to this one, both included.
            occupied = link.occupancy != 0
            arriving = False
            if period_end:
                link.busy_history = [link.throughout and occupied] + link.busy_history[:-1]
                link.throughout = occupied
                link.drain_history = [link.drained or time_drain] + link.drain_history[:-1]
                link.drained = False
                arriving = link.drain_history[rtt]
            else:
                link.throughout = link.throughout and occupied
                link.drained = link.drained or time_drain

            if rtt_changed:
                link.balance = 0
                link.armed = False
                link.persist = 0
                link.blank = 17
                link.settle = True
            elif served and link.settle:
                link.blank -= 1
                link.settle = link.blank != 0
            elif active:
                if link.blank != 0:
                    link.blank -= 1
                elif correct:
                    link.blank = rtt + 1
                    link.persist = 0
                else:
                    link.persist = link.persist + 1 if busy_disagree or idle_disagree else 0
                link.balance = balance_after
                link.armed = link.armed or idle_agree or rearm
            if restart:
                link.balance = 0
                link.armed = False

            # Cleared lag and gap count
            if rtt_changed:
                link.lag_cleared = 0
                link.gap_net = 0
            elif served:
                link.lag_cleared = lag_cleared_new
                link.gap_net = gap_net_new

            # The frame gap ends any run of disagreeing frames and disarms the balance, also
            # where a frame is served. A balance of -2 or below stays armed, since lost dones
            # can only lower it further.
            if frame_gap:
                link.armed = link.armed and link.balance <= -2
                link.persist = 0

            # A drained period beyond three that no dispatch takes overflows the count until the
            # link's next dispatch. During the loss the model runs on time alone, as with no
            # frames at all. A new round trip clears the count and its overflow.
            if served:
                link.overflow = False
            if settle_before or rtt_changed:
                link.pending = 0
                link.overflow = False
            elif served:
                link.pending = int(arriving)
            elif arriving and link.pending == PENDING_LIMIT:
                link.overflow = True
            else:
                link.pending += int(arriving)

        if period_end:
            self.push_history = [self.period_push or push_mask is not None] + self.push_history[:-1]
            self.period_push = False
        elif push_mask is not None:
            self.period_push = True
        self.flag = flag_next
        self.mismatch = mismatch
        self.now = (self.now + 1) & TIME_MASK
        if frame is not None:
            self.quiet_cycles = 0
        else:
            self.quiet_cycles = min(GAP_CYCLES, self.quiet_cycles + 1)

        if serve_low:
            self.high = (self.frame[0] >> 4 & 0xF) << 4, (self.frame[1] >> 4 & 0xF) << 4
        self.serve_high = serve_low
        self.low_waiting = frame is not None or (self.low_waiting and not serve_low)
        if frame is not None:
            self.frame = frame
        self.margin = self.config.margin
        self.rtt_seen = self.rtt
        self.rtt = self.config.rtt
        self.persist = self.config.persist

    def set_enable(self, local, value, confirmed=False):
        """A write of the enable bit. A link that starts holds the flag until a
        dispatched frame reports it not busy, unless it is confirmed already."""
        link = self.links[local]
        if not value:
            link.clear()
        elif not self.enabled(local):
            link.clear()
            link.armed = True
            link.unconfirmed = not confirmed
            self.flag = self.flag or not confirmed

    def settle_settings(self):
        """Take the global settings at once, as before traffic starts."""
        self.margin = self.config.margin
        self.rtt = self.config.rtt
        self.rtt_seen = self.config.rtt
        self.persist = self.config.persist


# CORE
class Core:
    """Cycle model of the core_clk side. State is the state after a rising
    edge; outputs() gives the ports in the cycle that follows it."""

    def __init__(self, config=None, now=0):
        self.config = config if config is not None else Config()
        self.start_now = now
        self.reset()

    def reset(self):
        self.edge_count = 0
        self.port_word = None
        self.queue = deque()
        self.throttle = False
        self.edges_since_issue = ISSUE_SPACING
        self.slot = 0
        self.admit = None
        self.push = None
        self.tx_mask = 0
        self.tx_cycle = None
        self.issue_count = 0
        self.history = {}
        self.accepts = 0
        self.holds = 0
        self.throttle_cycles = 0
        self.frames = 0
        self.mismatch_counts = [0] * LINKS
        self.banks = [Bank(b, self.config, self.start_now) for b in range(BANKS)]
        self.pending_writes = []
        self.log = []

    # PORTS
    def words(self):
        return len(self.queue) + (1 if self.port_word is not None else 0)

    def ready(self):
        return self.words() < QUEUE_WORDS

    def tx_frame(self):
        return self.tx_cycle == 0

    def tx_data(self):
        if self.tx_cycle is None:
            return 0
        data = 0
        for lane in range(LANES):
            if self.tx_mask >> (4 * lane + self.tx_cycle) & 1:
                data |= 1 << lane
        return data

    def outputs(self):
        return self.ready(), self.throttle, self.tx_frame(), self.tx_data()

    def occupancy(self, link):
        return self.banks[link // LINKS_PER_BANK].links[link % LINKS_PER_BANK].occupancy

    def any_flag(self):
        return any(bank.flag for bank in self.banks)

    # EDGE
    def edge(self, acc_valid, acc_data=0, frame=None, lost=False):
        """Advance one core_clk edge with the inputs held in the cycle before it.
        frame: (busy48, done48) of a dispatch pulse in this cycle, or None. Links 0
        to 3 of each bank take it at the next edge, links 4 to 7 one edge later.
        lost: a frame-loss pulse in this cycle (a FIFO word without a frame popped
        two cycles earlier), which every bank takes at this edge."""
        taken = bool(acc_valid) and self.ready()
        head = self.queue[0] if self.queue else None
        any_flag = self.any_flag()
        spacing_ok = self.edges_since_issue + 1 >= ISSUE_SPACING
        issue = head is not None and spacing_ok and not any_flag
        held = head is not None and any_flag

        if self.throttle:
            self.throttle_cycles += 1
        if taken:
            self.accepts += 1
        if held:
            self.holds += 1

        # banks apply the push registered at the previous edge
        push_mask = self.push[2] if self.push is not None else None
        for bank in self.banks:
            bank_mask = None
            if push_mask is not None:
                bank_mask = push_mask >> (bank.index * LINKS_PER_BANK) & 0xFF
            bank_frame = None
            if frame is not None:
                shift = bank.index * LINKS_PER_BANK
                bank_frame = (frame[0] >> shift & 0xFF, frame[1] >> shift & 0xFF)
            bank.edge(bank_mask, bank_frame, lost)
            for local in range(LINKS_PER_BANK):
                if bank.mismatch[local]:
                    link = bank.link_number(local)
                    self.mismatch_counts[link] = min(0xFFFF, self.mismatch_counts[link] + 1)
        if frame is not None:
            self.frames += 1

        # request lanes
        if self.push is not None:
            self.tx_mask = self.push[2]
            self.tx_cycle = 0
            self.log.append(("request", self.edge_count + 1, self.push[1]))
        elif self.tx_cycle is not None and self.tx_cycle < FRAME_CYCLES - 1:
            self.tx_cycle += 1
        else:
            self.tx_cycle = None
            self.tx_mask = 0

        # push register at the banks, the transmitter and the history
        if self.admit is not None:
            slot, word = self.admit
            self.history[self.issue_count % HISTORY_ENTRIES] = (
                (word >> 4 & 0xFFFFF) << 12 | (word & 0xF) << 8 | (self.issue_count & 0xFF))
            self.issue_count = (self.issue_count + 1) & 0x3FF
            self.push = (slot, word, self.enable_mask())
        else:
            self.push = None

        # admission register
        if issue:
            self.admit = (self.slot, head)
            self.slot = (self.slot + 1) & SLOT_MASK
            self.queue.popleft()
            self.edges_since_issue = 0
            self.log.append(("issue", self.edge_count + 1, head))
        else:
            self.admit = None
            self.edges_since_issue = min(self.edges_since_issue + 1, ISSUE_SPACING)
        if held:
            self.log.append(("hold", self.edge_count + 1, head))

        # accept queue
        if self.port_word is not None:
            self.queue.append(self.port_word)
        self.port_word = acc_data & 0xFFFFFF if taken else None
        if taken:
            self.log.append(("accept", self.edge_count + 1, self.port_word))
        self.throttle = held or self.words() >= THROTTLE_WORDS

        for address, value in self.pending_writes:
            self._apply_write(address, value)
        self.pending_writes = []
        # an enable write that lands at this edge is seen by the push registered here
        if self.push is not None:
            self.push = (self.push[0], self.push[1], self.enable_mask())
        self.edge_count += 1
        return taken

    def enable_mask(self):
        mask = 0
        for link in range(LINKS):
            if self.config.enable[link]:
                mask |= 1 << link
        return mask

    # REGISTER RING
    def read_register(self, address):
        if address == ADDRESS_ID:
            return STATUS_OK, ID_VALUE
        if address == ADDRESS_MARGIN:
            return STATUS_OK, self.config.margin
        if address == ADDRESS_RTT:
            return STATUS_OK, self.config.rtt
        if address == ADDRESS_PERSIST:
            return STATUS_OK, self.config.persist
        if address == ADDRESS_ACCEPTS:
            return STATUS_OK, self.accepts & 0xFFFFFFFF
        if address == ADDRESS_HOLDS:
            return STATUS_OK, self.holds & 0xFFFFFFFF
        if address == ADDRESS_THROTTLE_CYCLES:
            return STATUS_OK, self.throttle_cycles & 0xFFFFFFFF
        if address == ADDRESS_FRAMES:
            return STATUS_OK, self.frames & 0xFFFFFFFF
        if address in (ADDRESS_FRAME_ERRORS, ADDRESS_ALIGN_ERRORS):
            return STATUS_OK, 0
        bank_end = ADDRESS_BANK_BASE + BANKS * ADDRESS_BANK_STRIDE
        if ADDRESS_BANK_BASE <= address < bank_end:
            bank = self.banks[(address - ADDRESS_BANK_BASE) // ADDRESS_BANK_STRIDE]
            offset = (address - ADDRESS_BANK_BASE) % ADDRESS_BANK_STRIDE
            if offset == 0x00:
                mask = 0
                for local in range(LINKS_PER_BANK):
                    mask |= (1 if bank.enabled(local) else 0) << local
                return STATUS_OK, mask
            if 0x08 <= offset < 0x10:
                return STATUS_OK, self.config.readout[bank.link_number(offset - 0x08)]
            if 0x10 <= offset < 0x18:
                return STATUS_OK, bank.links[offset - 0x10].occupancy
            if 0x18 <= offset < 0x20:
                return STATUS_OK, bank.links[offset - 0x18].balance & 0xFFFFFFFF
            return STATUS_OK, 0
        if ADDRESS_MISMATCH_BASE <= address < ADDRESS_MISMATCH_BASE + LINKS:
            return STATUS_OK, self.mismatch_counts[address - ADDRESS_MISMATCH_BASE]
        if ADDRESS_HISTORY_BASE <= address < ADDRESS_HISTORY_BASE + HISTORY_ENTRIES:
            return STATUS_OK, self.history.get(address - ADDRESS_HISTORY_BASE)
        return STATUS_NO_ADDRESS, 0

    def write_register(self, address, value):
        """Queue a write that lands at the next edge."""
        self.pending_writes.append((address, value & 0xFFFFFFFF))

    def configure(self, address, value):
        """Apply a write at once, as the ring does before traffic starts. A link
        enabled here is confirmed, as after the idle frames that the testbench
        runs before the first cycle record."""
        self._apply_write(address, value & 0xFFFFFFFF, confirmed=True)
        for bank in self.banks:
            bank.settle_settings()

    def _apply_write(self, address, value, confirmed=False):
        if address == ADDRESS_MARGIN:
            self.config.margin = min(value, MARGIN_MAX)
        elif address == ADDRESS_RTT:
            self.config.rtt = effective_small(value)
        elif address == ADDRESS_PERSIST:
            self.config.persist = effective_small(value)
        elif address == ADDRESS_ACCEPTS:
            self.accepts = value
        elif address == ADDRESS_HOLDS:
            self.holds = value
        elif address == ADDRESS_THROTTLE_CYCLES:
            self.throttle_cycles = value
        elif ADDRESS_BANK_BASE <= address < ADDRESS_BANK_BASE + BANKS * ADDRESS_BANK_STRIDE:
            bank = self.banks[(address - ADDRESS_BANK_BASE) // ADDRESS_BANK_STRIDE]
            offset = (address - ADDRESS_BANK_BASE) % ADDRESS_BANK_STRIDE
            if offset == 0x00:
                for local in range(LINKS_PER_BANK):
                    enable = bool(value >> local & 1)
                    bank.set_enable(local, enable, confirmed)
                    self.config.enable[bank.link_number(local)] = enable
            elif 0x08 <= offset < 0x10:
                # only a disabled link takes a new readout time
                link = bank.link_number(offset - 0x08)
                if not self.config.enable[link]:
                    self.config.readout[link] = effective_readout(value)
        elif ADDRESS_MISMATCH_BASE <= address < ADDRESS_MISMATCH_BASE + LINKS:
            self.mismatch_counts[address - ADDRESS_MISMATCH_BASE] = value & 0xFFFF



# REFILL CHECK
class RefillCheck:
    """Head and next registers, SRAM ring, fetch order and read pipeline of
    every bank, run beside a Core whose frames, if any, make no correction. It
    records each edge at which a link's occupancy differs from the exact model,
    which happens only when a refill is loaded after its event's time has come.
    The order "rtl"
    is the bank's own; the others serve one port in round robin, lowest link
    first or highest link first."""

    READ_LOAD_EDGES = 3

    def __init__(self, core, order="round_robin", port0=False, forward_uses_port=True):
        self.core = core
        self.order = order
        self.port0 = port0
        self.forward_uses_port = forward_uses_port
        self.banks = [RefillBank() for _ in range(BANKS)]
        self.late = []
        self.longest_wait = 0
        self.reads = 0

    def before(self):
        """Decisions of the cycle, taken from the state before the edge."""
        core = self.core
        edge = core.edge_count + 1
        for index, bank in enumerate(core.banks):
            state = self.banks[index]
            if core.admit is not None:
                state.write_edges.update(range(edge + 1, edge + 5))
            push_mask = 0
            if core.push is not None:
                push_mask = core.push[2] >> (index * LINKS_PER_BANK) & 0xFF
                state.push_slot = core.push[0]

            state.landing = {}
            requests = []
            for local in range(LINKS_PER_BANK):
                if not bank.enabled(local):
                    continue
                registers = state.registers[local]
                if push_mask >> local & 1:
                    state.landing[local] = (
                        state.occupancy(local) == len(registers)
                        and state.inflight[local] is None and len(registers) < 2)
                if (len(state.registers[local]) < 2 and state.inflight[local] is None
                        and state.stored[local]):
                    requests.append(local)
                    if state.waiting[local] is None:
                        state.waiting[local] = edge
            if self.order == "rtl":
                granted = self._arbitrate_rtl(state, requests, edge)
            else:
                granted = [(local, edge + self.READ_LOAD_EDGES)
                           for local in self._arbitrate(state, requests, edge)]
            for local, load_edge in granted:
                time = state.stored[local].popleft()[1]
                state.inflight[local] = (time, load_edge)
                self.longest_wait = max(self.longest_wait, edge - state.waiting[local])
                state.waiting[local] = None

            for local in range(LINKS_PER_BANK):
                if not bank.enabled(local):
                    continue
                registers = state.registers[local]
                if registers and signed16(bank.now - registers[0]) >= 0:
                    registers.pop(0)
                inflight = state.inflight[local]
                if inflight is not None and inflight[1] == edge:
                    registers.append(inflight[0])
                    state.inflight[local] = None

            if core.admit is not None:
                state.forward_slot = core.admit[0]
            state.write_edges = {e for e in state.write_edges if e > edge}

    def after(self):
        """Pushed times from the exact model, then the comparison."""
        core = self.core
        for index, bank in enumerate(core.banks):
            state = self.banks[index]
            for local, lands in state.landing.items():
                completion = bank.links[local].tail
                if lands:
                    state.registers[local].append(completion)
                else:
                    if any(slot == state.push_slot for slot, _ in state.stored[local]):
                        raise AssertionError(f"slot {state.push_slot} overwritten for link "
                                             f"{bank.link_number(local)}")
                    state.stored[local].append((state.push_slot, completion))
            for local in range(LINKS_PER_BANK):
                if not bank.enabled(local):
                    state.clear(local)
                    continue
                exact = bank.links[local].occupancy
                structural = state.occupancy(local)
                if structural != exact:
                    self.late.append((core.edge_count, bank.link_number(local), structural - exact))
                    state.follow(local, bank.links[local])

    def _arbitrate(self, state, requests, edge):
        granted = []
        remaining = list(requests)
        if not self.forward_uses_port:
            for local in requests:
                if state.stored[local][0][0] == state.forward_slot:
                    granted.append(local)
                    remaining.remove(local)
        ports = 1
        if self.port0 and (edge + 1) not in state.write_edges:
            ports = 2
        while remaining and ports > 0:
            local = self._pick(state, remaining)
            chosen = [local]
            partner = local ^ 1
            if partner in remaining and state.stored[partner][0][0] == state.stored[local][0][0]:
                chosen.append(partner)
            for item in chosen:
                remaining.remove(item)
                granted.append(item)
            ports -= 1
            self.reads += 1
        return granted

    def _arbitrate_rtl(self, state, requests, edge):
        """The bank's own order: a refill of the last registered push's slot in pairs 1 to 3
        loads from the held times at once, port 1 takes the lowest requesting pair and port 0,
        in a cycle without a write, the highest one. Port 0 has no address register."""
        granted = []
        remaining = []
        for local in requests:
            if local >= 2 and state.stored[local][0][0] == state.push_slot:
                granted.append((local, edge))
            else:
                remaining.append(local)
        members = {}
        for pair in range(LINKS_PER_BANK // 2):
            even, odd = 2 * pair, 2 * pair + 1
            chosen = []
            if even in remaining:
                chosen.append(even)
            if odd in remaining and (even not in remaining
                                     or state.stored[odd][0][0] == state.stored[even][0][0]):
                chosen.append(odd)
            if chosen:
                members[pair] = chosen
        if not members:
            return granted
        low, high = min(members), max(members)
        port0_free = edge not in state.write_edges
        if port0_free:
            granted += [(local, edge + 2) for local in members[high]]
            self.reads += 1
        if not port0_free or low != high:
            granted += [(local, edge + self.READ_LOAD_EDGES) for local in members[low]]
            self.reads += 1
        return granted

    def _pick(self, state, remaining):
        if self.order == "low_first":
            return min(remaining)
        if self.order == "high_first":
            return max(remaining)
        choice = min(remaining, key=lambda local: (local - state.pointer) % LINKS_PER_BANK)
        state.pointer = (choice + 1) % LINKS_PER_BANK
        return choice


class RefillBank:
    def __init__(self):
        self.registers = [[] for _ in range(LINKS_PER_BANK)]
        self.stored = [deque() for _ in range(LINKS_PER_BANK)]
        self.inflight = [None] * LINKS_PER_BANK
        self.waiting = [None] * LINKS_PER_BANK
        self.write_edges = set()
        self.forward_slot = None
        self.push_slot = None
        self.landing = {}
        self.pointer = 0

    def occupancy(self, local):
        return (len(self.registers[local]) + len(self.stored[local])
                + (1 if self.inflight[local] is not None else 0))

    def clear(self, local):
        self.registers[local] = []
        self.stored[local] = deque()
        self.inflight[local] = None
        self.waiting[local] = None

    def follow(self, local, link):
        times = list(link.times)
        self.registers[local] = times[:2]
        self.stored[local] = deque((None, time) for time in times[2:])
        self.inflight[local] = None
        self.waiting[local] = None
