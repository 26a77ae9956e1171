import math
from collections import defaultdict, deque

TONES = 2
ID_VALUE = 0x54534500

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

STOPPED = "STOPPED"
SILENT = "SILENT"
RUN = "RUN"
HOLD = "HOLD"

READ_PIPELINE = 4
CORRECTED_DELAY = 5
SEGMENT_WORDS = 8
QUEUE_WORDS = 256

UNDERRUN = 8
TRIG_DROP = 12
FRAMING = 16
UNCORRECTABLE = 20
CORRECTED = 24
BAD_DEST = 28


# rounding and tables

def round_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def sine_tables():
    base = []
    for i in range(65):
        exact = 32767 * math.sin(math.pi * i / 128)
        # a value this close to a tie would make the table depend on the float library
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
        base.append(round_away(exact))
    slope = [base[i + 1] - base[i] for i in range(64)]
    return base, slope


SINE_BASE, SINE_SLOPE = sine_tables()


def sine(u):
    quadrant = (u >> 17) & 3
    r = u & 0x1FFFF
    if quadrant & 1:
        r ^= 0x1FFFF
    index = r >> 11
    fraction = r & 0x7FF
    magnitude = SINE_BASE[index] + ((SINE_SLOPE[index] * fraction + 1024) >> 11)
    return -magnitude if quadrant & 2 else magnitude


def calibrate(entry, amplitude):
    base = entry & MASK16
    slope = (entry >> 16) & MASK16
    g = (amplitude >> 12) & 0xFF
    return (base + ((slope * g + 128) >> 8)) & MASK16


def scale(s, c):
    y = s * c
    return (y + (1 << 15) - (1 if y < 0 else 0)) >> 16


def saturate(value):
    return max(-32768, min(32767, value))


def pack_samples(sample0, sample1):
    return ((sample1 & MASK16) << 16) | (sample0 & MASK16)


# sec-ded (64,57)

DATA_POSITIONS = [i for i in range(1, 64) if i & (i - 1)]
assert len(DATA_POSITIONS) == 57


def encode(data):
    code = 0
    for k, position in enumerate(DATA_POSITIONS):
        if (data >> k) & 1:
            code |= 1 << position
    for k in range(6):
        parity = 0
        for position in DATA_POSITIONS:
            if position & (1 << k):
                parity ^= (code >> position) & 1
        code |= parity << (1 << k)
    overall = bin(code >> 1).count("1") & 1
    return code | overall


def decode(code):
    syndrome = 0
    for i in range(1, 64):
        if (code >> i) & 1:
            syndrome ^= i
    parity = bin(code).count("1") & 1
    status = "ok"
    if parity:
        code ^= 1 << syndrome
        status = "corrected"
    elif syndrome:
        return 0, "uncorrectable"
    data = 0
    for k, position in enumerate(DATA_POSITIONS):
        if (code >> position) & 1:
            data |= 1 << k
    return data, status


# segments

class Segment:
    def __init__(self, f=(0, 0, 0, 0), a=(0, 0, 0, 0), p=(0, 0, 0, 0), duration=8,
                 wait=False, frame=False, clear=False, reserved=0):
        self.f = [v & MASK48 for v in f]
        self.a = [v & ((1 << 28) - 1) for v in a]
        self.p = [v & MASK32 for v in p]
        self.duration = duration & MASK16
        self.wait = bool(wait)
        self.frame = bool(frame)
        self.clear = bool(clear)
        self.reserved = reserved & 0x1F
        self.bad = False

    @property
    def flags(self):
        return int(self.wait) | (int(self.frame) << 1) | (int(self.clear) << 2) | (self.reserved << 3)

    @property
    def length(self):
        return max(self.duration, 8)

    def pack(self):
        bits = 0
        for i in range(4):
            bits |= self.f[i] << (48 * i)
            bits |= self.a[i] << (192 + 28 * i)
            bits |= self.p[i] << (304 + 32 * i)
        bits |= self.duration << 432
        bits |= self.flags << 448
        return bits

    @classmethod
    def unpack(cls, bits):
        f = [(bits >> (48 * i)) & MASK48 for i in range(4)]
        a = [(bits >> (192 + 28 * i)) & ((1 << 28) - 1) for i in range(4)]
        p = [(bits >> (304 + 32 * i)) & MASK32 for i in range(4)]
        duration = (bits >> 432) & MASK16
        flags = (bits >> 448) & 0xFF
        return cls(f, a, p, duration, flags & 1, (flags >> 1) & 1, (flags >> 2) & 1, flags >> 3)

    def words(self):
        bits = self.pack()
        return [(bits >> (57 * w)) & ((1 << 57) - 1) for w in range(SEGMENT_WORDS)]

    def codewords(self, errors=None):
        result = []
        for w, data in enumerate(self.words()):
            code = encode(data)
            for position in (errors or {}).get(w, ()):
                code ^= 1 << position
            result.append(code)
        return result


