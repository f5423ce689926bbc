from dataclasses import dataclass, field

MASK8 = 0xFF
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1

PHASE_WRAP = 1 << 24
HALVING_LEVEL = 32768
LANES = 4

# AHB REGISTER MAP
ID = 0x0000
DOMAINS = 0x0004
CTRL = 0x0040
STATUS = 0x0044
START = 0x0048
STEP = 0x004C
PHASE = 0x0050
STEP_MIN = 0x0054
STEP_MAX = 0x0058
STEER = 0x005C
TRIP_LEVEL = 0x0060
DEEPEST = 0x0064
CLEAR = 0x0068
BURSTS = 0x006C
MISSED = 0x0070
PAIRS = 0x0074
DROPPED = 0x0078
OFFSET0 = 0x0080
LADDER0 = 0x0090
MON_MASK = 0x00A0
TRAFFIC = 0x0100
WBASE = 0x0104
RBASE = 0x0108
REGION = 0x010C
WRITES = 0x0110
READS = 0x0114
ERRORS = 0x0118
PENDING = 0x011C
SIG0_LO = 0x0120
SIG_CLEAR = 0x0140
BIN0 = 0x0200
DESCRIPTOR0 = 0x1000
PATTERN0 = 0x4000
HISTOGRAM0 = 0x8000

CTRL_RUN = 1 << 0
CTRL_STEER_EN = 1 << 1
CTRL_LOG_EN = 1 << 2
CTRL_TRIP_EN = 1 << 3
CTRL_TRAFFIC_EN = 1 << 4

STATUS_BUSY = 1 << 0
STATUS_TRIPPED = 1 << 1
STATUS_LOG_BUSY = 1 << 2
STATUS_CLEARING = 1 << 3
STATUS_PRIMED = 1 << 4

MODE_COPY = 0
MODE_COMPLEMENT = 1
MODE_ALTERNATE = 2
MODE_ROTATE = 3


def buckets_for(phase_bins):
    """Histogram buckets per bin at a given PHASE_BINS."""
    if phase_bins % 2 or not 32 <= phase_bins <= 128:
        raise ValueError(f"PHASE_BINS must be even, 32 to 128, not {phase_bins}")
    return 512 // phase_bins


def id_value(phase_bins):
    return 0x4E44_0000 | phase_bins


# DESCRIPTORS AND PAIRS

@dataclass
class Descriptor:
    length: int               # pairs per burst, minus 1
    base: int
    stride: int
    mode: int
    write: bool = False
    read: bool = False
    stop: bool = False
    repeat: int = 0           # bursts, minus 1
    next: int = 0
    reserved: int = 0         # bits 31:29 and 63:48, stored only

    RESERVED = 0x7 << 29 | 0xFFFF << 48

    def encode(self):
        word = self.length & MASK8
        word |= (self.base & MASK8) << 8
        word |= (self.stride & MASK8) << 16
        word |= (self.mode & 3) << 24
        word |= int(self.write) << 26
        word |= int(self.read) << 27
        word |= int(self.stop) << 28
        word |= (self.repeat & MASK8) << 32
        word |= (self.next & MASK8) << 40
        return word | (self.reserved & self.RESERVED)

    @classmethod
    def decode(cls, word):
        return cls(length=word & MASK8, base=(word >> 8) & MASK8, stride=(word >> 16) & MASK8,
                   mode=(word >> 24) & 3, write=bool(word >> 26 & 1), read=bool(word >> 27 & 1),
                   stop=bool(word >> 28 & 1), repeat=(word >> 32) & MASK8, next=(word >> 40) & MASK8,
                   reserved=word & cls.RESERVED)


@dataclass
class Pair:
    run_index: int            # position in the run, from 0
    burst: int                # burst of the run, from 0
    index: int                # pair of the burst, from 0
    address: int              # pattern address
    mode: int
    a: int                    # 512 bits
    b: int
    first: bool               # first pair of its burst
    last: bool                # last pair of its burst
    descriptor: int
    write: bool
    read: bool


