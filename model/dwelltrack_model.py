# =============================================================================
# dwelltrack_model.py    bit-exact reference model of the dwell tracker
# =============================================================================

import bisect
from dataclasses import dataclass

# =============================================================================
# Constants
# =============================================================================

COUNTER_MOD = 1 << 24
SAMPLE_MOD = 1 << 26
LEAD_CYCLES = 96
SEARCH_REACH = 64
MIN_GAP_SAMPLES = 64
SYNC_REACH = 16
LATE_WINDOW_LIMIT = 16
REACQUISITION_CYCLES = 16
TRACKER_CONTEXTS = 4
FAB_RESET_MARGIN = 20
OPERATING_RANGE = 256
# Plan distance at which the spacing check of a handed slot stops counting:
# the minimum dwell spacing plus the widest difference of two offsets
SPAN_LIMIT = 68 + 2 * OPERATING_RANGE // 4
# A slot's word is read this many cycles after its fetch
READ_CYCLES = 2
# A slot whose take passed by at most this many cycles at its read is handed
LATE_TAKE_LIMIT = 31
SLOT_COUNT = 512
BANK_RECORDS = 128
SMP_PERIOD_PS = 12500
FAB_PERIOD_PS = 16000

ID_VALUE = 0x4457_0101
THRESH_RESET = 0x0040_0000
LOOP_RESET = 0x0008_0441
LOOP_MASK = 0x07FF_0FFF

ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_STATUS = 0x002
ADDR_DROPS = 0x003
ADDR_THRESH = 0x004
ADDR_LOOP = 0x005
PLAN_BASE = 0x200
PATTERN_BASE = 0x400
POWER_BASE = 0x600
TIMING_BASE = 0x700
PLAN_HIGH_BASE = 0x800
PLAN_HIGH_END = 0xA00

# Plan depth of the 1,024-slot derivative, LOOP bit 27
DEPTH_BIT = 1 << 27

CTRL_SWAP = 1 << 0
CTRL_CLEAR_VIOL = 1 << 1
CTRL_CLEAR_STICKY = 1 << 2

STATUS_RUNNING = 1 << 0
STATUS_VALID = 1 << 1
STATUS_BANK = 1 << 2
STATUS_PENDING = 1 << 3
STATUS_DONE = 1 << 4
STATUS_ABSORBED = 1 << 5
STATUS_VIOL = 1 << 6
STATUS_FRAMES = 0xFFFF << 16

OP_WRITE = 0x01
OP_READ = 0x02
OP_POLL = 0x03
OP_RESET = 0x04
OP_READY = 0x05
OP_MARK = 0x06
OP_DRAIN = 0x07
OP_DROPS = 0x08
OP_FLAG = 0x09
OP_END = 0xFF

FLAG_CHECK = 0
FLAG_WATCH = 1
FLAG_SWEEP = 2
FLAG_AGREE = 3
FLAG_RISE = 4

# viol_flag is high from the cycle after the write of a record's last word
FLAG_LATENCY = 1

RESET_SMP = 1
RESET_FAB = 2
RESET_CFG = 4
RESET_BACKGROUND = 8

# Violation classes in the order of the LOOP mask bits 24 to 26
MASK_ILLUMINATION = 1
MASK_POWER = 2
MASK_TIMING = 4

READY_ALWAYS = 0
READY_RANDOM = 1
READY_NEVER = 2

# =============================================================================
# Levels
# =============================================================================


@dataclass(frozen=True)
class Level:
    name: str
    slots: int
    id_value: int
    loop_mask: int
    slot_shift: int
    frame_bits: int

    @property
    def deep(self):
        return self.slots > SLOT_COUNT

    def depth(self, loop):
        # Slots of a frame that starts with this LOOP value in clk_smp
        return self.slots if self.deep and loop & DEPTH_BIT else SLOT_COUNT

    def plan_slot(self, address):
        # Shadow-plan slot of a register address, or None
        if PLAN_BASE <= address < PATTERN_BASE:
            return address - PLAN_BASE
        if self.deep and PLAN_HIGH_BASE <= address < PLAN_HIGH_END:
            return SLOT_COUNT + address - PLAN_HIGH_BASE
        return None


BASE = Level("dwelltrack", SLOT_COUNT, ID_VALUE, LOOP_MASK, 6, 6)
PLAN1024 = Level("dwelltrack_plan1024", 2 * SLOT_COUNT, 0x4457_0201, LOOP_MASK | DEPTH_BIT, 5, 5)


# =============================================================================
# Arithmetic of the datapath
# =============================================================================


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def lane_to_sample(lane):
    return to_signed(lane, 8), to_signed(lane >> 8, 8)


def sample_to_lane(real, imag):
    return (real & 0xFF) | (imag & 0xFF) << 8


def differential_product(current, previous):
    real = current[0] * previous[0] + current[1] * previous[1]
    imag = current[1] * previous[0] - current[0] * previous[1]
    return (real + 64) >> 7, (imag + 64) >> 7


def sample_power(sample):
    return (sample[0] * sample[0] + sample[1] * sample[1]) >> 4


def correlation_magnitudes(window, pattern, length, positions):
    """window[i] is x[first + i]; position j is n = first + 2L + j."""
    products = [(0, 0), (0, 0)]
    for index in range(2, len(window)):
        products.append(differential_product(window[index], window[index - 2]))
    signs = [-1 if (pattern >> k) & 1 else 1 for k in range(length)]
    magnitudes = []
    for position in range(positions):
        n = 2 * length + position
        real = 0
        imag = 0
        for k in range(length):
            product = products[n - 2 * k]
            real += signs[k] * product[0]
            imag += signs[k] * product[1]
        magnitudes.append(real * real + imag * imag)
    return magnitudes


def earliest_peak(magnitudes):
    best = 0
    for index, value in enumerate(magnitudes):
        if value > magnitudes[best]:
            best = index
    return best


def loop_update(phi, rho, error, kp_shift, ki_shift):
    rho = to_signed(rho + ((error << 12) >> ki_shift), 24)
    phi = to_signed(phi + ((error << 8) >> kp_shift) + (rho >> 4), 24)
    return phi, rho


def phase_samples(phi):
    return (phi + 128) >> 8


def measured_class(detected, energy, baseline):
    if not detected:
        return 0
    if 2 * energy < baseline:
        return 1
    if energy > 2 * baseline:
        return 3
    return 2


def power_update(word, energy):
    baseline = word & 0xFFFFFF
    count = min((word >> 24) + 1, 255)
    baseline = baseline + ((energy - baseline) >> 4)
    baseline = min(max(baseline, 0), 0xFFFFFF)
    return count << 24 | baseline


def loop_fields(loop):
    return {
        "kp_shift": loop & 0xF,
        "ki_shift": (loop >> 4) & 0xF,
        "miss_limit": (loop >> 8) & 0xF,
        "tolerance": (loop >> 16) & 0xFF,
        "masks": (loop >> 24) & 7,
    }


