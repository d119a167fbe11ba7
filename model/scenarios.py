import math

import numpy as np

import bench_script as bs
from bench_script import (Builder, ARM_TIME_LO, CONTROL, ERROR_COUNT, FRAME_COUNT, ID, LOG_COUNT,
                          LOOP_FREQ, LOOP_GAIN, PAIR_COUNT, STATUS, SLVERR)
from drfe_dsp import MASK32, Engine, Lanes, table_from_segments
from drfe_model import (ID_VALUE, PAYLOAD_WORDS, STRIDE, UNDELIVERED_PAIRS, Generated, frame_index,
                        looks_like_word2, vdif_header)

MIN_RESET_PS = 267000
FRAME = 1024
LAST_NUMBER = 117187       # a fill after this number takes 0
FILL_BOUND = 4608          # fills since the last header below which a dropout costs no frame


def frames_in_second(seconds):
    # odd seconds carry 117,188 frames, even ones 117,187
    return STRIDE if seconds & 1 else STRIDE - 1


class FrameSource:
    """Consecutive VDIF frames with generated payloads."""

    def __init__(self, seed, seconds=1000, number=0):
        self.rng = np.random.default_rng(seed)
        self.seconds = seconds
        self.number = number

    def payload(self, full_scale=False):
        """Uniform samples: full scale, or within +-32 (shift 2)."""
        return Generated(int(self.rng.integers(1, 1 << 32)), PAYLOAD_WORDS, 0 if full_scale else 2)

    def header(self, **fields):
        return vdif_header(self.seconds, self.number, **fields)

    def advance(self):
        self.number += 1
        if self.number == frames_in_second(self.seconds):
            self.number = 0
            self.seconds += 1

    def next_frame(self, full_scale=False, **fields):
        frame = (self.header(**fields), self.payload(full_scale))
        self.advance()
        return frame


def pack(samples):
    words = []
    for k in range(0, len(samples), 2):
        i0, q0 = samples[k]
        i1, q1 = samples[k + 1]
        word = (int(i0) & 0xFF) | (int(q0) & 0xFF) << 8 | (int(i1) & 0xFF) << 16 | (int(q1) & 0xFF) << 24
        if looks_like_word2(word):
            word |= 1 << 29
        words.append(word)
    return words


def prologue(b):
    """All resets at their minimum length, then the identifier."""
    b.reset(7, 0, MIN_RESET_PS, MIN_RESET_PS, MIN_RESET_PS)
    b.read(ID, ID_VALUE)


def frac(value):
    """A fraction of a sample (or turn) in units of 2^-32."""
    return int(round(value * (1 << 32)))


def send_frames(b, source, count, **options):
    for _ in range(count):
        header, payload = source.next_frame(**options)
        b.adc_frame(header, payload)


# WORKLOAD

def workload():
    b = Builder("workload", adc_period_ps=8332, adc_phase_ps=3217, sta_start=0x0000_0123_4000_0000, seed=11)
    prologue(b)
    pairs = 36 * 1016
    segments = [(12000, frac(2.1e-6), frac(1e-10), 0, frac(0.31), frac(3.0e-5), frac(1e-9), 0),
                (12000, frac(-1.7e-6), frac(-2e-10), 0, frac(0.72), frac(-2.0e-5), 0, frac(1e-13)),
                (pairs - 24000, frac(0.4e-6), 0, 0, frac(0.05), frac(1.0e-5), 0, 0),
                (0,)]
    b.load_segments(segments)
    b.write(LOOP_GAIN, 24 | 3 << 8)
    start = b.cursor + 400
    b.arm(start)
    b.read(STATUS, 1, 0x3)

    source = FrameSource(seed=101, seconds=5000, number=117100)
    b.adc_wait(start - 1500)
    send_frames(b, source, 40)

    done = start + 40 * FRAME + 600
    b.wait(done)
    b.read(STATUS, 0, 0x3)
    b.pair_count()
    b.pass_counts(0)
    b.check_log(0, 0, None, planned=40)
    b.figure_rate(0, 2 * 1016, 32 * 1016)

    def no_fill(expected):
        for _, _, _, unit in expected.nominal.log:
            if unit.kind != "frame" or any(unit.flags.values()):
                expected.fail(f"workload has a {unit.kind} {unit.flags}")
        if len(expected.segments[0][2].expected) != pairs:
            expected.fail(f"workload makes {len(expected.segments[0][2].expected)} pairs, not {pairs}")

    b.checks.append(no_fill)
    b.watchdog = b.cursor + 4000
    return b, b.cursor + 200




def skip_frames(b, source, count):
    """Frames lost upstream: adc_valid stays low for their time."""
    for _ in range(count):
        source.advance()
    b.adc_idle(FRAME * count)


# IDLE

def idle():
    b = Builder("idle", adc_period_ps=8332, adc_phase_ps=611, sta_start=0x0000_0777_0000_0000, seed=12)
    prologue(b)
    reset_values = [(bs.CONTROL, 0), (STATUS, 0), (ARM_TIME_LO, 0), (bs.ARM_TIME_HI, 0), (LOOP_GAIN, 0),
                    (bs.TABLE_ADDR, 0), (bs.TABLE_DATA_LO, 0), (LOG_COUNT, 0), (bs.LOG_ADDR, 0),
                    (bs.LOG_DATA_HI, 0), (bs.PPS_TIME_LO, 0), (bs.PPS_TIME_HI, 0), (bs.PPS_FRAME, 0),
                    (FRAME_COUNT, 0), (ERROR_COUNT, 0), (LOOP_FREQ, 0), (PAIR_COUNT, 0)]
    for address, value in reset_values:
        b.read(address, value)

    # read and write of every register that holds a value
    for address, value, mask in [(ARM_TIME_LO, 0xA5C3_0F96, MASK32), (bs.ARM_TIME_HI, 0x5A5A_F00D, 0xFFFF),
                                 (LOOP_GAIN, 0x1234_8001, 0xFFFF), (bs.TABLE_ADDR, 0xFFFF_FE35, 0x1FF),
                                 (bs.TABLE_DATA_LO, 0x8765_4321, MASK32), (bs.LOG_ADDR, 0xFFFF_FFA7, 0xFF)]:
        b.write(address, value)
        b.read(address, value, mask)
    b.write(ARM_TIME_LO, 0)
    b.write(bs.ARM_TIME_HI, 0)
    b.write(LOOP_GAIN, 0)
    b.read(bs.TABLE_ADDR, 0x035, 0x1FF)
    b.write(bs.TABLE_DATA_HI, 0x0000_0001)
    b.read(bs.TABLE_ADDR, 0x036, 0x1FF)
    b.write(bs.TABLE_ADDR, 511)
    b.write(bs.TABLE_DATA_HI, 0)
    b.read(bs.TABLE_ADDR, 0, 0x1FF)

    # a write and a read waiting together: the write goes first
    b.write_and_read(LOOP_GAIN, 0x0000_7E81, LOOP_GAIN, 0x7E81, 0xFFFF)
    b.write_and_read(bs.LOG_ADDR, 0x0000_0033, bs.LOG_ADDR, 0x33, 0xFF)
    b.write_and_read(bs.TABLE_ADDR, 0x0000_0100, ID, ID_VALUE)
    b.write(LOOP_GAIN, 0)
    b.write(bs.LOG_ADDR, 0)
    b.write(bs.TABLE_ADDR, 0x035)

    # a read beside a write address alone or write data alone
    b.read_beside_half_write(LOOP_GAIN, 0x0000_5AC3, LOOP_GAIN, 0, 0x5AC3, 0xFFFF)
    b.read_beside_half_write(bs.LOG_ADDR, 0x0000_0047, bs.LOG_ADDR, 0, 0x47, 0xFF, data_first=True)
    b.read_beside_half_write(bs.TABLE_ADDR, 0x0000_01C2, ID, ID_VALUE, ID_VALUE)
    b.read_beside_half_write(LOOP_GAIN, 0x0000_0C3A, ID, ID_VALUE, ID_VALUE, data_first=True)
    b.read(bs.TABLE_ADDR, 0x1C2, 0x1FF)
    b.read(LOOP_GAIN, 0x0C3A, 0xFFFF)
    b.write(LOOP_GAIN, 0)
    b.write(bs.LOG_ADDR, 0)
    b.write(bs.TABLE_ADDR, 0x035)

    # addresses outside the map
    for address in (0x050, 0x054, 0x0FC, 0x400, 0xFFC, 0x001, 0x006, 0x02E):
        b.write(address, 0xFFFF_FFFF, resp=SLVERR)
        b.read(address, 0, resp=SLVERR)
    b.read(ID, ID_VALUE)

    # frames arrive while no pass is armed: nothing may come out
    source = FrameSource(seed=202, seconds=77, number=5)
    b.adc_wait(b.cursor + 200)
    send_frames(b, source, 10)
    b.wait(b.cursor + 4000)
    edge = b.pps(1)
    b.wait(b.cursor + 40)
    b.pps(0)
    b.wait(b.cursor + 3000)
    b.read(STATUS, 0)
    b.read(LOG_COUNT, 0)
    b.read(PAIR_COUNT, 0)
    b.op(bs.OP_PPS_CHECK, 0, 0, 0, cost=3 * bs.ACCESS_CYCLES)
    b.test_mode_pps(3)
    b.read(ID, ID_VALUE)
    b.wait(b.cursor + 3000)
    b.read(STATUS, 0)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


