from collections import deque
from dataclasses import dataclass, field

# CONSTANTS
NUM_PORTS = 8
NUM_BANKS = 8
NUM_FLOWS = 16
NUM_OUTPUTS = 8
TS_MASK = (1 << 28) - 1
CONFIG_FLOW = 15
START_LEAD = 16
LEAD_MIN = 5
RUN_MAX = 208
PENDING_MAX = 6
WRITE_LEAD = 32
HIGH_WATER_STEP = 2
RUN_CHECK = (4, 5)          # cycles from a read's selection to its grant register, by frame cycle
FRAMER_FIFO = 4
ID_VALUE = 0x44584301

RATIO_1, REPEAT_2, REPEAT_4, SKIP_2, SKIP_4 = range(5)
PERIODS = {0: 1, 1: 2, 2: 4}

# BENCH CLOCKS (ps)
CORE_FIRST_EDGE = 6666
CORE_PERIOD = 13332
REF_FIRST_EDGE = 53333
REF_PERIOD = 100000

# Counter windows: a read or clear closer than this to a nominal increment is
# refused, because the specification leaves the exact pulse cycle to the RTL.
COUNTER_GUARD = 5
# Nominal egress timing of a sample due in cycle dc (header and sample writes)
HEADER_WRITE = 3
SAMPLE_WRITE = 4
STALL_GUARD = 2


class Ambiguous(Exception):
    """The stimulus asks for an outcome that the specification leaves open."""


def core_edge_time(edge):
    return CORE_FIRST_EDGE + CORE_PERIOD * edge


def ref_edge_time(k):
    return REF_FIRST_EDGE + REF_PERIOD * k


