from dataclasses import dataclass, field

# SIZES AND TIMING
COLUMNS = 4
PIXELS = 64
ROWS = 64
GAIN_WIDTH = 12
DWELL_CYCLES = 256
LATE_CYCLE = 166
FIRST_WORD_CYCLE = 8
WORD_SPACING = 16
ERROR_DELAY = 2
CAPTURE_FIRST_ROW = 60
STREAM_DWELLS = 16

ERROR_LIMIT = 32767
FEEDBACK_LIMIT = 32767
INTEGRATOR_MIN = -(1 << 31)
INTEGRATOR_MAX = (1 << 31) - 1
SUM_BITS = 22
GAIN_MASK = (1 << GAIN_WIDTH) - 1

# REGISTER ADDRESSES
ID = 0x00
CONTROL = 0x01
COMMAND = 0x02
STATUS = 0x03
AVERAGE = 0x04
DAC_SHIFT = 0x05
LOCK_POINT0 = 0x08
ALARM = 0x0C
ALARM_MASK = 0x0D
BIST_RESULT = 0x0E
LATE_COUNT = 0x0F
MEM_ADDR = 0x10
MEM_WDATA = 0x11
MEM_RDATA = 0x12
MEM_COMMAND = 0x13

CHIP_ID = 0x4B434D07

# MEMORY SELECTS
MEM_GAIN = 0
MEM_INTEGRATOR = 1
MEM_CODE = 2
MEM_SCIENCE = 3


# ARITHMETIC
def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def parity(value):
    return bin(value).count("1") & 1


def walsh_bit(row, pixel):
    return parity(row & pixel)


def walsh_row(row):
    bits = 0
    for pixel in range(PIXELS):
        bits |= walsh_bit(row, pixel) << pixel
    return bits


def code_bit(row_bits, pixel):
    return (row_bits >> pixel) & 1


def column_error(words, lock_point):
    """Average the window words of one column and subtract the lock point."""
    count = len(words)
    if count not in (1, 2, 4, 8):
        raise ValueError(f"window of {count} words")
    average = sum(words) // count
    return clamp(average - lock_point, -ERROR_LIMIT, ERROR_LIMIT)


@dataclass
class LaneResult:
    signed_error: int
    integrator: int
    feedback: int
    term: int
    saturated: bool


def lane_update(error, sign, next_sign, integrator, kp, ki, clear=False):
    """One pixel of a PI lane: code sign, integrate, feedback and encode term."""
    if not -ERROR_LIMIT <= error <= ERROR_LIMIT:
        raise ValueError(f"error {error} outside the averager range")
    if not INTEGRATOR_MIN <= integrator <= INTEGRATOR_MAX:
        raise ValueError(f"integrator {integrator} outside 32 bits")
    if not (0 <= kp <= GAIN_MASK and 0 <= ki <= GAIN_MASK):
        raise ValueError(f"gains {kp}, {ki} outside {GAIN_WIDTH} bits")

    signed_error = -error if sign else error
    wide = integrator + signed_error * ki
    integrator_new = clamp(wide, INTEGRATOR_MIN, INTEGRATOR_MAX)
    raw = (integrator_new + signed_error * kp) >> 16
    feedback = clamp(raw, -FEEDBACK_LIMIT, FEEDBACK_LIMIT)
    saturated = wide != integrator_new or raw != feedback

    # A cleared sweep forces both results to zero, and nothing is clamped then.
    if clear:
        integrator_new = 0
        feedback = 0
        saturated = False

    term = -feedback if next_sign else feedback
    return LaneResult(signed_error, integrator_new, feedback, term, saturated)


def check_sum(value):
    limit = 1 << (SUM_BITS - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"encode sum {value} needs more than {SUM_BITS} bits")
    return value


def dac_value(column_sum, shift):
    return clamp(column_sum >> shift, -32768, 32767)


def dac_word(column_sum, shift):
    return dac_value(column_sum, shift) + 32768


def dac_bytes(words):
    """Byte transfers of one dwell as (dac_addr, dac_data) pairs."""
    transfers = []
    for column, word in enumerate(words):
        transfers.append((column, word >> 8))
        transfers.append((column, word & 0xFF))
    return transfers


def science_word(signed_error, feedback):
    return ((signed_error & 0xFFFF) << 16) | (feedback & 0xFFFF)