# LOOP LATENCY

class StepSource(FrameSource):
    """A constant carrier whose phase steps at one payload sample."""

    def __init__(self, step_at, before=(100, 0), after=(100, 127), **options):
        super().__init__(seed=303, **options)
        self.step_at = step_at
        self.before = before
        self.after = after
        self.sample = 0

    def payload(self, full_scale=False):
        samples = []
        for _ in range(2 * PAYLOAD_WORDS):
            samples.append(self.before if self.sample < self.step_at else self.after)
            self.sample += 1
        return pack(samples)


LOOP_GAINS = (160, 20)
LOOP_PHASE = 0x0038_0000      # just below a phasor step, so a small positive correction shows at once


def loop_table(length):
    return [(1, 0x7FFF_FFFF), (length, 0, 0, 0, LOOP_PHASE), (0,)]


def loop_pass(b, step_at, gains, lead=1500):
    """One pass: frames from lead cycles before the start, the step in the first tracked frame, then fills."""
    b.load_segments(loop_table(5200))
    start = b.cursor + 300
    b.write(LOOP_GAIN, gains[0] | gains[1] << 8)
    b.arm(start)
    source = StepSource(step_at, seconds=900, number=40)
    b.adc_wait(start - lead)
    send_frames(b, source, 6)
    return start


def loop_run(step_offset, lead=1500):
    b = Builder("loop_latency", adc_period_ps=8332, adc_phase_ps=4001, sta_start=0x0000_0042_0000_0000, seed=13)
    prologue(b)
    step_at = 3 * 2 * PAYLOAD_WORDS + step_offset
    start = loop_pass(b, step_at, LOOP_GAINS, lead)
    # the fills after the last frame carry zeros, so the loop frequency holds still
    b.wait(start + 5 * FRAME + 500)
    b.read_model(LOOP_FREQ, lambda e: loop_frequency(e, start + 5 * FRAME + 500))
    end = start + 9 * FRAME + 600
    b.wait(end)
    b.read(STATUS, 0, 0x3)
    b.pair_count()
    b.pass_counts(0)
    b.check_log(0, 0, None, planned=10)

    second = loop_pass(b, step_at, (0, 0), lead)
    b.wait(second + 9 * FRAME + 600)
    b.read(STATUS, 0, 0x3)
    b.pass_counts(1)
    b.figure_loop(0, 1)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


def loop_frequency(expected, time):
    seg = expected.nominal.segments[0]
    if time > seg.end - 100:
        expected.fail(f"LOOP_FREQ read at {time} but the pass ends at {seg.end}")
    engine = [m for m, t in enumerate(seg.pair_times) if t <= time - 40]
    m = engine[-1]
    trace = seg.resampler.trace
    values = {trace[k][3] for k in range(max(0, m - 300), min(len(trace), m + 300))}
    if len(values) != 1:
        expected.fail(f"loop frequency not settled around pair {m}: {len(values)} values")
    return values.pop()


def loop_latency():
    from drfe_dsp import Resampler, words_to_samples
    for offset in range(1200, 1400):
        b, end = loop_run(offset)
        run = b.run_description(end)
        from drfe_model import System, NOMINAL
        seg = System(run, NOMINAL).simulate().segments[0]
        stream = words_to_samples(seg.stream())
        table = seg.table
        on = Resampler(table, *LOOP_GAINS).run(stream, limit=2000)
        off = Resampler(table, 0, 0).run(stream, limit=2000)
        flat = [(100, 0)] * len(stream)
        nostep = Resampler(table, *LOOP_GAINS).run(flat, limit=2000)
        m_step = next(m for m in range(2000) if on[m] != nostep[m])
        m_fix = next((m for m in range(2000) if on[m] != off[m]), None)
        if m_fix is not None and m_fix - m_step == 11 and off[m_step] != nostep[m_step]:
            b.loop_refs = (nostep, off)
            b.notes.append(f"step at stream sample {offset}, first carried by pair {m_step}, corrected at {m_fix}")

            def same_step(expected, m_step=m_step, m_fix=m_fix):
                on_model = expected.segments[0][1]
                if on_model[:2000] != on[:2000]:
                    expected.fail("loop reference does not match the pass")
                # The figure counts cycles at out_data, so it is 11 only if the output runs without a gap.
                # Pair m reaches out_data as the engine takes pair m + 11.
                for result in expected.results:
                    times = result.segments[0].pair_times[UNDELIVERED_PAIRS:]
                    if times[m_fix] - times[m_step] != m_fix - m_step:
                        expected.fail(f"an output gap lies between pairs {m_step} and {m_fix}")
            b.checks.append(same_step)
            return b, end
    raise SystemExit("loop: no step position gives the full loop latency in the model")


# MISSING FRAMES

def long_table(pairs, seed):
    """Segments of at most 30,000 pairs with gentle delay and phase polynomials."""
    rng = np.random.default_rng(seed)
    segments = []
    left = pairs
    while left > 0:
        length = min(30000, left)
        segments.append((length, frac(rng.uniform(-3e-6, 3e-6)), frac(rng.uniform(-1e-10, 1e-10)), 0,
                         frac(rng.uniform(0, 1)), frac(rng.uniform(-4e-5, 4e-5)),
                         frac(rng.uniform(-1e-9, 1e-9)), 0))
        left -= length
    return segments + [(0,)]


def planned_units(seconds, number, pattern, tail):
    """Kind and frame number of each unit that the interface gives for a clean stream with frames missing.

    The first frame is sent before the pass starts and the next one is hunted, so the units begin with the
    frame after that. A fill takes one more than the number of the unit before it, and 0 after 117,187.
    """
    source = FrameSource(seed=1, seconds=seconds, number=number)
    groups = [(True, 1)] + [(index % 2 == 0, count) for index, count in enumerate(pattern)] + [(True, tail)]
    slots = []
    for received, count in groups:
        for _ in range(count):
            slots.append((received, source.number))
            source.advance()
    units = []
    for received, number in slots[2:]:
        if not received:
            number = 0 if units[-1][1] == LAST_NUMBER else units[-1][1] + 1
        units.append(("frame" if received else "fill", number))
    return units


def missing_pass(b, pass_number, pattern, tail, seed, seconds=None):
    """pattern: received and missing frame counts alternating, received first."""
    received = sum(pattern[0::2]) + tail
    missing = sum(pattern[1::2])
    units = received - 1 + missing
    seconds = 2000 + seed if seconds is None else seconds
    plan = planned_units(seconds, 117180, pattern, tail)
    b.load_segments(long_table(units * PAYLOAD_WORDS - 600, seed))
    b.write(LOOP_GAIN, 8 | 1 << 8)
    start = b.cursor + 300
    b.arm(start)
    source = FrameSource(seed=seed, seconds=seconds, number=117180)
    b.adc_wait(start - 900)
    send_frames(b, source, 1)
    for index, count in enumerate(pattern):
        if index % 2 == 0:
            send_frames(b, source, count)
        else:
            skip_frames(b, source, count)
    send_frames(b, source, tail)
    end = start + (received + missing + 2) * FRAME
    if units > 250:
        # read the first entries back before the ring overwrites them
        b.wait(start + 200 * FRAME)
        b.check_log(pass_number, 0, 190, planned=190)
    b.wait(end)
    b.read(STATUS, 0, 0x7)
    b.pair_count()
    b.pass_counts(pass_number)
    if units > 250:
        b.check_log(pass_number, units - 250, None, planned=250)
    else:
        b.check_log(pass_number, 0, None, planned=units)

    # SPECIFICATION CHECKS
    # These values come from the plan alone, so they hold the RTL to the interface even where the model errs.
    b.read(LOG_COUNT, units)
    b.read(FRAME_COUNT, missing)
    b.read(ERROR_COUNT, 0)
    around = set()
    for n, (kind, _) in enumerate(plan):
        if kind == "fill":
            around.update((n - 1, n, n + 1))
    first = units - 256
    window = sorted(n for n in around if first <= n < units)
    for n in window:
        if n - 1 not in window:
            block = [n]
            while block[-1] + 1 in window:
                block.append(block[-1] + 1)
            b.expect_log(n, [(plan[k][1], {plan[k][0]} & {"fill"}) for k in block])

    def as_planned(expected):
        log = [unit for p, _, _, unit in expected.nominal.log if p == pass_number]
        got = [(unit.kind, unit.number) for unit in log]
        flagged = [n for n, unit in enumerate(log) if any(unit.flags[name] for name in ("late", "corrupt", "loss"))]
        if got != plan:
            n = next((n for n, (a, c) in enumerate(zip(got, plan)) if a != c), min(len(got), len(plan)))
            expected.fail(f"pass {pass_number}: unit {n} is {got[n:n + 2]}, the interface gives {plan[n:n + 2]} "
                          f"({len(got)} units, {len(plan)} planned)")
        if flagged:
            expected.fail(f"pass {pass_number}: unit {flagged[0]} is flagged {log[flagged[0]].flags}")
    b.checks.append(as_planned)


