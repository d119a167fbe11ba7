import math

from drfe_dsp import MASK32, table_from_segments
from drfe_model import Generated, UNDELIVERED_PAIRS

# REGISTER MAP
ID, CONTROL, STATUS = 0x000, 0x004, 0x008
ARM_TIME_LO, ARM_TIME_HI, LOOP_GAIN = 0x00C, 0x010, 0x014
TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI = 0x018, 0x01C, 0x020
LOG_COUNT, LOG_ADDR, LOG_DATA_LO, LOG_DATA_HI = 0x024, 0x028, 0x02C, 0x030
PPS_TIME_LO, PPS_TIME_HI, PPS_FRAME = 0x034, 0x038, 0x03C
FRAME_COUNT, ERROR_COUNT, LOOP_FREQ, PAIR_COUNT = 0x040, 0x044, 0x048, 0x04C
OKAY, SLVERR = 0, 2

# CFG OPCODES
OP_WRITE, OP_READ, OP_WAIT, OP_WAIT_STRICT, OP_RESET, OP_PPS, OP_PPS_CHECK = 1, 2, 3, 4, 5, 6, 7
OP_LOG_CHECK, OP_PAIR_COUNT, OP_LOG_SWEEP, OP_RECORD_BIT, OP_RECORD_SEGMENT = 8, 9, 10, 11, 12
OP_CHECK_STEP, OP_CHECK_ONE, OP_FIGURE_RATE, OP_FIGURE_LOOP, OP_ACCESS_RESET, OP_NOTE = 13, 14, 15, 16, 17, 18
OP_READ_EITHER, OP_RECORD_BELOW, OP_BOTH, OP_TEST_MODE = 19, 20, 21, 22
OP_RESET_PRESENTED, OP_PASS_COUNTS, OP_LOG_EXPECT, OP_HALF_WRITE = 23, 24, 25, 26
OP_END = 0xFF

# ADC OPCODES
ADC_WORD, ADC_IDLE, ADC_WAIT, ADC_END, ADC_GENERATE, ADC_BLOCK, ADC_PERIOD = 0, 1, 2, 3, 4, 5, 6

DSP_PERIOD_PS = 8333
FIRST_EDGE_PS = 5000      # first clk_dsp rising edge, clk_cfg rising with the even ones
STA_DRIVE_PS = 1000       # sta_time and sta_pps change this long after a clk_dsp edge
ADC_DRIVE_PS = 2000       # adc_data and adc_valid change this long after a clk_adc edge
CFG_DRIVE_PS = 2000       # AXI inputs and resets change this long after a clk_cfg edge
ACCESS_CYCLES = 24        # clk_dsp cycles allowed for one AXI access when planning
TAG_TOLERANCE = 128
QUIET_CYCLES = 256
IDLE_DATA = 0x00000200     # adc_data while adc_valid is low: a header word 2 if it counted


# Times are clk_dsp cycles from the first bench edge (run time), so sta_time = sta_start + run time.
class Run:
    """What the model needs to replay a bench run."""

    def __init__(self):
        self.adc_times = []
        self.adc_valid = []
        self.adc_data = []
        self.events = []
        self.end_cycle = 0
        self.sta_start = 0
        self.ratio = 1.0


