# Sampler reference model

from collections import deque
from dataclasses import dataclass, field

TILE_WIDTH = 32
TILE_HEIGHT = 16
FULL_TILE_BEATS = 468
SHORT_TILE_BEATS = 396
TILE_COUNT_MAX = 511
HALF_WORDS = 128
PAIR_WORDS = 256
ROW_PIXELS = 12
PIXEL_MAX = 1023
OFFSET_LIMIT = 16
MAX_WIDTH = 3840
MAX_HEIGHT = 2160
MIN_TILES = 3
TILE_HALVES = 2
SKID_BEATS = 2
KERNEL_BEATS_HELD = 129

ERR_FILL_COUNT = 1 << 0
ERR_FILL_USER = 1 << 1
ERR_KERN_LAST = 1 << 2
ERR_KERN_USER = 1 << 3
ERR_FRAME_NUMBER = 1 << 4
ERR_CONFIG = 1 << 5
PENDING = 1 << 8
FRAME_DONE = 1 << 9
FLAG_NAMES = {
    ERR_FILL_COUNT: "ERR_FILL_COUNT",
    ERR_FILL_USER: "ERR_FILL_USER",
    ERR_KERN_LAST: "ERR_KERN_LAST",
    ERR_KERN_USER: "ERR_KERN_USER",
    ERR_FRAME_NUMBER: "ERR_FRAME_NUMBER",
    ERR_CONFIG: "ERR_CONFIG",
}

SIZE_FIELDS = 0x0FF8_0FE0
SIZE_RESET = (MAX_HEIGHT << 16) | MAX_WIDTH

RESYNC = "RESYNC"
WAIT_FRAME = "WAIT_FRAME"
RUN = "RUN"

WRITE_FRAME_SIZE = 1
CFG_RESET = 2
CORE_RESET = 3
CORE_RESET_IN_TRAFFIC = 4
CORE_RESET_RESUME = 5


def flag_text(flags):
    names = [name for bit, name in FLAG_NAMES.items() if flags & bit]
    return "|".join(names) if names else "none"


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} signed bits")
    return value


def size_word(width, height):
    return ((height << 16) | width) & 0xFFFF_FFFF


def size_fields(word):
    return word & 0xFE0, (word >> 16) & 0xFF8


# Beats

@dataclass(frozen=True)
class FillBeat:
    data: int
    last: bool
    user: int


@dataclass(frozen=True)
class KernelBeat:
    data: int
    last: bool
    user: int

    @property
    def start(self):
        return bool(self.user & 1)

    @property
    def frame(self):
        return (self.user >> 1) & 3


@dataclass(frozen=True)
class OutputBeat:
    data: int
    last: bool
    user: int

    def pixels(self):
        return [(self.data >> (10 * k)) & PIXEL_MAX for k in range(4)]


# Fill beat layout

def pack_rows(upper, lower, spare=0):
    data = 0
    for j, pixel in enumerate(upper):
        data |= (pixel & PIXEL_MAX) << (10 * j)
    for j, pixel in enumerate(lower):
        data |= (pixel & PIXEL_MAX) << (120 + 10 * j)
    return data | ((spare & 0xFFFF) << 240)


def unpack_rows(data):
    upper = [(data >> (10 * j)) & PIXEL_MAX for j in range(ROW_PIXELS)]
    lower = [(data >> (120 + 10 * j)) & PIXEL_MAX for j in range(ROW_PIXELS)]
    return upper, lower


