from drfe_dsp import MASK32, MASK48, pair_positions, signed, TAPS

FRAME_WORDS = 1024
HEADER_WORDS = 8
PAYLOAD_WORDS = 1016
FRAME_LENGTH_UNITS = 512
STRIDE = 117188
BUFFER_WORDS = 2048
QUEUE_ENTRIES = 4
CUT_CYCLES = 64
FILL_MARGIN = 16
LAST_FRAME = 117187
SPARE_FILL_LIMIT = 4608     # rule 1 takes d = 1 after a fill numbered LAST_FRAME below this many fills
EARLY_MARGIN = 4            # a header this many cycles and (7 n >> 6) more before its frame time is early
ID_VALUE = 0x44524645
UNDELIVERED_PAIRS = 11     # last pairs made before a pass end or a data-path restart


# VDIF HEADERS

def frame_index(seconds, number):
    return (seconds * STRIDE + number) & MASK48


def vdif_header(seconds, number, epoch=40, length=FRAME_LENGTH_UNITS, legacy=0, version=0,
                invalid=0, station=0x4168, thread=0, extra=(0, 0, 0, 0)):
    word0 = (invalid & 1) << 31 | (legacy & 1) << 30 | (seconds & 0x3FFFFFFF)
    word1 = (epoch & 0x3F) << 24 | (number & 0xFFFFFF)
    word2 = (version & 7) << 29 | (length & 0xFFFFFF)
    word3 = 1 << 31 | 7 << 26 | (thread & 0x3FF) << 16 | (station & 0xFFFF)
    return [word0, word1, word2, word3] + [value & MASK32 for value in extra]


def looks_like_word2(word):
    return (word >> 29) & 7 == 0 and word & 0xFFFFFF == FRAME_LENGTH_UNITS


# GENERATED PAYLOAD

class Generated:
    """Payload words from xorshift32; each byte is a sample part, shifted right (arithmetic) by shift."""

    def __init__(self, seed, count, shift):
        if not 0 < seed <= MASK32:
            raise ValueError("seed must be a nonzero 32-bit value")
        self.seed = seed
        self.count = count
        self.shift = shift
        self._words = None

    @staticmethod
    def step(state):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        return state

    def state_after(self, steps):
        state = self.seed
        for _ in range(steps):
            state = self.step(state)
        return state

    def part(self, first, last):
        return Generated(self.state_after(first), last - first, self.shift)

    def words(self):
        if self._words is None:
            words = []
            state = self.seed
            for _ in range(self.count):
                state = self.step(state)
                word = 0
                for lane in range(4):
                    value = ((state >> (8 * lane)) & 0xFF)
                    value = (value - 256 if value & 0x80 else value) >> self.shift
                    word |= (value & 0xFF) << (8 * lane)
                if looks_like_word2(word):
                    word |= 1 << 29
                words.append(word)
            self._words = words
        return self._words

    def __len__(self):
        return self.count


# FRAME ALIGNER (clk_adc)

HUNT, CONFIRM, HEADER, PAYLOAD, PAD = range(5)