def sequence_pass(b, pass_number, seconds, number, steps, plan, seed):
    """A pass over a clean stream from frame number of second seconds, changed by steps.

    The first frame is sent before the start and the next one is hunted. A step is a frame count, ("skip", count)
    for frames missing, ("pause", cycles) with adc_valid low before the next frame, or ("corrupt", seconds,
    number) for a frame in its own slot whose header reads so. plan holds the frame number and flags of each log
    entry that the interface gives.
    """
    source = FrameSource(seed=seed, seconds=seconds, number=number)
    slots = -2
    pause = 0
    for step in [1] + steps:
        if isinstance(step, int):
            slots += step
        elif step[0] == "pause":
            pause += step[1]
        else:
            slots += 1 if step[0] == "corrupt" else step[1]

    # one unit, frame or fill or zeros, for each frame time, and the late headers on top
    skipped = sum(1 for _, flags in plan if flags == {"late"})
    if len(plan) - skipped != slots:
        raise ValueError(f"{b.name}: pass {pass_number} plans {len(plan) - skipped} units for {slots} frame times")

    b.load_segments(long_table(slots * PAYLOAD_WORDS - 600, seed))
    b.write(LOOP_GAIN, 8 | 1 << 8)
    start = b.cursor + 300
    b.arm(start)
    b.adc_wait(start - 900)
    send_frames(b, source, 1)
    for step in steps:
        if isinstance(step, int):
            send_frames(b, source, step)
        elif step[0] == "pause":
            b.adc_idle(step[1])
        elif step[0] == "skip":
            skip_frames(b, source, step[1])
        else:
            b.adc_frame(vdif_header(step[1], step[2]), source.payload())
            source.advance()
    b.wait(start + (slots + 3) * FRAME + pause)
    b.read(STATUS, 0, 0x7)
    b.pair_count()
    b.pass_counts(pass_number)
    b.check_log(pass_number, 0, None, planned=len(plan))

    # SPECIFICATION CHECKS
    def count(name):
        return sum(1 for _, flags in plan if name in flags)

    b.read(LOG_COUNT, len(plan))
    b.read(FRAME_COUNT, count("fill") | count("late") << 16)
    b.read(ERROR_COUNT, count("corrupt"))
    b.expect_log(0, plan)

    def as_planned(expected):
        log = [unit for p, _, _, unit in expected.nominal.log if p == pass_number]
        got = [(unit.number, {name for name, on in unit.flags.items() if on}) for unit in log]
        if got != plan:
            n = next((n for n, (a, c) in enumerate(zip(got, plan)) if a != c), min(len(got), len(plan)))
            expected.fail(f"pass {pass_number}: log entry {n} is {got[n:n + 2]}, the interface gives "
                          f"{plan[n:n + 2]} ({len(got)} entries, {len(plan)} planned)")
    b.checks.append(as_planned)


def numbered(first, last):
    """Log entries of frames delivered with no flag."""
    return [(number, set()) for number in range(first, last + 1)]


def missing_frames():
    b = Builder("missing_frames", adc_period_ps=8332, adc_phase_ps=2711, sta_start=0x0000_0300_0000_0029, seed=41)
    prologue(b)
    # frames 0 and 1 of a second missing, after a second of 117,188 frames and then of 117,187
    missing_pass(b, 0, [7, 2, 4, 1, 4, 4, 4], 3, 41)
    b.adc_set_period(8334)
    missing_pass(b, 1, [6, 2, 4, 1, 4, 4, 4], 3, 43, seconds=2042)
    # 19 frames from frame 0 of a second missing, after 117,187 frames and then 117,188
    b.adc_set_period(8332)
    missing_pass(b, 2, [6, 19], 4, 45, seconds=2044)
    b.adc_set_period(8334)
    missing_pass(b, 3, [7, 19], 4, 47)

    # a pause before frame 0 after a second of 117,187 frames: the fill numbered 117,187 takes that frame's time
    b.adc_set_period(8332)
    delayed = numbered(117182, 117186) + [(117187, {"fill"}), (0, {"late"})] + numbered(1, 3)
    sequence_pass(b, 4, 2050, 117180, [6, ("pause", 393), 4], delayed, 49)
    b.adc_set_period(8334)
    sequence_pass(b, 5, 2052, 117180, [6, ("pause", 827), 4], delayed, 51)
    b.adc_set_period(8332)
    sequence_pass(b, 6, 2054, 117180, [6, ("skip", 1), ("pause", 658), 4],
                  numbered(117182, 117186) + [(117187, {"fill"}), (0, {"fill"}), (1, {"late"})] + numbered(2, 4), 53)

    # the same pause after a second of 117,188 frames and inside a second, and frame 117,187 missing
    b.adc_set_period(8334)
    sequence_pass(b, 7, 2051, 117180, [7, ("pause", 416), 4],
                  numbered(117182, 117187) + [(0, {"fill"}), (0, {"late"})] + numbered(1, 3), 55)
    b.adc_set_period(8332)
    sequence_pass(b, 8, 2053, 117180, [6, ("pause", 827), 5],
                  numbered(117182, 117186) + [(117187, {"fill"}), (117187, {"late"})] + numbered(0, 3), 57)
    b.adc_set_period(8334)
    sequence_pass(b, 9, 2056, 2000, [4, ("pause", 658), 4],
                  numbered(2002, 2004) + [(2005, {"fill"}), (2005, {"late"})] + numbered(2006, 2008), 59)
    b.adc_set_period(8332)
    sequence_pass(b, 10, 2055, 117180, [6, ("skip", 1), 4],
                  numbered(117182, 117186) + [(117187, {"fill"})] + numbered(0, 3), 61)

    # long pauses before frame 0
    # A pause of 1,010 cycles puts frame 0's header about 10 cycles inside the early bound at either clk_adc
    # period, so crossing jitter cannot carry it past the bound near 1,020 cycles.
    long_delayed = numbered(117185, 117186) + [(117187, {"fill"}), (0, {"late"})] + numbered(1, 2)
    for pass_number, period, seconds, pause, seed in ((11, 8332, 2058, 931, 67), (12, 8334, 2062, 1010, 69)):
        b.adc_set_period(period)
        sequence_pass(b, pass_number, seconds, 117183, [3, ("pause", pause), 3], long_delayed, seed)

    # control after 117,188 frames
    b.adc_set_period(8332)
    sequence_pass(b, 13, 2059, 117184, [3, ("pause", 1010), 3],
                  numbered(117186, 117187) + [(0, {"fill"}), (0, {"late"})] + numbered(1, 2), 71)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