def segment_from_codewords(codes):
    bits = 0
    corrected = 0
    bad = False
    for w, code in enumerate(codes):
        data, status = decode(code)
        bits |= data << (57 * w)
        corrected += status == "corrected"
        bad |= status == "uncorrectable"
    segment = Segment.unpack(bits)
    segment.bad = bad
    return segment, corrected


# engine

class Cascade:
    def __init__(self, width):
        self.mask = (1 << width) - 1
        self.x = self.d1 = self.d2 = self.d3 = 0

    def load(self, coefficients, keep_x=False):
        if not keep_x:
            self.x = coefficients[0]
        self.d1, self.d2, self.d3 = coefficients[1], coefficients[2], coefficients[3]

    def advance(self):
        self.x = (self.x + self.d1) & self.mask
        self.d1 = (self.d1 + self.d2) & self.mask
        self.d2 = (self.d2 + self.d3) & self.mask


class Buffer:
    def __init__(self, segment, complete):
        self.segment = segment
        self.complete = complete


class Tone:
    def __init__(self):
        self.trig_history = [0, 0]
        self.reset()

    def reset(self):
        self.freq = Cascade(48)
        self.amp = Cascade(28)
        self.phase = Cascade(32)
        self.acc = 0
        self.state = STOPPED
        self.muted = False
        self.last_load = -1000
        self.run_last = None
        self.action = None
        self.next_state = STOPPED
        self.next_muted = False
        self.rotation = 0
        self.buffers = []
        self.committed = deque()
        self.reading = None
        self.read_start = None
        self.partial = []
        self.write_register = None
        self.loads = []