class Aligner:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = HUNT
        self.h1 = None
        self.h2 = None
        self.gap = 0
        self.loss = False
        self.count = 0
        self.header = []
        self.pushed = False
        self.pad_left = 0

    def passes(self, word):
        return self.h2 is not None and looks_like_word2(word) and not (self.h2 >> 30) & 1

    def step(self, valid, data, can_push):
        """One clk_adc cycle; returns a list of events."""
        events = []
        if self.state == PAD:
            events.append(("write", 0))
            self.pad_left -= 1
            if self.pad_left == 0:
                self.state = HUNT
            if valid:
                self.h2, self.h1 = self.h1, data
            return events

        if not valid:
            self.gap += 1
            if self.gap == CUT_CYCLES:
                if self.state == PAYLOAD:
                    events.append(("cut", self.count))
                    self.loss = True
                    if self.pushed and self.count < PAYLOAD_WORDS:
                        self.state = PAD
                        self.pad_left = PAYLOAD_WORDS - self.count
                    else:
                        self.state = HUNT
                elif self.state == CONFIRM or (self.state == HEADER and self.header):
                    # a gap between frames in track is not a gap during a header
                    events.append(("gap", self.state))
                    if self.state == HEADER:
                        self.loss = True
                    self.state = HUNT
            return events
        self.gap = 0

        if self.state == HUNT:
            if self.passes(data):
                self.state = CONFIRM
                self.count = 0
                events.append(("candidate", None))
        elif self.state == CONFIRM:
            self.count += 1
            if self.count == FRAME_WORDS:
                if self.passes(data):
                    self.state = HEADER
                    self.header = [self.h2, self.h1, data]
                    events.append(("confirmed", None))
                else:
                    self.state = HUNT
                    events.append(("unconfirmed", None))
        elif self.state == HEADER:
            self.header.append(data)
            if len(self.header) == 3 and not self.passes(data):
                # a frame discarded at a loss of sync counts as dropped by the aligner
                self.state = HUNT
                self.loss = True
                events.append(("lost", None))
            elif len(self.header) == HEADER_WORDS:
                seconds = self.header[0] & 0x3FFFFFFF
                number = self.header[1] & 0xFFFFFF
                if can_push:
                    events.append(("push", (frame_index(seconds, number), number, self.loss)))
                    self.loss = False
                    self.pushed = True
                else:
                    events.append(("drop", (frame_index(seconds, number), number)))
                    self.loss = True
                    self.pushed = False
                self.state = PAYLOAD
                self.count = 0
        elif self.state == PAYLOAD:
            if self.pushed:
                events.append(("write", data))
            self.count += 1
            if self.count == PAYLOAD_WORDS:
                self.state = HEADER
                self.header = []
        self.h2, self.h1 = self.h1, data
        return events


# LOG ENTRIES

def log_entry(number, tag, address, fill=False, late=False, corrupt=False, loss=False):
    return ((number & 0x1FFFF) | (tag & MASK32) << 17 | (address & 0x7FF) << 49
            | int(fill) << 60 | int(late) << 61 | int(corrupt) << 62 | int(loss) << 63)


class Timing:
    """Latencies inside the block that the interface leaves open, in cycles."""

    def __init__(self, to_dsp=4, to_adc=4, window=6, take=1, start=1, tag=1, axi=8, queue=0,
                 release=20, lag=0, turn=5):
        self.to_dsp = to_dsp      # clk_adc state seen in clk_dsp (pointers, header queue)
        self.to_adc = to_adc      # clk_dsp state and restarts seen in clk_adc
        self.window = window      # words held by the sample window ahead of the lanes
        self.take = take          # reader decision to first word
        self.start = start        # registered sta_time to pass start
        self.tag = tag            # sta_time register stages ahead of the tag
        self.axi = axi            # AXI write presented to its effect in clk_dsp
        self.queue = queue        # pushed header to the reader seeing it
        self.release = release    # clk_adc cycles from a restart's release to the aligner hunting
        self.lag = lag            # header taken to its tag, which also starts the fill timer
        self.turn = turn          # last word of a frame or fill handed over to the next one taken

    def __repr__(self):
        return "Timing(" + ", ".join(f"{k}={v}" for k, v in vars(self).items()) + ")"


# The interface leaves these latencies open, so a run is accepted only when every setting below
# gives the same stream, the same log and the same pass lengths. Tags may differ within the tolerance.
NOMINAL = Timing()
VARIANTS = [NOMINAL,
            Timing(2, 2, 3, 0, 1, 0, 4, 0, 0, 0, 1),
            Timing(7, 7, 10, 3, 2, 2, 16, 44, 60, 60, 7),
            Timing(3, 6, 4, 2, 1, 1, 12, 10, 40, 20, 3),
            Timing(6, 3, 8, 1, 2, 0, 6, 36, 5, 50, 6),
            Timing(5, 5, 6, 1, 1, 1, 10, 12, 30, 10, 4)]


# CYCLE MODEL OF BOTH FAST DOMAINS

class Delayed:
    """A value recorded over time and read back with monotonic query times."""

    def __init__(self, time, value):
        self.items = [(time, value)]
        self.cursor = 0

    def set(self, time, value):
        self.items.append((time, value))

    def at(self, time):
        items = self.items
        while self.cursor + 1 < len(items) and items[self.cursor + 1][0] <= time:
            self.cursor += 1
        return items[self.cursor][1]


class PushedFrame:
    def __init__(self, index, number, loss, written, arrival, free):
        self.index = index
        self.number = number
        self.loss = loss
        self.address = written % BUFFER_WORDS
        self.first = written
        self.arrival = arrival
        self.free = free
        self.words = []


