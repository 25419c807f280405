import bisect
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import dargaville_xc as xc  # noqa: E402
import gen_cases  # noqa: E402

TICKS = 400


# CHECKERS
def steady_ticks(model, first, last):
    return [frame for frame in model.frames if first <= frame.tick <= last]


def sustained_problems(model, first, last, reads_per_tick):
    problems = []
    for frame in steady_ticks(model, first, last):
        if len(frame.grants) != reads_per_tick:
            problems.append(f"tick {frame.tick}: {len(frame.grants)} reads")
    drops = [(frame.tick, drop) for frame in model.frames for drop in frame.drops]
    if drops:
        problems.append(f"{len(drops)} samples dropped, first {drops[0]}")
    late = {name: value for name, value in model.counters.items() if value and name != "READ_COUNT"}
    if late:
        problems.append(f"counters {late}")
    return problems


def frame_problems(frames):
    """At most one read per bank and per output in each cycle, two per bank in a tick."""
    problems = []
    for frame in frames:
        seen = set()
        per_bank = {}
        for grant in frame.grants:
            for key in (("bank", grant.bank, grant.slot), ("output", grant.output, grant.slot)):
                if key in seen:
                    problems.append(f"tick {frame.tick}: {key[0]} {key[1]} twice in cycle {key[2]}")
                seen.add(key)
            per_bank[grant.bank] = per_bank.get(grant.bank, 0) + 1
        problems += [f"tick {frame.tick}: bank {bank} read {count} times"
                     for bank, count in per_bank.items() if count > 2]
    return problems


def written_samples(stim):
    """Data of every sample beat by (flow, timestamp), from the stimulus alone."""
    data = {}
    state = {}
    for beat in stim.beats:
        if beat.first:
            state[beat.port] = [beat.data >> 28, beat.data & xc.TS_MASK]
            continue
        flow, ts = state[beat.port]
        if not (beat.port == 0 and flow == xc.CONFIG_FLOW):
            data[(flow, ts)] = beat.data
        state[beat.port][1] = (ts + 1) & xc.TS_MASK
    return data


def playout_problems(case, model, outputs, samples):
    """Every played sample is the mix of the written data, with zero for a dropped read."""
    data = written_samples(case.stim)
    dropped = {(number, ts) for frame in model.frames for number, ts, _, _ in frame.drops}
    problems = []
    for sample in samples:
        _, terms, _, _ = outputs[sample.output]
        values = []
        gains = []
        for i, word in enumerate(terms):
            flow, ratio, gain = (word >> 4) & 15, (word >> 8) & 7, (word >> 16) & 255
            ts = xc.term_timestamp(ratio, sample.m)
            lost = (2 * sample.output + i, ts) in dropped
            values.append(0 if lost else data.get((flow, ts), 0))
            gains.append(gain)
        expected = xc.mix(gains[0], values[0], gains[1], values[1])
        if expected != sample.value:
            problems.append(f"output {sample.output} due {sample.due}: {sample.value:08x}, "
                            f"expected {expected:08x}")
    return problems


def greedy_fill(frame):
    """Places reads in due order into the first free cycle, as a naive frame builder would."""
    used = set()
    placed = []
    for grant in sorted(frame.grants, key=lambda g: (g.output, g.term)):
        for slot in (0, 1):
            if ("bank", grant.bank, slot) not in used and ("output", grant.output, slot) not in used:
                used.add(("bank", grant.bank, slot))
                used.add(("output", grant.output, slot))
                placed.append(xc.Grant(grant.bank, slot, grant.output, grant.term, grant.flow, grant.ts,
                                       grant.due))
                break
    return xc.Frame(frame.tick, frame.cycle, placed, frame.drops, frame.requests)


def full_frame_problems(frames, reads_per_tick):
    problems = []
    for frame in frames:
        slots = {(grant.bank, grant.slot) for grant in frame.grants}
        banks = {grant.bank for grant in frame.grants}
        if len(frame.grants) != reads_per_tick or len(slots) != 2 * len(banks):
            problems.append(f"tick {frame.tick}: {len(frame.grants)} reads in {len(slots)} slots")
    return problems


def run(case, depth=8):
    return xc.Model(depth).run(case.stim)