class Engine:
    """Cycle model of the whole engine. Edges are numbered as the testbench counts them."""

    def __init__(self, tones=TONES, commit_delay=0, refuse_every=1):
        self.tones = tones
        self.commit_delay = commit_delay
        self.refuse_every = refuse_every
        self.cal = [[None] * 256 for _ in range(tones)]
        self.tone = [Tone() for _ in range(tones)]
        self.pending = deque()
        self.pipeline = deque([None] * 9)
        self.output = {}
        self.events = []
        self.in_reset = False
        self.reset_registers()

    def reset_registers(self):
        self.ctrl = 0
        self.beam = 0x24 & ((1 << (2 * self.tones)) - 1)
        self.flags = 0
        self.irq_enable = 0
        self.counts = [[0, 0, 0, 0] for _ in range(self.tones)]
        self.scheduled = defaultdict(list)
        self.skid = deque()
        self.tready = False
        for tone in self.tone:
            tone.reset()

    # stimulus

    def push(self, edge, dest, last, code):
        self.pending.append((edge, dest, last, code))

    def flush(self):
        self.pending.clear()

    # registers

    def _flag(self, bit, tone=None):
        self.flags |= 1 << (bit + (tone or 0))

    def _count(self, tone, which, amount=1):
        self.counts[tone][which] = min(255, self.counts[tone][which] + amount)

    def _later(self, n, bit, tone=None, which=None):
        self.scheduled[n].append((bit, tone, which))

    def status(self):
        value = self.flags
        for t, tone in enumerate(self.tone):
            if tone.state in (RUN, HOLD):
                value |= 1 << t
        return value

    def sticky_mask(self):
        mask = 1 << BAD_DEST
        for bit in (UNDERRUN, TRIG_DROP, FRAMING, UNCORRECTABLE, CORRECTED):
            mask |= ((1 << self.tones) - 1) << bit
        return mask

    def queue_status(self, t, edge):
        tone = self.tone[t]
        unread = SEGMENT_WORDS * len(tone.committed)
        if tone.reading is not None:
            unread += SEGMENT_WORDS - min(SEGMENT_WORDS, max(0, edge - tone.read_start))
        complete = sum(1 for b in tone.buffers if b.complete <= edge)
        return unread | (complete << 16)

    def irq(self):
        return int(bool(self.flags & self.irq_enable))

    def read(self, address, edge):
        """Returns (data, error) for an access performed before this edge's update."""
        address &= 0xFFC
        if self.in_reset:
            return 0, True
        if address >= 0x400:
            t = (address >> 10) - 1
            if t >= self.tones or (self.ctrl >> t) & 1:
                return 0, True
            return self.cal[t][(address >> 2) & 0xFF], False
        if address == 0x000:
            return ID_VALUE + self.tones, False
        if address == 0x004:
            return self.ctrl, False
        if address == 0x008:
            return self.beam, False
        if address == 0x00C:
            return self.status(), False
        if address == 0x010:
            return self.irq_enable, False
        for t in range(self.tones):
            if address == 0x020 + 0x10 * t:
                return self.queue_status(t, edge), False
            if address == 0x024 + 0x10 * t:
                c = self.counts[t]
                return c[0] | (c[1] << 8) | (c[2] << 16) | (c[3] << 24), False
        return 0, True

    def write(self, address, data, strobe=0xF):
        """Returns the error response of a write performed before this edge's update."""
        address &= 0xFFC
        if self.in_reset:
            return True
        mask = 0
        for b in range(4):
            if (strobe >> b) & 1:
                mask |= 0xFF << (8 * b)
        if address >= 0x400:
            t = (address >> 10) - 1
            if t >= self.tones or (self.ctrl >> t) & 1 or strobe != 0xF:
                return True
            self.cal[t][(address >> 2) & 0xFF] = data & MASK32
            return False
        if address == 0x000:
            return False
        if address == 0x004:
            self.ctrl = ((self.ctrl & ~mask) | (data & mask)) & ((1 << self.tones) - 1)
            return False
        if address == 0x008:
            self.beam = ((self.beam & ~mask) | (data & mask)) & ((1 << (2 * self.tones)) - 1)
            return False
        if address == 0x00C:
            self.flags &= ~(data & mask & self.sticky_mask())
            return False
        if address == 0x010:
            self.irq_enable = ((self.irq_enable & ~mask) | (data & mask)) & self.sticky_mask()
            return False
        for t in range(self.tones):
            if address == 0x020 + 0x10 * t:
                return False
            if address == 0x024 + 0x10 * t:
                self.counts[t] = [0, 0, 0, 0]
                return False
        return True

    # one clock edge

    def edge(self, n, trig=0, reset=False):
        if reset:
            self.in_reset = True
            self.reset_registers()
            self.pipeline = deque([0] * 9)
            value = 0
        else:
            self.in_reset = False
            # flags and counts registered from an earlier edge's event
            for bit, tone, which in self.scheduled.pop(n, []):
                self._flag(bit, tone)
                if which is not None:
                    self._count(tone, which)
            self._reader(n)
            self._stream(n)
            self._tones(n)
            self._decide(n)
            value = self._samples(n)

        # the trigger sample registers have no reset
        for t, tone in enumerate(self.tone):
            tone.trig_history = [tone.trig_history[1], (trig >> t) & 1]
        self._emit(n, value)

    def _reader(self, n):
        for t, tone in enumerate(self.tone):
            if tone.reading is not None and n >= tone.read_start + SEGMENT_WORDS:
                codes = tone.reading
                segment, _ = segment_from_codewords(codes)
                complete = tone.read_start + SEGMENT_WORDS + READ_PIPELINE
                tone.buffers.append(Buffer(segment, complete))
                tone.reading = None
            if tone.reading is None and len(tone.buffers) < 2 and tone.committed:
                codes, visible = tone.committed[0]
                if visible <= n:
                    tone.committed.popleft()
                    tone.reading = codes
                    tone.read_start = n
                    # each corrected word counts one edge after its decoder register
                    for w, code in enumerate(codes):
                        if decode(code)[1] == "corrected":
                            self._later(n + CORRECTED_DELAY + w, CORRECTED, t, 2)

    def _reads_now(self, tone, n):
        return tone.reading is not None and tone.read_start <= n < tone.read_start + SEGMENT_WORDS

    def _occupied(self, tone, n):
        words = SEGMENT_WORDS * len(tone.committed) + len(tone.partial)
        if tone.reading is not None:
            words += SEGMENT_WORDS - min(SEGMENT_WORDS, max(0, n - tone.read_start))
        return words + (1 if tone.write_register is not None else 0)

    def _stream(self, n):
        # write registers into the queues
        for t, tone in enumerate(self.tone):
            if tone.write_register is None or self._reads_now(tone, n):
                continue
            last, code = tone.write_register
            tone.write_register = None
            tone.partial.append(code)
            if last:
                tone.committed.append((tone.partial, n + 1 + self.commit_delay))
                tone.partial = []

        # skid head to its tone
        if self.skid:
            dest, last, code = self.skid[0]
            if dest >= self.tones:
                self.skid.popleft()
                self._later(n + 1, BAD_DEST)
            else:
                # a word that fails the framing check is discarded as it enters
                tone = self.tone[dest]
                if tone.write_register is None and self._occupied(tone, n) < QUEUE_WORDS:
                    self.skid.popleft()
                    if last != (len(tone.partial) == SEGMENT_WORDS - 1):
                        tone.partial = []
                        self._flag(FRAMING, dest)
                    else:
                        tone.write_register = (last, code)

        # transfer
        slow = self.refuse_every > 1 and n % self.refuse_every == 0
        if self.tready and self.pending and self.pending[0][0] <= n and not slow:
            _, dest, last, code = self.pending.popleft()
            self.skid.append((dest, last, code))
        self.tready = len(self.skid) < 2

    def _tones(self, n):
        for t, tone in enumerate(self.tone):
            rotation = tone.rotation << 16
            loading = isinstance(tone.action, Segment)
            clear = loading and tone.action.clear
            if clear:
                tone.acc = rotation & MASK48
            else:
                tone.acc = (tone.acc + 2 * tone.freq.x + rotation) & MASK48
            if tone.action == "advance":
                tone.freq.advance()
                tone.amp.advance()
                tone.phase.advance()
            elif loading:
                segment = tone.action
                tone.freq.load(segment.f)
                tone.amp.load(segment.a)
                tone.phase.load(segment.p, keep_x=segment.frame)
                tone.loads.append(n)
            tone.state = tone.next_state
            tone.muted = tone.next_muted
            tone.rotation = 0

    def _decide(self, n):
        starts = []
        for t, tone in enumerate(self.tone):
            event = tone.trig_history[1] == 1 and tone.trig_history[0] == 0
            tone.action = None
            tone.next_state = tone.state
            tone.next_muted = tone.muted
            if not (self.ctrl >> t) & 1:
                if event:
                    self._drop(t, n)
                tone.next_state = STOPPED
                tone.next_muted = False
                tone.run_last = None
                continue

            state = SILENT if tone.state == STOPPED else tone.state
            head = tone.buffers[0].segment if tone.buffers and tone.buffers[0].complete <= n else None
            spaced = n + 1 - tone.last_load >= 8
            ending = state == RUN and tone.run_last == n
            start = None
            if event:
                if head is not None and head.wait and spaced:
                    start = head
                else:
                    self._drop(t, n)
            if start is None and head is not None and not head.wait and spaced and (state == SILENT or ending):
                start = head

            if start is not None:
                tone.buffers.pop(0)
                tone.action = start
                tone.next_state = RUN
                tone.next_muted = start.bad
                tone.last_load = n + 1
                tone.run_last = n + start.length
                starts.append((t, start))
                if start.bad:
                    self._later(n + 1, UNCORRECTABLE, t, 3)
            elif ending:
                tone.run_last = None
                if head is not None and head.wait:
                    tone.next_state = HOLD
                else:
                    assert head is None
                    tone.next_state = SILENT
                    tone.next_muted = False
                    self._later(n + 1, UNDERRUN, t, 1)
            elif state == RUN:
                tone.action = "advance"
            else:
                tone.next_state = state

        for u, segment in starts:
            if not segment.frame or segment.bad:
                continue
            beam = (self.beam >> (2 * u)) & 3
            for t, tone in enumerate(self.tone):
                if (self.beam >> (2 * t)) & 3 == beam:
                    tone.rotation = (tone.rotation + segment.p[0]) & MASK32

    def _drop(self, t, n):
        self._later(n + 1, TRIG_DROP, t, 0)

    def _samples(self, n):
        sums = [0, 0]
        for t, tone in enumerate(self.tone):
            playing = tone.state in (RUN, HOLD) and not tone.muted
            if not playing:
                continue
            entry = self.cal[t][(tone.amp.x >> 20) & 0xFF]
            if entry is None:
                raise ValueError("edge %d: tone %d plays from calibration entry %d, never written"
                                 % (n, t, (tone.amp.x >> 20) & 0xFF))
            c = calibrate(entry, tone.amp.x)
            offset = (tone.phase.x << 16) & MASK48
            theta0 = (tone.acc + offset) & MASK48
            theta1 = (tone.acc + tone.freq.x + offset) & MASK48
            sums[0] += scale(sine(theta0 >> 29), c)
            sums[1] += scale(sine(theta1 >> 29), c)
        return pack_samples(saturate(sums[0]), saturate(sums[1]))

    def _emit(self, n, value):
        # the state after edge n reaches dac_data after edge n + 9
        self.pipeline.append(value)
        self.output[n] = self.pipeline.popleft()