class Unit:
    def __init__(self, kind, number, address, flags, start, frame=None):
        self.kind = kind          # frame, fill, zero (corrupt header) or skip (late header)
        self.number = number
        self.address = address
        self.flags = flags
        self.start = start
        self.frame = frame

    def key(self):
        return (self.kind, self.number, self.address, tuple(sorted(self.flags.items())))

    def words(self):
        if self.kind == "frame":
            return self.frame.words
        if self.kind in ("fill", "zero"):
            return [0] * PAYLOAD_WORDS
        return []


class Segment:
    """One data-path run, from a restart to the next."""

    def __init__(self, start, table, kp, ki, pass_number):
        self.start = start
        self.table = table
        self.kp = kp
        self.ki = ki
        self.pass_number = pass_number
        self.end = None
        self.end_reason = None
        self.units = []
        self.pair_times = []
        self.margins = []

    def stream(self):
        words = []
        for unit in self.units:
            words += unit.words()
        return words

    def delivered(self):
        return max(0, len(self.pair_times) - UNDELIVERED_PAIRS)


def flags_of(fill=False, late=False, corrupt=False, loss=False):
    return {"fill": fill, "late": late, "corrupt": corrupt, "loss": loss}


class System:
    """Replays one bench run through both fast domains with one set of latencies."""

    def __init__(self, run, timing):
        self.run = run
        self.t = timing

    # events

    def schedule(self, time, kind, args=None):
        self.sequence += 1
        self.events.append((time, self.sequence, kind, args))
        self.events.sort(key=lambda event: (event[0], event[1]))

    def open_segment(self, time):
        t = self.t
        self.seg = Segment(time, self.table, self.gains[0], self.gains[1], self.pass_number)
        self.segments.append(self.seg)
        self.queue = []
        self.pending_push = []
        self.pending_skips = []
        self.expected = None
        self.jump = None
        self.spare_fill = False
        self.last_taken = None
        self.last_arrival = None
        self.fills = 0
        self.reader_ready = time
        self.availability = []
        self.buffer_word = []
        self.handed = 0
        self.positions = pair_positions(self.table, 1 << 40)
        self.next_pair = next(self.positions, None)
        self.written = 0
        self.pushed = 0
        self.taken = 0
        self.released = 0
        self.frame = None
        self.written_view = Delayed(time, 0)
        self.released_view = Delayed(time, (0, 0))
        self.adc_from = time + (t.to_adc + t.release) * self.run.ratio
        if self.adc_reset is not None:
            self.adc_from = max(self.adc_from, self.adc_reset[1] + (t.to_adc + t.release) * self.run.ratio)
        self.aligner_fresh = True
        if self.next_pair is None:
            self.end_pass(time, "end")

    def close_segment(self, time, reason):
        if self.seg is not None:
            self.seg.end = time
            self.seg.end_reason = reason
        self.seg = None
        self.adc_from = None

    def end_pass(self, time, reason):
        self.running = False
        self.close_segment(time, reason)

    def handle(self, time, kind, args):
        t = self.t
        if kind == "start":
            if self.running or time < self.dsp_reset_until:
                raise ValueError(f"pass start at {time} while running or in reset")
            self.running = True
            self.pass_number += 1
            self.table, kp, ki = args
            self.gains = (kp, ki)
            self.log_count[self.pass_number] = 0
            self.pass_starts.append(time + t.start)
            self.open_segment(time + t.start)
        elif kind == "stop":
            if self.running:
                self.end_pass(time, "stop")
        elif kind == "adc_reset":
            self.adc_reset = (time, args)
            if self.seg is not None:
                self.schedule(time + t.to_dsp, "close")
            if self.running:
                self.schedule(args + t.to_dsp + 2, "resume")
        elif kind == "close":
            self.close_segment(time, "adc_reset")
        elif kind == "resume":
            if self.running and self.seg is None:
                self.open_segment(time)
        elif kind == "gains":
            # a pass keeps the gains of its start here, so a run may change them only between passes
            if self.running:
                raise ValueError(f"LOOP_GAIN written at {time} during a pass")
        elif kind == "dsp_reset":
            self.dsp_reset_until = args
            self.running = False
            self.close_segment(time, "dsp_reset")
        else:
            raise ValueError(kind)

    # clk_adc

    def adc_edge(self, time, valid, data):
        t = self.t
        in_reset = self.adc_reset is not None and self.adc_reset[0] <= time < self.adc_reset[1] + 2
        active = self.seg is not None and self.adc_from is not None and time >= self.adc_from and not in_reset
        if not active:
            self.aligner_fresh = True
            return
        if self.aligner_fresh:
            self.aligner.reset()
            self.aligner_fresh = False
        released, taken = self.released_view.at(time - t.to_adc * self.run.ratio)
        free = BUFFER_WORDS - (self.written - released)
        queue_used = self.pushed - taken
        can_push = queue_used < QUEUE_ENTRIES and free >= PAYLOAD_WORDS
        for kind, info in self.aligner.step(valid, data, can_push):
            if kind == "write":
                self.written += 1
                self.frame.words.append(info)
                self.written_view.set(time, self.written)
            elif kind == "push":
                index, number, loss = info
                self.frame = PushedFrame(index, number, loss, self.written, time + t.to_dsp + t.queue, free)
                self.pending_push.append(self.frame)
                self.pushed += 1
                self.seg.margins.append((free - PAYLOAD_WORDS, QUEUE_ENTRIES - 1 - queue_used))
            elif kind == "drop":
                self.frame = None
                self.drops.append((time, info, free, queue_used))
                self.seg.margins.append((free - PAYLOAD_WORDS, QUEUE_ENTRIES - 1 - queue_used))
            else:
                self.notes.append((time, kind, info))

    # clk_dsp

    def dsp_edge(self, cycle):
        t = self.t
        seg = self.seg
        while self.pending_push and self.pending_push[0].arrival <= cycle:
            frame = self.pending_push.pop(0)
            self.queue.append(frame)
        written = self.written_view.at(cycle - t.to_dsp)

        while self.pending_skips and self.pending_skips[0] <= written:
            self.pending_skips.pop(0)
            self.released += PAYLOAD_WORDS
            self.released_view.set(cycle, (self.released, self.taken))

        if self.handed == len(self.availability) and cycle >= self.reader_ready:
            unit = None
            if self.queue:
                unit = self.take_header(cycle)
            elif self.last_taken is not None:
                n = self.fills + 1
                if cycle - self.last_taken >= 1024 * n + FILL_MARGIN + (7 * n >> 6):
                    self.fills = n
                    if self.pending_push:
                        self.fill_margins.append(self.pending_push[0].arrival - cycle)
                    # a skipped payload still being written holds the read pointer at its start
                    if self.pending_skips:
                        address = (self.pending_skips[0] - PAYLOAD_WORDS) % BUFFER_WORDS
                    else:
                        address = (self.taken * PAYLOAD_WORDS) % BUFFER_WORDS
                    unit = Unit("fill", (self.expected % STRIDE) & 0x1FFFF, address, flags_of(fill=True), cycle)
                    if unit.number == LAST_FRAME:
                        self.spare_fill = True
                    self.expected = (self.expected + 1) & MASK48
                    self.jump = None
                    self.availability += [cycle + t.take] * PAYLOAD_WORDS
                    self.buffer_word += [False] * PAYLOAD_WORDS
            if unit is not None:
                seg.units.append(unit)
                taken = cycle + (t.lag if unit.kind != "fill" else 0)
                entry = log_entry(unit.number, self.run.sta_start + taken - t.tag, unit.address, **unit.flags)
                self.log.append((seg.pass_number, self.log_count[seg.pass_number], entry, unit))
                self.log_count[seg.pass_number] += 1
                self.reader_ready = cycle + 1

        if self.handed < len(self.availability) and self.next_pair is not None:
            limit = (max(self.next_pair) + TAPS - 1) // 2 + t.window
            source = self.availability[self.handed]
            ready = source[0] < written if isinstance(source, tuple) else source <= cycle
            if ready and self.handed <= limit:
                self.handed += 1
                if self.handed == len(self.availability):
                    self.reader_ready = max(self.reader_ready, cycle + t.turn)

        if self.running and self.next_pair is not None:
            need = (max(self.next_pair) + TAPS - 1) // 2
            if need < self.handed:
                seg.pair_times.append(cycle)
                low = min(self.next_pair) // 2
                self.next_pair = next(self.positions, None)
                if self.next_pair is None:
                    self.end_pass(cycle + 1, "end")
                    return
                for word in range(low, min(self.next_pair) // 2):
                    if word < len(self.buffer_word) and self.buffer_word[word]:
                        self.released += 1
                self.released_view.set(cycle, (self.released, self.taken))

    def take_header(self, cycle):
        frame = self.queue.pop(0)
        self.taken += 1
        index, number = frame.index, frame.number
        flags = flags_of(loss=frame.loss)
        if self.expected is None:
            kind = "frame"
            self.expected = (index + 1) & MASK48
        else:
            d = signed(index - self.expected, 48)
            from_jump = signed(index - self.jump, 48) if self.jump is not None else None
            spare = self.spare_fill and self.fills < SPARE_FILL_LIMIT
            # early after a fill: reached the queue less than 1024 n - 4 - (7 n >> 6) after the last header
            n = self.fills + 1
            early = self.fills > 0 and frame.arrival - self.last_arrival < 1024 * n - EARLY_MARGIN - (7 * n >> 6)
            spare_late = spare and early and d == 0
            if (d == 0 and not spare_late) or (d == 1 and (number <= 1 or spare)):
                kind = "frame"
                self.expected = (index + 1) & MASK48
                self.jump = None
                self.spare_fill = False
            elif from_jump is not None and (from_jump == 1 or (from_jump == 2 and number <= 1)):
                kind = "frame"
                flags = flags_of(late=True, corrupt=True, loss=frame.loss)
                self.expected = (index + 1) & MASK48
                self.jump = None
                self.spare_fill = False
            elif -4 <= d <= -1 or spare_late:
                kind = "skip"
                flags = flags_of(late=True, loss=frame.loss)
            else:
                kind = "zero"
                flags = flags_of(corrupt=True, loss=frame.loss)
                if (self.expected % STRIDE) & 0x1FFFF == LAST_FRAME:
                    self.spare_fill = True
                self.expected = (self.expected + 1) & MASK48
                self.jump = index
            if self.fills >= SPARE_FILL_LIMIT:
                self.spare_fill = False
        if self.last_taken is not None:
            n = self.fills + 1
            self.fill_margins.append(self.last_taken + 1024 * n + FILL_MARGIN + (7 * n >> 6) - frame.arrival)
        self.last_taken = cycle + self.t.lag
        self.last_arrival = frame.arrival
        self.fills = 0
        unit = Unit(kind, number & 0x1FFFF, frame.address, flags, cycle, frame)
        if kind == "frame":
            self.availability += [(frame.first + k,) for k in range(PAYLOAD_WORDS)]
            self.buffer_word += [True] * PAYLOAD_WORDS
        else:
            self.pending_skips.append(frame.first + PAYLOAD_WORDS)
            if kind == "zero":
                self.availability += [cycle + self.t.take] * PAYLOAD_WORDS
                self.buffer_word += [False] * PAYLOAD_WORDS
        self.released_view.set(cycle, (self.released, self.taken))
        return unit

    # whole run

    def simulate(self):
        run = self.run
        self.aligner = Aligner()
        self.aligner_fresh = True
        self.segments = []
        self.log = []
        self.log_count = {}
        self.drops = []
        self.notes = []
        self.fill_margins = []
        self.pass_starts = []
        self.running = False
        self.pass_number = -1
        self.table = None
        self.gains = (0, 0)
        self.dsp_reset_until = -1
        self.adc_reset = None
        self.seg = None
        self.adc_from = None
        self.events = []
        self.sequence = 0
        for time, kind, args in run.events:
            if kind in ("stop", "arm_now", "gains"):
                time += self.t.axi
                kind = "start" if kind == "arm_now" else kind
            self.schedule(time, kind, args)

        adc_index = 0
        adc_count = len(run.adc_times)
        cycle = 0
        while cycle <= run.end_cycle:
            while adc_index < adc_count and run.adc_times[adc_index] <= cycle:
                self.adc_edge(run.adc_times[adc_index], run.adc_valid[adc_index], run.adc_data[adc_index])
                adc_index += 1
            while self.events and self.events[0][0] <= cycle:
                time, _, kind, args = self.events.pop(0)
                self.handle(time, kind, args)
            if self.seg is not None:
                self.dsp_edge(cycle)
            cycle += 1
        if self.seg is not None:
            self.close_segment(run.end_cycle, "run end")
        return self