def rotate_left_128(word):
    return ((word << 1) | (word >> 127)) & MASK128


def expand(word, mode, index):
    """Operands A and B of one lane for pattern word `word`, pair `index` of its burst."""
    inverse = ~word & MASK128
    if mode == MODE_COPY:
        return word, word
    if mode == MODE_COMPLEMENT:
        return word, inverse
    if mode == MODE_ALTERNATE:
        return (word, inverse) if index % 2 == 0 else (inverse, word)
    if mode == MODE_ROTATE:
        return word, rotate_left_128(word)
    raise ValueError(mode)


def expand_pair(lane_words, mode, index):
    a = b = 0
    for lane, word in enumerate(lane_words):
        lane_a, lane_b = expand(word, mode, index)
        a |= lane_a << (128 * lane)
        b |= lane_b << (128 * lane)
    return a, b


def pair_sequence(table, start, patterns, limit=100_000):
    """Every pair of a run in order. table maps index to Descriptor, patterns maps address to four lane words."""
    pairs = []
    index = start
    burst = 0
    while True:
        descriptor = table[index]
        for _ in range(descriptor.repeat + 1):
            length = descriptor.length + 1
            for pair in range(length):
                address = (descriptor.base + pair * descriptor.stride) & MASK8
                if address not in patterns:
                    raise ValueError(f"descriptor {index} reads pattern {address:#04x}, which is never written")
                a, b = expand_pair(patterns[address], descriptor.mode, pair)
                pairs.append(Pair(len(pairs), burst, pair, address, descriptor.mode, a, b, pair == 0,
                                  pair == length - 1, index, descriptor.write, descriptor.read))
                if len(pairs) > limit:
                    raise ValueError("run does not stop within the limit")
            burst += 1
        if descriptor.stop:
            return pairs
        index = descriptor.next


def burst_starts(pairs):
    return [pair for pair in pairs if pair.first]


# WRITE DATA, READ DATA AND SIGNATURES

def seed_of(first_pair):
    """{B, A} of lane 3 at the first burst edge of a run."""
    lane_a = (first_pair.a >> 384) & MASK128
    lane_b = (first_pair.b >> 384) & MASK128
    return (lane_b << 128) | lane_a


def replicate_address(address):
    value = 0
    for copy in range(8):
        value |= (address & MASK32) << (32 * copy)
    return value


def write_beat(seed, address):
    """Data of the write beat at byte address `address`."""
    base = seed if not address & 0x20 else ~seed & MASK256
    return base ^ replicate_address(address)


def mix32(value):
    """Integer hash shared with the testbench's memory and error injection."""
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def memory_init(address):
    """Contents of the testbench memory at a beat address before any write."""
    value = 0
    for word in range(8):
        value |= mix32(address + 4 * word) << (32 * word)
    return value


def read_response(address):
    """RRESP that the testbench slave gives a beat when error injection is on."""
    code = mix32(address ^ 0xA5A5A5A5) & 0xF
    return 2 if code == 0 else 3 if code == 1 else 0


def write_response(address):
    """BRESP for a write burst that starts at `address`, with error injection on."""
    code = mix32(address ^ 0x3C3C3C3C) & 0x7
    return 2 if code == 0 else 3 if code == 1 else 0


def signature_step(signature, data):
    return (((signature << 1) & MASK64) ^ (0x1B if signature >> 63 else 0)) ^ data


def fold_signatures(signatures, rdata):
    return [signature_step(signatures[k], (rdata >> (64 * k)) & MASK64) for k in range(4)]


def burst_address(number, base, region, length):
    """Byte address of burst `number` in a region of region + 1 bursts of length + 1 beats."""
    return (base & 0xFFFFF000) + (number % (region + 1)) * (length + 1) * 32


# TRAFFIC COUNTERS
# The two fields of DROPPED and of ERRORS hold at their top value. Every other counter wraps at its width.
FIELD_TOP = 0xFFFF


def saturated(count):
    return min(count, FIELD_TOP)