def fill_location(k, half):
    frame = k % 2
    block = (k // 2) % 9
    row_pair = k // 18
    return frame, row_pair % 3, HALF_WORDS * half + 9 * (row_pair // 3) + block


# Kernel beat layout

@dataclass(frozen=True)
class Kernel:
    vertical_a: tuple
    horizontal_a: tuple
    vertical_b: tuple
    horizontal_b: tuple
    dx_a: int
    dy_a: int
    dx_b: int
    dy_b: int
    weight: int


def encode_kernel(kernel):
    data = 0
    for position, taps in enumerate((kernel.vertical_a, kernel.horizontal_a,
                                     kernel.vertical_b, kernel.horizontal_b)):
        assert len(taps) == 5
        for t, tap in enumerate(taps):
            assert -128 <= tap <= 127, tap
            data |= (tap & 0xFF) << (40 * position + 8 * t)
    for position, offset in enumerate((kernel.dx_a, kernel.dy_a, kernel.dx_b, kernel.dy_b)):
        assert -32 <= offset <= 31, offset
        data |= (offset & 0x3F) << (160 + 6 * position)
    assert 0 <= kernel.weight <= 255, kernel.weight
    return data | (kernel.weight << 184)


def decode_kernel(data):
    taps = [tuple(to_signed(data >> (40 * position + 8 * t), 8) for t in range(5))
            for position in range(4)]
    offsets = [to_signed(data >> (160 + 6 * position), 6) for position in range(4)]
    return Kernel(*taps, *offsets, (data >> 184) & 0xFF)


def clamp_offset(offset):
    return max(-OFFSET_LIMIT, min(OFFSET_LIMIT, offset))


# Arithmetic

def filter_window(window, vertical, horizontal, taps):
    columns = []
    for j in range(taps):
        total = sum(vertical[i] * window[i][j] for i in range(taps))
        columns.append(check_signed(total, 21, "V"))
    total = sum(horizontal[j] * columns[j] for j in range(taps))
    return columns, check_signed(total, 32, "H")


def blend_frames(frame_a, frame_b, weight):
    blend = 256 * frame_b + weight * (frame_a - frame_b)
    return check_signed(blend, 42, "blend")


def round_pixel(blend):
    return max(0, min(PIXEL_MAX, (blend + (1 << 19)) >> 20))


# Bank memory

class BankMemory:
    def __init__(self):
        self.words = [[[0] * PAIR_WORDS for pair in range(3)] for frame in range(2)]
        self.writes = 0

    def write(self, frame, pair, address, data):
        self.words[frame][pair][address] = data
        self.writes += 1

    def read(self, frame, pair, address):
        return self.words[frame][pair][address]


def read_window(memory, frame, half, x, y, dx, dy, taps):
    row = y + dy + 16
    column = x + dx + 22
    row_pair = row >> 1
    block = column >> 3
    shift = column & 7

    # read one word per bank pair and shift both rows
    shifted = []
    for pair in range(3):
        pair_row = row_pair + (pair - row_pair) % 3
        address = HALF_WORDS * half + 9 * (pair_row // 3) + block
        upper, lower = unpack_rows(memory.read(frame, pair, address))
        shifted.append((upper[shift:shift + 5], lower[shift:shift + 5]))

    # rotate into row order and drop the first row when odd
    rotation = row_pair % 3
    rows = []
    for i in range(3):
        rows.extend(shifted[(rotation + i) % 3])
    if row & 1:
        rows = rows[1:]
    return [line[:taps] for line in rows[:taps]]


@dataclass
class PixelTrace:
    x: int
    y: int
    columns_a: list
    columns_b: list
    frame_a: int
    frame_b: int
    blend: int
    pixel: int


def sample_pixel(memory, half, x, y, kernel, taps, trace=None):
    window_a = read_window(memory, 0, half, x, y, clamp_offset(kernel.dx_a),
                           clamp_offset(kernel.dy_a), taps)
    window_b = read_window(memory, 1, half, x, y, clamp_offset(kernel.dx_b),
                           clamp_offset(kernel.dy_b), taps)
    columns_a, frame_a = filter_window(window_a, kernel.vertical_a, kernel.horizontal_a, taps)
    columns_b, frame_b = filter_window(window_b, kernel.vertical_b, kernel.horizontal_b, taps)
    blend = blend_frames(frame_a, frame_b, kernel.weight)
    pixel = round_pixel(blend)
    if trace is not None:
        trace.append(PixelTrace(x, y, columns_a, columns_b, frame_a, frame_b, blend, pixel))
    return pixel


# Frame geometry

@dataclass(frozen=True)
class Geometry:
    width: int
    height: int

    @property
    def tile_columns(self):
        return self.width // TILE_WIDTH

    @property
    def tile_rows(self):
        return (self.height + TILE_HEIGHT - 1) // TILE_HEIGHT

    @property
    def tile_count(self):
        return self.tile_columns * self.tile_rows

    def tile_height(self, tile_row):
        short = self.height % TILE_HEIGHT == 8 and tile_row == self.tile_rows - 1
        return 8 if short else TILE_HEIGHT

    def tile_beats(self, tile_row):
        return SHORT_TILE_BEATS if self.tile_height(tile_row) == 8 else FULL_TILE_BEATS

    def tile_position(self, index):
        return index % self.tile_columns, index // self.tile_columns


# Frames of fewer than three tiles are refused as well, because two tile
# buffers and the skid buffer can then hold a frame start that a core reset
# leaves three frames ahead, which the 2-bit frame numbers cannot tell apart.
def size_accepted(width, height):
    if not (0 < width <= MAX_WIDTH and 0 < height <= MAX_HEIGHT):
        return False
    return Geometry(width, height).tile_count >= MIN_TILES


# Tile loader

@dataclass
class Tile:
    beats: list
    first_index: int
    count: int = 0
    start: bool = False
    frame: int = 0
    half: int = None

    def __post_init__(self):
        self.count = min(len(self.beats), TILE_COUNT_MAX)
        self.start = bool(self.beats[0].user & 1)
        self.frame = (self.beats[0].user >> 1) & 3


# Output packer

class OutputPacker:
    def __init__(self):
        self.clear()

    def clear(self):
        self.pixels = []
        self.first = False
        self.last_of_tile = False
        self.last_of_frame = False

    def _beat(self, last, last_of_frame):
        data = 0
        for k, pixel in enumerate(self.pixels):
            data |= pixel << (10 * k)
        beat = OutputBeat(data, last, int(self.first) | (int(last_of_frame) << 1))
        self.clear()
        return beat

    def push(self, pixel, first, last_of_tile, last_of_frame):
        self.pixels.append(pixel)
        self.first |= first
        self.last_of_tile |= last_of_tile
        self.last_of_frame |= last_of_frame
        if len(self.pixels) == 4:
            return self._beat(self.last_of_tile, self.last_of_frame)
        return None

    def terminate(self):
        while len(self.pixels) < 4:
            self.pixels.append(0)
        return self._beat(True, True)


# Sequencer and registers

@dataclass
class ErrorRecord:
    required: int
    optional: int
    output_index: int
    kernel_index: int
    fill_index: int


@dataclass(frozen=True)
class FrameStart:
    output_index: int
    kernel_index: int
    fill_index: int


# With arithmetic off every pixel is sent as 0, which keeps long framing runs short.
class Sampler:
    def __init__(self, taps=5, trace=None, gate=True, arithmetic=True):
        assert taps in (4, 5)
        self.taps = taps
        self.trace = trace
        self.gate = gate
        self.arithmetic = arithmetic
        self.memory = BankMemory()
        self.outputs = []
        self.errors = []
        self.frame_starts = []
        self.pixel_sources = []
        self.kernel_pushed = 0
        self.fill_pushed = 0
        self.reset_cfg()
        self.reset_core()

    # Resets

    def reset_cfg(self):
        self.pending = SIZE_RESET
        self.dirty = False
        self.status = 0
        self.frame_done = False
        self.frame_count = 0

    def reset_core(self):
        self.kernels = deque()
        self.tiles = deque()
        self.partial = []
        self.partial_index = 0
        self.next_half = 0
        self.current_tile = None
        self.state = RESYNC
        self.active = (MAX_WIDTH, MAX_HEIGHT)
        self.first_after_reset = True
        self.packer = OutputPacker()
        self.geometry = None
        self.frame_number = 0
        self.tile_index = 0
        self.pixel_in_tile = 0
        self.issued = 0
        self.tile_check = False
        self.skid = deque()
        self.fill_boundary = True
        self.fill_fresh = True
        self.kernel_boundary = True
        self.fill_next_start = None
        self.kernel_next_start = None

    # Register side

    def write_frame_size(self, data, strobe=0xF):
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)
        self.pending = ((self.pending & ~mask) | (data & mask)) & SIZE_FIELDS
        self.dirty = True

    # Write 1 to clear, the error flags with lane 0 and FRAME_DONE with lane 1
    def write_status(self, data, strobe=0xF):
        if strobe & 1:
            self.status &= ~data & 0x3F
        if strobe & 2 and data & FRAME_DONE:
            self.frame_done = False

    def registers(self):
        return {
            "FRAME_SIZE": self.pending,
            "ACTIVE_SIZE": size_word(*self.active),
            "STATUS": self.status | (PENDING if self.dirty else 0)
                      | (FRAME_DONE if self.frame_done else 0),
            "FRAME_COUNT": self.frame_count,
        }

    # Input streams

    def push_kernel(self, beats):
        for beat in beats:
            self.kernels.append((self.kernel_pushed, beat))
            self.kernel_pushed += 1

    def push_fill(self, beats):
        for beat in beats:
            self._append_fill(self.fill_pushed, beat)
            self.fill_pushed += 1

    def _append_fill(self, index, beat):
        if not self.partial:
            self.partial_index = index
        self.partial.append(beat)
        if beat.last:
            self.tiles.append(Tile(self.partial, self.partial_index))
            self.partial = []

    # Paced intake

    def _halves_held(self):
        return len(self.tiles) + (self.current_tile is not None)

    def _load_skid(self):
        loaded = False
        while self.skid and self._halves_held() < TILE_HALVES:
            self._append_fill(*self.skid.popleft())
            loaded = True
        return loaded

    # Hold a frame start at a stream boundary in RESYNC unless the other
    # stream's head waits to start a frame or the other stream's next start
    # shows that this one is not a frame ahead of it.
    def _gated(self, boundary, start, frame, other_held, other_next):
        if not (self.gate and self.state == RESYNC and boundary and start):
            return False
        if other_held:
            return False
        return other_next is None or frame == (other_next + 1) % 4

    def offer_fill(self, index, beat):
        self._load_skid()
        start = bool(beat.user & 1)
        frame = (beat.user >> 1) & 3
        kernel_held = bool(self.kernels) and self.kernels[0][1].start and self.state != RUN
        taken = (len(self.skid) < SKID_BEATS
                 and not self._gated(self.fill_boundary, start, frame, kernel_held,
                                     self.kernel_next_start))

        # follow the next start from the first beat of a tile
        # The first beat after a core reset may lie inside a tile, so it gives
        # a position only when it starts a frame.
        if self.fill_boundary and (start or not self.fill_fresh):
            self.fill_next_start = frame if start and not taken else (frame + 1) % 4

        if taken:
            self.skid.append((index, beat))
            self.fill_boundary = beat.last
            self.fill_fresh = False
            self.fill_pushed = index + 1
            self._load_skid()
        return taken

    def offer_kernel(self, index, beat):
        tile_held = bool(self.tiles) and self.tiles[0].start and self.state != RUN
        taken = (len(self.kernels) < KERNEL_BEATS_HELD
                 and not self._gated(self.kernel_boundary, beat.start, beat.frame, tile_held,
                                     self.fill_next_start))

        # follow the next start from every beat
        self.kernel_next_start = beat.frame if beat.start and not taken else (beat.frame + 1) % 4

        if taken:
            self.kernels.append((index, beat))
            self.kernel_boundary = beat.last
            self.kernel_pushed = index + 1
        return taken

    # Offer one beat of each stream in turn until nothing moves
    def feed(self, fill, fill_position, fill_limit, kernels, kernel_position, kernel_limit):
        while True:
            self.run()
            before = (fill_position, kernel_position, self.fill_next_start,
                      self.kernel_next_start)
            if fill_position < fill_limit and self.offer_fill(fill_position, fill[fill_position]):
                fill_position += 1
                if fill[fill_position - 1].last:
                    self.run()
            if kernel_position < kernel_limit and self.offer_kernel(kernel_position,
                                                                    kernels[kernel_position]):
                kernel_position += 1
            if before == (fill_position, kernel_position, self.fill_next_start,
                          self.kernel_next_start):
                return fill_position, kernel_position

    # Heads

    def _kernel_head(self):
        if not self.kernels:
            return None
        return self.kernels[0][1]

    def _tile_head(self):
        if not self.tiles:
            return None
        tile = self.tiles[0]
        if tile.half is None:
            self._load(tile)
        return tile

    def _load(self, tile):
        # Write the tile only when the sequencer reaches it, because its half
        # is free only from then on.
        tile.half = self.next_half
        self.next_half ^= 1
        for k, beat in enumerate(tile.beats[:FULL_TILE_BEATS]):
            frame, pair, address = fill_location(k, tile.half)
            self.memory.write(frame, pair, address, beat.data)
        tile.beats = None

    def _pop_kernel(self):
        self.kernels.popleft()

    def _release_tile(self):
        self.tiles.popleft()

    # Events

    def _raise(self, required, optional=0):
        kernel_index = self.kernels[0][0] if self.kernels else self.kernel_pushed
        fill_index = self.tiles[0].first_index if self.tiles else self.fill_pushed
        self.errors.append(ErrorRecord(required, optional, len(self.outputs),
                                       kernel_index, fill_index))
        self.status |= required | optional

    # The beat that closes a frame sets FRAME_DONE, a closing beat after an error included
    def _emit(self, beat):
        if beat is not None:
            self.outputs.append(beat)
            if beat.user & 2:
                self.frame_done = True

    def _close_frame(self):
        if self.issued:
            self._emit(self.packer.terminate())
        self.packer.clear()
        self.current_tile = None
        self.state = RESYNC

    # Processing

    def run(self):
        while True:
            while self._step():
                pass
            if not self._load_skid():
                return

    def _step(self):
        if self.state == RUN:
            return self._run_step()

        kernel = self._kernel_head()
        tile = self._tile_head()
        if self.state == WAIT_FRAME:
            kernel_bad = kernel is not None and not kernel.start
            tile_bad = tile is not None and not tile.start

            # Both heads wrong: which check fires first depends on arrival,
            # so either flag may be raised, and the outcome is the same.
            if kernel_bad and tile_bad:
                self._raise(0, ERR_KERN_USER | ERR_FILL_USER)
                self._pop_kernel()
                self._release_tile()
                self.state = RESYNC
                return True
            if kernel_bad:
                self._raise(ERR_KERN_USER)
                self._pop_kernel()
                self.state = RESYNC
                return True
            if tile_bad:
                self._raise(ERR_FILL_USER)
                self._release_tile()
                self.state = RESYNC
                return True
        else:
            if kernel is not None and not kernel.start:
                self._pop_kernel()
                return True
            if tile is not None and not tile.start:
                self._release_tile()
                return True

        if kernel is None or tile is None:
            return False
        self._frame_start(kernel, tile)
        return True

    def _frame_start(self, kernel, tile):
        # drop the older head on a frame number mismatch
        if kernel.frame != tile.frame:
            self._raise(ERR_FRAME_NUMBER)
            if (tile.frame - kernel.frame) % 4 in (1, 2):
                self._pop_kernel()
            else:
                self._release_tile()
            self.state = RESYNC
            return

        # count the start and commit the pending size
        self.frame_starts.append(FrameStart(len(self.outputs), self.kernels[0][0],
                                            tile.first_index))
        self.frame_count = min(self.frame_count + 1, 0xFFFF_FFFF)
        if self.dirty or self.first_after_reset:
            width, height = size_fields(self.pending)
            if size_accepted(width, height):
                self.active = (width, height)
            else:
                self._raise(ERR_CONFIG)
            self.dirty = False
            self.first_after_reset = False

        # check tile 0 against the new size and pixel 0's kern_tlast
        # Both heads are dropped on a failure here although they carry the frame
        # start, because keeping them would fail the same way again.
        self.geometry = Geometry(*self.active)
        self.frame_number = kernel.frame
        flags = 0
        if tile.count != self.geometry.tile_beats(0):
            flags |= ERR_FILL_COUNT
        if kernel.last:
            flags |= ERR_KERN_LAST
        if flags:
            self._raise(flags)
            self._pop_kernel()
            self._release_tile()
            self.state = RESYNC
            return

        self.current_tile = self.tiles.popleft()
        self.state = RUN
        self.tile_index = 0
        self.pixel_in_tile = 0
        self.issued = 0
        self.tile_check = False

    def _run_step(self):
        geometry = self.geometry
        tile_column, tile_row = geometry.tile_position(self.tile_index)
        tile_pixels = TILE_WIDTH * geometry.tile_height(tile_row)

        # check the tile at a tile start, whether or not its kernel beat is there
        # A failing tile closes the frame before the kernel beat of that pixel is
        # checked, so only fill flags are raised and RESYNC deals with the beat.
        if self.tile_check:
            tile = self._tile_head()
            if tile is None:
                return False
            flags = 0
            if tile.count != geometry.tile_beats(tile_row):
                flags |= ERR_FILL_COUNT
            if tile.start or tile.frame != self.frame_number:
                flags |= ERR_FILL_USER
            if flags:
                self._raise(flags)
                self._close_frame()
                if not tile.start:
                    self._release_tile()
                return True
            self.current_tile = self.tiles.popleft()
            self.tile_check = False

        # wait for the kernel beat and check it against the position
        kernel = self._kernel_head()
        if kernel is None:
            return False
        first = self.tile_index == 0 and self.pixel_in_tile == 0
        last_of_tile = self.pixel_in_tile == tile_pixels - 1
        last_of_frame = last_of_tile and self.tile_index == geometry.tile_count - 1
        flags = 0
        if kernel.start != first or kernel.frame != self.frame_number:
            flags |= ERR_KERN_USER
        if kernel.last != last_of_tile:
            flags |= ERR_KERN_LAST

        # close the frame and keep the beat only if it starts a frame
        if flags:
            self._raise(flags)
            self._close_frame()
            if not kernel.start:
                self._pop_kernel()
            return True

        # issue the pixel
        x = self.pixel_in_tile % TILE_WIDTH
        y = self.pixel_in_tile // TILE_WIDTH
        pixel = 0
        if self.arithmetic:
            pixel = sample_pixel(self.memory, self.current_tile.half, x, y,
                                 decode_kernel(kernel.data), self.taps, self.trace)
        self.pixel_sources.append((self.kernels[0][0], self.current_tile.first_index))
        self._pop_kernel()
        self._emit(self.packer.push(pixel, first, last_of_tile, last_of_frame))
        self.issued += 1

        # advance to the next pixel
        self.pixel_in_tile += 1
        if self.pixel_in_tile == tile_pixels:
            self.current_tile = None
            self.pixel_in_tile = 0
            self.tile_index += 1
            if self.tile_index == geometry.tile_count:
                self.state = WAIT_FRAME
            else:
                self.tile_check = True
        return True


# Cases

@dataclass
class Event:
    kind: int
    kernel_index: int
    fill_index: int
    data: int = 0
    strobe: int = 0
    output_index: int = 0
    kernel_resume: int = None
    fill_resume: int = None


@dataclass
class CaseResult:
    outputs: list
    errors: list
    events: list
    status_required: int
    status_optional: int
    frame_count_min: int
    frame_count_max: int
    registers: dict
    frame_starts: list = field(default_factory=list)
    pixel_sources: list = field(default_factory=list)


# A case with a kind 5 event is fed one beat at a time throughout, so that the
# block takes only what its buffers and the start gate let in. Other cases are
# fed all beats before each event at once.
def run_case(fill, kernels, events, taps=5, trace=None, gate=True, arithmetic=True, paced=None):
    if paced is None:
        paced = any(event.kind == CORE_RESET_RESUME for event in events)
    sampler = Sampler(taps, trace, gate, arithmetic)
    kernel_position = 0
    fill_position = 0
    errors_counted = 0
    starts_counted = 0
    uncertain_errors = set()
    uncertain_starts = 0
    segment_errors = 0
    segment_starts = 0
    placed = []

    for event in events:
        assert event.kernel_index >= kernel_position and event.fill_index >= fill_position

        # feed the beats before the event and run dry
        if paced:
            fill_position, kernel_position = sampler.feed(
                fill, fill_position, event.fill_index, kernels, kernel_position,
                event.kernel_index)
        else:
            sampler.push_kernel(kernels[kernel_position:event.kernel_index])
            sampler.push_fill(fill[fill_position:event.fill_index])
            kernel_position = event.kernel_index
            fill_position = event.fill_index
            sampler.run()
        placed.append(Event(event.kind, event.kernel_index, event.fill_index,
                            event.data, event.strobe, len(sampler.outputs)))

        # apply the event
        if event.kind == WRITE_FRAME_SIZE:
            sampler.write_frame_size(event.data, event.strobe)
        elif event.kind == CFG_RESET:
            sampler.reset_cfg()
            errors_counted = len(sampler.errors)
            starts_counted = len(sampler.frame_starts)
            uncertain_errors.clear()
            uncertain_starts = 0
        elif event.kind in (CORE_RESET, CORE_RESET_IN_TRAFFIC, CORE_RESET_RESUME):
            if event.kind == CORE_RESET_IN_TRAFFIC:
                first_error = max(segment_errors, errors_counted)
                uncertain_errors.update(range(first_error, len(sampler.errors)))
                uncertain_starts += len(sampler.frame_starts) - max(segment_starts, starts_counted)
            sampler.reset_core()

            # resume after the beats taken, or drop the rest up to the event
            if event.kind != CORE_RESET_RESUME:
                kernel_position = event.kernel_index
                fill_position = event.fill_index
            sampler.kernel_pushed = kernel_position
            sampler.fill_pushed = fill_position
            placed[-1].kernel_resume = kernel_position
            placed[-1].fill_resume = fill_position
        else:
            raise ValueError(f"unknown event kind {event.kind}")
        segment_errors = len(sampler.errors)
        segment_starts = len(sampler.frame_starts)

    if paced:
        sampler.feed(fill, fill_position, len(fill), kernels, kernel_position, len(kernels))
    else:
        sampler.push_kernel(kernels[kernel_position:])
        sampler.push_fill(fill[fill_position:])
        sampler.run()

    # collect flags and frame starts since the last cfg reset
    required = 0
    optional = 0
    for index in range(errors_counted, len(sampler.errors)):
        record = sampler.errors[index]
        if index in uncertain_errors:
            optional |= record.required | record.optional
        else:
            required |= record.required
            optional |= record.optional
    starts = len(sampler.frame_starts) - starts_counted
    return CaseResult(sampler.outputs, sampler.errors, placed, required, optional & ~required,
                      starts - uncertain_starts, starts, sampler.registers(),
                      sampler.frame_starts, sampler.pixel_sources)