def unmasked_violations(result, masks):
    classes = (result["illumination"] * MASK_ILLUMINATION | result["power"] * MASK_POWER
               | result["timing"] * MASK_TIMING)
    return classes & ~masks


# =============================================================================
# Words of the plan, the record and the case files
# =============================================================================


def plan_word(length, monitor=False, expected=0, beam=0, frame_end=False):
    assert 16 <= length <= 0xFFFF and 0 <= beam <= 255 and 0 <= expected <= 3
    return (int(frame_end) << 31 | int(monitor) << 30 | expected << 28
            | beam << 20 | length)


def plan_fields(word):
    return {
        "frame_end": word >> 31 & 1,
        "monitor": word >> 30 & 1,
        "expected": word >> 28 & 3,
        "beam": word >> 20 & 0xFF,
        "length": word & 0xFFFF,
    }


def record_words(result, level=BASE):
    frame_mask = (1 << level.frame_bits) - 1
    word0 = (result["detected"] << 31 | result["illumination"] << 30
             | result["power"] << 29 | result["timing"] << 28
             | result["rebased"] << 27 | result["expected"] << 25
             | result["measured"] << 23 | result["beam"] << 15
             | result["slot"] << level.slot_shift | (result["frame"] & frame_mask))
    word1 = (result["error"] & 0xFFFF) << 16 | (result["deviation"] & 0xFFFF)
    return [word0, word1, result["header_energy"] & 0xFFFFFFFF,
            result["payload_energy"] & 0xFFFFFFFF]


def decode_record(words, level=BASE):
    word0, word1 = words[0], words[1]
    frame_mask = (1 << level.frame_bits) - 1
    return {
        "detected": word0 >> 31 & 1,
        "illumination": word0 >> 30 & 1,
        "power": word0 >> 29 & 1,
        "timing": word0 >> 28 & 1,
        "rebased": word0 >> 27 & 1,
        "expected": word0 >> 25 & 3,
        "measured": word0 >> 23 & 3,
        "beam": word0 >> 15 & 0xFF,
        "slot": word0 >> level.slot_shift & (level.slots - 1),
        "frame": word0 & frame_mask,
        "error": to_signed(word1 >> 16, 16),
        "deviation": to_signed(word1, 16),
        "header_energy": words[2],
        "payload_energy": words[3],
    }


def record_line(words):
    return "".join(f"{word:08x}" for word in words)


@dataclass
class Op:
    cycle: int
    opcode: int
    arg: int = 0
    data: int = 0
    expected: int = 0
    mask: int = 0
    note: str = ""
    race: bool = False
    cut: bool = False

    def line(self):
        value = ((self.cycle & 0xFFFFFFFF) << 128 | (self.opcode & 0xFF) << 120
                 | (self.arg & 0xFFFFFF) << 96 | (self.data & 0xFFFFFFFF) << 64
                 | (self.expected & 0xFFFFFFFF) << 32 | (self.mask & 0xFFFFFFFF))
        return f"{value:040x}"


class Beats:
    def __init__(self, count):
        self.data = [0] * count
        self.valid = [False] * count
        self.sync = [False] * count

    def __len__(self):
        return len(self.data)

    def sample(self, index):
        cycle, lane = divmod(index, 4)
        if cycle < 0 or cycle >= len(self.data) or not self.valid[cycle]:
            return (0, 0)
        return lane_to_sample(self.data[cycle] >> (16 * lane))

    def set_sample(self, index, real, imag):
        cycle, lane = divmod(index, 4)
        shift = 16 * lane
        self.data[cycle] = (self.data[cycle] & ~(0xFFFF << shift)) | sample_to_lane(real, imag) << shift
        self.valid[cycle] = True

    def line(self, cycle):
        value = int(self.sync[cycle]) << 65 | int(self.valid[cycle]) << 64 | self.data[cycle]
        return f"{value:017x}"

    def copy(self):
        other = Beats(0)
        other.data = list(self.data)
        other.valid = list(self.valid)
        other.sync = list(self.sync)
        return other


# =============================================================================
# Timelines of readable state
# =============================================================================


class Timeline:
    def __init__(self, value=None):
        self.cycles = [-1]
        self.values = [value]

    @property
    def value(self):
        return self.values[-1]

    def set(self, cycle, value):
        if cycle < self.cycles[-1]:
            raise ModelError(f"timeline written out of order at cycle {cycle}")
        if cycle == self.cycles[-1]:
            self.values[-1] = value
            if len(self.values) > 1 and self.values[-2] == value:
                self.cycles.pop()
                self.values.pop()
            return
        if value != self.values[-1]:
            self.cycles.append(cycle)
            self.values.append(value)

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]

    def changes(self, first, last):
        return [cycle for cycle in self.cycles if first < cycle <= last]


class ModelError(Exception):
    pass


# =============================================================================
# Latencies that the specification leaves open
# =============================================================================


@dataclass(frozen=True)
class Latency:
    smp_effect: int = 20
    smp_done: int = 45
    cfg_effect: int = 4
    cfg_done: int = 20
    fetch: int = 2
    predict: int = 1
    search: int = 9
    update: int = 2
    record: int = 6
    result: int = 12
    restore: int = 20
    reset_release: int = 2
    counter_offset: int = 0
    follow: int = 9
    short_span: int = 0


# The block fetches the next slot in the cycle after a take (specification,
# section 5.3). The other fetch latencies show that a case does not depend on it.
BLOCK_FETCH = 1

NOMINAL = Latency()
FAST = Latency(smp_effect=6, smp_done=20, cfg_effect=2, cfg_done=8, fetch=1,
               record=3, restore=8, counter_offset=0x00ABCDEF)
SLOW = Latency(smp_effect=60, smp_done=100, cfg_effect=12, cfg_done=40, fetch=4,
               record=30, restore=60, reset_release=3,
               counter_offset=COUNTER_MOD - 2500)

# The block's own fetch and record latencies: the record's last word is
# written 14 cycles after the beat of the last payload sample, or 17 after
# the beat of the last correlation sample, whichever is later. The checks of
# exact cycles take their cycles from this set.
BLOCK = Latency(fetch=BLOCK_FETCH, record=14, result=17, short_span=2)

# A frame sync is expected within this many cycles of a predicted frame start
SYNC_WINDOW = 16

# A shorter frame could put two predicted frame starts within SYNC_WINDOW
# cycles of one sync
MIN_FRAME_CYCLES = 2 * SYNC_WINDOW + 1

# A payload span 4 len - 2L under this many samples ends so soon after the
# peak that the block takes its total two cycles later (short_span above)
SHORT_SPAN = 20


# =============================================================================
# Record write cycle
# =============================================================================