def spare_fill_pass(b, pass_number, seconds, seed):
    """A dropout of FILL_BOUND frames from frame 0 of a second after one of 117,187 frames, with clk_adc at
    8,334 ps around it."""
    pattern = [6, FILL_BOUND]
    tail = 6
    plan = planned_units(seconds, 117180, pattern, tail)
    units = len(plan)
    spare = next(n for n, (kind, number) in enumerate(plan) if kind == "fill" and number == LAST_NUMBER)
    after = spare + FILL_BOUND

    # The lanes step 2.45 samples a pair, so that 59 segments of at most 65,535 pairs reach the last frame.
    pairs = int((units * 2 * PAYLOAD_WORDS - 1500) / 2.45)
    segments = []
    while len(segments) * 65535 < pairs:
        length = min(65535, pairs - len(segments) * 65535)
        segments.append((length, frac(0.45), 0, 0, frac(0.15 * len(segments)), frac(2e-5)))
    b.load_segments(segments + [(0,)])
    b.write(LOOP_GAIN, 8 | 1 << 8)
    start = b.cursor + 300
    b.arm(start)
    source = FrameSource(seed=seed, seconds=seconds, number=117180)
    b.adc_wait(start - 900)
    send_frames(b, source, 1 + pattern[0])

    # The bench sets clk_adc in whole picoseconds, so the dropout runs at 8,334 ps (1.2e-4 slow) only for as long
    # as it takes the frame after it to arrive 1e-4 slow from the last header, and at 8,333 ps before that.
    # At 1.2e-4 throughout, the fill timer would run ahead of the stream.
    slow = round((FILL_BOUND + 1) * FRAME * b.dsp_period * 1e-4) - FRAME
    for _ in range(FILL_BOUND):
        source.advance()
    b.adc_set_period(8333)
    b.adc_idle(FRAME * FILL_BOUND - slow)
    b.adc_set_period(8334)
    b.adc_idle(slow)
    send_frames(b, source, tail)

    # the first entries before the ring overwrites them
    b.wait(start + 20 * FRAME)
    b.expect_log(0, [(number, {kind} & {"fill"}) for kind, number in plan[:spare + 3]])

    end = start + (units + 3) * FRAME
    b.wait(end)
    b.read(STATUS, 0, 0x7)
    b.pair_count()
    b.pass_counts(pass_number)
    b.check_log(pass_number, units - 250, None, planned=250)

    # SPECIFICATION CHECKS
    # After FILL_BOUND fills the spare fill no longer stands: the first header is dropped as corrupt and
    # replaced by zeros, and the next one is re-based.
    b.read(LOG_COUNT, units)
    b.read(FRAME_COUNT, FILL_BOUND | 1 << 16)
    b.read(ERROR_COUNT, 2)
    flags = [{"fill"}, {"fill"}, {"corrupt"}, {"late", "corrupt"}, set(), set()]
    b.expect_log(after - 2, [(plan[n][1], flag) for n, flag in zip(range(after - 2, after + 4), flags)])

    def spare_ends(expected):
        log = [unit for p, _, _, unit in expected.nominal.log if p == pass_number]
        got = [(unit.kind, unit.number) for unit in log]
        want = list(plan)
        want[after] = ("zero", plan[after][1])
        if got != want:
            n = next((n for n, (a, c) in enumerate(zip(got, want)) if a != c), min(len(got), len(want)))
            expected.fail(f"pass {pass_number}: unit {n} is {got[n:n + 2]}, the interface gives {want[n:n + 2]}")
        late = [n for n, unit in enumerate(log) if unit.flags["late"]]
        corrupt = [n for n, unit in enumerate(log) if unit.flags["corrupt"]]
        if late != [after + 1] or corrupt != [after, after + 1]:
            expected.fail(f"pass {pass_number}: late {late} and corrupt {corrupt} around unit {after}")
    b.checks.append(spare_ends)


def long_dropout():
    b = Builder("long_dropout", adc_period_ps=8332, adc_phase_ps=5123, sta_start=0x0000_0300_0000_002A, seed=42)
    # A fill every 1,024 cycles through a dropout of 4,608 frames leaves the reader at most 9 cycles of take and
    # turn, so the model's slowest reader timing is left out of this run.
    b.reader_turn = 9
    prologue(b)
    missing_pass(b, 0, [5, 80], 4, 42)
    b.adc_set_period(8334)
    missing_pass(b, 1, [5, 200, 6, 48], 3, 44)
    spare_fill_pass(b, 2, 2046, 46)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


# WHOLE DROPOUTS IN EVERY RUN

def next_index(index):
    seconds, number = divmod(index, STRIDE)
    if number + 1 == frames_in_second(seconds):
        return (seconds + 1) * STRIDE
    return index + 1


def dropouts_lose_nothing(expected):
    """A header that follows n fills and is the frame n + 1 after the last one delivered ends a dropout of n
    frames. Below 4,608 it is delivered with no late or corrupt flag, at the end of a second of either length
    too. Returns the dropouts seen and those among them that cross the end of a second."""
    seen = crossing = 0
    for seg in expected.nominal.segments:
        last = None
        fills = 0
        for unit in seg.units:
            if unit.kind == "fill":
                fills += 1
                continue
            if last is not None and 0 < fills < FILL_BOUND:
                index = last.index
                crossed = False
                for _ in range(fills):
                    index = next_index(index)
                    crossed |= index % STRIDE == 0
                if unit.frame.index == next_index(index):
                    seen += 1
                    crossing += crossed
                    if unit.kind != "frame" or unit.flags["late"] or unit.flags["corrupt"]:
                        expected.fail(f"segment starting at {seg.start}: frame {unit.number} after {fills} fills "
                                      f"is a {unit.kind} {unit.flags}")
            last = unit.frame if unit.kind == "frame" else None
            fills = 0
    return seen, crossing


def one_unit_per_frame_time(expected):
    """Between two frames delivered with no flag, with only fills, zeros and late headers between them, the stream
    holds one unit for each frame time. Returns the number of such spans."""
    spans = 0
    for seg in expected.nominal.segments:
        last = None
        units = 0
        for unit in seg.units:
            if unit.kind == "skip":
                continue
            if unit.kind != "frame":
                units += 1
                continue
            clean = not any(unit.flags.values())
            if clean and last is not None:
                index = last.index
                for _ in range(units + 1):
                    index = next_index(index)
                spans += 1
                if unit.frame.index != index:
                    expected.fail(f"segment starting at {seg.start}: frame {unit.number} follows frame {last.number} "
                                  f"after {units} fills or zeros, but it is not the frame {units + 1} after it")
            last = unit.frame if clean else None
            units = 0
    return spans


# SYNC LOSS AND REACQUISITION

def emit(b, header, payload, gaps=None, cut=None):
    """Send one frame; cut=p sends p payload words and leaves the rest of the frame's time empty."""
    if cut is not None:
        b.adc_frame(header, payload.part(0, cut), gaps)
        b.adc_idle(PAYLOAD_WORDS - cut)
    else:
        b.adc_frame(header, payload, gaps)


def false_word2(payload, position):
    """Make payload word position pass the header word 2 test, with a clear bit 30 two words before."""
    payload = list(payload.words())
    payload[position - 2] &= ~(1 << 30)
    payload[position] = 512
    return payload


def one_pass(b, segments, gains, lead, seconds, number, seed):
    b.load_segments(segments)
    b.write(LOOP_GAIN, gains[0] | gains[1] << 8)
    start = b.cursor + 300
    b.arm(start)
    source = FrameSource(seed=seed, seconds=seconds, number=number)
    b.adc_wait(start - lead)
    return start, source


def finish_pass(b, pass_number, end, planned):
    b.wait(end)
    b.read(STATUS, 0, 0x3)
    b.pair_count()
    b.pass_counts(pass_number)
    b.check_log(pass_number, 0, None, planned=planned)


def sync_loss():
    b = Builder("sync_loss", adc_period_ps=8332, adc_phase_ps=777, sta_start=0x0000_0500_0000_0000, seed=51)
    prologue(b)
    start, source = one_pass(b, long_table(49 * PAYLOAD_WORDS, 51), (12, 2), 300, 3000, 1000, 51)

    # words that must not be taken for headers
    header, payload = source.next_frame(length=1024)
    emit(b, header, payload)
    header, payload = source.next_frame(legacy=1)
    emit(b, header, payload)
    header, payload = source.next_frame(version=1)
    emit(b, header, payload)
    header, payload = source.next_frame(length=512 * 3)
    emit(b, header, payload)
    send_frames(b, source, 5)

    # a bad version in track loses sync
    header, payload = source.next_frame(version=2)
    emit(b, header, payload)
    send_frames(b, source, 4)

    # one word short, then one word long
    header, payload = source.next_frame()
    emit(b, header, payload.part(0, PAYLOAD_WORDS - 1))
    send_frames(b, source, 4)
    header, payload = source.next_frame()
    emit(b, header, payload)
    b.adc_word(0x1357_9BDF)
    send_frames(b, source, 4)

    # cut off in the payload, its remaining words lost
    header, payload = source.next_frame()
    emit(b, header, payload, cut=500)
    send_frames(b, source, 4)

    # a 64-cycle gap inside a header, the rest of that frame lost
    header, payload = source.next_frame()
    b.adc_frame(header[:5], [])
    b.adc_idle(FRAME - 5)
    send_frames(b, source, 4)

    # short gaps that leave the frame on its time grid within the fill margin
    header, payload = source.next_frame()
    emit(b, header, payload, gaps={3: 2, 9: 1, 300: 3, 1020: 2})
    send_frames(b, source, 3)

    # a header lost with a false word 2 in the payload that is hunted: confirm fails
    header, payload = source.next_frame(version=3)
    emit(b, header, false_word2(payload, 600))
    send_frames(b, source, 6)

    send_frames(b, source, 4)

    send_frames(b, source, 4)

    end = b.adc_now() + 7 * FRAME
    finish_pass(b, 0, int(end), 64)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


# RECONCILER