def first_core_edge_after(time_ps):
    edge = max(0, -(-(time_ps - CORE_FIRST_EDGE) // CORE_PERIOD))
    while core_edge_time(edge) <= time_ps:
        edge += 1
    return edge


def ratio_step(ratio):
    return {RATIO_1: (1, 1), REPEAT_2: (2, 1), REPEAT_4: (4, 1),
            SKIP_2: (1, 2), SKIP_4: (1, 4)}[ratio]


def term_timestamp(ratio, m):
    repeat, skip = ratio_step(ratio)
    return ((m // repeat) * skip) & TS_MASK


def sign16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def mix(gain0, sample0, gain1, sample1):
    result = 0
    for shift in (16, 0):
        total = gain0 * sign16(sample0 >> shift) + gain1 * sign16(sample1 >> shift)
        value = saturate16((total + 64) >> 7)
        result |= (value & 0xFFFF) << shift
    return result


def ring_bank(flow, ts):
    return (ts + flow) % NUM_BANKS


def ring_row(flow, ts):
    return 32 * flow + ((ts >> 3) % 32)


def answer_window(e, first_cycle, step, m0, length, stop_m=None):
    """Earliest and latest cycle in which an answer executed in cycle e can leave.

    Output 0 plays sample m0 in cycle first_cycle and one more sample every step cycles.
    """
    def due_cycle(m):
        return first_cycle + step * (m - m0)

    m = m0 + max(0, -(-(e - 8 - first_cycle) // step))
    first = m0 + ((m - m0) // length) * length
    last = first + length - 1
    if due_cycle(first) > e + 8:
        return e, e + 8
    earliest = e
    if due_cycle(first) + 6 <= e < due_cycle(last) + 3:
        earliest = due_cycle(last) + 3
    latest_last = last
    if due_cycle(last + 1) <= e + 8:
        latest_last = last + length
    if stop_m is not None:
        latest_last = min(latest_last, stop_m)
        earliest = e
    return earliest, due_cycle(latest_last) + 14


# STIMULUS
@dataclass
class Beat:
    cycle: int
    port: int
    first: bool
    last: bool
    data: int


@dataclass
class Stimulus:
    beats: list = field(default_factory=list)
    eg_ready: list = field(default_factory=list)      # (cycle, mask)
    core_reset: list = field(default_factory=list)    # (cycle, level)
    ref_reset: list = field(default_factory=list)     # (cycle, level)
    epochs: list = field(default_factory=list)        # reference edge numbers
    end: int = 0

    def beat(self, cycle, port, first, last, data):
        self.beats.append(Beat(cycle, port, bool(first), bool(last), data & 0xFFFFFFFF))


# RESULTS
@dataclass
class Sample:
    output: int
    due: int
    first: bool
    last: bool
    value: int
    cycle: int
    m: int


@dataclass
class Answer:
    tag: int
    status: int
    data: int
    cycle: int
    address: int
    write: bool


@dataclass
class Grant:
    bank: int
    slot: int
    output: int
    term: int
    flow: int
    ts: int
    due: int


@dataclass
class Frame:
    tick: int
    cycle: int
    grants: list
    drops: list
    requests: int


class Term:
    def __init__(self):
        self.enable = 0
        self.flow = 0
        self.ratio = 0
        self.gain = 0
        self.next_gain = None
        self.ts = 0
        self.due = 0
        self.phase = 0
        self.buffer = deque()


class Output:
    def __init__(self, index):
        self.index = index
        self.enable = 0
        self.period_code = 0
        self.burst_length = 0
        self.burst_open = False
        self.delay = 0
        self.terms = [Term(), Term()]
        self.running = False
        self.pending_start = False
        self.stop_tick = None
        self.start_tick = 0
        self.m0 = 0
        self.next_m = 0
        self.read_gen = 0
        self.framer = Framer()

    @property
    def period(self):
        return PERIODS[self.period_code]

    @property
    def length(self):
        return max(2, self.burst_length)

    def ctrl_word(self):
        return self.enable | (self.period_code << 4) | (self.burst_length << 16)

    def due(self, m):
        return self.delay + m * self.period


class Framer:
    """Egress framer at its nominal timing, used to predict cuts and overruns."""

    def __init__(self):
        self.fifo = deque()
        self.register = None
        self.state = "idle"
        self.writes = deque()

    def schedule(self, cycle, sample):
        if sample.first:
            self.writes.append((cycle + HEADER_WRITE, "header", sample))
        self.writes.append((cycle + SAMPLE_WRITE, "sample", sample))

    def step(self, cycle, ready, delivered, overrun):
        if self.register is not None and ready:
            self.register = None
        if self.register is None and self.fifo:
            self.register = self.fifo.popleft()
        while self.writes and self.writes[0][0] == cycle:
            _, kind, sample = self.writes.popleft()
            free = FRAMER_FIFO - len(self.fifo)
            if kind == "header":
                if free >= 2:
                    self.fifo.append("header")
                    self.state = "open"
                else:
                    self.state = "dropped"
                continue
            natural_last = sample.last
            if self.state == "open":
                if free == 1:
                    sample.last = True
                self.fifo.append("sample")
                delivered.append(sample)
                if sample.last:
                    self.state = "idle" if natural_last else "cut"
            else:
                overrun(cycle)
                if natural_last:
                    self.state = "idle"

    def clear(self):
        self.fifo.clear()
        self.register = None
        self.state = "idle"
        self.writes.clear()


# MODEL
class Model:
    def __init__(self, depth=8):
        assert depth in (4, 6, 8, 10, 12, 14, 16)
        self.depth = depth
        self.window = 4 + depth // 2
        self.half = depth // 2

    # REFERENCE DOMAIN
    def _level_timeline(self, stim, end_cycle):
        """Epoch level of the reference domain as (time, level) changes."""
        end_time = core_edge_time(end_cycle + 4)
        changes = []
        for cycle, level in sorted(stim.ref_reset):
            time = 1 if cycle == 0 else core_edge_time(cycle - 1) + 1
            changes.append((time, level))
        epochs = set(stim.epochs)
        raw = 0
        sync1 = sync2 = delay = level = 0
        timeline = [(0, 0)]
        change_index = 0
        k = 0
        while ref_edge_time(k) <= end_time:
            edge = ref_edge_time(k)
            while change_index < len(changes) and changes[change_index][0] < edge:
                time, raw = changes[change_index]
                change_index += 1
                if not raw:
                    sync1 = sync2 = delay = 0
                    if level:
                        level = 0
                        timeline.append((time, 0))
            if raw:
                released = sync2
                sync1, sync2 = 1, sync1
                if released:
                    pulse = 1 if k in epochs else 0
                    new_level = pulse | delay
                    delay = pulse
                    if new_level != level:
                        level = new_level
                        timeline.append((edge, level))
            k += 1
        return timeline

    @staticmethod
    def _level_at(timeline, time):
        level = 0
        for change_time, value in timeline:
            if change_time > time:
                break
            level = value
        return level

    # RUN
    def run(self, stim: Stimulus):
        self.stim = stim
        end = stim.end
        timeline = self._level_timeline(stim, end)
        self.level = [self._level_at(timeline, core_edge_time(e)) for e in range(end + 8)]

        core_raw = [0] * (end + 8)
        ready_mask = [0xFF] * (end + 8)
        for cycle, level in sorted(stim.core_reset):
            for c in range(cycle, end + 8):
                core_raw[c] = level
        for cycle, mask in sorted(stim.eg_ready):
            for c in range(cycle, end + 8):
                ready_mask[c] = mask
        self.ready_mask = ready_mask

        queues = [deque() for _ in range(NUM_PORTS)]
        for beat in stim.beats:
            queues[beat.port].append(beat)
        for port in range(NUM_PORTS):
            cycles = [beat.cycle for beat in queues[port]]
            assert cycles == sorted(cycles), "beats of one port out of order"
        self.queues = queues

        # Observations
        self.samples = []
        self.delivered = []
        self.answers = []
        self.restarts = []
        self.frames = []
        self.windows = []
        self.accepts = []          # (cycle, port, beat)
        self.ig_ready = []         # per cycle mask
        self.stale_reads = []
        self.conflicts = []
        self.overflows = []
        self.late_arrivals = []
        self.read_count_trace = [0] * (end + 16)
        self.counter_pulses = {}
        self.counter_accesses = []
        self.framer_writes = [[] for _ in range(NUM_OUTPUTS)]
        self.notes = []
        self.frame_violations = []
        self.cancelled_reads = []  # (cycle, term number, timestamp)
        self.open_at_restart = []
        self.pending_peak = [0] * NUM_PORTS

        self._reset_state()
        self.ring = {}
        previous_active = False
        self.release = None
        for cycle in range(end + 1):
            active = core_raw[cycle] and cycle >= 2 and core_raw[cycle - 1] and core_raw[cycle - 2]
            if not active:
                if previous_active or cycle == 0:
                    self._core_reset(cycle)
                self.ig_ready.append(0)
                previous_active = False
                continue
            if not previous_active:
                self.release = cycle
            previous_active = True
            self._cycle(cycle)
        for output in self.outputs:
            self._flush_framer(output)
        self._check_counter_accesses()
        self._check_stalls()
        return self

    def _reset_state(self):
        self.time_valid = False
        self.tick = 0
        self.write_gen = 0
        self.pending_epoch = False
        self.pending_load = None
        self.time_load = 0
        self.counters = {}
        self.uncertain = set()
        self.outputs = [Output(o) for o in range(NUM_OUTPUTS)]
        # ended: the run's last burst sent its end event
        self.flows = [dict(started=False, next_ts=0, high_water=0, run_length=0, mask=0, ended=False)
                      for _ in range(NUM_FLOWS)]
        # own: the port's burst belongs to its flow's current run
        self.aligners = [dict(in_burst=False, flow=0, ts=0, config=False, own=False) for _ in range(NUM_PORTS)]
        self.taken = {}            # cycle -> list of (port, entry, end event) of samples taken then
        self.pending = [[] for _ in range(NUM_PORTS)]
        self.events = {}           # cycle -> list of (port, kind, flow, ts)
        self.completions = {}      # cycle -> list of (flow, ts, gen) of writes of a run
        self.new_runs = [set() for _ in range(NUM_FLOWS)]   # cycles in which each flow began a run
        self.config_beats = {}     # cycle -> beat
        self.malformed_pulses = {}
        self.grant_queue = {}      # cycle -> list of (bank, row, output, term, flow, ts, gen)
        self.sram_reads = {}       # cycle -> list
        self.arrivals = {}         # cycle -> list (entry written at end of cycle)
        self.sram_writes = {}      # cycle -> list (bank, row, flow, ts, gen, data)
        self.decoder = dict(collecting=False, dropping=False, beats=[])
        self.answer_wait = None
        self.answer_executed = False
        self.dangling = False
        self.ops_at_end = []

    def _core_reset(self, cycle):
        outputs = getattr(self, "outputs", [])
        if any(o.running for o in outputs) and cycle > 0:
            mask = sum(1 << o.index for o in outputs if o.running)
            self.windows.append((max(0, cycle - 14), cycle + 1, mask))
        for output in outputs:
            self._flush_framer(output)
        self._reset_state()

    def _flush_framer(self, output):
        # Samples still in the egress pipeline at a core reset may be lost, so they stay
        # expected inside the reset's window.
        for _, kind, sample in output.framer.writes:
            if kind == "sample":
                self.delivered.append(sample)
        output.framer.clear()

    # COUNTERS
    def _pulse(self, name, cycle, amount=1):
        self.counter_pulses.setdefault(name, []).append(cycle)
        self.ops_at_end.append(("count", name, amount))

    def _counter_read(self, name, cycle):
        if name in self.uncertain:
            raise Ambiguous(f"{name} read in cycle {cycle} holds a count that the specification leaves open")
        self.counter_accesses.append((name, cycle))

    def _check_counter_accesses(self):
        for name, cycle in self.counter_accesses:
            if name == "READ_COUNT":
                trace = self.read_count_trace
                around = trace[max(0, cycle - 6):cycle + 7]
                if any(value != trace[cycle] for value in around):
                    raise Ambiguous(f"READ_COUNT accessed in cycle {cycle} while grants change nearby")
                continue
            for pulse in self.counter_pulses.get(name, []):
                if abs(pulse - cycle) <= COUNTER_GUARD:
                    raise Ambiguous(f"{name} accessed in cycle {cycle} next to an increment in cycle {pulse}")

    def _check_stalls(self):
        changes = []
        previous = 0xFF
        for cycle, mask in sorted(self.stim.eg_ready):
            if (mask ^ previous) & 1:
                raise Ambiguous("egress port 0 carries answers and is never stalled")
            changes.append((cycle, mask ^ previous))
            previous = mask
        for cycle, toggled in changes:
            for output in range(NUM_OUTPUTS):
                if not toggled >> output & 1:
                    continue
                for write in self.framer_writes[output]:
                    if abs(write - cycle) <= STALL_GUARD:
                        raise Ambiguous(f"eg_ready[{output}] changes in cycle {cycle} next to a beat "
                                        f"written in cycle {write}")

    # ONE CYCLE
    def _cycle(self, c):
        slot = (c - self.release) % 8
        phase = slot & 1
        self.ops_at_end = []

        s2 = self.level[c - 2] if c - 2 >= self.release else 1
        previous = self.level[c - 3] if c - 3 >= self.release else 1
        epoch_seen = bool(s2 and not previous)

        if phase == 0 and self.time_valid:
            self._select(c)
            self._play(c)

        self._issue_grants(c)
        self._sram(c)
        self._arrive(c)

        ready = 0
        for port in range(NUM_PORTS):
            self.pending_peak[port] = max(self.pending_peak[port], len(self.pending[port]))
            if len(self.pending[port]) < PENDING_MAX:
                ready |= 1 << port
        self.ig_ready.append(ready)
        for port in range(NUM_PORTS):
            self._ingress(c, port, slot, bool(ready >> port & 1))

        load_now = self._decoder(c)

        restart = None
        if phase == 1:
            if self.pending_epoch or epoch_seen:
                restart = 0
            elif self.pending_load is not None or load_now is not None:
                restart = load_now if load_now is not None else self.pending_load
        else:
            if epoch_seen:
                self.pending_epoch = True
            if load_now is not None:
                self.pending_load = load_now

        self._flow_table(c, restart is not None)
        self._framers(c)

        # End-of-cycle register updates
        for op in self.ops_at_end:
            if op[0] == "count":
                _, name, amount = op
                limit = 0xFFFFFFFF if name == "READ_COUNT" else 0xFFFF
                value = self.counters.get(name, 0) + amount
                if name == "READ_COUNT":
                    value &= limit
                else:
                    value = min(limit, value)
                self.counters[name] = value
        for op in self.ops_at_end:
            if op[0] == "clear":
                self.counters[op[1]] = 0
                self.uncertain.discard(op[1])
        for op in self.ops_at_end:
            if op[0] == "apply":
                op[1]()
        if self.answer_executed:
            # The window follows the command's own effect, such as the stop of output 0.
            self.answer_executed = False
            self.answer_wait = self._answer_window(c)

        if phase == 1:
            if restart is not None:
                self._time_restart(c, restart)
            elif self.time_valid:
                self.tick += 1
                self._tick_boundary(c)
            else:
                self._tick_boundary(c)

    # TIME
    def _time_restart(self, c, value):
        self.pending_epoch = False
        self.pending_load = None
        self.time_valid = True
        self.tick = value & 0xFFFFFFFF
        self.write_gen ^= 1
        for flow in self.flows:
            flow.update(started=False, next_ts=0, high_water=0, run_length=0, mask=0)
        self.restarts.append((c + 1, self.tick))
        self.open_at_restart += [(c, output.index) for output in self.outputs if output.burst_open]

        # Output 0's open burst never gets its last sample, so a framer that waits for one
        # holds answers until the first burst after the restart has ended.
        if self.outputs[0].burst_open:
            self.dangling = True
        for output in self.outputs:
            for term in output.terms:
                if term.next_gain is not None:
                    term.gain = term.next_gain
                    term.next_gain = None
            if output.stop_tick is not None and output.running:
                raise Ambiguous(f"time restart in cycle {c} while output {output.index} is stopping")
            if output.pending_start:
                raise Ambiguous(f"time restart in cycle {c} next to an enable of output {output.index}")
            if output.enable:
                self._start(output, self.tick, c + 1)
        if self.answer_wait is not None and self.dangling:
            self.answer_wait = (self.answer_wait[0], max(self.answer_wait[1], self._dangling_end()))

    def _tick_boundary(self, c):
        for output in self.outputs:
            for term in output.terms:
                if term.next_gain is not None:
                    term.gain = term.next_gain
                    term.next_gain = None
            if output.pending_start:
                output.pending_start = False
                if self.time_valid:
                    self._start(output, self.tick, c + 1)

    def _start(self, output, start_tick, cycle):
        period = output.period
        need = start_tick + START_LEAD - output.delay
        m0 = max(0, -(-need // period))
        output.m0 = m0
        output.next_m = m0
        output.running = True
        output.stop_tick = None
        output.start_tick = start_tick
        output.start_cycle = cycle
        output.read_gen ^= 1
        due = output.due(m0)
        for term in output.terms:
            repeat, skip = ratio_step(term.ratio)
            term.ts = ((m0 // repeat) * skip) & TS_MASK
            term.phase = m0 % repeat
            term.due = due
            term.buffer.clear()

    def tick_cycle(self, tick):
        """First cycle of a tick of the present time line."""
        base_cycle, base_tick = self.restarts[-1]
        return base_cycle + 2 * (tick - base_tick)

    # SCHEDULER
    def _choose(self, tick, outputs):
        """Grants and drops of one selection tick, without side effects."""
        requests = {}
        candidates = []
        for output in outputs:
            for i, term in enumerate(output.terms):
                if not term.enable:
                    continue
                lead = term.due - tick
                if lead < LEAD_MIN:
                    raise AssertionError(f"term {2 * output.index + i} lead {lead} at tick {tick}")
                if lead > self.window:
                    continue
                flow = self.flows[term.flow]
                distance = (flow["high_water"] - term.ts) & TS_MASK
                allowed = flow["started"] and distance < flow["run_length"]
                number = 2 * output.index + i
                candidates.append((output, i, lead, distance))
                if allowed:
                    bank = ring_bank(term.flow, term.ts)
                    requests.setdefault(bank, []).append((lead, (number - tick) % 16, output.index, i))

        granted = {}
        for bank, wanted in requests.items():
            wanted.sort()
            for _, _, index, i in wanted[:2]:
                granted[(index, i)] = bank

        drops = {}
        for output, i, lead, distance in candidates:
            if (output.index, i) in granted or lead != LEAD_MIN:
                continue
            flow = self.flows[output.terms[i].flow]
            expired = flow["started"] and distance < (1 << 27) and distance >= flow["run_length"]
            drops[(output.index, i)] = "EXPIRED" if expired else "LATE"
        return granted, drops, sum(len(wanted) for wanted in requests.values())

    def _select(self, c):
        tick = self.tick
        fetching = []
        stopping = []
        for output in self.outputs:
            if not output.running or output.start_tick > tick:
                continue
            if output.stop_tick is None or tick <= output.stop_tick:
                fetching.append(output)
            else:
                stopping.append(output)
        granted, drops, requests = self._choose(tick, fetching)

        # A stopping output may still fetch until its last sample falls due, depending on
        # where the RTL drops its running state, so both outcomes must agree elsewhere.
        if stopping:
            other_granted, other_drops, _ = self._choose(tick, fetching + stopping)
            moving = {o.index for o in stopping}
            for key in set(granted) | set(other_granted):
                if key[0] not in moving and granted.get(key) != other_granted.get(key):
                    raise Ambiguous(f"stop of outputs {sorted(moving)} changes the grants of tick {tick}")
            for key in set(drops) | set(other_drops):
                if key[0] not in moving and drops.get(key) != other_drops.get(key):
                    raise Ambiguous(f"stop of outputs {sorted(moving)} changes the drops of tick {tick}")
                if key[0] in moving:
                    self.uncertain.add(f"{other_drops[key]}{key[1]}[{key[0]}]")
            if any(key[0] in moving for key in other_granted):
                self.uncertain.add("READ_COUNT")

        reads = []
        frame_drops = []
        for output in fetching:
            for i, term in enumerate(output.terms):
                key = (output.index, i)
                if key in granted:
                    reads.append((granted[key], output, i, term))
                elif key in drops:
                    kind = drops[key]
                    frame_drops.append((2 * output.index + i, term.ts, term.due, kind.lower()))
                    self._pulse(f"{kind}{i}[{output.index}]", c)
                else:
                    continue
                self._advance(output, term)

        slots = self._colour(reads)
        frame_cycle = c + 4
        grants = []
        for (bank, output, i, term_state), slot in zip(reads, slots):
            grant = Grant(bank, slot, output.index, i, term_state.flow, term_state.ts_fetched,
                          term_state.due_fetched)
            grants.append(grant)
            cycle = frame_cycle + slot
            self.grant_queue.setdefault(cycle, []).append(
                (bank, ring_row(grant.flow, grant.ts), output, i, grant.flow, grant.ts, output.read_gen,
                 self.write_gen))
            if cycle < len(self.read_count_trace):
                self.read_count_trace[cycle] += 1
        self._check_frame(grants, tick)
        self.frames.append(Frame(tick, c, grants, frame_drops, requests))

    def _advance(self, output, term):
        repeat, skip = ratio_step(term.ratio)
        term.ts_fetched = term.ts
        term.due_fetched = term.due
        period = output.period
        term.ts = (term.ts + skip) & TS_MASK
        term.due += (repeat - term.phase) * period
        term.phase = 0

    def _colour(self, reads):
        by_bank = {}
        for index, (bank, output, i, _) in enumerate(reads):
            by_bank.setdefault(bank, []).append(index)
        neighbours = {}
        for bank, members in by_bank.items():
            assert len(members) <= 2
            if len(members) == 2:
                a, b = members
                oa, ia = reads[a][1].index, reads[a][2]
                ob, ib = reads[b][1].index, reads[b][2]
                if oa != ob:
                    neighbours.setdefault(oa, []).append((ob, ia ^ ib ^ 1))
                    neighbours.setdefault(ob, []).append((oa, ia ^ ib ^ 1))
        choice = {}
        for root in range(NUM_OUTPUTS):
            if root in choice:
                continue
            choice[root] = 0
            stack = [root]
            while stack:
                node = stack.pop()
                for other, flip in neighbours.get(node, []):
                    value = choice[node] ^ flip
                    if other in choice:
                        if choice[other] != value:
                            raise AssertionError("frame colouring failed")
                    else:
                        choice[other] = value
                        stack.append(other)
        return [choice[output.index] ^ i for _, output, i, _ in reads]

    def _check_frame(self, grants, tick):
        used = set()
        for grant in grants:
            for key in (("bank", grant.bank, grant.slot), ("output", grant.output, grant.slot)):
                if key in used:
                    self.frame_violations.append((tick, key))
                used.add(key)

    def _issue_grants(self, c):
        span = RUN_CHECK[(c - self.release) & 1]
        for read in self.grant_queue.pop(c, []):
            self.ops_at_end.append(("count", "READ_COUNT", 1))
            _, _, output, i, flow, _, _, _ = read
            if any(c - span <= cycle < c for cycle in self.new_runs[flow]):
                # Its flow began a run after the read was allowed, so a write of
                # the new run may reach the row first.
                self._pulse(f"LATE{i}[{output.index}]", c)
                self.cancelled_reads.append((c, 2 * output.index + i, read[5]))
                continue
            self.sram_reads.setdefault(c + 1, []).append(read)

    # RING
    def _sram(self, c):
        writes = self.sram_writes.pop(c, [])
        written_rows = {(w[0], w[1]) for w in writes}
        for bank, row, flow, ts, gen, data in writes:
            self.ring[(bank, row)] = (flow, ts, gen, data)
        for bank, row, output, i, flow, ts, gen, write_gen in self.sram_reads.pop(c, []):
            if (bank, row) in written_rows:
                self.conflicts.append((c, bank, row))
            content = self.ring.get((bank, row))
            data = content[3] if content else 0
            if content is None or content[:3] != (flow, ts, write_gen):
                self.stale_reads.append((c, output.index, i, flow, ts, content))
            self.arrivals.setdefault(c + 3, []).append((output, i, ts, data, gen))

    def _arrive(self, c):
        for output, i, ts, data, gen in self.arrivals.pop(c, []):
            # The buffer takes arrivals from the fourth tick after a start, so reads granted
            # before two close starts cannot come back under the first start's generation.
            if gen != output.read_gen or not output.running or c < output.start_cycle + 8:
                continue
            term = output.terms[i]
            term.buffer.append(dict(visible=c + 1, tag=ts & 0xFF, ts=ts, data=data))
            if len(term.buffer) > self.half:
                self.overflows.append((c, output.index, i, len(term.buffer)))

    # PLAYOUT
    def _play(self, c):
        for output in self.outputs:
            if not output.running or output.start_tick > self.tick:
                continue
            m = output.next_m
            due = output.due(m)
            if due != self.tick:
                continue
            position = (m - output.m0) % output.length
            first = position == 0
            last = position == output.length - 1
            stopping = output.stop_tick is not None and due > output.stop_tick
            if stopping and first:
                self._stop(output)
                continue
            values = []
            gains = []
            for i, term in enumerate(output.terms):
                if not term.enable:
                    values.append(0)
                    gains.append(term.gain)
                    continue
                ts = term_timestamp(term.ratio, m)
                value = 0
                if term.buffer:
                    front = term.buffer[0]
                    if front["visible"] > c:
                        self.late_arrivals.append((c, output.index, i))
                    elif front["tag"] == ts & 0xFF:
                        if front["ts"] != ts:
                            self.stale_reads.append((c, output.index, i, term.flow, ts, "front"))
                        value = front["data"]
                        repeat, _ = ratio_step(term.ratio)
                        if m % repeat == repeat - 1:
                            term.buffer.popleft()
                values.append(value)
                gains.append(term.gain)
            result = mix(gains[0], values[0], gains[1], values[1])
            sample = Sample(output.index, due, first, last or stopping, result, c, m)
            self.samples.append(sample)
            output.burst_open = not sample.last
            if sample.last and output.index == 0:
                self.dangling = False
            output.framer.schedule(c, sample)
            output.next_m += 1
            if stopping:
                self._stop(output)

    def _stop(self, output):
        output.running = False
        output.stop_tick = None
        for term in output.terms:
            term.buffer.clear()

    def _framers(self, c):
        for output in self.outputs:
            framer = output.framer
            ready = bool(self.ready_mask[c] >> output.index & 1)
            if framer.writes and framer.writes[0][0] == c:
                self.framer_writes[output.index].append(c)
            framer.step(c, ready, self.delivered,
                        lambda cycle, o=output.index: self._pulse(f"OVERRUN[{o}]", cycle))

    # INGRESS
    def _ingress(self, c, port, slot, ready):
        queue = self.queues[port]
        aligner = self.aligners[port]

        # Pending store send
        bank = (port + slot) % NUM_BANKS
        candidates = [index for index, entry in enumerate(self.pending[port])
                      if entry["bank"] == bank and entry["available"] <= c][:2]
        for index in candidates:
            entry = self.pending[port][index]
            flow = self.flows[entry["flow"]]
            lead = (flow["high_water"] + WRITE_LEAD - entry["ts"]) & 0xFF
            if flow["started"] and entry["own"] and lead >= 128:
                # Held: the next oldest write for the bank may go in its place. A write that
                # belongs to no run is never held.
                continue
            self.pending[port].pop(index)
            self.sram_writes.setdefault(c + 1, []).append(
                (bank, entry["row"], entry["flow"], entry["ts"], entry["gen"], entry["data"]))
            if entry["own"]:
                # Only a write of its flow's run reaches the flow table
                self.completions.setdefault(c + 2, []).append((entry["flow"], entry["ts"], entry["gen"]))
            break

        if not queue or queue[0].cycle > c or not ready:
            return
        beat = queue.popleft()
        self.accepts.append((c, port, beat))

        def malformed():
            self.malformed_pulses.setdefault(c + 1, []).append(port)
            self.counter_pulses.setdefault(f"MALFORMED[{port}]", []).append(c + 1)

        if beat.first:
            if beat.last:
                if aligner["in_burst"]:
                    raise Ambiguous(f"header with last inside a burst on port {port} in cycle {c}")
                malformed()
                return
            if aligner["in_burst"]:
                if aligner["config"]:
                    raise Ambiguous(f"header inside a configuration packet in cycle {c}")
                malformed()
            flow = beat.data >> 28
            ts = beat.data & TS_MASK
            aligner.update(in_burst=True, flow=flow, ts=ts, config=(port == 0 and flow == CONFIG_FLOW))
            if aligner["config"]:
                self.config_beats[c + 1] = beat
            else:
                self.events.setdefault(c + 1, []).append((port, "header", flow, ts))
            return

        if not aligner["in_burst"]:
            malformed()
            return
        if aligner["config"]:
            self.config_beats[c + 1] = beat
        else:
            flow, ts = aligner["flow"], aligner["ts"]
            entry = dict(bank=ring_bank(flow, ts), row=ring_row(flow, ts), flow=flow, ts=ts,
                         gen=self.write_gen, data=beat.data, available=c + 1, own=None)
            self.pending[port].append(entry)
            aligner["ts"] = (ts + 1) & TS_MASK
            end = None
            if beat.last:
                end = (port, "end", flow, aligner["ts"])
                self.events.setdefault(c + 1, []).append(end)
            # Whether the sample belongs to its flow's run is known once the flow table has
            # taken this cycle's events
            self.taken.setdefault(c, []).append((port, entry, end))
        if beat.last:
            aligner["in_burst"] = False

    # FLOW TABLE
    def _flow_table(self, c, restart):
        events = self.events.pop(c, [])
        completions = self.completions.pop(c, [])
        for port in self.malformed_pulses.pop(c, []):
            self.ops_at_end.append(("count", f"MALFORMED[{port}]", 1))
        winner = {}
        winner_port = {}
        for port, kind, flow, ts in sorted(events):
            winner[flow] = (kind, ts)
            winner_port[flow] = port
        # A header event that takes effect gives its port's burst the flow's run, one that
        # does not leaves the burst outside every run
        header_ports = set()
        for port, kind, flow, ts in events:
            if kind == "header":
                header_ports.add(port)
                self.aligners[port]["own"] = winner_port[flow] == port
        if restart:
            self._own_taken(c, header_ports, set())
            return
        new_run = set()
        recent = {f for f in range(NUM_FLOWS) if c - 1 in self.new_runs[f] or c - 2 in self.new_runs[f]}
        for flow_index, (kind, ts) in winner.items():
            flow = self.flows[flow_index]
            if kind == "header":
                # A header continues the run only at next_ts once the run's last burst has
                # sent its end event, so every timestamp of a run is written by one burst
                if not flow["started"] or ts != flow["next_ts"] or not flow["ended"]:
                    flow.update(started=True, high_water=(ts - 1) & TS_MASK, run_length=0, mask=0,
                                next_ts=ts)
                    new_run.add(flow_index)
                flow["ended"] = False
            else:
                flow["next_ts"] = ts
                flow["ended"] = True
        for flow_index in new_run:
            self.new_runs[flow_index] = {cycle for cycle in self.new_runs[flow_index] if cycle > c - 8} | {c}
        self._own_taken(c, header_ports, new_run)
        for port in range(NUM_PORTS):
            self.pending[port] = [entry for entry in self.pending[port]
                                  if entry["flow"] not in new_run or entry["available"] > c]
        by_flow = {}
        for flow_index, ts, gen in completions:
            if flow_index in new_run or flow_index in recent or gen != self.write_gen:
                continue
            by_flow.setdefault(flow_index, []).append(ts)
        for flow_index, stamps in by_flow.items():
            flow = self.flows[flow_index]
            if not flow["started"]:
                continue
            for ts in stamps:
                # A write carries the low eight bits of its timestamp to the flow table
                offset = (ts - flow["high_water"]) & 0xFF
                if 1 <= offset <= WRITE_LEAD:
                    flow["mask"] |= 1 << (offset - 1)
        for flow in self.flows:
            if not flow["started"] or not flow["mask"] & 1:
                continue
            advance = 0
            while flow["mask"] & 1 and advance < HIGH_WATER_STEP:
                flow["mask"] >>= 1
                advance += 1
            flow["high_water"] = (flow["high_water"] + advance) & TS_MASK
            flow["run_length"] = min(RUN_MAX, flow["run_length"] + advance)

    def _own_taken(self, c, header_ports, new_run):
        """Another port's new run takes a burst's flow from it, then this cycle's samples learn their run."""
        for port, aligner in enumerate(self.aligners):
            if port not in header_ports and aligner["flow"] in new_run:
                aligner["own"] = False
        for port, entry, end in self.taken.pop(c, []):
            entry["own"] = self.aligners[port]["own"]
            if end is not None and not entry["own"]:
                # The end of a burst outside every run leaves the flow's next timestamp alone
                self.events[c + 1].remove(end)

    # CONFIGURATION
    def _dangling_end(self):
        output = self.outputs[0]
        if not output.running:
            raise Ambiguous("output 0 left a burst open at a time restart and does not play again")
        return self.tick_cycle(output.due(output.m0 + output.length - 1)) + 14

    def _answer_window(self, e):
        output = self.outputs[0]
        if self.dangling:
            return e, self._dangling_end()
        if not output.running or not self.time_valid:
            return e, e + 8
        stop_m = None
        if output.stop_tick is not None:
            stop_m = output.next_m
            while output.due(stop_m) <= output.stop_tick:
                stop_m += 1
        return answer_window(e, self.tick_cycle(output.due(output.m0)), 2 * output.period, output.m0,
                             output.length, stop_m)

    def _decoder(self, c):
        beat = self.config_beats.pop(c, None)
        decoder = self.decoder
        if beat is None:
            return None
        if beat.first:
            if self.answer_wait is not None:
                earliest, latest = self.answer_wait
                if c < earliest:
                    decoder.update(dropping=True, collecting=False, beats=[])
                    self._pulse("CFG_DROPPED", c)
                    return None
                if c <= latest:
                    raise Ambiguous(f"packet header in cycle {c} may or may not meet a waiting answer "
                                    f"({earliest} to {latest})")
                self.answer_wait = None
            decoder.update(collecting=True, dropping=False, beats=[beat])
            return None
        if decoder["dropping"]:
            if beat.last:
                decoder["dropping"] = False
            return None
        if not decoder["collecting"]:
            raise AssertionError("configuration beat outside a packet")
        decoder["beats"].append(beat)
        if not beat.last:
            return None
        decoder["collecting"] = False
        return self._execute(c, decoder["beats"])

    def _execute(self, c, beats):
        tag = beats[0].data & 0xFFFF
        load = None
        if len(beats) < 2:
            status, data, address, write = 3, 0, 0, False
        else:
            command = beats[1].data
            write = bool(command >> 31)
            address = command & 0xFFF
            if len(beats) != (3 if write else 2):
                status, data = 3, 0
            elif write:
                status, data, load = self._write_register(c, address, beats[2].data)
            else:
                status, data = self._read_register(c, address)
        self.answers.append(Answer(tag, status, data, c, address, write))
        self.answer_executed = True
        return load

    def _register_name(self, address):
        names = {0: "ID", 1: "STATUS", 2: "TICK_COUNT", 3: "TIME_LOAD", 4: "READ_COUNT", 5: "CFG_DROPPED"}
        if address in names:
            return names[address], None
        if 8 <= address < 16:
            return f"MALFORMED[{address - 8}]", None
        if 0x100 <= address < 0x180:
            output = (address - 0x100) >> 4
            names = ["CTRL", "DELAY", "TERM0", "TERM1", "LATE0", "EXPIRED0", "LATE1", "EXPIRED1", "OVERRUN"]
            register = address & 0xF
            if register < len(names):
                return names[register], output
        return None, None

    def _counter_key(self, name, output):
        if output is None:
            return name
        return f"{name}[{output}]"

    def _read_register(self, c, address):
        name, index = self._register_name(address)
        if name is None:
            return 1, 0
        return 0, self._register_value(c, name, index)

    def _register_value(self, c, name, index):
        if name == "ID":
            return ID_VALUE
        if name == "STATUS":
            return int(self.time_valid)
        if name == "TICK_COUNT":
            return self.tick & 0xFFFFFFFF
        if name == "TIME_LOAD":
            return self.time_load
        if index is not None and name in ("CTRL", "DELAY", "TERM0", "TERM1"):
            output = self.outputs[index]
            if name == "CTRL":
                return output.ctrl_word()
            if name == "DELAY":
                return output.delay
            term = output.terms[int(name[-1])]
            gain = term.next_gain if term.next_gain is not None else term.gain
            return term.enable | (term.flow << 4) | (term.ratio << 8) | (gain << 16)
        key = self._counter_key(name, index)
        self._counter_read(key, c)
        return self.counters.get(key, 0)

    def _write_register(self, c, address, value):
        name, index = self._register_name(address)
        if name is None:
            return 1, 0, None
        if name in ("ID", "STATUS", "TICK_COUNT"):
            return 2, self._register_value(c, name, index), None
        if name == "TIME_LOAD":
            self.time_load = value
            return 0, value, value
        if name.startswith("MALFORMED") or name in ("READ_COUNT", "CFG_DROPPED", "LATE0", "EXPIRED0",
                                                    "LATE1", "EXPIRED1", "OVERRUN"):
            key = self._counter_key(name, index)
            self.counter_accesses.append((key, c))
            self.ops_at_end.append(("clear", key))
            return 0, 0, None
        output = self.outputs[index]
        if name == "CTRL":
            enable = value & 1
            period_code = (value >> 4) & 3
            length = value >> 16
            if period_code == 3 or (output.enable and enable):
                return 2, output.ctrl_word(), None
            phase = (c - self.release) & 1

            def apply():
                was = output.enable
                output.enable = enable
                output.period_code = period_code
                output.burst_length = length
                if was and not enable:
                    if output.pending_start:
                        output.pending_start = False
                    elif output.running:
                        output.stop_tick = self.tick
                elif enable and not was:
                    if output.running:
                        if output.burst_open:
                            raise Ambiguous(f"output {index} enabled again inside the burst that its stop ends")
                        # The start abandons the last sample of the stopped run,
                        # which would not have started a burst.
                        self._stop(output)
                    if self.time_valid:
                        output.pending_start = True
            self.ops_at_end.append(("apply", apply))
            new_word = enable | (period_code << 4) | (length << 16)
            return 0, new_word, None
        if output.running and not output.enable:
            raise Ambiguous(f"output {index} reconfigured before its stop took effect")
        if name == "DELAY":
            if output.enable:
                return 2, output.delay, None
            self.ops_at_end.append(("apply", lambda: setattr(output, "delay", value & 0xFFFF)))
            return 0, value & 0xFFFF, None
        # TERM0 and TERM1
        term = output.terms[int(name[-1])]
        enable = value & 1
        flow = (value >> 4) & 0xF
        ratio = (value >> 8) & 7
        gain = (value >> 16) & 0xFF
        current = self._register_value(c, name, index)
        if ratio > 4:
            return 2, current, None
        if output.enable:
            if (enable, flow, ratio) != (term.enable, term.flow, term.ratio):
                return 2, current, None
            phase = (c - self.release) & 1
            if phase == 0 and output.running and self._due_now(output):
                raise Ambiguous(f"gain change of output {index} in its due cycle {c}")
            term.next_gain = gain
            return 0, enable | (flow << 4) | (ratio << 8) | (gain << 16), None

        def apply():
            term.enable, term.flow, term.ratio, term.gain = enable, flow, ratio, gain
            term.next_gain = None
        self.ops_at_end.append(("apply", apply))
        return 0, enable | (flow << 4) | (ratio << 8) | (gain << 16), None

    def _due_now(self, output):
        return any(s.output == output.index and s.due == self.tick for s in self.samples[-16:])