# SUSTAINED WORKLOAD
@pytest.mark.parametrize("depth", [4, 8, 16])
def test_sustained_workload_fills_every_slot(depth):
    case = gen_cases.steady("workload", 1, gen_cases.workload_outputs(), gen_cases.full_ports(), TICKS)
    case.end(case.cycle_of(TICKS - 40))
    model = run(case, depth)
    assert sustained_problems(model, 60, TICKS - 60, 16) == []
    assert frame_problems(model.frames) == []
    assert model.overflows == [] and model.late_arrivals == []

    # The clustered load is the bad input. It only fails below depth 16, where the window
    # cannot spread the terms' leads over all eight banks.
    clustered = gen_cases.steady("clustered", 1, gen_cases.clustered_outputs(), gen_cases.full_ports(), TICKS)
    clustered.end(clustered.cycle_of(TICKS - 40))
    assert sustained_problems(run(clustered, min(depth, 8)), 60, TICKS - 60, 16) != []


# CLUSTERED BANKS
@pytest.mark.parametrize("depth, reads_per_tick", [(4, 4), (8, 8)])
def test_clustered_case_counts_late_samples_and_plays_no_stale_data(depth, reads_per_tick):
    outputs = gen_cases.clustered_outputs()
    case = gen_cases.steady("clustered", 2, outputs, gen_cases.full_ports(), TICKS)
    case.end(case.cycle_of(TICKS - 40))
    model = run(case, depth)

    drops = [drop for frame in model.frames for drop in frame.drops]
    late = sum(value for name, value in model.counters.items() if name.startswith("LATE"))
    assert drops and all(kind == "late" for _, _, _, kind in drops)
    assert late == len(drops)
    assert model.stale_reads == []
    assert frame_problems(model.frames) == []
    assert all(len(frame.grants) == reads_per_tick for frame in steady_ticks(model, 60, TICKS - 60))

    samples = [s for s in model.samples]
    dues = {}
    for sample in samples:
        dues.setdefault(sample.output, []).append(sample.due)
    for output, due in dues.items():
        assert due == list(range(due[0], due[0] + len(due))), f"output {output} missed a due tick"
    assert playout_problems(case, model, outputs, samples) == []

    broken = list(samples)
    broken[100] = xc.Sample(**{**broken[100].__dict__, "value": broken[100].value ^ 1})
    assert playout_problems(case, model, outputs, broken) != []


def test_clustered_case_fits_at_depth_16():
    case = gen_cases.steady("clustered", 2, gen_cases.clustered_outputs(), gen_cases.full_ports(), TICKS)
    case.end(case.cycle_of(TICKS - 40))
    assert sustained_problems(run(case, 16), 60, TICKS - 60, 16) == []


# FRAME OF THE PLAN REVIEW
def test_review_frame_case_gets_full_frames():
    outputs = gen_cases.frame_outputs()
    case = gen_cases.steady("frame", 3, outputs, gen_cases.full_ports(range(3)), TICKS)
    case.end(case.cycle_of(TICKS - 40))
    model = run(case)
    frames = steady_ticks(model, 80, TICKS - 60)
    assert full_frame_problems(frames, 6) == []
    assert sustained_problems(model, 80, TICKS - 60, 6) == []
    assert playout_problems(case, model, outputs, model.samples) == []

    assert full_frame_problems([greedy_fill(frame) for frame in frames], 6) != []


# SHARED READS
def test_shared_reads_colour_without_conflict():
    outputs = gen_cases.shared_outputs()
    case = gen_cases.steady("shared", 4, outputs, gen_cases.full_ports(range(3)), TICKS)
    case.end(case.cycle_of(TICKS - 40))
    model = run(case)
    frames = steady_ticks(model, 60, TICKS - 60)
    assert frame_problems(model.frames) == []
    assert full_frame_problems(frames, 6) == []
    assert sustained_problems(model, 60, TICKS - 60, 6) == []
    assert playout_problems(case, model, outputs, model.samples) == []

    starved = gen_cases.steady("shared", 4, outputs, gen_cases.full_ports(range(2)), TICKS)
    starved.end(starved.cycle_of(TICKS - 40))
    assert sustained_problems(run(starved), 60, TICKS - 60, 6) != []


# FRAME RULES
def test_every_frame_keeps_one_read_per_bank_and_output_in_a_cycle():
    scenarios = [
        (gen_cases.workload_outputs(), gen_cases.full_ports()),
        (gen_cases.clustered_outputs(), gen_cases.full_ports()),
        (gen_cases.frame_outputs(), gen_cases.full_ports(range(3))),
        (gen_cases.shared_outputs(), gen_cases.full_ports(range(3))),
    ]
    for index, (outputs, ports) in enumerate(scenarios):
        case = gen_cases.steady("frames", 10 + index, outputs, ports, 200)
        case.end(case.cycle_of(160))
        model = run(case)
        assert len(model.frames) > 100
        assert frame_problems(model.frames) == []

    clash = xc.Frame(7, 0, [xc.Grant(3, 0, 1, 0, 1, 10, 20), xc.Grant(3, 0, 2, 1, 2, 10, 20)], [], 2)
    assert frame_problems([clash]) != []
    same_output = xc.Frame(7, 0, [xc.Grant(3, 1, 1, 0, 1, 10, 20), xc.Grant(4, 1, 1, 1, 2, 10, 20)], [], 2)
    assert frame_problems([same_output]) != []