def corrupt_headers():
    b = Builder("corrupt_headers", adc_period_ps=8332, adc_phase_ps=3533, sta_start=0x0000_0600_0000_0000, seed=61)
    prologue(b)
    start, source = one_pass(b, long_table(116 * PAYLOAD_WORDS, 61), (10, 1), 300, 2000, 117176, 61)
    MISSING = None

    def second_frames(seconds, first, last):
        return [(seconds, number) for number in range(first, last + 1)]

    plan = []
    # 117,187-frame second: its last frame missing
    plan += second_frames(2000, 117176, 117185) + [MISSING] + second_frames(2001, 0, 4)
    # corrupt seconds bits, one low and one high
    plan += [(2001 ^ 1, 5)] + second_frames(2001, 6, 9)
    plan += [(2001 ^ (1 << 27), 10)] + second_frames(2001, 11, 14)
    # corrupt frame-number bits: far off, one below, two below
    plan += [(2001, 15 ^ (1 << 9))] + second_frames(2001, 16, 19)
    plan += [(2001, 20 ^ 1)] + second_frames(2001, 21, 24)
    plan += [(2001, 25 ^ 1)] + second_frames(2001, 26, 29)
    plan += [(2001, 30 ^ 2)] + second_frames(2001, 31, 34)
    # a late frame, a duplicate in place of a lost frame, older copies
    plan += [(2001, 35), (2001, 37), (2001, 36)] + second_frames(2001, 38, 41)
    plan += [(2001, 42), (2001, 42)] + second_frames(2001, 44, 47)
    plan += [(2001, 43)] + second_frames(2001, 49, 52)
    plan += [(2001, 49)] + second_frames(2001, 54, 57)
    # two corrupt headers in a row
    plan += [(2001 ^ 4, 58), (2001, 59 ^ (1 << 12))] + second_frames(2001, 60, 63)
    # a jump up, taken at its second frame, then a 117,188-frame second and its first frame missing
    plan += second_frames(2001, 117182, 117187) + [MISSING] + second_frames(2002, 1, 4)
    # a new reference epoch restarts the numbering lower, then frame 0 of a second is missing after 117,186
    plan += second_frames(4, 117182, 117186) + [MISSING] + second_frames(5, 1, 6)
    # a jump to the end of a 117,187-frame second, frame 0 of the next one missing and frame 1 corrupt
    plan += second_frames(6, 117183, 117186) + [MISSING, (7 ^ 8, 1)] + second_frames(7, 2, 5)
    # a jump to an index with bit 38 set, whose frames then carry E + 1 into bit 24 (an even upper part)
    plan += second_frames(2345757, 112840, 112848)

    for item in plan:
        payload = source.payload()
        if item is MISSING:
            b.adc_idle(FRAME)
            continue
        seconds, number = item
        b.adc_frame(vdif_header(seconds, number), payload)

    end = b.adc_now() + 7 * FRAME
    finish_pass(b, 0, int(end), 99)

    # The fill numbered 117,187 still stands after the corrupt header, so frame 2 comes under rule 1 and the
    # corrupt header costs its own frame only.
    def place(expected):
        last = frame_index(6, 117186)
        return next(n for _, n, _, unit in expected.nominal.log if unit.frame is not None and unit.frame.index == last)
    b.expect_log(place, [(117186, set()), (117187, {"fill"}), (1, {"corrupt"}), (2, set()), (3, set())])

    # a corrupt header in the slot of frame 0 after a second of 117,187 frames makes a spare fill with its zeros,
    # and frame 1 is missing or corrupt as well
    sequence_pass(b, 1, 2060, 117180, [6, ("corrupt", 2061 ^ 32, 512), ("skip", 1), 4],
                  numbered(117182, 117186) + [(512, {"corrupt"}), (0, {"fill"})] + numbered(2, 5), 62)
    sequence_pass(b, 2, 2062, 117180, [6, ("corrupt", 2063 ^ 32, 512), ("corrupt", 2063 ^ 4096, 1025), 4],
                  numbered(117182, 117186) + [(512, {"corrupt"}), (1025, {"corrupt"})] + numbered(2, 5), 63)

    # the same after a second of 117,188 frames and inside a second
    sequence_pass(b, 3, 2061, 117180, [7, ("corrupt", 2062 ^ 32, 512), ("skip", 1), 4],
                  numbered(117182, 117187) + [(512, {"corrupt"}), (1, {"fill"})] + numbered(2, 5), 64)
    sequence_pass(b, 4, 2063, 117180, [7, ("corrupt", 2064 ^ 32, 512), ("corrupt", 2064 ^ 4096, 1025), 4],
                  numbered(117182, 117187) + [(512, {"corrupt"}), (1025, {"corrupt"})] + numbered(2, 5), 65)
    sequence_pass(b, 5, 2064, 2000, [4, ("corrupt", 2064 ^ 32, 2005 ^ 512), ("skip", 1), 4],
                  numbered(2002, 2004) + [(2005 ^ 512, {"corrupt"}), (2006, {"fill"})] + numbered(2007, 2010), 66)
    sequence_pass(b, 6, 2066, 2000, [4, ("corrupt", 2066 ^ 32, 2005 ^ 512), ("corrupt", 2066 ^ 4096, 2006 ^ 1024), 4],
                  numbered(2002, 2004) + [(2005 ^ 512, {"corrupt"}), (2006 ^ 1024, {"corrupt"})] + numbered(2007, 2010),
                  67)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


# FAST RESETS ALONE

def stream(b, source, count):
    """Frames back to back; returns the clk_adc cycle index at which each starts."""
    starts = []
    for _ in range(count):
        starts.append(b.adc_cursor)
        header, payload = source.next_frame()
        b.adc_frame(header, payload)
    return starts


def access_reset(b, mask, address, delay_ps, length_ps, write=None):
    """An access with a reset pulse delay_ps after its acceptance."""
    argument = address | mask << 12 | int(write is not None) << 15
    b.op(bs.OP_ACCESS_RESET, argument, delay_ps, length_ps, write or 0,
         cost=bs.ACCESS_CYCLES + math.ceil((delay_ps + length_ps) / b.dsp_period) + 40)
    if mask & 2:
        b.live = 0
        b.table_address = 0
        b.table_low = 0
        b.kp = b.ki = 0


def resets():
    b = Builder("resets", adc_period_ps=8332, adc_phase_ps=6007, sta_start=0x0000_0701_0000_0000, seed=71)
    prologue(b)
    table = long_table(60 * PAYLOAD_WORDS, 71)
    b.load_segments(table)
    b.write(LOOP_GAIN, 20 | 4 << 8)
    start = b.cursor + 300
    b.arm(start)
    source = FrameSource(seed=71, seconds=4000, number=300)
    b.adc_wait(start - 300)
    starts = stream(b, source, 95)

    def at(frame, word, fraction=0.0):
        return b.adc_word_ps(starts[frame] + word) + int(fraction * b.adc_period)

    # clk_adc reset alone: frame, word in frame, phase after the word's capture edge, length
    adc_plan = [(4, 508, 0.0, MIN_RESET_PS), (7, 508, 0.25, MIN_RESET_PS), (11, 508, 0.5, MIN_RESET_PS),
                (14, 508, 0.75, MIN_RESET_PS), (18, 509, 0.1, MIN_RESET_PS), (21, 509, 0.6, MIN_RESET_PS),
                (25, 510, 0.3, MIN_RESET_PS), (28, 90, 0.5, MIN_RESET_PS), (32, 300, 0.9, 400000),
                (35, 900, 0.2, MIN_RESET_PS), (39, 5, 0.0, 1300000), (42, 640, 0.45, MIN_RESET_PS),
                (46, 4, 0.5, MIN_RESET_PS), (49, 760, 0.05, MIN_RESET_PS)]
    for frame, word, fraction, length in adc_plan:
        b.reset_at_ps(1, at(frame, word, fraction), adc_ps=length)
        b.read(STATUS, 2, 0x3)
    b.read(LOG_COUNT, 0, 0)

    # clk_dsp reset alone stops the pass, which is armed again at once with the same table
    dsp_plan = [(53, 200, 0.0, MIN_RESET_PS), (58, 480, 0.3, MIN_RESET_PS), (63, 100, 0.55, 700000),
                (68, 650, 0.8, MIN_RESET_PS), (73, 90, 0.15, MIN_RESET_PS), (78, 333, 0.6, MIN_RESET_PS),
                (83, 510, 0.95, MIN_RESET_PS), (88, 700, 0.4, MIN_RESET_PS)]
    for index, (frame, word, fraction, length) in enumerate(dsp_plan):
        b.reset_at_ps(2, at(frame, word, fraction), dsp_ps=length)
        b.read(STATUS, 0)
        b.read(LOG_COUNT, 0)
        b.read(PAIR_COUNT, 0)
        if index == 0:
            for address in (ARM_TIME_LO, bs.ARM_TIME_HI, LOOP_GAIN, bs.TABLE_ADDR, bs.TABLE_DATA_LO,
                            FRAME_COUNT, ERROR_COUNT, LOOP_FREQ):
                b.read(address, 0)
            b.load_segments(table)
        b.write(LOOP_GAIN, 20 | 4 << 8)
        b.arm()
        b.read(STATUS, 0x8, 0x8)
    b.stop(b.adc_now() - 1500)
    b.wait(b.cursor + 200)
    b.read(STATUS, 0, 0x7)

    # clk_dsp reset at several points of an access, with no pass running
    # Acceptance is seen 4,667 ps ahead of the clk_cfg edge that completes it. A reset up to 8 ns ahead of that
    # edge may withdraw the ready in time or not, so the write is then either cut off or accepted after the release.
    for delay in (0, 2000, 5000, 9000, 14000, 20000, 27000, 40000, 80000):
        b.wait(b.cursor)
        access_reset(b, 2, ID, delay, MIN_RESET_PS)
        b.wait(b.cursor)
        access_reset(b, 2, LOOP_GAIN, delay + 3000, MIN_RESET_PS, write=0x3F3F)
        if 0 < 4667 - (delay + 3000) <= 8000:
            b.read_either(LOOP_GAIN, 0, 0x3F3F, 0xFFFF)
        else:
            b.read(LOOP_GAIN, 0, 0xFFFF)
    b.reset(2, 1234, dsp_ps=MIN_RESET_PS, hold_read=True)

    # clk_dsp reset falling after an access is presented and before the slave takes it, up to 9 ns ahead of
    # the clk_cfg edge that would complete the handshake
    for index, delay in enumerate((0, 3000, 6000, 9000, 12000, 14000, 15500, 17000, 19000, 20500, 22000)):
        b.reset_presented(ID, delay, MIN_RESET_PS, expect=ID_VALUE)
        gain = 0x0100 * (index + 1) | 0x21 + index
        b.reset_presented(LOOP_GAIN, delay + 500, MIN_RESET_PS, write=gain)
        b.read(LOOP_GAIN, gain, 0xFFFF)

    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


