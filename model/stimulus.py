# Frame cache and kernel stimulus

from model.frc_model import TILE_WIDTH, FillBeat, Kernel, KernelBeat, encode_kernel, pack_rows

MASK64 = (1 << 64) - 1


def mix(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


# Draw from a splitmix64 stream of our own, because the random module may
# change its sequences between Python versions and the cases are committed.
class Random:
    def __init__(self, seed):
        self.state = seed & MASK64

    def bits(self, count):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        return mix(self.state) >> (64 - count)

    def below(self, limit):
        return self.bits(32) * limit >> 32

    def between(self, low, high):
        return low + self.below(high - low + 1)


def hashed_image(seed, frame):
    def pixel(row, column):
        return mix((seed << 40) ^ (frame << 32) ^ (row << 16) ^ column) & 0x3FF
    return pixel


# Frame cache

def tile_fill(picture_a, picture_b, width, height, origin_x, origin_y, beat_count):
    pictures = (picture_a, picture_b)
    words = []
    for k in range(beat_count):
        frame = k % 2
        block = (k // 2) % 9
        row_pair = k // 18
        top = origin_y - 18 + 2 * row_pair
        left = origin_x - 24 + 8 * block
        rows = []
        for row in (top, top + 1):
            row = min(max(row, 0), height - 1)
            line = []
            for column in range(left, left + 12):
                column = min(max(column, 0), width - 1)
                line.append(pictures[frame](row, column))
            rows.append(line)

        # Spare bits 255:240 carry a pattern, because the sampler must ignore them.
        spare = mix(k) & 0xFFFF
        words.append(pack_rows(rows[0], rows[1], spare))
    return words


def tile_beats(geometry, index, frame_number, picture_a, picture_b, count=None,
               start=None, user_on_every_beat=True):
    tile_column, tile_row = geometry.tile_position(index)
    if count is None:
        count = geometry.tile_beats(tile_row)
    if start is None:
        start = index == 0
    words = tile_fill(picture_a, picture_b, geometry.width, geometry.height,
                      TILE_WIDTH * tile_column, 16 * tile_row, count)
    beats = []
    for k, data in enumerate(words):
        user = 0
        if k == 0 or user_on_every_beat:
            user = (frame_number % 4) << 1
        if k == 0 and start:
            user |= 1
        beats.append(FillBeat(data, k == count - 1, user))
    return beats


def fill_beats(geometry, frame_number, picture_a, picture_b, user_on_every_beat=True):
    beats = []
    for index in range(geometry.tile_count):
        beats += tile_beats(geometry, index, frame_number, picture_a, picture_b,
                            user_on_every_beat=user_on_every_beat)
    return beats


# Kernels

def pixel_positions(geometry):
    for index in range(geometry.tile_count):
        tile_column, tile_row = geometry.tile_position(index)
        height = geometry.tile_height(tile_row)
        for y in range(height):
            for x in range(TILE_WIDTH):
                yield tile_column, tile_row, x, y, (x == TILE_WIDTH - 1 and y == height - 1)


def kernel_beats(geometry, frame_number, kernel_for):
    beats = []
    for n, (tile_column, tile_row, x, y, last) in enumerate(pixel_positions(geometry)):
        kernel = kernel_for(TILE_WIDTH * tile_column + x, 16 * tile_row + y, x, y)
        user = ((frame_number % 4) << 1) | int(n == 0)
        beats.append(KernelBeat(encode_kernel(kernel), last, user))
    return beats


IDENTITY = (0, 0, 64, 0, 0)
ZERO_TAPS = (0, 0, 0, 0, 0)


def identity_kernel(weight, dx_a=0, dy_a=0, dx_b=0, dy_b=0):
    return Kernel(IDENTITY, IDENTITY, IDENTITY, IDENTITY, dx_a, dy_a, dx_b, dy_b, weight)


def smooth_taps(random):
    taps = [random.between(-16, 16) for t in range(5)]
    taps[2] = max(-128, min(127, taps[2] + 64 - sum(taps)))
    return tuple(taps)


def wide_taps(random):
    return tuple(random.between(-128, 127) for t in range(5))


def random_offset(random):
    if random.below(2):
        return random.between(-32, 31)
    return random.between(-16, 16)


def random_weight(random):
    pick = random.below(8)
    if pick == 0:
        return 0
    if pick == 1:
        return 255
    return random.between(0, 255)


def random_kernel(random):
    taps = [wide_taps(random) if random.below(10) < 3 else smooth_taps(random)
            for set_index in range(4)]
    offsets = [random_offset(random) for set_index in range(4)]
    return Kernel(*taps, *offsets, random_weight(random))