# PENDING WRITES
def waiting_beats(model):
    return [(cycle, beat.port) for cycle, _, beat in model.accepts if cycle != beat.cycle]


def test_five_pending_writes_hold_a_burst_boundary(monkeypatch):
    case = gen_cases.Case("boundary", 6)
    case.power_up()
    case.epoch_after(20)
    end = gen_cases.burst_boundary(case, case.cycle_of(10))
    case.end(end + 20)
    model = run(case)
    assert model.pending_peak[0] == 5
    assert waiting_beats(model) == []

    monkeypatch.setattr(xc, "PENDING_MAX", 4)
    assert waiting_beats(run(case)) != []


# EVERY CASE
def case_playout_problems(model, samples):
    """Each played sample mixes the data written in its own epoch, or zero for a counted drop.

    The data comes from the accepted beats and the term settings from the answered writes,
    so only the drop list is taken from the model.
    """
    restarts = [cycle for cycle, _ in model.restarts]

    def epoch(cycle):
        return bisect.bisect_right(restarts, cycle)

    data = {}
    state = {}
    for cycle, port, beat in model.accepts:
        if beat.first:
            state[port] = [beat.data >> 28, beat.data & xc.TS_MASK]
            continue
        if port not in state:
            continue
        flow, ts = state[port]
        if not (port == 0 and flow == xc.CONFIG_FLOW):
            data.setdefault((flow, ts, epoch(cycle)), []).append((cycle, beat.data))
        state[port][1] = (ts + 1) & xc.TS_MASK
    dropped = {(number, ts, epoch(frame.cycle)) for frame in model.frames for number, ts, _, _ in frame.drops}
    dropped |= {(number, ts, epoch(cycle)) for cycle, number, ts in model.cancelled_reads}
    writes = [(a.cycle, a.address, a.data) for a in model.answers
              if a.write and a.status == 0 and 0x100 <= a.address < 0x180 and a.address & 0xF in (2, 3)]

    problems = []
    for sample in samples:
        terms = [0, 0]
        for cycle, address, word in writes:
            if cycle < sample.cycle and (address - 0x100) >> 4 == sample.output:
                terms[(address & 0xF) - 2] = word
        values = []
        gains = []
        for i, word in enumerate(terms):
            gains.append((word >> 16) & 255 if word & 1 else 0)
            if not word & 1:
                values.append(0)
                continue
            ts = xc.term_timestamp((word >> 8) & 7, sample.m)
            key = ((word >> 4) & 15, ts, epoch(sample.cycle))
            if (2 * sample.output + i, ts, epoch(sample.cycle)) in dropped:
                values.append(0)
                continue
            # Take the last write well before the sample fell due, since a rewind writes a
            # timestamp again after its first copy was read.
            earlier = [value for cycle, value in data.get(key, []) if cycle < sample.cycle - 10]
            values.append(earlier[-1] if earlier else None)
        if None in values or xc.mix(gains[0], values[0], gains[1], values[1]) != sample.value:
            problems.append(f"{sample}")
    return problems


@pytest.fixture(scope="module")
def built_cases():
    return gen_cases.build()


def test_every_case_plays_the_written_data(built_cases):
    assert len(built_cases) == 12
    for case, model in built_cases:
        assert model.stale_reads == [] and model.conflicts == [] and model.overflows == [], case.name
        assert model.late_arrivals == [] and frame_problems(model.frames) == [], case.name
        assert case_playout_problems(model, model.samples) == [], case.name

    case, model = built_cases[0]
    broken = list(model.samples)
    broken[500] = xc.Sample(**{**broken[500].__dict__, "value": broken[500].value ^ 0x10000})
    assert case_playout_problems(model, broken) != []


def test_workload_case_is_the_same_at_every_depth(built_cases):
    case, model = built_cases[0]
    assert case.name == "workload"
    for depth in (4, 16):
        other = run(case, depth)
        assert [(s.output, s.due, s.value) for s in other.delivered] == \
            [(s.output, s.due, s.value) for s in model.delivered]
        assert [(a.tag, a.status, a.data) for a in other.answers] == \
            [(a.tag, a.status, a.data) for a in model.answers]
    window = [a for a in model.answers if a.tag in (0xB0B0, 0xB0B1)]
    assert window[1].data == 8 * (window[1].cycle - window[0].cycle - 1)