def dropped_value(writes_dropped, reads_dropped):
    return saturated(writes_dropped) | saturated(reads_dropped) << 16


def errors_value(write_errors, read_errors):
    return saturated(write_errors) | saturated(read_errors) << 16


def counter_value(count, width=32):
    return count & ((1 << width) - 1)


@dataclass
class Traffic:
    length: int = 0           # TRAFFIC.LEN
    wbase: int = 0
    rbase: int = 0
    wregion: int = 0
    rregion: int = 0

    def writes(self):
        return [(TRAFFIC, self.length), (WBASE, self.wbase), (RBASE, self.rbase),
                (REGION, self.wregion | self.rregion << 16)]


@dataclass
class MemoryOutcome:
    signatures: list
    read_errors: int
    write_errors: int
    contents: dict            # beat address to data


def memory_traffic(traffic, seed, write_bursts, read_bursts, first_write=0, first_read=0, inject=False,
                   contents=None):
    """Outcome of write and read bursts when reads and writes touch separate regions."""
    contents = dict(contents or {})
    beats = traffic.length + 1
    write_errors = 0
    for number in range(first_write, first_write + write_bursts):
        start = burst_address(number, traffic.wbase, traffic.wregion, traffic.length)
        for beat in range(beats):
            contents[start + 32 * beat] = write_beat(seed, start + 32 * beat)
        write_errors += inject and write_response(start) != 0
    signatures = [0, 0, 0, 0]
    read_errors = 0
    for number in range(first_read, first_read + read_bursts):
        start = burst_address(number, traffic.rbase, traffic.rregion, traffic.length)
        for beat in range(beats):
            address = start + 32 * beat
            signatures = fold_signatures(signatures, contents.get(address, memory_init(address)))
            read_errors += inject and read_response(address) != 0
    return MemoryOutcome(signatures, read_errors, write_errors, contents)


# DROOP, BINS AND BUCKETS

def sample_of(codes, offsets, mask=0):
    """Droop and monitor of one sample; the monitor is None when every monitor is masked.

    The key of each monitor is its mask bit above its offset-removed code, so a masked monitor loses to every
    unmasked one and a tie keeps the lower monitor.
    """
    keys = [((mask >> monitor) & 1, max(code - offset, 0), monitor)
            for monitor, (code, offset) in enumerate(zip(codes, offsets))]
    masked, lowest, monitor = min(keys)
    if masked:
        return 0, None
    return 255 - lowest, monitor


def droop_of(codes, offsets, mask=0):
    return sample_of(codes, offsets, mask)[0]


def trip_of(codes, offsets, mask, trip_level):
    """Monitor that a sample trips with, or None; a sample with every monitor masked never trips."""
    droop, monitor = sample_of(codes, offsets, mask)
    return monitor if monitor is not None and droop >= trip_level else None


def codes_of(word):
    """Sixteen codes from the 128-bit mon_code value."""
    return [(word >> (8 * monitor)) & MASK8 for monitor in range(16)]


def word_of(codes):
    return sum((code & MASK8) << (8 * monitor) for monitor, code in enumerate(codes))


def bucket_of(droop, ladder):
    """Number of ladder levels that the droop reaches."""
    return sum(droop >= level for level in ladder)


def histogram_entry(bin_index, bucket, buckets):
    return bin_index * buckets + bucket