# CLK_CFG RESETS, RESETS DURING ACCESSES, ALL RESETS TOGETHER

def resets_all(seed=81):
    rng = np.random.default_rng(seed)
    b = Builder("resets_all", adc_period_ps=8332, adc_phase_ps=2345, sta_start=0x0000_0801_0000_0000, seed=seed)
    prologue(b)
    table = long_table(14 * PAYLOAD_WORDS, seed)
    b.load_segments(table)
    b.write(LOOP_GAIN, 40 | 6 << 8)
    start = b.cursor + 300
    b.arm(start)
    source = FrameSource(seed=seed, seconds=6000, number=1)
    b.adc_wait(start - 300)
    starts = stream(b, source, 62)

    def at(frame, word, fraction=0.0):
        return b.adc_word_ps(starts[frame] + word) + int(fraction * b.adc_period)

    # clk_cfg reset alone in mid-traffic: output carries on unbroken
    for frame, word, fraction, length in [(3, 100, 0.3, MIN_RESET_PS), (4, 700, 0.8, 1000000), (6, 1, 0.5, MIN_RESET_PS)]:
        b.reset_at_ps(4, at(frame, word, fraction), cfg_ps=length)
        b.read(STATUS, 2, 0x3)

    # clk_cfg reset while an access is under way: the response is dropped, a write may land
    b.write(bs.TABLE_ADDR, 0x011)
    b.wait(b.cursor)
    access_reset(b, 4, bs.TABLE_ADDR, 0, MIN_RESET_PS, write=0x1A5)
    b.read_either(bs.TABLE_ADDR, 0x011, 0x1A5, 0x1FF)
    for delay in (0, 9000, 30000):
        b.wait(b.cursor)
        access_reset(b, 4, ID, delay, MIN_RESET_PS)
        b.read(ID, ID_VALUE)
    b.write(bs.ARM_TIME_LO, 0x55)
    b.wait(b.cursor)
    access_reset(b, 4, bs.ARM_TIME_LO, 16000, MIN_RESET_PS, write=0xAA)
    b.read_either(ARM_TIME_LO, 0x55, 0xAA)

    # the pass ends by its table
    pass_end = start + 17 * FRAME
    finish_pass(b, 0, pass_end, 20)

    # all resets together from a running pass, at random points and with random lengths
    b.load_segments(table)
    b.write(LOOP_GAIN, 40 | 6 << 8)
    b.arm()
    frame = next(k for k, first in enumerate(starts) if b.to_cycles(b.adc_word_ps(first)) > b.cursor)
    for iteration in range(5):
        frame += int(rng.integers(4, 6))
        word = int(rng.integers(40, 900))
        fraction = float(rng.uniform(0, 1))
        if iteration < 2:
            lengths = dict(adc_ps=MIN_RESET_PS, dsp_ps=MIN_RESET_PS, cfg_ps=MIN_RESET_PS)
        else:
            lengths = {name: MIN_RESET_PS + int(rng.integers(0, 400000)) for name in ("adc_ps", "dsp_ps", "cfg_ps")}
        b.reset_at_ps(7, at(frame, word, fraction), **lengths)
        for address, value in ((STATUS, 0), (LOG_COUNT, 0), (PAIR_COUNT, 0), (LOOP_GAIN, 0), (ARM_TIME_LO, 0)):
            b.read(address, value)
        b.write(LOOP_GAIN, 40 | 6 << 8)
        b.arm()
    b.stop(b.adc_now() - 2500)
    b.wait(b.cursor + 100)
    b.read(STATUS, 0, 0x3)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


# PASSES, TABLE SWAP AND REQUESTS THAT MEET

def header_after(b, starts, time, lead=400):
    """Run time lead cycles before the first frame header captured after time."""
    for first in starts:
        capture = b.to_cycles(b.adc_word_ps(first))
        if capture - lead > time:
            return int(capture - lead)
    raise ValueError("stream too short")


def raw_arm(b, start_time=None):
    """ARM whose pass may or may not start (a collision sweep): the model sees no pass."""
    if start_time is not None:
        sta = b.sta_start + start_time
        b.write(ARM_TIME_LO, sta & MASK32)
        b.write(bs.ARM_TIME_HI, sta >> 32)
    b.write(CONTROL, 1)


def set_table_word(b, address, word):
    b.write(bs.TABLE_ADDR, address)
    b.write(bs.TABLE_DATA_LO, word & MASK32)
    b.write(bs.TABLE_DATA_HI, word >> 32)


def swap(b):
    """A pass started and stopped at once: the tables swap."""
    b.arm()
    b.stop()