# REACH OF THE CASES
# Bits of CTRL, DELAY, TERM0 and TERM1 that hold a field
REGISTER_FIELDS = {0: 0xFFFF0031, 1: 0x0000FFFF, 2: 0x00FF07F1, 3: 0x00FF07F1}


def reach_problems(built):
    """Flow and port pairs never seen at high timestamps, and register bits never read back both ways."""
    high = set()
    read_back = {}
    for case, model in built:
        for _, port, beat in model.accepts:
            flow, ts = beat.data >> 28, beat.data & xc.TS_MASK
            if beat.first and not (port == 0 and flow == xc.CONFIG_FLOW) and ts >> 10 == xc.TS_MASK >> 10:
                high.add((flow, port))
        for answer in model.answers:
            if answer.write or answer.status or not 0x100 <= answer.address < 0x180 or answer.address & 0xF > 3:
                continue
            key = ((answer.address - 0x100) >> 4, answer.address & 0xF)
            ones, zeros = read_back.get(key, (0, 0))
            read_back[key] = (ones | answer.data, zeros | ~answer.data)

    # Flow 15 on port 0 is a configuration packet, and the random case's rotation moves
    # flow 14 to port 0 in the round where flow 15 would land there
    problems = [f"flow {flow} on port {port}" for flow in range(16) for port in range(8)
                if (flow, port) not in high and (flow, port) not in ((15, 0), (14, 7))]
    for output in range(8):
        for register, mask in REGISTER_FIELDS.items():
            ones, zeros = read_back.get((output, register), (0, 0))
            if ones & mask != mask or zeros & mask != mask:
                problems.append(f"register {register} of output {output}: {ones & mask:08x} {zeros & mask:08x}")
    return problems


def test_cases_reach_every_flow_port_and_register_bit(built_cases):
    assert reach_problems(built_cases) == []
    assert reach_problems([(case, model) for case, model in built_cases if case.name not in ("config", "random")])


# MIXER
def word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


MIXER_TABLE = [
    # gain0, sample0, gain1, sample1, expected
    (128, word(1000, -1000), 0, 0, word(1000, -1000)),
    (255, word(32767, -32768), 255, word(32767, -32768), word(32767, -32768)),
    (128, word(32767, -32768), 1, word(1, -1), word(32767, -32768)),
    (1, word(-64, 64), 0, 0, word(0, 1)),
    (1, word(-192, 192), 0, 0, word(-1, 2)),
    (1, word(-65, 63), 0, 0, word(-1, 0)),
    (64, word(-1, 1), 0, 0, word(0, 1)),
    (128, word(-32768, 32767), 128, word(-1, 1), word(-32768, 32767)),
    (0, word(5, 5), 0, word(7, 7), 0),
]


def mixer_problems(function):
    return [row for row in MIXER_TABLE if function(*row[:4]) != row[4]]


def truncating_mix(gain0, sample0, gain1, sample1):
    result = 0
    for shift in (16, 0):
        total = gain0 * xc.sign16(sample0 >> shift) + gain1 * xc.sign16(sample1 >> shift)
        value = xc.saturate16(int((total + 64) / 128))
        result |= (value & 0xFFFF) << shift
    return result


def wrapping_mix(gain0, sample0, gain1, sample1):
    result = 0
    for shift in (16, 0):
        total = gain0 * xc.sign16(sample0 >> shift) + gain1 * xc.sign16(sample1 >> shift)
        result |= (((total + 64) >> 7) & 0xFFFF) << shift
    return result


def test_mixer_rounds_and_saturates():
    assert mixer_problems(xc.mix) == []
    assert mixer_problems(truncating_mix) != []
    assert mixer_problems(wrapping_mix) != []


# CASE FILES
def test_case_check_sees_a_changed_file(tmp_path):
    case = gen_cases.steady("tiny", 5, gen_cases.shared_outputs(), gen_cases.full_ports(range(3)), 60)
    case.end(case.cycle_of(50))
    model = run(case)
    first = tmp_path / "first"
    second = tmp_path / "second"
    gen_cases.write_case(first, case, model)
    gen_cases.write_case(second, case, model)
    assert gen_cases.compare(first, second) == []
    path = second / "tiny" / "expect.memh"
    lines = path.read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:08x}"
    path.write_text("\n".join(lines) + "\n")
    assert gen_cases.compare(first, second) == ["tiny/expect.memh"]