def record_write_cycle(payload_last, search_last, settle_cycle, earlier_cycle, latency, span=SHORT_SPAN):
    """Cycle of a record's last word, from the bench samples of the last
    payload and correlation samples and the payload span 4 len - 2L. A
    record is due once both are in and the loop has settled, and is written
    in dwell order, at least latency.follow cycles after the last word of
    the record before it. A span under SHORT_SPAN samples adds
    latency.short_span to the payload's latency. Every check of exact cycles
    takes the cycle from here."""
    payload = latency.record + (latency.short_span if span < SHORT_SPAN else 0)
    due = max(payload_last // 4 + payload, search_last // 4 + latency.result, settle_cycle + 1)
    if earlier_cycle is None:
        return due
    return max(due, earlier_cycle + latency.follow)



# =============================================================================
# Dwell, record and log
# =============================================================================


@dataclass
class Dwell:
    index: int
    slot: int
    word: int
    start: int
    origin: int
    frame: int
    take_cycle: int
    epoch: int
    beam: int = 0
    expected: int = 0
    length: int = 0
    predict_cycle: int = None
    offset: int = 0
    phi: int = 0
    rho: int = 0
    pattern: int = 0
    prediction: int = None
    prediction_bench: int = None
    plan_bench: int = None
    gap: int = None
    search_cycle: int = None
    settle_cycle: int = None
    peak: int = None
    peak_bench: int = None
    magnitude: int = None
    runner_up: int = None
    threshold: int = None
    detected: bool = False
    header_start: int = None
    error: int = 0
    rebased: bool = False
    header_energy: int = 0
    payload_energy: int = 0
    payload_end_bench: int = None
    record_cycle: int = None
    result: dict = None
    lost: bool = False
    given_up: bool = False
    late: int = 0
    shift: int = 0
    closer: bool = False
    held: bool = False
    moves: int = 0
    fetch_cycle: int = None
    record_due: int = None
    window_first: int = None
    window_last: int = None


@dataclass
class Record:
    index: int
    dwell: Dwell
    words: list
    cycle: int
    status: str = "written"
    stage: str = "queued"
    delivered: int = None


WRITER = "writer"
READER = "reader"


@dataclass
class Handover:
    bank: int
    records: list
    cycle: int
    position: int = 0


class DwellLog:
    handover_cycles = 8
    buffer_cycles = 8
    return_cycles = 8

    def __init__(self):
        self.owner = [WRITER, WRITER]
        self.banks = [[], []]
        self.current = 0
        self.reader = []
        self.returns = []
        self.buffer = None
        self.busy_until = 0
        self.drops = 0

    def write(self, record, cycle):
        bank = self._bank_for_write()
        if bank is None:
            self.drops = min(self.drops + 1, 0xFFFF)
            record.status = "dropped"
            return
        self.banks[bank].append(record)
        if len(self.banks[bank]) == BANK_RECORDS:
            self._hand(bank, cycle)

    def _bank_for_write(self):
        if self.owner[self.current] == WRITER:
            return self.current
        other = 1 - self.current
        if self.owner[other] == WRITER:
            self.current = other
            return other
        return None

    def _hand(self, bank, cycle):
        self.owner[bank] = READER
        self.reader.append(Handover(bank, self.banks[bank], cycle))
        self.banks[bank] = []
        self.current = 1 - bank

    def step(self, cycle, ready, percent):
        for entry in list(self.returns):
            if entry[1] <= cycle:
                self.owner[entry[0]] = WRITER
                self.returns.remove(entry)
        holds = any(owner == READER for owner in self.owner)
        if not holds and self.owner[self.current] == WRITER and self.banks[self.current]:
            self._hand(self.current, cycle)
        if self.busy_until > cycle:
            return

        # stream side of the buffer
        record = self.buffer
        if record is not None:
            if record.stage == "reading":
                record.stage = "buffered"
            if record.stage == "buffered":
                if ready == READY_NEVER:
                    return
                beats = 4 if ready == READY_ALWAYS else (400 + percent - 1) // max(percent, 1)
                record.stage = "sending"
                self.busy_until = cycle + (beats * FAB_PERIOD_PS + SMP_PERIOD_PS - 1) // SMP_PERIOD_PS
            else:
                record.stage = "delivered"
                record.status = "delivered"
                record.delivered = cycle
                self.buffer = None
            return

        # The bank goes back as soon as its last record is in the buffer,
        # while that record still waits for the stream.
        if not self.reader or cycle < self.reader[0].cycle + self.handover_cycles:
            return
        head = self.reader[0]
        record = head.records[head.position]
        record.stage = "reading"
        self.buffer = record
        self.busy_until = cycle + self.buffer_cycles
        head.position += 1
        if head.position == len(head.records):
            self.reader.pop(0)
            self.returns.append((head.bank, cycle + self.buffer_cycles + self.return_cycles))

    def holds_records(self):
        return self.buffer is not None or any(head.position < len(head.records) for head in self.reader)

    def fab_reset(self):
        lost = [self.buffer] if self.buffer is not None else []
        for head in self.reader:
            lost += head.records[head.position:]
            self.owner[head.bank] = WRITER
        for bank, _ in self.returns:
            self.owner[bank] = WRITER
        for record in lost:
            record.status = "lost"
            record.stage = "lost"
        self.reader = []
        self.returns = []
        self.buffer = None
        self.busy_until = 0

    def smp_reset(self):
        # Only a record that is already on the stream survives.
        lost = self.banks[0] + self.banks[1]
        for head in self.reader:
            lost += head.records[head.position:]
        if self.buffer is not None and self.buffer.stage == "reading":
            lost.append(self.buffer)
            self.buffer = None
            self.busy_until = 0
        for record in lost:
            record.status = "lost"
            record.stage = "lost"
        self.owner = [WRITER, WRITER]
        self.banks = [[], []]
        self.current = 0
        self.reader = []
        self.returns = []
        self.drops = 0

    def pending(self):
        return bool(self.banks[0] or self.banks[1]) or self.holds_records()


# =============================================================================
# Block model
# =============================================================================


@dataclass
class OpResult:
    index: int
    start: int = None
    effect: int = None
    end: int = None
    value: int = None


@dataclass
class Slot:
    index: int
    word: int
    start: int
    offset: int
    moves: int = 0
    fetch_cycle: int = None
    read_cycle: int = None


class Model:
    """Runs the block on a bench run, cycle by cycle, in bench cycles."""

    def __init__(self, beats, ops, length=40, latency=NOMINAL, header_hook=None, level=BASE):
        self.beats = beats
        self.ops = ops
        self.length = length
        self.latency = latency
        self.level = level
        self.header_hook = header_hook
        self.errors = []
        self.cycle = 0

        # memories and registers
        self.plan = [[Timeline() for _ in range(level.slots)] for _ in range(2)]
        self.pattern = [Timeline() for _ in range(2 * 256)]
        self.power = [Timeline() for _ in range(256)]
        self.timing = [Timeline() for _ in range(256)]
        self.thresh_cfg = Timeline(THRESH_RESET)
        self.loop_cfg = Timeline(LOOP_RESET)
        self.config = Timeline((THRESH_RESET, LOOP_RESET))
        self.pattern_hold = None

        # plan state and sequencer
        self.plan_valid = False
        self.active_bank = 0
        self.swap_pending = False
        self.swap_done = False
        self.swap_absorbed = False
        self._clear_sequencer()
        self.status = Timeline(0)
        self.viol = Timeline(0)
        self.viol_set_cycle = None
        self.flag_sets = []
        self.drops = Timeline(0)

        # counter epochs
        self.epoch = 0
        self.epoch_cycle = 0
        self.epoch_value = latency.counter_offset
        self.smp_reset_until = -1
        self.fab_reset_until = -1
        self.fab_resets = []
        self.cut_dwells = []
        self.smp_reset_from = None
        self.joint_reset = False
        self.sync_previous = False

        # tracker
        self.phi = 0
        self.rho = 0
        self.miss = 0
        self.dwells = []
        self.awaiting = []
        self.record_waits = {}
        self.events = {}
        self.records = []
        self.log = DwellLog()
        self.ready = READY_ALWAYS
        self.ready_percent = 100

        # bench side
        self.op_results = []
        self.host_changes = set()
        self.marks = {}
        self.sync_events = []
        self.takes = []
        self.wraps = []
        self.depths = []
        self.realigns = []
        self.credits = []
        self.sync_moves = []
        self.start_edges = []
        self.starts = []
        self.resets = []
        self.ended = None
        self.background = {}
        self.host = self._host_engine()
        self.host_wait = 0

    # -------------------------------------------------------------------------
    # Time base
    # -------------------------------------------------------------------------

    def counter(self, cycle):
        return (self.epoch_value + cycle - self.epoch_cycle) % COUNTER_MOD

    def bench_sample(self, index):
        count = ((index >> 2) - self.epoch_value) % COUNTER_MOD
        return 4 * (self.epoch_cycle + count) + (index & 3)

    def dut_sample(self, bench_index):
        return (4 * self.counter(bench_index >> 2) + (bench_index & 3)) % SAMPLE_MOD

    def in_smp_reset(self, cycle):
        return cycle < self.smp_reset_until

    def in_fab_reset(self, cycle):
        return cycle < self.fab_reset_until

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def run(self, limit=None):
        # Beats past the end of the file are zeros with tvalid low, as the
        # testbench drives them, so the run goes on until the END operation.
        limit = len(self.beats) + 200000 if limit is None else limit
        for cycle in range(limit):
            if self.ended is not None:
                break
            self.cycle = cycle
            if self.smp_reset_from is not None and cycle == self.smp_reset_until:
                self._release_smp(cycle)
            if not self.in_smp_reset(cycle):
                self._sequencer(cycle)
                for action in self.events.pop(cycle, []):
                    action(cycle)
            if not self.in_fab_reset(cycle):
                self.log.step(cycle, self.ready, self.ready_percent)
            self.drops.set(cycle, self.log.drops)
            self.status.set(cycle, self._status_word())
            self._host(cycle)
        if self.ended is None:
            self.errors.append("run ended before the END operation")
        for dwell, count in self.context_counts():
            if count > TRACKER_CONTEXTS:
                self.errors.append(f"{count} contexts wait when dwell {dwell.index} is predicted")
        return self

    def error(self, text):
        self.errors.append(f"cycle {self.cycle}: {text}")

    # -------------------------------------------------------------------------
    # Sequencer
    # -------------------------------------------------------------------------

    def _clear_sequencer(self):
        self.running = False
        self.frame_count = 0
        self.origin = 0
        self.earlier_origins = []
        self.handed_start = None
        self.handed_span = 0
        self.paced = False
        self.next_slot = 0
        self.next_offset = 0
        self.frame_total = 0
        self.wrap_next = False
        self.fetch_cycle = None
        self.pending = None
        self.first_frame = False
        self.depth = SLOT_COUNT

    def _status_word(self):
        return (int(self.running) | int(self.plan_valid) << 1 | self.active_bank << 2
                | int(self.swap_pending) << 3 | int(self.swap_done) << 4
                | int(self.swap_absorbed) << 5 | (self.frame_count & 0xFFFF) << 16)

    def _sequencer(self, cycle):
        count = self.counter(cycle)
        sync = self.beats.sync[cycle] if cycle < len(self.beats) else False
        event = sync and not self.sync_previous
        self.sync_previous = sync
        if event:
            self.sync_events.append(cycle)

        if not self.running:
            if event and self.plan_valid:
                self.running = True
                self.origin = count
                self.earlier_origins = []
                self.next_slot = 0
                self.next_offset = 0
                self.wrap_next = False
                self.first_frame = True
                self.paced = False
                self.depth = self.level.depth(self.config.at(cycle)[1])
                self.depths.append((cycle, self.depth))
                self.fetch_cycle = cycle + self.latency.fetch
                self.starts.append(cycle)
            return

        # A slot fetched in the cycle of a sync event is not fetched after it
        if self.fetch_cycle == cycle:
            self._fetch(cycle, count)
        if event:
            monitored = self.pending is not None and bool(plan_fields(self.pending.word)["monitor"])
            shift, back = self._sync_credit(count)
            self.realigns.append((cycle, shift, monitored, self.wrap_next, self.pending is None))
            self.credits.append((cycle, back, shift))
            # The credited frame moves with the frames fetched after it, and
            # a re-alignment moves every fetched frame.
            self.origin = (self.origin + shift) % COUNTER_MOD
            moving = len(self.earlier_origins) if back is None else back
            for index in range(len(self.earlier_origins) - moving, len(self.earlier_origins)):
                self.earlier_origins[index] = (self.earlier_origins[index] + shift) % COUNTER_MOD
            if shift:
                self.sync_moves.append(shift)
        if self.pending is not None and cycle >= self.pending.read_cycle:
            # A take passed at the read is handed only once the plan is paced
            late = to_signed(count - (self.pending.start - LEAD_CYCLES), 24)
            if late == 0:
                self.paced = True
                self._take(cycle, skipped=False)
            elif late > 0:
                self._take(cycle, skipped=not (self.paced and late <= LATE_TAKE_LIMIT))

    def _sync_credit(self, count):
        """Shift of the predicted frame starts for a sync at this count, and
        how many frames before the frame of the most recently fetched slot
        lies the fetched frame that starts within SYNC_WINDOW cycles of it.
        A sync near no fetched frame gives None and re-aligns the frame of
        the most recently fetched slot."""
        origins = self.earlier_origins + [self.origin]
        for back, origin in enumerate(reversed(origins)):
            distance = to_signed(count - origin, 24)
            if abs(distance) <= SYNC_WINDOW:
                return distance, back
        return to_signed(count - self.origin, 24), None

    def _fetch(self, cycle, count):
        self.fetch_cycle = None
        if self.wrap_next:
            # A frame that started more than SYNC_WINDOW cycles ago can take
            # no later sync.
            self.earlier_origins = [origin for origin in self.earlier_origins + [self.origin]
                                    if to_signed(count - origin, 24) <= SYNC_WINDOW]
            self.origin = (self.origin + self.frame_total) % COUNTER_MOD
            self.next_offset = 0
            self.wrap_next = False
            self.first_frame = False
            self.wraps.append(cycle)
        if self.next_slot == 0 and self.swap_pending:
            self.active_bank ^= 1
            self.swap_pending = False
            self.swap_done = True
        word = self.plan[self.active_bank][self.next_slot].value
        if word is None:
            self.error(f"fetch of unwritten plan word {self.next_slot} in bank {self.active_bank}")
            word = plan_word(0xFFFF, frame_end=True)
        start = (self.origin + self.next_offset) % COUNTER_MOD
        self.pending = Slot(self.next_slot, word, start, self.next_offset, len(self.sync_moves), cycle,
                            cycle + READ_CYCLES)
        if self.first_frame and plan_fields(word)["monitor"]:
            room = (start - self.origin) % COUNTER_MOD
            if 88 <= room <= 108:
                self.start_edges.append((cycle, self.next_slot, room))

    def _take(self, cycle, skipped):
        slot = self.pending
        fields = plan_fields(slot.word)
        self.takes.append((cycle, slot.index, skipped, bool(fields["monitor"])))
        if fields["monitor"] and not skipped:
            start, shift = self._handed_start(slot)
            dwell = Dwell(index=len(self.dwells), slot=slot.index, word=slot.word,
                          start=start, origin=self.origin, frame=self.frame_count,
                          take_cycle=cycle, epoch=self.epoch, beam=fields["beam"],
                          expected=fields["expected"], length=fields["length"],
                          shift=shift, closer=shift < 0, held=start != slot.start, moves=slot.moves,
                          fetch_cycle=slot.fetch_cycle)
            self.dwells.append(dwell)
            self.awaiting.append(dwell)
            self._schedule(cycle + self.latency.predict, self._predict_ready)
            self.handed_start = start
            self.handed_span = min(fields["length"], SPAN_LIMIT)
        else:
            self.handed_span = min(self.handed_span + fields["length"], SPAN_LIMIT)
        if fields["frame_end"] or slot.index == self.depth - 1:
            # The next frame takes the plan depth in force at this take.
            self.frame_count += 1
            self.wrap_next = True
            self.depth = self.level.depth(self.config.at(cycle)[1])
            self.depths.append((cycle, self.depth))
            self.frame_total = slot.offset + fields["length"]
            if self.frame_total < MIN_FRAME_CYCLES:
                self.error(f"frame of {self.frame_total} cycles, under {MIN_FRAME_CYCLES}")
            self.next_slot = 0
        else:
            self.next_slot = slot.index + 1
            self.next_offset = slot.offset + fields["length"]
        self.pending = None
        self.fetch_cycle = cycle + self.latency.fetch

    def _handed_start(self, slot):
        """Start handed to the tracker and its distance from the plan's
        spacing to the monitored slot handed before, with the plan distance
        counted up to SPAN_LIMIT. Syncs that moved the slot 17 to 32 cycles
        closer give it a start 16 cycles closer."""
        if self.handed_start is None:
            return slot.start, 0
        planned = (self.handed_start + self.handed_span) % COUNTER_MOD
        distance = to_signed(slot.start - planned, 24)
        if -2 * SYNC_WINDOW <= distance < -SYNC_WINDOW:
            return (planned - SYNC_WINDOW) % COUNTER_MOD, -SYNC_WINDOW
        return slot.start, distance

    def _swap_request(self, cycle):
        if not self.running:
            self.active_bank ^= 1
            self.plan_valid = True
            self.swap_done = True
        elif self.swap_pending:
            self.swap_absorbed = True
        else:
            self.swap_pending = True

    # -------------------------------------------------------------------------
    # Tracker and comparator
    # -------------------------------------------------------------------------

    def _schedule(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def _predict_ready(self, cycle):
        while self.awaiting:
            dwell = self.awaiting[0]
            if cycle < dwell.take_cycle + self.latency.predict:
                return
            previous = self.dwells[dwell.index - 1] if dwell.index > 0 else None
            if previous is not None and not previous.lost:
                if previous.settle_cycle is None or previous.settle_cycle > cycle:
                    return
            self.awaiting.pop(0)
            self._predict(dwell, cycle)
            if dwell.given_up:
                self._schedule(dwell.settle_cycle, self._predict_ready)
                return

    def _predict(self, dwell, cycle):
        length = self.length
        timing = self.timing[dwell.beam].at(cycle)
        low = self.pattern[2 * dwell.beam].at(cycle)
        high = self.pattern[2 * dwell.beam + 1].at(cycle)
        if timing is None or low is None or high is None:
            self.error(f"dwell {dwell.index} reads unwritten statistics or pattern of beam {dwell.beam}")
            timing = timing or 0
            low = low or 0
            high = high or 0
        dwell.predict_cycle = cycle
        dwell.offset = to_signed(timing, 16)
        dwell.pattern = low | high << 32
        dwell.phi = self.phi
        dwell.rho = self.rho
        shift = phase_samples(self.phi)
        if abs(dwell.offset + self.phi / 256) > OPERATING_RANGE:
            self.error(f"dwell {dwell.index} outside the operating range of offset and phase")
        plan_start = (4 * dwell.start + dwell.offset) % SAMPLE_MOD
        dwell.prediction = (plan_start + shift) % SAMPLE_MOD
        dwell.prediction_bench = self.bench_sample(dwell.prediction)
        dwell.plan_bench = self.bench_sample(plan_start)
        if dwell.prediction_bench - dwell.plan_bench > SAMPLE_MOD // 2:
            dwell.plan_bench += SAMPLE_MOD
        dwell.window_first = dwell.prediction_bench - 65
        previous = self.dwells[dwell.index - 1] if dwell.index > 0 else None
        if previous is not None and not previous.lost and previous.epoch == dwell.epoch:
            dwell.gap = to_signed((dwell.prediction - 65) - (previous.prediction + 2 * length + 63), 26)
            if dwell.gap < MIN_GAP_SAMPLES and not self._sync_gap(previous, dwell):
                self.error(f"dwell {dwell.index} follows dwell {previous.index} by {dwell.gap} samples")

        # A window whose opening compare has passed is searched in full when
        # it was handed closer to the previous dwell than the plan spaces
        # them and it is late by at most LATE_WINDOW_LIMIT cycles, else
        # given up and counted.
        open_target = (dwell.prediction_bench - 69) >> 2
        dwell.late = cycle + 1 - open_target
        if dwell.late > 0 and (dwell.late > LATE_WINDOW_LIMIT or not dwell.closer):
            dwell.given_up = True
            dwell.settle_cycle = cycle + 1
            self.log.drops = min(self.log.drops + 1, 0xFFFF)
            return
        if self.header_hook is not None:
            self.header_hook(self, dwell)
        last = dwell.prediction_bench + 2 * length + 63
        self._schedule(last // 4 + self.latency.search, lambda now, d=dwell: self._search(d, now))

    def _sync_gap(self, previous, dwell):
        # A gap below the minimum is legal when only frame syncs within
        # SYNC_REACH cycles of the predicted frame start shrank it, and the
        # dwell was handed at most SYNC_REACH cycles closer than the plan.
        # A slot held back hands the rest of its move on to the next one, so
        # the syncs are counted from the fetch of the last dwell not held.
        planned = dwell.gap - 4 * dwell.shift
        first = previous
        while first.held and first.index > 0 and self.dwells[first.index - 1].epoch == dwell.epoch:
            first = self.dwells[first.index - 1]
        moves = self.sync_moves[first.moves:dwell.moves]
        return (-SYNC_REACH <= dwell.shift < 0 and planned >= MIN_GAP_SAMPLES
                and all(abs(move) <= SYNC_REACH for move in moves))

    def _search(self, dwell, cycle):
        if dwell.lost:
            return
        length = self.length
        first = dwell.prediction_bench - 65
        window = [self.beats.sample(first + i) for i in range(2 * length + 129)]
        magnitudes = correlation_magnitudes(window, dwell.pattern, length, 2 * SEARCH_REACH + 1)
        best = earliest_peak(magnitudes)
        threshold, loop = self.config.at(cycle)
        fields = loop_fields(loop)
        dwell.search_cycle = cycle
        dwell.threshold = threshold
        dwell.magnitude = magnitudes[best]
        dwell.runner_up = max(magnitudes[:best] + magnitudes[best + 1:])
        dwell.peak_bench = first + 2 * length + best
        dwell.peak = (dwell.prediction + 2 * length - 65 + best) % SAMPLE_MOD
        dwell.detected = dwell.magnitude >= threshold
        dwell.header_start = (dwell.peak - 2 * length + 1) % SAMPLE_MOD
        dwell.error = to_signed(dwell.header_start - dwell.prediction, 26)
        header_first = dwell.peak_bench - 2 * length + 1
        dwell.header_energy = sum(sample_power(self.beats.sample(n))
                                  for n in range(header_first, dwell.peak_bench + 1))
        dwell.payload_end_bench = header_first + 4 * dwell.length - 1
        dwell.window_last = max(first + 2 * length + 128, dwell.payload_end_bench)

        if dwell.detected:
            self.phi, self.rho = loop_update(self.phi, self.rho, dwell.error,
                                             fields["kp_shift"], fields["ki_shift"])
            self.miss = 0
        elif dwell.expected != 0:
            self.miss = min(self.miss + 1, 15)
            if fields["miss_limit"] != 0 and self.miss >= fields["miss_limit"]:
                self.phi = 0
                self.rho = 0
                self.miss = 0
                dwell.rebased = True
        dwell.settle_cycle = cycle + self.latency.update
        self._schedule(dwell.settle_cycle, self._predict_ready)
        self._queue_record(dwell)

    def _earlier_dwell(self, dwell):
        # The dwell whose record comes before this one's, in dwell order
        for index in range(dwell.index - 1, -1, -1):
            earlier = self.dwells[index]
            if earlier.epoch != dwell.epoch:
                return None
            if not earlier.lost and not earlier.given_up:
                return earlier
        return None

    def _queue_record(self, dwell):
        earlier = self._earlier_dwell(dwell)
        if earlier is not None and earlier.record_cycle is None:
            self.record_waits[earlier.index] = dwell
            return
        search_last = dwell.prediction_bench + 2 * self.length + 63
        dwell.record_due = record_write_cycle(dwell.payload_end_bench, search_last, dwell.settle_cycle,
                                              earlier.record_cycle if earlier else None, self.latency,
                                              4 * dwell.length - 2 * self.length)
        self._schedule(dwell.record_due, lambda now, d=dwell: self._record(d, now))

    def _record(self, dwell, cycle):
        if dwell.lost:
            return
        if self.records and self.records[-1].cycle + self.latency.follow > cycle:
            self.error(f"record of dwell {dwell.index} comes within {self.latency.follow} cycles "
                       f"of the record before it")
        dwell.record_cycle = cycle
        dwell.payload_energy = min(sum(sample_power(self.beats.sample(n))
                                       for n in range(dwell.peak_bench + 1, dwell.payload_end_bench + 1)),
                                   0xFFFFFFFF)
        power = self.power[dwell.beam].at(cycle)
        timing = self.timing[dwell.beam].at(cycle)
        if power is None or timing is None:
            self.error(f"record of dwell {dwell.index} reads unwritten statistics of beam {dwell.beam}")
            power = power or 0
            timing = timing or 0
        baseline = power & 0xFFFFFF
        _, loop = self.config.at(cycle)
        tolerance = loop_fields(loop)["tolerance"]
        detected = int(dwell.detected)
        measured = measured_class(dwell.detected, dwell.header_energy, baseline)
        plan_start = (4 * dwell.start + dwell.offset) % SAMPLE_MOD
        deviation = to_signed(dwell.header_start - plan_start, 16) if detected else 0
        result = {
            "detected": detected,
            "illumination": int(dwell.detected != (dwell.expected != 0)),
            "power": int(dwell.detected and dwell.expected != 0 and measured != dwell.expected),
            "timing": int(dwell.detected and abs(deviation) > tolerance),
            "rebased": int(dwell.rebased),
            "expected": dwell.expected,
            "measured": measured,
            "beam": dwell.beam,
            "slot": dwell.slot,
            "frame": dwell.frame,
            "error": dwell.error if detected else 0,
            "deviation": deviation,
            "header_energy": dwell.header_energy,
            "payload_energy": dwell.payload_energy,
        }
        dwell.result = result
        if detected:
            self.power[dwell.beam].set(cycle, power_update(power, dwell.header_energy))
            self.timing[dwell.beam].set(cycle, (deviation & 0xFFFF) << 16 | (timing & 0xFFFF))
        record = Record(len(self.records), dwell, record_words(result, self.level), cycle)
        self.records.append(record)
        # A record written close to rst_fab_n can be handed over and taken
        # back while the reset crosses into clk_smp, so its fate is open.
        for asserted, released in self.fab_resets:
            if asserted - FAB_RESET_MARGIN <= cycle <= released + FAB_RESET_MARGIN:
                self.error(f"record {record.index} written near the clk_fab reset at {asserted}")
        self.log.write(record, cycle)
        waiting = self.record_waits.pop(dwell.index, None)
        if waiting is not None:
            self._queue_record(waiting)

        # Only a record that is written, with a violation of a class that is
        # not masked in its own cycle, sets the flag.
        if record.status != "dropped" and unmasked_violations(result, loop_fields(loop)["masks"]):
            self.viol.set(cycle, 1)
            self.viol_set_cycle = cycle
            self.flag_sets.append((cycle, record.index))

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def _assert_smp_reset(self, cycle, release, with_cfg, cut=False):
        self.smp_reset_from = cycle
        self.smp_reset_until = release
        self.joint_reset = with_cfg
        # A reset meant to cut a dwell must find it before its record, in
        # every latency set, which the comparison of the sets checks.
        for dwell in self.dwells:
            if dwell.record_cycle is None and not dwell.lost and not dwell.given_up:
                dwell.lost = True
                if cut:
                    self.cut_dwells.append(dwell)
                else:
                    self.error(f"dwell {dwell.index} in flight at a clk_smp reset")
        self.awaiting = []
        self.record_waits = {}
        self.events = {}
        if self.log.pending():
            self.error("records not yet delivered at a clk_smp reset")
        self.log.smp_reset()
        self._clear_sequencer()
        self.phi = 0
        self.rho = 0
        self.miss = 0
        self.swap_done = False
        self.swap_absorbed = False
        self.saved_plan = (self.plan_valid, self.active_bank, self.swap_pending)
        self.plan_valid = False
        self.active_bank = 0
        self.swap_pending = False
        self.viol.set(cycle, 0)
        self.resets.append((cycle, release, "smp"))

    def _release_smp(self, cycle):
        self.smp_reset_from = None
        self.epoch += 1
        self.epoch_cycle = cycle
        self.epoch_value = 0
        self.sync_previous = False
        restored = (self.thresh_cfg.value, self.loop_cfg.value)
        plan_state = None if self.joint_reset else self.saved_plan
        self._schedule(cycle + self.latency.restore,
                       lambda now: self._restore(now, restored, plan_state))

    def _restore(self, cycle, config, plan_state):
        self.config.set(cycle, config)
        if plan_state is not None:
            self.plan_valid, self.active_bank, self.swap_pending = plan_state

    def _reset_cfg(self, cycle, release):
        self.thresh_cfg.set(cycle, THRESH_RESET)
        self.loop_cfg.set(cycle, LOOP_RESET)
        self.pattern_hold = None
        self.resets.append((cycle, release, "cfg"))

    def _reset_fab(self, cycle, release):
        for record in self.records:
            if record.cycle >= cycle - FAB_RESET_MARGIN:
                self.error(f"record {record.index} written near the clk_fab reset at {cycle}")
        self.fab_resets.append((cycle, release))
        self.fab_reset_until = release
        self.resets.append((cycle, release, "fab"))
        self.log.fab_reset()

    # -------------------------------------------------------------------------
    # Register map
    # -------------------------------------------------------------------------

    @staticmethod
    def is_local(address, write, level=BASE):
        if address in (ADDR_ID, ADDR_THRESH, ADDR_LOOP):
            return True
        if PATTERN_BASE <= address < POWER_BASE and write and address % 2 == 0:
            return True
        if level.plan_slot(address) is not None:
            return False
        return not (ADDR_CTRL <= address <= ADDR_DROPS or PLAN_BASE <= address < 0x800)

    def read(self, address, cycle):
        slot = self.level.plan_slot(address)
        if address == ADDR_ID:
            return self.level.id_value
        if address == ADDR_STATUS:
            return self.status.at(cycle) | self.viol.at(cycle) << 6
        if address == ADDR_DROPS:
            return self.drops.at(cycle)
        if address == ADDR_THRESH:
            return self.thresh_cfg.at(cycle)
        if address == ADDR_LOOP:
            return self.loop_cfg.at(cycle)
        if slot is not None:
            bank = 1 - (self.status.at(cycle) >> 2 & 1)
            return self.plan[bank][slot].at(cycle)
        if PATTERN_BASE <= address < POWER_BASE:
            return self.pattern[address - PATTERN_BASE].at(cycle)
        if POWER_BASE <= address < TIMING_BASE:
            return self.power[address - POWER_BASE].at(cycle)
        if TIMING_BASE <= address < 0x800:
            return self.timing[address - TIMING_BASE].at(cycle)
        return 0

    def read_sources(self, address):
        slot = self.level.plan_slot(address)
        if address == ADDR_STATUS:
            return [self.status, self.viol]
        if address == ADDR_DROPS:
            return [self.drops]
        if address == ADDR_THRESH:
            return [self.thresh_cfg]
        if address == ADDR_LOOP:
            return [self.loop_cfg]
        if slot is not None:
            return [self.status] + [bank[slot] for bank in self.plan]
        if PATTERN_BASE <= address < POWER_BASE:
            return [self.pattern[address - PATTERN_BASE]]
        if POWER_BASE <= address < TIMING_BASE:
            return [self.power[address - POWER_BASE]]
        if TIMING_BASE <= address < 0x800:
            return [self.timing[address - TIMING_BASE]]
        return []

    def _write(self, address, data, cycle):
        slot = self.level.plan_slot(address)
        if address == ADDR_CTRL:
            if data & CTRL_CLEAR_STICKY:
                self.swap_done = False
                self.swap_absorbed = False
            if data & CTRL_CLEAR_VIOL and self.viol_set_cycle != cycle:
                self.viol.set(cycle, 0)
            if data & CTRL_SWAP:
                self._swap_request(cycle)
        elif slot is not None:
            self.plan[1 - self.active_bank][slot].set(cycle, data)
        elif PATTERN_BASE <= address < POWER_BASE:
            # The held word goes to the even address of this beam, whichever
            # even address it was written to.
            word = address - PATTERN_BASE
            if self.pattern_hold is None:
                self.error(f"odd pattern word {word} written with no even word held")
                return
            if self.pattern_hold[0] != word - 1:
                self.error(f"odd pattern word {word} follows even word {self.pattern_hold[0]}")
            self.pattern[word - 1].set(cycle, self.pattern_hold[1])
            self.pattern[word].set(cycle, data)
        elif POWER_BASE <= address < TIMING_BASE:
            self.power[address - POWER_BASE].set(cycle, data)
        elif TIMING_BASE <= address < 0x800:
            self.timing[address - TIMING_BASE].set(cycle, data)

    # -------------------------------------------------------------------------
    # Bench operations
    # -------------------------------------------------------------------------

    def _apply_reset(self, op, cycle):
        latency = self.latency
        length = -(-op.data * 1000 // SMP_PERIOD_PS)
        release = cycle + length + 1
        self.host_changes.update(range(cycle, release + latency.reset_release + latency.restore + 1))
        if op.arg & RESET_SMP:
            self._assert_smp_reset(cycle, release + latency.reset_release, bool(op.arg & RESET_CFG), op.cut)
        if op.arg & RESET_CFG:
            self._reset_cfg(cycle, release)
        if op.arg & RESET_FAB:
            self._reset_fab(cycle, release)
        return release

    def _host(self, cycle):
        for op in self.background.pop(cycle, []):
            self._apply_reset(op, cycle)
        while self.host_wait is not None:
            wait = self.host_wait
            if callable(wait):
                if not wait():
                    return
            elif cycle < wait:
                return
            try:
                self.host_wait = next(self.host)
            except StopIteration:
                self.host_wait = None

    def _smp_free(self):
        return not self.in_smp_reset(self.cycle)

    def _host_engine(self):
        latency = self.latency
        for index, op in enumerate(self.ops):
            result = OpResult(index)
            self.op_results.append(result)
            yield max(op.cycle, self.cycle)
            result.start = self.cycle
            code = op.opcode

            self.host_changes.update((self.cycle, self.cycle + 1))
            if code == OP_END:
                result.end = self.cycle
                self.ended = self.cycle
                return

            if code in (OP_WRITE, OP_READ, OP_POLL, OP_DROPS):
                address = ADDR_DROPS if code == OP_DROPS else op.arg & 0xFFF
                write = code == OP_WRITE
                local = self.is_local(address, write, self.level)
                if not local:
                    yield self._smp_free
                effect = latency.cfg_effect if local else latency.smp_effect
                done = latency.cfg_done if local else latency.smp_done
                if write and address in (ADDR_THRESH, ADDR_LOOP):
                    yield self.cycle + latency.cfg_effect
                    value = op.data if address == ADDR_THRESH else op.data & self.level.loop_mask
                    (self.thresh_cfg if address == ADDR_THRESH else self.loop_cfg).set(self.cycle, value)
                    self.host_changes.update((self.cycle, self.cycle + 1))
                    yield self._smp_free
                    yield self.cycle + latency.smp_effect

                    # The datapath of this cycle has already run, so the load
                    # is in force from the next one.
                    self.config.set(self.cycle + 1, (self.thresh_cfg.value, self.loop_cfg.value))
                    self.host_changes.update((self.cycle, self.cycle + 1))
                    result.effect = self.cycle
                    yield self.cycle + latency.smp_done - latency.smp_effect
                    result.end = self.cycle
                    continue
                yield self.cycle + effect
                if write and self.level.plan_slot(address) is not None and self.swap_pending:
                    yield lambda: not self.swap_pending
                    yield self.cycle + 1
                result.effect = self.cycle
                if write:
                    self.host_changes.update((self.cycle, self.cycle + 1))
                    if PATTERN_BASE <= address < POWER_BASE and address % 2 == 0:
                        self.pattern_hold = (address - PATTERN_BASE, op.data)
                    elif local:
                        pass
                    else:
                        self._write(address, op.data, self.cycle)
                elif code == OP_POLL:
                    limit = result.start + op.data
                    while True:
                        value = self.read(address, self.cycle)
                        if value is not None and not ((value ^ op.expected) & op.mask):
                            break
                        if self.cycle > limit:
                            self.error(f"operation {index} polled past its limit")
                            break
                        yield self.cycle + done
                    result.value = value
                    result.effect = self.cycle
                else:
                    result.value = self.read(address, self.cycle)
                    if result.value is None:
                        self.error(f"operation {index} reads an unwritten word at 0x{address:03x}")
                yield self.cycle + max(done - effect, 1)
                result.end = self.cycle
                continue

            if code == OP_RESET:
                # A reset in the background lets the next operation start at
                # once, so that the reset can meet it.
                if op.arg & RESET_BACKGROUND:
                    start = self.cycle + op.expected // SMP_PERIOD_PS
                    if start == self.cycle:
                        self._apply_reset(op, start)
                    else:
                        self.background.setdefault(start, []).append(op)
                    result.effect = start
                    result.end = self.cycle
                    continue
                release = self._apply_reset(op, self.cycle)
                result.effect = self.cycle
                yield release
                result.end = self.cycle
                continue

            if code == OP_FLAG:
                mode = op.arg
                if mode == FLAG_CHECK:
                    result.value = self.viol.at(self.cycle)
                elif mode == FLAG_AGREE:
                    yield self._smp_free
                    yield self.cycle + latency.smp_done
                result.effect = result.start
                result.end = self.cycle
                continue

            if code == OP_READY:
                self.ready = op.arg & 3
                self.ready_percent = op.expected if self.ready == READY_RANDOM else 100
            elif code == OP_MARK:
                self.marks[op.arg] = self.cycle
            elif code == OP_DRAIN:
                yield self._drained
            result.effect = self.cycle
            result.end = self.cycle

    def _drained(self):
        if self.awaiting or self.events or self.log.pending():
            return False
        return all(d.record_cycle is not None or d.lost or d.given_up for d in self.dwells)

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    def expected_records(self):
        return [record for record in self.records if record.status != "lost"]

    def lost_records(self):
        return [record for record in self.records if record.status == "lost"]

    def flag_rise(self, cycle):
        """Cycle in which viol_flag rises after a cycle in which it is low,
        and the record that raises it, or None."""
        if self.viol.at(cycle):
            return None
        for written, index in self.flag_sets:
            if written > cycle:
                return written + FLAG_LATENCY, index
        return None

    def context_counts(self):
        """Contexts waiting in the tracker when each dwell is predicted,
        counted to the latest cycle that the block may predict it in:
        REACQUISITION_CYCLES after the last correlation sample of the dwell
        before, or the model's own cycle where that dwell was not searched."""
        counts = []
        for dwell in self.dwells:
            if dwell.predict_cycle is None:
                continue
            previous = self.dwells[dwell.index - 1] if dwell.index > 0 else None
            latest = dwell.predict_cycle
            if previous is not None and previous.epoch == dwell.epoch and previous.search_cycle is not None:
                last = (previous.prediction_bench + 2 * self.length + 63) >> 2
                latest = max(latest, last + REACQUISITION_CYCLES)
            waiting = 0
            for other in self.dwells[dwell.index:]:
                if other.epoch != dwell.epoch or other.take_cycle > latest:
                    break
                waiting += 1
            counts.append((dwell, waiting))
        return counts

    def dwell_windows(self):
        """Take cycle, last correlation cycle and last payload cycle of each
        taken dwell, in bench cycles. The payload can end at most 64 samples
        after P + 4 len - 1, and a dwell cut before its prediction is given
        the widest P of the operating range."""
        windows = []
        for dwell in self.dwells:
            if dwell.prediction_bench is not None:
                prediction = dwell.prediction_bench
            else:
                prediction = 4 * (dwell.take_cycle + LEAD_CYCLES) + OPERATING_RANGE
            search_last = (prediction + 2 * self.length + SEARCH_REACH - 1) >> 2
            payload_last = (prediction + SEARCH_REACH - 1 + 4 * dwell.length) >> 2
            windows.append((dwell.take_cycle, search_last, payload_last))
        return windows