def bank_location(bin_index, bucket, buckets):
    """Where an entry lives: ('flops', bucket) for bin 0, else the bank by parity and its word."""
    if bin_index == 0:
        return "flops", bucket
    return ("even" if bin_index % 2 == 0 else "odd"), (bin_index // 2) * buckets + bucket


def histogram_address(bin_index, bucket, buckets):
    return HISTOGRAM0 + 8 * histogram_entry(bin_index, bucket, buckets)


def carry_cycles(phase, step, count):
    """Add numbers (from 1) at which the phase accumulator carries, for the first `count` carries."""
    found = []
    add = 0
    while len(found) < count:
        add += 1
        total = phase + step
        phase = total & MASK24
        if total >> 24:
            found.append(add)
        if add > count * PHASE_WRAP:
            raise ValueError("step too small to carry")
    return found


def edge_offsets(step, bursts, phase=0):
    """Burst edges relative to the first, when each carry starts a burst."""
    carries = carry_cycles(phase, step, bursts)
    return [carry - carries[0] for carry in carries]


def step_for_spacing(spacing):
    """Step word whose carries come every `spacing` cycles from a phase of 0."""
    return min(-(-PHASE_WRAP // spacing), MASK24)


def bins_of(edges, cycles, phase_bins):
    """Bin of each cycle (relative to the first edge), or None outside every window."""
    bins = [None] * cycles
    starts = sorted(edges)
    for number, start in enumerate(starts):
        stop = starts[number + 1] if number + 1 < len(starts) else cycles
        for cycle in range(start, min(stop, start + phase_bins, cycles)):
            bins[cycle] = cycle - start
    return bins


@dataclass
class BinAccumulators:
    """The phase detector's 16-bit accumulators with halving."""
    phase_bins: int
    values: list = field(default_factory=list)
    halve_next: bool = False
    halvings: int = 0
    shared: int = 0           # halvings in a cycle that also adds a sample

    def __post_init__(self):
        self.values = [0] * self.phase_bins

    def step(self, bin_index, droop):
        """One clk_core cycle. bin_index is None for a sample outside every window.

        The note does not order a halving against the sample of the same cycle. The model halves the stored
        value and adds the new sample to it, which keeps every sample's weight.
        """
        if self.halve_next:
            self.values = [value >> 1 for value in self.values]
            self.halvings += 1
            if bin_index is not None and droop:
                self.shared += 1
        if bin_index is not None:
            self.values[bin_index] += droop
        if max(self.values) >= 1 << 16:
            raise OverflowError("bin accumulator wrapped")
        self.halve_next = max(self.values) >= HALVING_LEVEL

    def deepest(self):
        top = max(self.values)
        return self.values.index(top), top


@dataclass
class Histogram:
    phase_bins: int
    ladder: list
    counts: dict = field(default_factory=dict)

    @property
    def buckets(self):
        return buckets_for(self.phase_bins)

    def add(self, bin_index, droop):
        key = histogram_entry(bin_index, bucket_of(droop, self.ladder), self.buckets)
        self.counts[key] = self.counts.get(key, 0) + 1

    def total(self):
        return sum(self.counts.values())


def replay_windows(droops, edges, phase_bins, ladder, accumulators=None, histogram=None):
    """Feed a droop stream (relative to the first edge) through the bins; returns (accumulators, histogram)."""
    accumulators = accumulators or BinAccumulators(phase_bins)
    histogram = histogram or Histogram(phase_bins, list(ladder))
    for cycle, bin_index in enumerate(bins_of(edges, len(droops), phase_bins)):
        accumulators.step(bin_index, droops[cycle])
        if bin_index is not None:
            histogram.add(bin_index, droops[cycle])
    return accumulators, histogram


# STEERING

@dataclass
class Steering:
    target: int
    span: int
    gain: int
    step_min: int = 0
    step_max: int = MASK24

    def register(self):
        return self.target | self.span << 8 | self.gain << 16

    def votes(self, bin_index):
        return bin_index is not None and abs(bin_index - self.target) <= self.span and bin_index != self.target

    def vote(self, step, bin_index, droop):
        """STEP after one sample."""
        if not self.votes(bin_index):
            return step
        weight = droop << self.gain
        step = step + weight if bin_index < self.target else step - weight
        return min(max(step, self.step_min), self.step_max)

    def window(self, step, droop_by_bin, length):
        """STEP after one window of `length` cycles whose bin b carries droop_by_bin[b]."""
        for bin_index in range(length):
            step = self.vote(step, bin_index, droop_by_bin[bin_index] if bin_index < len(droop_by_bin) else 0)
        return step