class Builder:
    def __init__(self, name, adc_period_ps=8332, adc_phase_ps=1234, sta_start=0x0000_1000_0000,
                 dsp_period_ps=DSP_PERIOD_PS, seed=1):
        self.name = name
        self.dsp_period = dsp_period_ps
        self.adc_period = adc_period_ps
        self.adc_phase = adc_phase_ps
        self.sta_start = sta_start
        self.seed = seed
        self.adc_ops = []
        self.cfg_ops = []
        self.events = []
        self.cursor = 0            # planned run time of the clk_cfg script
        self.adc_cursor = 0        # clk_adc cycle index of the next adc op
        self.live = 0
        self.tables = [[None] * 512, [None] * 512]
        self.table_address = 0
        self.table_low = None
        self.log_checks = []       # (op index, pass, first entry, count)
        self.log_sweeps = []
        self.pps_checks = []
        self.loop_refs = None
        self.notes = []
        self.kp = 0
        self.ki = 0
        self.arm_time = 0
        self.running_until = None
        self.checks = []
        self.frame_starts = []
        self.adc_periods = [(0, adc_phase_ps, adc_period_ps)]
        self.min_override = {}
        self.swap_at = -1000
        self.passes = 0
        self.watchdog = 0
        self.open_ends = set()     # passes whose STOP may meet a header or fill on either side
        self.reader_turn = None    # most cycles of take and turn between units that the run allows

    # TIME HELPERS

    def adc_edge_ps(self, j):
        """Rising edge j of clk_adc; the period may change between runs of the stream."""
        first, edge, period = self.adc_periods[0]
        for entry in self.adc_periods:
            if entry[0] <= j:
                first, edge, period = entry
        return edge + (j - first) * period

    def to_cycles(self, ps):
        return (ps - FIRST_EDGE_PS) / self.dsp_period

    def sta_at_ps(self, ps):
        """Run time presented on sta_time at an instant."""
        return math.floor((ps - FIRST_EDGE_PS - STA_DRIVE_PS) / self.dsp_period)

    def adc_cycle_at(self, run_time):
        """First clk_adc cycle whose op sees sta_time at run_time or later."""
        first, edge, period = self.adc_periods[-1]
        j = max(first, math.floor((FIRST_EDGE_PS + run_time * self.dsp_period - edge) / period) + first - 2)
        while self.sta_at_ps(self.adc_edge_ps(j) + ADC_DRIVE_PS) < run_time:
            j += 1
        return j

    def adc_now(self):
        """Run time (clk_dsp cycles, fractional) at which the next adc word is captured."""
        return self.to_cycles(self.adc_edge_ps(self.adc_cursor + 1))

    # ADC SCRIPT

    def adc_wait(self, run_time):
        run_time = max(0, int(math.ceil(run_time)))
        j = self.adc_cycle_at(run_time)
        if j < self.adc_cursor:
            raise ValueError(f"{self.name}: adc wait for {run_time} is behind the adc script")
        self.adc_ops.append((ADC_WAIT, run_time))
        self.adc_cursor = j

    def adc_set_period(self, period_ps):
        """The cycle in which this takes effect still has the old period."""
        self.adc_ops.append((ADC_PERIOD, period_ps))
        first = self.adc_cursor + 1
        self.adc_periods.append((first, self.adc_edge_ps(first), period_ps))
        self.adc_period = period_ps

    def adc_word(self, data):
        self.adc_ops.append((ADC_WORD, data & MASK32))
        self.adc_cursor += 1

    def adc_idle(self, cycles):
        if cycles > 0:
            self.adc_ops.append((ADC_IDLE, cycles))
            self.adc_cursor += cycles

    def adc_words(self, words):
        """Explicit words, or a Generated block (two script lines)."""
        if isinstance(words, Generated):
            if words.count:
                self.adc_ops.append((ADC_BLOCK, words.count | words.shift << 16))
                self.adc_ops.append((ADC_GENERATE, words.seed))
                self.adc_cursor += words.count
        else:
            for word in words:
                self.adc_word(word)

    def adc_frame(self, header, payload, gaps=None):
        """Send a frame; gaps maps a word position in the frame to idle cycles before it."""
        self.frame_starts.append(self.adc_cursor)
        parts = [(0, header)]
        if isinstance(payload, Generated):
            cuts = sorted(p - len(header) for p in (gaps or {}) if p >= len(header))
            edges = [0] + [c for c in cuts if 0 < c < len(payload)] + [len(payload)]
            for first, last in zip(edges, edges[1:]):
                parts.append((len(header) + first, payload.part(first, last)))
        else:
            parts.append((len(header), list(payload)))
        for offset, words in parts:
            if isinstance(words, Generated):
                if gaps and offset in gaps:
                    self.adc_idle(gaps[offset])
                self.adc_words(words)
                continue
            for position, word in enumerate(words):
                if gaps and offset + position in gaps:
                    self.adc_idle(gaps[offset + position])
                self.adc_word(word)

    # CFG SCRIPT

    def op(self, code, arg=0, *data, cost=0):
        self.cfg_ops.append((code, arg, list(data)))
        self.cursor += cost
        return len(self.cfg_ops) - 1

    def wait(self, run_time, strict=True):
        """Continue the clk_cfg script at run_time (rounded up to a clk_cfg edge)."""
        run_time = int(math.ceil(run_time))
        if run_time < self.cursor:
            raise ValueError(f"{self.name}: cfg wait for {run_time} but the script is at {self.cursor}")
        self.op(OP_WAIT_STRICT if strict else OP_WAIT, run_time)
        self.cursor = run_time + (run_time & 1)

    def wait_after(self, run_time):
        """Continue at run_time or, if the script is planned to be later, then."""
        self.wait(max(self.cursor, int(math.ceil(run_time))))

    def wait_more(self, cycles):
        self.wait(self.cursor + cycles, strict=False)

    def write(self, address, data, resp=OKAY, any_resp=False, quiet=False):
        """quiet: an ARM that must not restart the data path (armed or running)."""
        self.op(OP_WRITE, address | resp << 12 | int(any_resp) << 14 | int(quiet) << 15, data & MASK32,
                cost=ACCESS_CYCLES)
        issue = self.cursor - ACCESS_CYCLES
        if address == TABLE_DATA_LO and resp == OKAY:
            self.table_low = data & MASK32
        if address == TABLE_ADDR and resp == OKAY:
            self.table_address = data & 511
        if address == TABLE_DATA_HI and resp == OKAY:
            if issue < self.swap_at + 8:
                raise ValueError(f"{self.name}: table write at {issue} before the swap at {self.swap_at}")
            self.tables[1 - self.live][self.table_address] = (data & MASK32) << 32 | self.table_low
            self.table_address = (self.table_address + 1) & 511
        if address == LOOP_GAIN:
            self.kp, self.ki = data & 0xFF, (data >> 8) & 0xFF
            self.events.append((issue, "gains", None))
        return issue

    def read(self, address, expect=0, mask=MASK32, resp=OKAY, any_resp=False):
        self.op(OP_READ, address | resp << 12 | int(any_resp) << 14, expect & MASK32, mask & MASK32,
                cost=ACCESS_CYCLES)

    def read_either(self, address, first, second, mask=MASK32):
        self.op(OP_READ_EITHER, address, first & MASK32, second & MASK32, mask & MASK32, cost=ACCESS_CYCLES)

    def write_and_read(self, write_address, data, read_address, expect, mask=MASK32):
        """A write and a read presented in the same cycle."""
        self.op(OP_BOTH, write_address, data & MASK32, read_address, expect & MASK32, mask & MASK32,
                cost=2 * ACCESS_CYCLES)

    def read_beside_half_write(self, write_address, data, read_address, before, after, mask=MASK32, data_first=False):
        """A read presented beside the address alone of a write, or with data_first its data alone.

        The read gives before while the other half is withheld. That half then comes, the write is answered OKAY,
        and a second read of read_address gives after. The cost holds the three accesses and the cycles in which
        the half stays alone.
        """
        self.op(OP_HALF_WRITE, write_address | int(data_first) << 12, data & MASK32, read_address, before & MASK32,
                after & MASK32, mask & MASK32, cost=4 * ACCESS_CYCLES)

    def note(self, code):
        self.op(OP_NOTE, code)

    def load_table(self, words, only=None):
        """Write table words (to the loading table), only those listed or all non-None."""
        targets = only if only is not None else [a for a, w in enumerate(words) if w is not None]
        for address in targets:
            word = words[address]
            if self.table_address != address:
                self.write(TABLE_ADDR, address)
            if self.table_low != word & MASK32:
                self.write(TABLE_DATA_LO, word & MASK32)
            self.write(TABLE_DATA_HI, word >> 32)

    def load_segments(self, segments):
        words = table_from_segments(segments)
        count = 8 * len(segments)
        used = list(range(count))
        self.load_table(words, used)

    def live_table(self):
        table = self.tables[self.live]
        return [0 if w is None else w for w in table]

    def reset(self, mask, phase_ps=0, adc_ps=0, dsp_ps=0, cfg_ps=0, hold_read=False, at=None):
        """Assert the resets in mask (1 adc, 2 dsp, 4 cfg) at a clk_cfg drive point plus phase_ps.

        Each is released its own length later; the bench then reads ID in the first clk_cfg cycle
        (or, with hold_read, presents that read during a clk_dsp reset).
        """
        self.wait(self.cursor if at is None else at)
        start_ps = FIRST_EDGE_PS + self.cursor * self.dsp_period + CFG_DRIVE_PS + phase_ps
        releases = {}
        for bit, length in ((1, adc_ps), (2, dsp_ps), (4, cfg_ps)):
            if mask & bit:
                releases[bit] = start_ps + length
        self.op(OP_RESET, mask | int(hold_read) << 3, phase_ps, adc_ps, dsp_ps, cfg_ps)
        assert_time = self.to_cycles(start_ps)
        if mask & 1:
            self.events.append((assert_time, "adc_reset", self.to_cycles(releases[1])))
        if mask & 2:
            self.events.append((assert_time, "dsp_reset", self.to_cycles(releases[2])))
            self.live = 0
            self.table_address = 0
            self.table_low = 0
            self.kp = self.ki = 0
        last = max(releases.values())
        self.cursor = math.ceil(self.to_cycles(last)) + 2 + ACCESS_CYCLES
        return assert_time

    def reset_at_ps(self, mask, time_ps, **lengths):
        """Assert resets at an absolute bench time (ps)."""
        cycle = math.floor((time_ps - FIRST_EDGE_PS - CFG_DRIVE_PS) / self.dsp_period)
        cycle -= cycle & 1
        phase = time_ps - (FIRST_EDGE_PS + cycle * self.dsp_period + CFG_DRIVE_PS)
        return self.reset(mask, phase, at=cycle, **lengths)

    def reset_presented(self, address, delay_ps, length_ps, write=None, expect=0):
        """An access presented at a clk_cfg drive point and a clk_dsp reset delay_ps later, before the slave can
        take the access. It is accepted after the release and answered OKAY."""
        self.wait(self.cursor)
        start_ps = FIRST_EDGE_PS + self.cursor * self.dsp_period + CFG_DRIVE_PS + delay_ps
        release = self.to_cycles(start_ps + length_ps)
        self.op(OP_RESET_PRESENTED, address | int(write is not None) << 15, delay_ps, length_ps, (write or 0) & MASK32,
                expect & MASK32)
        self.events.append((self.to_cycles(start_ps), "dsp_reset", release))
        self.live = 0
        self.table_address = 0
        self.table_low = 0
        self.kp = self.ki = 0
        self.cursor = math.ceil(release) + 2 + 2 * ACCESS_CYCLES
        if write is not None:
            if address != LOOP_GAIN:
                raise ValueError(f"{self.name}: only a LOOP_GAIN write is modelled after a reset")
            self.kp, self.ki = write & 0xFF, (write >> 8) & 0xFF
            self.events.append((math.ceil(release), "gains", None))

    def adc_word_ps(self, cycle_index):
        """Bench time at which the word driven in clk_adc cycle cycle_index is captured."""
        return self.adc_edge_ps(cycle_index + 1)

    # PASSES

    def arm(self, start_time=None, gains=None, stop=False):
        """Arm a pass that starts at run time start_time (None: at once).

        With stop, CONTROL gets STOP and ARM together: the running pass ends and the next one starts at once,
        which needs an arm time already passed.
        """
        if stop and start_time is not None:
            raise ValueError(f"{self.name}: STOP and ARM together start at once")
        if gains is not None:
            self.write(LOOP_GAIN, gains[0] | gains[1] << 8)
        if start_time is not None:
            sta = self.sta_start + start_time
            self.write(ARM_TIME_LO, sta & MASK32)
            self.write(ARM_TIME_HI, sta >> 32)
            if self.cursor + ACCESS_CYCLES > start_time - 8:
                raise ValueError(f"{self.name}: arm at {self.cursor} too late for a start at {start_time}")
        if start_time is None:
            self.wait(self.cursor)
        issue = self.write(CONTROL, 3 if stop else 1)
        if stop:
            self.events.append((issue, "stop", None))
        # the tables swap at the start, so the next table can be written only after it
        self.swap_at = start_time if start_time is not None else issue + 2 * ACCESS_CYCLES
        self.live = 1 - self.live
        # SRAM content is undefined until written, so a pass on a table never written has no expected output
        if self.tables[self.live][0] is None:
            raise ValueError(f"{self.name}: pass armed on table {self.live}, which was never written")
        table = self.live_table()
        self.passes += 1
        if start_time is None:
            self.events.append((issue, "arm_now", (table, self.kp, self.ki)))
        else:
            self.events.append((start_time, "start", (table, self.kp, self.ki)))
        return table

    def stop(self, at=None):
        self.wait(self.cursor if at is None else at)
        issue = self.write(CONTROL, 2)
        self.events.append((issue, "stop", None))

    # FILES

    def run_description(self, end_cycle):
        run = Run()
        run.sta_start = self.sta_start
        run.ratio = self.adc_period / self.dsp_period
        run.end_cycle = end_cycle
        run.events = list(self.events)
        j = 0

        def cycle(valid, data):
            nonlocal j
            run.adc_times.append(self.to_cycles(self.adc_edge_ps(j + 1)))
            run.adc_valid.append(valid)
            run.adc_data.append(data)
            j += 1

        block = 0
        for code, arg in self.adc_ops:
            if code == ADC_PERIOD:
                continue
            if code == ADC_BLOCK:
                block = arg
            elif code == ADC_GENERATE:
                for word in Generated(arg, block & 0xFFFF, block >> 16).words():
                    cycle(True, word)
            elif code == ADC_WAIT:
                while self.sta_at_ps(self.adc_edge_ps(j) + ADC_DRIVE_PS) < arg:
                    cycle(False, IDLE_DATA)
            elif code == ADC_WORD:
                cycle(True, arg)
            elif code == ADC_IDLE:
                for _ in range(arg):
                    cycle(False, IDLE_DATA)
        while run.adc_times[-1] < end_cycle:
            cycle(False, IDLE_DATA)
        return run

    # MODEL-DEPENDENT CHECKS

    def read_model(self, address, value, mask=MASK32):
        """Read a register whose expected value the model gives: value(expected) -> int."""
        self.op(OP_READ, address, value, mask, cost=ACCESS_CYCLES)

    def check_log(self, pass_number, first=0, count=None, planned=64):
        """Read back log entries first.. of a pass over AXI and compare them with the model."""
        at = self.cursor
        cost = 3 * ACCESS_CYCLES * (count if count is not None else planned)

        def entries(expected):
            log = [item for item in expected.nominal.log if item[0] == pass_number]
            last = len(log) if count is None else first + count
            if last > len(log) or first >= last:
                expected.fail(f"log check of entries {first}..{last} but the pass has {len(log)}")
            for n in range(first, last):
                if log[n][3].start > at - 32:
                    expected.fail(f"log entry {n} written at {log[n][3].start}, read at {at}")
                if n + 256 < len(log) and log[n + 256][3].start < at + cost:
                    expected.fail(f"log entry {n} overwritten before it is read")
            return log[first:last]

        def count_of(expected):
            return len(entries(expected))

        def index_of(expected):
            item = entries(expected)[0]
            return expected.nominal.log.index(item)

        self.op(OP_LOG_CHECK, count_of, index_of, first & 255, cost=cost)

    def expect_log(self, first, entries):
        """Read log entries from first on (a number, or a function of the model's results that gives the entry's
        place) and compare each with a frame number and a set of flags (fill, late, corrupt, loss) given here."""
        names = ("fill", "late", "corrupt", "loss")
        words = [number & 0x1FFFF | sum(1 << (28 + k) for k, name in enumerate(names) if name in flags)
                 for number, flags in entries]
        self.op(OP_LOG_EXPECT, first, len(words), *words, cost=3 * ACCESS_CYCLES * len(words))

    def pass_counts(self, pass_number):
        """Read LOG_COUNT, FRAME_COUNT and ERROR_COUNT of a pass that has ended."""
        def flags(expected, name):
            return sum(1 for p, _, _, unit in expected.nominal.log if p == pass_number and unit.flags[name])

        def log_count(expected):
            return sum(1 for p, _, _, _ in expected.nominal.log if p == pass_number)

        self.read_model(LOG_COUNT, log_count)
        self.read_model(FRAME_COUNT, lambda e: flags(e, "fill") | flags(e, "late") << 16)
        self.read_model(ERROR_COUNT, lambda e: flags(e, "corrupt") | flags(e, "loss") << 16)

    def pass_counters(self, pass_number):
        """LOG_COUNT, FRAME_COUNT, ERROR_COUNT and PAIR_COUNT, with the model's count of the pass's own log entries
        and delivered pairs before the reads. No entry or pair may fall near the reads."""
        at = self.cursor
        cost = 4 * ACCESS_CYCLES
        window = (at - 64, at + cost + 64)

        def counts(expected):
            values = set()
            for result in expected.results:
                log = [unit for p, _, _, unit in result.log if p == pass_number]
                if any(window[0] <= unit.start <= window[1] for unit in log):
                    expected.fail(f"pass {pass_number}: a log entry falls near the counter reads at {at}")
                units = [unit for unit in log if unit.start < at]
                pairs = []
                for seg in result.segments:
                    if seg.pass_number == pass_number:
                        pairs += seg.pair_times[UNDELIVERED_PAIRS:]
                if any(window[0] <= time <= window[1] for time in pairs):
                    expected.fail(f"pass {pass_number}: pairs flow at the counter reads at {at}")

                def flags(name):
                    return sum(1 for unit in units if unit.flags[name])

                values.add((len(units), flags("fill") | flags("late") << 16, flags("corrupt") | flags("loss") << 16,
                            sum(1 for time in pairs if time < at)))
            if len(values) != 1:
                expected.fail(f"pass {pass_number}: counters at {at} differ between timings: {sorted(values)}")
            return values.pop()

        self.op(OP_PASS_COUNTS, pass_number, *[lambda e, n=n: counts(e)[n] for n in range(4)], cost=cost)

    def pps(self, level):
        self.op(OP_PPS, level, cost=2)
        return self.cursor

    def check_pps(self, pass_number, pps_time):
        """PPS_TIME is compared with what the bench drove; PPS_FRAME with the units around the edge."""
        def candidate(expected, back):
            units = [unit for p, _, _, unit in expected.nominal.log
                     if p == pass_number and unit.kind != "skip" and unit.start < pps_time]
            if not units:
                expected.fail("no frame handed over before the PPS edge")
            near = [unit.start for unit in units[-2:]]
            if pps_time - near[-1] < 64:
                expected.fail(f"PPS edge at {pps_time} too close to a hand-over at {near[-1]}")
            return units[-1 - back].number if len(units) > back else units[-1].number

        self.op(OP_PPS_CHECK, 0, lambda e: candidate(e, 0), lambda e: candidate(e, 1), cost=3 * ACCESS_CYCLES)

    def test_mode_pps(self, captures):
        """Test mode with scan_clk low and PPS pulses in shift: PPS_TIME must keep its value."""
        span_ns = 300 + 500 + 300 + 500 + captures * (400 + 300 + 500) + 200 + 300
        self.op(OP_TEST_MODE, captures, cost=math.ceil(span_ns * 1000 / self.dsp_period) + 4 * ACCESS_CYCLES + 2)

    def pair_count(self):
        self.op(OP_PAIR_COUNT, 0, cost=ACCESS_CYCLES)

    def figure_rate(self, ordinal, first, count):
        self.op(OP_FIGURE_RATE, ordinal, first, count)

    def figure_loop(self, on, off):
        self.op(OP_FIGURE_LOOP, on, off)