def stream_nibbles(words):
    nibbles = []
    for word in words:
        for position in range(7, -1, -1):
            nibbles.append((word >> (4 * position)) & 0xF)
    return nibbles


def adc_times(count):
    return [FIRST_WORD_CYCLE + WORD_SPACING * index for index in range(count)]


# DWELL RESULT
@dataclass
class DwellResult:
    row: int
    next_row: int
    frame_start: bool
    sync_taken: bool
    late: bool
    errors: list
    sums: list
    dac_words: list
    saturation: list
    captured_column: int = None
    stream: list = None
    science: list = field(default_factory=list)


# CHIP
# The model steps one dwell at a time. A register write made between two calls
# of run_dwell() acts as a write that took effect after the sweep of the
# earlier dwell, so it is used from the next dwell on.
class KimboltonModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0
        self.average = 0x32
        self.dac_shift = 6
        self.lock_points = [0] * COLUMNS
        self.alarm = 0
        self.alarm_mask = 0x1F
        self.late_count = 0
        self.mem_addr = 0
        self.mem_wdata = 0
        self.mem_rdata = 0
        self.clear_pending = False

        self.gains = [[0] * PIXELS for _ in range(COLUMNS)]
        self.integrators = [[[0] * PIXELS for _ in range(COLUMNS)] for _ in range(2)]
        self.bank = 0
        self.code = [walsh_row(row) for row in range(ROWS)]
        self.science = [0] * (COLUMNS * PIXELS)

        self.row = 0
        self.code_current = self.code[0]
        self.sync_pending = False
        self.frame_count = 0
        self.started = False
        self.captured = set()
        self.stream_ready = False
        self.stream_dwells_left = 0

    # SETTINGS
    @property
    def loop_enable(self):
        return bool(self.control & 1)

    @property
    def rx_reset(self):
        return bool(self.control & 2)

    @property
    def settle(self):
        return max(self.average & 0xF, 2)

    @property
    def count(self):
        return 1 << ((self.average >> 4) & 3)

    @property
    def alarm_pin(self):
        return bool(self.alarm & self.alarm_mask)

    def gain(self, column, pixel):
        word = self.gains[column][pixel]
        return word & GAIN_MASK, (word >> 16) & GAIN_MASK

    def integrator(self, column, pixel):
        return self.integrators[self.bank][column][pixel]

    # REGISTERS
    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & 3
        elif address == COMMAND:
            if data & 2:
                raise NotImplementedError("BIST is not modelled")
            if data & 1:
                self.clear_pending = True
        elif address == AVERAGE:
            self.average = data & 0x3F
        elif address == DAC_SHIFT:
            self.dac_shift = data & 7
        elif LOCK_POINT0 <= address < LOCK_POINT0 + COLUMNS:
            self.lock_points[address - LOCK_POINT0] = to_signed(data, 16)
        elif address == ALARM:
            self.alarm &= ~data & 0x1F
        elif address == ALARM_MASK:
            self.alarm_mask = data & 0x1F
        elif address == MEM_ADDR:
            self.mem_addr = data & 0xFFF
        elif address == MEM_WDATA:
            self.mem_wdata = data
        elif address == MEM_COMMAND:
            self._memory_command(data & 3)

    def read_register(self, address):
        if address == ID:
            return CHIP_ID
        if address == CONTROL:
            return self.control
        if address == STATUS:
            stream_busy = self.stream_dwells_left > 0
            return (stream_busy << 2) | (self.clear_pending << 3) | (self.row << 8) | ((self.frame_count & 0xFFFF) << 16)
        if address == AVERAGE:
            return self.average
        if address == DAC_SHIFT:
            return self.dac_shift
        if LOCK_POINT0 <= address < LOCK_POINT0 + COLUMNS:
            return self.lock_points[address - LOCK_POINT0] & 0xFFFF
        if address == ALARM:
            return self.alarm
        if address == ALARM_MASK:
            return self.alarm_mask
        if address == LATE_COUNT:
            return self.late_count
        if address == MEM_ADDR:
            return self.mem_addr
        if address == MEM_WDATA:
            return self.mem_wdata
        if address == MEM_RDATA:
            return self.mem_rdata
        return 0

    def _memory_command(self, command):
        if command == 3:
            raise ValueError("read and write started together")
        if command == 0:
            return

        memory = self.mem_addr & 3
        column = (self.mem_addr >> 2) & 3
        address = self.mem_addr >> 4
        pixel = address & (PIXELS - 1)
        write = command == 2

        if memory == MEM_GAIN:
            if write:
                self.gains[column][pixel] = self.mem_wdata & (GAIN_MASK | (GAIN_MASK << 16))
            else:
                self.mem_rdata = self.gains[column][pixel]
        elif memory == MEM_INTEGRATOR:
            if write:
                self.integrators[self.bank][column][pixel] = to_signed(self.mem_wdata, 32)
            else:
                self.mem_rdata = self.integrators[self.bank][column][pixel] & 0xFFFFFFFF
        elif memory == MEM_CODE:
            half = column & 1
            row = address & (ROWS - 1)
            shift = 32 * half
            if write:
                kept = self.code[row] & ~(0xFFFFFFFF << shift)
                self.code[row] = kept | (self.mem_wdata << shift)
            else:
                self.mem_rdata = (self.code[row] >> shift) & 0xFFFFFFFF
        elif not write:
            self.mem_rdata = self.science[address & 0xFF]

    # INPUT EVENTS
    def pulse_frame_sync(self):
        self.sync_pending = True

    # DWELL
    def run_dwell(self, words, times=None):
        """Run one dwell.

        words holds the 64-bit FIFO entries that leave the receiver from t = 0
        on, each a list of four signed column words, and times their cycles
        (by default 8 + 16k).
        """
        if times is None:
            times = adc_times(len(words))
        if len(times) != len(words):
            raise ValueError("one time per word")

        # load transfer and row
        row = self.row
        frame_start = row == 0
        if frame_start:
            if self.started:
                self.frame_count += 1
            self.captured = set()
        self.started = True

        stream = None
        if self.stream_dwells_left:
            self.stream_dwells_left -= 1
        if frame_start and self.stream_ready:
            stream = list(self.science)
            self.stream_ready = False
            self.stream_dwells_left = STREAM_DWELLS

        sync_taken = self.sync_pending
        self.sync_pending = False
        next_row = 0 if sync_taken else (row + 1) % ROWS
        code_now = self.code_current
        code_next = self.code[next_row]

        # settings taken at t = 0
        settle = self.settle
        count = self.count
        lock_points = list(self.lock_points)
        shift = self.dac_shift

        # averager
        if self.rx_reset:
            words = []
            times = []
        last = settle + count - 1
        late = len(words) <= last or times[last] + ERROR_DELAY > LATE_CYCLE
        if late or not self.loop_enable:
            errors = [0] * COLUMNS
        else:
            window = words[settle:settle + count]
            errors = [column_error([entry[column] for entry in window], lock_points[column]) for column in range(COLUMNS)]

        # sweep
        clear = self.clear_pending
        self.clear_pending = False
        read_bank = self.integrators[self.bank]
        write_bank = self.integrators[1 - self.bank]
        sums = [0] * COLUMNS
        saturation = [False] * COLUMNS
        science = [[0] * PIXELS for _ in range(COLUMNS)]
        for column in range(COLUMNS):
            for pixel in range(PIXELS):
                kp, ki = self.gain(column, pixel)
                result = lane_update(errors[column], code_bit(code_now, pixel), code_bit(code_next, pixel),
                                     read_bank[column][pixel], kp, ki, clear)
                write_bank[column][pixel] = result.integrator
                sums[column] += result.term
                saturation[column] |= result.saturated
                science[column][pixel] = science_word(result.signed_error, result.feedback)
            check_sum(sums[column])
        self.bank = 1 - self.bank

        # DAC words
        dac_words = [dac_word(column_sum, shift) for column_sum in sums]

        # science capture
        captured_column = None
        if row >= CAPTURE_FIRST_ROW:
            captured_column = row - CAPTURE_FIRST_ROW
            self.science[PIXELS * captured_column:PIXELS * (captured_column + 1)] = science[captured_column]
            self.captured.add(captured_column)
        if row == ROWS - 1 and len(self.captured) == COLUMNS:
            self.stream_ready = True

        # alarms
        if late:
            self.alarm |= 1
            self.late_count = min(self.late_count + 1, 0xFFFFFFFF)
        for column in range(COLUMNS):
            if saturation[column]:
                self.alarm |= 2 << column

        self.row = next_row
        self.code_current = code_next
        return DwellResult(row, next_row, frame_start, sync_taken, late, errors, sums, dac_words,
                           saturation, captured_column, stream, science)