def pass_run(predicted=None):
    b = Builder("pass_idle_pass", adc_period_ps=8332, adc_phase_ps=5555, sta_start=0x0000_0901_0000_0000, seed=91)
    prologue(b)
    source = FrameSource(seed=91, seconds=7000, number=50)
    b.adc_wait(1500)
    starts = stream(b, source, 118)

    # pass, idle, pass: the second starts with an empty buffer and a new hunt
    table_a = [(1500, frac(1.5e-6), 0, 0, frac(0.2), frac(2e-5), 0, 0), (0,)]
    table_b = [(900, frac(-0.12), 0, 0, frac(0.6), frac(-3e-4), frac(1e-8), 0), (700, frac(0.2), frac(-1e-7)), (0,)]
    b.load_segments(table_a)
    b.write(LOOP_GAIN, 30 | 5 << 8)
    first = header_after(b, starts, b.cursor + 200)
    b.arm(first)
    b.wait(first + 20)
    b.read(STATUS, 0x1 << 3 | 2, 0xB)
    b.load_segments(table_b)
    b.wait(first + 3 * FRAME + 400)
    b.read(STATUS, 0x8, 0xF)
    b.pair_count()
    b.pass_counts(0)
    b.check_log(0, 0, None, planned=4)
    b.write(LOOP_GAIN, 0 | 9 << 8)
    second = header_after(b, starts, first + 4 * FRAME + 600, lead=300)
    b.arm(second)
    b.wait(second + 3 * FRAME + 400)
    b.read(STATUS, 0x0, 0xB)
    b.pair_count()
    b.pass_counts(1)
    b.check_log(1, 0, None, planned=4)

    # STOP in mid-stream, then ARM while armed and while running, which changes nothing
    b.load_segments(table_a)
    third = header_after(b, starts, b.cursor + 200)
    b.arm(third)
    b.stop(third + 1500 + 333)
    b.read(STATUS, 0x8, 0xB)
    b.load_segments(table_b)
    fourth = header_after(b, starts, b.cursor + 300)
    b.arm(fourth)
    b.write(CONTROL, 1, quiet=True)
    b.read(STATUS, 1, 0x3)
    b.wait(fourth + 1700)
    b.write(CONTROL, 1, quiet=True)
    b.read(STATUS, 2, 0x3)
    b.wait(fourth + 3 * FRAME + 400)
    b.read(STATUS, 0, 0xB)
    b.pass_counts(3)

    # passes ended by their table after 11 and 12 pairs deliver none and one
    counts = {}
    for length in (UNDELIVERED_PAIRS, UNDELIVERED_PAIRS + 1):
        b.load_segments([(length, frac(1.5e-6), 0, 0, frac(0.2), frac(2e-5), 0, 0), (0,)])
        short_start = header_after(b, starts, b.cursor + 200)
        b.arm(short_start)
        counts[b.passes - 1] = length - UNDELIVERED_PAIRS
        b.wait(short_start + 2 * FRAME + 400)
        b.read(STATUS, 0, 0x3)
        b.read(PAIR_COUNT, length - UNDELIVERED_PAIRS)
        b.pair_count()

    def delivered_counts(expected):
        for pass_number, count in counts.items():
            got = sum(len(pairs) for _, pairs, seg in expected.segments if seg.pass_number == pass_number)
            made = [len(seg.pair_times) for seg in expected.nominal.segments if seg.pass_number == pass_number]
            if got != count or made != [count + UNDELIVERED_PAIRS]:
                expected.fail(f"pass {pass_number} makes {made} pairs and delivers {got}, not {count}")
    b.checks.append(delivered_counts)

    # a table word written in the cycles around a pass start goes to exactly one table
    short, extra = 200, 240
    swap_table = [(short, frac(2e-6), 0, 0, frac(0.9), frac(1e-4)),
                  (0, frac(-0.05), frac(1e-7), 0, frac(0.3), frac(-2e-4)), (0,)]
    words = table_from_segments(swap_table)
    b.load_table(words, list(range(17)))
    swap(b)
    b.load_table(words, list(range(17)))
    swap(b)
    long_words = list(words)
    long_words[8] = extra
    # clk_cfg drive points fall on even clk_dsp cycles, so odd offsets come from an odd start
    swap_offsets = (-40, -9, -8, -7, -6, -5, -4, -3, 6)
    for index, offset in enumerate(swap_offsets):
        b.write(bs.TABLE_ADDR, 8)
        b.write(bs.TABLE_DATA_LO, extra)
        pass_a = header_after(b, starts, b.cursor + 4 * bs.ACCESS_CYCLES)
        pass_a += (pass_a + offset) & 1
        b.tables[1 - b.live][8] = long_words[8]
        b.arm(pass_a)
        b.min_override[b.passes - 1] = short - 48
        b.tables[1 - b.live][8] = long_words[8]
        b.wait(pass_a + offset)
        b.op(bs.OP_WRITE, bs.TABLE_DATA_HI, 0, cost=bs.ACCESS_CYCLES)
        b.table_address = 9
        b.wait(pass_a + FRAME + 1300)
        b.op(bs.OP_RECORD_SEGMENT, 2 * index)
        pass_b = header_after(b, starts, b.cursor + 4 * bs.ACCESS_CYCLES)
        b.arm(pass_b)
        b.min_override[b.passes - 1] = short - 48
        b.wait(pass_b + FRAME + 1300)
        b.op(bs.OP_RECORD_SEGMENT, 2 * index + 1)
        b.op(bs.OP_CHECK_ONE, 2 * index, 2 * index + 1, short + extra // 2)
        b.op(bs.OP_RECORD_BELOW, 32 + index, 2 * index, short + extra // 2)
        set_table_word(b, 8, 0)
        swap(b)
        set_table_word(b, 8, 0)
        swap(b)
    b.op(bs.OP_CHECK_STEP, 32, len(swap_offsets))

    # STOP against the start: a pass stopped in its start cycle never starts (no swap)
    stop_offsets = (-20, -10, -9, -8, -7, -6, -5, -4, -3, 20)
    for index, offset in enumerate(stop_offsets):
        b.reset(2, 0, dsp_ps=MIN_RESET_PS)
        start = b.cursor + 4 * bs.ACCESS_CYCLES
        start += (start + offset) & 1
        raw_arm(b, start)
        b.wait(start + offset)
        b.write(CONTROL, 2)
        b.wait(b.cursor + 20)
        b.op(bs.OP_RECORD_BIT, index, STATUS, 0x8, cost=bs.ACCESS_CYCLES)
        b.read(STATUS, 0, 0x3)
    b.op(bs.OP_CHECK_STEP, 0, len(stop_offsets))

    # ARM against the end: with segment 0 empty a pass ends at once, and an ARM in its end cycle arms again
    b.reset(2, 0, dsp_ps=MIN_RESET_PS)
    set_table_word(b, 0, 0)
    raw_arm(b)
    b.wait(b.cursor + 40)
    set_table_word(b, 0, 0)
    arm_offsets = (-6, 2, 3, 4, 5, 6, 7, 8, 9, 40)
    for index, offset in enumerate(arm_offsets):
        b.reset(2, 0, dsp_ps=MIN_RESET_PS)
        start = b.cursor + 4 * bs.ACCESS_CYCLES
        start += (start + offset) & 1
        raw_arm(b, start)
        b.wait(start + offset)
        b.write(CONTROL, 1, quiet=True)
        b.wait(b.cursor + 20)
        b.op(bs.OP_RECORD_BIT, (16 + index) | 1 << 8, STATUS, 0x8, cost=bs.ACCESS_CYCLES)
        b.read(STATUS, 0, 0x3)
    b.op(bs.OP_CHECK_STEP, 16, len(arm_offsets))

    restart_sweep(b, source, starts, predicted)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


def pass_idle_pass():
    from drfe_model import System, NOMINAL
    b, end = pass_run()
    result = System(b.run_description(end), NOMINAL).simulate()
    predicted = {(p, n): unit.start for p, n, _, unit in result.log}
    return pass_run(predicted)


# STOP AND ARM TOGETHER

RESTART_OFFSETS = range(-16, 5)    # STOP and ARM issue less the take of the old pass's second header
RESTART_CASES = 27


def restart_sweep(b, source, starts, predicted):
    """Passes started by STOP and ARM together while the old pass delivers pairs.

    Each write lands at its own offset from the old pass's second header, so that one of them meets the header
    in the last cycles of the old pass. Writes fall on even cycles and the headers drift against them, so each
    case takes an offset of its header's parity. The first build writes well after the header, to learn its time.
    """
    b.reset(2, 0, dsp_ps=MIN_RESET_PS)
    table = [(20000, frac(1e-6), 0, 0, frac(0.3), frac(2e-5), 0, 0), (0,)]
    b.load_segments(table)
    b.write(LOOP_GAIN, 20 | 3 << 8)
    hunted = next(k for k, cycle in enumerate(starts) if b.to_cycles(b.adc_word_ps(cycle)) - 400 > b.cursor + 200)
    first = header_after(b, starts, b.cursor + 200)
    needed = hunted + 3 * RESTART_CASES + 10
    if needed > len(starts):
        starts += stream(b, source, needed - len(starts))
    b.arm(first)
    b.wait(first + 16)
    b.load_segments(table)

    # one pass for each case, each hunting two frames and then taking two headers
    left = list(RESTART_OFFSETS)
    for case in range(RESTART_CASES):
        old = b.passes - 1
        frame = hunted + 2 + 3 * case
        if predicted is None:
            write = int(b.to_cycles(b.adc_word_ps(starts[frame] + 7))) + 200
        else:
            take = predicted[(old, 1)]
            fits = [offset for offset in left if (take + offset) % 2 == 0]
            if fits:
                offset = fits[0]
                left.remove(offset)
            else:
                offset = -6 + (take & 1)
            write = take + offset
        b.wait(write)
        b.open_ends.add(old)
        b.arm(stop=True)
        b.pass_counters(b.passes - 1)
    if predicted is not None and left:
        raise ValueError(f"{b.name}: STOP and ARM offsets {left} not reached")

    # the last pass, started the same way but clear of any header, is ended by its table
    length = 1500
    b.load_segments([(length, frac(-2e-6), 0, 0, frac(0.6), frac(-1e-5), 0, 0), (0,)])
    frame = hunted + 2 + 3 * RESTART_CASES
    stop = int(b.to_cycles(b.adc_word_ps(starts[frame]))) - 500
    b.wait(stop)
    b.arm(stop=True)
    last = b.passes - 1
    b.pass_counters(last)
    b.wait(stop + 4 * FRAME)
    b.read(STATUS, 0, 0x3)
    b.pass_counters(last)
    b.pair_count()
    b.check_log(last, 0, None, planned=4)

    def delivered(expected):
        got = sum(len(pairs) for _, pairs, seg in expected.segments if seg.pass_number == last)
        if got != length - UNDELIVERED_PAIRS:
            expected.fail(f"pass {last} delivers {got} pairs, not {length - UNDELIVERED_PAIRS}")
    b.checks.append(delivered)


# EVENT LOG OVER AXI

def log_run(predicted=None):
    wrap_at = 9000
    sta_start = (0x7FFF << 32) | ((1 << 32) - wrap_at)
    b = Builder("boundaries", adc_period_ps=8332, adc_phase_ps=7001, sta_start=sta_start, seed=111)
    prologue(b)
    source = FrameSource(seed=111, seconds=8001, number=117176)
    b.load_segments(long_table(22 * PAYLOAD_WORDS, 111))
    b.write(LOOP_GAIN, 16 | 2 << 8)
    b.adc_wait(1200)
    # a 117,188-frame second whose last frame is missing, then a corrupt header
    starts = stream(b, source, 11)
    skip_frames(b, source, 1)
    starts += stream(b, source, 4)
    header, payload = source.next_frame()
    b.adc_frame(vdif_header(source.seconds ^ 8, source.number - 1), payload)
    starts += stream(b, source, 9)
    first = header_after(b, starts, b.cursor + 100)
    b.arm(first)
    b.read(STATUS, 1, 0x3)

    # 1 PPS rises in the middle of a frame's hand-over
    pps_time = int(b.to_cycles(b.adc_word_ps(starts[13] + 500)))
    b.wait(pps_time)
    b.pps(1)
    b.wait(b.cursor + 100)
    b.pps(0)
    b.check_pps(0, pps_time + 1)
    end = first + 25 * FRAME
    finish_pass(b, 0, end, 16)
    b.read(bs.PPS_TIME_HI, 0x8000, 0xFFFF)

    # second pass: LOG_DATA_LO read again and again while entries 2 to 6 are written over pass one's
    # a 117,187-frame second with frame 0 of the next one missing: the fill is numbered 117,187
    b.load_segments(long_table(13 * PAYLOAD_WORDS, 112))
    source = FrameSource(seed=112, seconds=8004, number=117178)
    b.adc_wait(b.cursor + 200)
    starts = stream(b, source, 9)
    skip_frames(b, source, 1)
    starts += stream(b, source, 8)
    second = header_after(b, starts, b.cursor + 100)
    b.arm(second)
    pass_number = b.passes - 1
    for n in range(2, 7):
        if predicted is None:
            b.wait(b.cursor + 10)
            continue
        write_time = predicted[(pass_number, n)]
        b.wait(write_time - 110)
        b.op(bs.OP_LOG_SWEEP, 26, log_index(pass_number, n), n, cost=28 * bs.ACCESS_CYCLES)
    pps_time = int(b.to_cycles(b.adc_word_ps(starts[9] + 300)))
    b.wait(pps_time)
    b.pps(1)
    b.wait(b.cursor + 100)
    b.pps(0)
    b.check_pps(pass_number, pps_time + 1)
    finish_pass(b, pass_number, second + 16 * FRAME, 16)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


def log_index(pass_number, n):
    def index(expected):
        for position, (p, entry_number, _, _) in enumerate(expected.nominal.log):
            if p == pass_number and entry_number == n:
                return position
        expected.fail(f"no log entry {n} in pass {pass_number}")
    return index


def boundaries():
    from drfe_model import System, NOMINAL
    b, end = log_run()
    result = System(b.run_description(end), NOMINAL).simulate()
    predicted = {(p, n): unit.start for p, n, _, unit in result.log}
    return log_run(predicted)


# DELAY RAMPS, FULL-SCALE SAMPLES AND OVERFLOW

def doppler_ramp():
    b = Builder("doppler_ramp", adc_period_ps=8332, adc_phase_ps=1999, sta_start=0x0000_0A01_0000_0000, seed=121)
    prologue(b)
    source = FrameSource(seed=121, seconds=9000, number=4000)
    rate = frac(1e-4)

    # three fraction wraps each way at 1e-4 sample per pair: first park the fraction near a wrap
    ramp_table = [(2, frac(0.495)), (20300, rate, 0, 0, frac(0.1), frac(5e-5), frac(1e-10)),
                  (20300, -rate, frac(1e-13), 0, frac(0.7), frac(-6e-5)), (0,)]
    b.load_segments(ramp_table)
    b.write(LOOP_GAIN, 12 | 2 << 8)
    b.adc_wait(1500)
    starts = []
    for index in range(44):
        starts.append(b.adc_cursor)
        header, payload = source.next_frame(full_scale=(index % 6 == 4))
        b.adc_frame(header, payload)
    first = header_after(b, starts, b.cursor + 100)
    b.arm(first)
    finish_pass(b, 0, first + 42 * FRAME, 44)

    # fast and accelerating delay, a phase chirp
    # The phase offset puts the odd phase of pair 17 within 128 units below a phasor step, where
    # only the carry from the low bits of the loop frequency moves the phasor.
    offset = 0x7FD4_ED90
    fast_table = [(2000, frac(0.37), 0, 0, frac(0.25) + offset, frac(0.01)),
                  (2000, frac(-0.41), 0, 0, frac(0.5) + offset, frac(-0.013), frac(1e-6)),
                  (3000, 0, frac(2.5e-4), frac(-1e-7), frac(0.75) + offset, frac(0.002), frac(-2e-6), frac(1e-9)),
                  (1500, frac(0.49), 0, 0, offset, frac(0.5)),
                  (0,)]
    b.load_segments(fast_table)
    b.write(LOOP_GAIN, 200 | 90 << 8)
    starts = []
    for index in range(13):
        starts.append(b.adc_cursor)
        header, payload = source.next_frame(full_scale=(index % 3 == 1))
        b.adc_frame(header, payload)
    second = header_after(b, starts, b.cursor + 100)
    b.arm(second)
    finish_pass(b, 1, second + 12 * FRAME, 12)

    # a slow read side: the buffer fills, frames are dropped and the next one carries loss-before
    slow_table = [(9000, frac(-0.45), 0, 0, frac(0.1), frac(1e-3)), (0,)]
    b.load_segments(slow_table)
    b.write(LOOP_GAIN, 4)
    starts = stream(b, source, 13)
    third = header_after(b, starts, b.cursor + 100)
    b.arm(third)
    finish_pass(b, 2, third + 11 * FRAME, 12)

    # an impulse at fraction 0, where each output sample is B0 of one pair alone
    # The phase turns by an eighth per pair, so a sample rotated with a neighbour's phase shows.
    b.load_segments([(3000, 0, 0, 0, 0, 1 << 29), (0,)])
    b.write(LOOP_GAIN, 0)
    b.adc_wait(b.cursor + 200)
    starts = []
    for _ in range(6):
        starts.append(b.adc_cursor)
        b.adc_frame(source.header(), impulse_payload())
        source.advance()
    fourth = header_after(b, starts, b.cursor + 100)
    b.arm(fourth)
    finish_pass(b, 3, fourth + 5 * FRAME, 8)

    # full-scale taps in every sign pattern, at fraction 0 and then 1,023
    corners_table = [(800, 0, 0, 0, 0, 1 << 29), (2, 0x7FE0_0000), (800, 0, 0, 0, frac(0.3), -(1 << 29)), (0,)]
    b.load_segments(corners_table)
    b.adc_wait(b.cursor + 200)
    starts = []
    for _ in range(5):
        starts.append(b.adc_cursor)
        b.adc_frame(source.header(), corners_payload())
        source.advance()
    fifth = header_after(b, starts, b.cursor + 100)
    b.arm(fifth)
    finish_pass(b, 4, fifth + 3 * FRAME + 600, 6)

    def fractions(expected):
        seg = next(s for s in expected.nominal.segments if s.pass_number == 4)
        engine = Engine(seg.table)
        lanes = Lanes()
        counts = {}
        while not engine.ended:
            for acc in lanes.acc:
                counts[acc >> 22] = counts.get(acc >> 22, 0) + 1
            inc0, inc1, _, _ = engine.values()
            lanes.advance((inc0, inc1))
            engine.step()
        if counts.get(0, 0) < 1600 or counts.get(1023, 0) < 1600:
            expected.fail(f"corner pass takes fraction 0 {counts.get(0, 0)} and 1,023 {counts.get(1023, 0)} times")
    b.checks.append(fractions)
    b.watchdog = b.cursor + 3000
    return b, b.cursor + 100


def impulse_payload():
    """I = 64 and Q = -32 at payload sample 5, zero elsewhere."""
    samples = [(0, 0)] * (2 * PAYLOAD_WORDS)
    samples[5] = (64, -32)
    return pack(samples)


def corners_payload():
    """-128 and 127 after a de Bruijn sequence, so every four samples in a row take each sign pattern."""
    sequence = [0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 1]
    level = (-128, 127)
    samples = [(level[sequence[k % 16]], level[sequence[(k + 5) % 16]]) for k in range(2 * PAYLOAD_WORDS)]
    return pack(samples)


RUNS = {"workload": workload, "idle": idle, "loop_latency": loop_latency, "missing_frames": missing_frames,
        "long_dropout": long_dropout, "sync_loss": sync_loss, "corrupt_headers": corrupt_headers,
        "boundaries": boundaries, "resets": resets, "resets_all": resets_all, "pass_idle_pass": pass_idle_pass,
        "doppler_ramp": doppler_ramp}
