# Reference model self-test

import sys
from dataclasses import dataclass, replace

from model import gen_cases
from model.frc_model import (CFG_RESET, CORE_RESET, CORE_RESET_RESUME, ERR_CONFIG,
                             ERR_FILL_COUNT, ERR_FILL_USER, ERR_FRAME_NUMBER, ERR_KERN_LAST,
                             ERR_KERN_USER, FRAME_DONE, RUN, WRITE_FRAME_SIZE, BankMemory, Event,
                             Geometry, Kernel, Sampler, blend_frames, clamp_offset, decode_kernel,
                             encode_kernel, fill_location, filter_window, flag_text, pack_rows,
                             read_window, round_pixel, run_case, sample_pixel, size_word,
                             to_signed)
from model.stimulus import (IDENTITY, Random, fill_beats, hashed_image, identity_kernel,
                            kernel_beats, random_kernel, tile_beats)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


def clamp(value, low, high):
    return max(low, min(high, value))


def frame(geometry, number, kernel_for, seed=5):
    pictures = (hashed_image(seed, number), hashed_image(seed, number + 1))
    return (fill_beats(geometry, number, *pictures),
            kernel_beats(geometry, number, kernel_for), pictures)


def run(fill, kernels, events=(), taps=5, **options):
    return run_case(fill, kernels, list(events), taps, **options)


def write(width, height, kernel_index=0, fill_index=0):
    return Event(WRITE_FRAME_SIZE, kernel_index, fill_index, size_word(width, height), 0xF)


def flags_of(result):
    return [flag_text(record.required) for record in result.errors]


def named(*flags):
    return [flag_text(flags) for flags in flags]


# Formats

@check
def offset_clamp():
    for raw, clamped in ((0x20, -16), (0x2F, -16), (0x30, -16), (0x3F, -1), (0x00, 0),
                         (0x10, 16), (0x11, 16), (0x1F, 16)):
        expect(clamp_offset(to_signed(raw, 6)), clamped, f"offset {raw:#04x}")


@check
def kernel_fields():
    kernel = Kernel((-1, 0, 0, 0, 0), (1, 0, 0, 0, 0), (0, 0, 0, 0, -128), (0, 0, 127, 0, 0),
                    -1, 1, -32, 31, 0xA5)
    data = (0xFF | 1 << 40 | 0x80 << 112 | 0x7F << 136 | 0x3F << 160 | 1 << 166
            | 0x20 << 172 | 0x1F << 178 | 0xA5 << 184)
    expect(encode_kernel(kernel), data, "kernel beat")
    expect(decode_kernel(data), kernel, "decoded kernel")


@check
def fill_layout():
    data = pack_rows([1023] + [0] * 11, [0] * 11 + [1], 0xBEEF)
    expect(data, 0x3FF | 1 << 230 | 0xBEEF << 240, "fill beat")


@check
def fill_mapping():
    for k, half, location in ((0, 0, (0, 0, 0)), (1, 0, (1, 0, 0)), (2, 0, (0, 0, 1)),
                              (17, 0, (1, 0, 8)), (18, 0, (0, 1, 0)), (54, 0, (0, 0, 9)),
                              (395, 0, (1, 0, 71)), (467, 1, (1, 1, 208))):
        expect(fill_location(k, half), location, f"beat {k} half {half}")

    # load a 470-beat tile, then a second one into half 1
    geometry = Geometry(32, 16)
    picture = hashed_image(1, 0)
    beats = tile_beats(geometry, 0, 0, picture, picture, count=470)
    sampler = Sampler()
    sampler.push_fill(beats + beats)
    sampler._tile_head()
    expect(sampler.memory.writes, 468, "words written")
    expect(sampler.tiles[0].count, 470, "beat count")
    sampler._release_tile()
    sampler._tile_head()
    expect(sampler.memory.read(1, 1, 208), beats[467].data, "last beat in half 1")


@check
def window_against_picture():
    picture_a = hashed_image(7, 0)
    picture_b = hashed_image(7, 1)
    offsets = (-16, -15, -9, -1, 0, 1, 7, 15, 16)
    for geometry, index in ((Geometry(64, 24), 1), (Geometry(64, 24), 3)):
        memory = BankMemory()
        beats = tile_beats(geometry, index, 0, picture_a, picture_b)
        for k, beat in enumerate(beats):
            memory.write(*fill_location(k, 1), beat.data)
        tile_column, tile_row = geometry.tile_position(index)
        origin_x, origin_y = 32 * tile_column, 16 * tile_row
        for taps in (5, 4):
            for y in range(geometry.tile_height(tile_row)):
                for x in range(32):
                    for dx, dy in zip(offsets, reversed(offsets)):
                        for frame_index, picture in enumerate((picture_a, picture_b)):
                            window = read_window(memory, frame_index, 1, x, y, dx, dy, taps)
                            top = origin_y + y + dy - 2
                            left = origin_x + x + dx - 2
                            direct = [[picture(clamp(top + i, 0, geometry.height - 1),
                                               clamp(left + j, 0, geometry.width - 1))
                                       for j in range(taps)] for i in range(taps)]
                            if window != direct:
                                raise AssertionError(
                                    f"window tile {index} ({x}, {y}) offset ({dx}, {dy}) "
                                    f"frame {frame_index} taps {taps}")


# Arithmetic

@check
def rounding():
    for blend, pixel in (((1 << 19), 1), ((1 << 19) - 1, 0), (-(1 << 19), 0),
                         (-(1 << 19) - 1, 0), (3 << 19, 2), (5 << 19, 3),
                         ((1023 << 20) + (1 << 19) - 1, 1023), ((1023 << 20) + (1 << 19), 1023)):
        expect(round_pixel(blend), pixel, f"round {blend}")

    # filter frame A pixels of 1 and frame B pixels of 0
    ones = [[1] * 5 for i in range(5)]
    zeros = [[0] * 5 for i in range(5)]
    columns, frame_a = filter_window(ones, IDENTITY, IDENTITY, 5)
    columns, frame_b = filter_window(zeros, IDENTITY, IDENTITY, 5)
    expect((frame_a, frame_b), (4096, 0), "identity sums")
    expect(blend_frames(frame_a, frame_b, 128), 1 << 19, "tie blend")
    expect(round_pixel(blend_frames(frame_a, frame_b, 128)), 1, "tie rounds up")
    expect(round_pixel(blend_frames(frame_a, frame_b, 127)), 0, "below tie")
    columns, negative = filter_window(ones, IDENTITY, (0, 0, -64, 0, 0), 5)
    expect(blend_frames(negative, frame_b, 128), -(1 << 19), "negative tie blend")
    expect(round_pixel(blend_frames(negative, frame_b, 128)), 0, "negative tie")


@check
def extreme_sums():
    full = [[1023] * 5 for i in range(5)]
    negative = (-128,) * 5
    positive = (127,) * 5
    columns, total = filter_window(full, negative, negative, 5)
    expect(columns, [-654720] * 5, "V at -128")
    expect(total, 419020800, "H at -128")
    columns, total = filter_window(full, negative, positive, 5)
    expect(total, -415747200, "H at -128 and +127")
    expect(blend_frames(419020800, 419020800, 255), 107269324800, "largest blend")
    expect(round_pixel(107269324800), 1023, "clamp high")
    expect(round_pixel(blend_frames(-415747200, -415747200, 0)), 0, "clamp low")
    expect(round_pixel(blend_frames(1023 * 4096, 0, 255)), 1019, "w 255 of 1023 and 0")
    columns, total = filter_window(full, positive, positive, 4)
    expect(total, 16 * 127 * 127 * 1023, "TAPS 4 sum")


@check
def identity_frame_b():
    geometry = Geometry(64, 24)
    shifts = ((0, 0), (3, -2), (-16, 16), (-17, 20), (31, -32), (5, 9))

    def kernel_for(column, row, x, y):
        dx, dy = shifts[(column + row) % len(shifts)]
        return identity_kernel(0, dx_b=dx, dy_b=dy)

    fill, kernels, pictures = frame(geometry, 0, kernel_for)
    for taps in (5, 4):
        result = run(fill, kernels, [write(64, 24)], taps)
        expect(len(result.outputs), 384, "beats")
        pixels = [pixel for beat in result.outputs for pixel in beat.pixels()]
        n = 0
        for index in range(geometry.tile_count):
            tile_column, tile_row = geometry.tile_position(index)
            for y in range(geometry.tile_height(tile_row)):
                for x in range(32):
                    column, row = 32 * tile_column + x, 16 * tile_row + y
                    dx, dy = shifts[(column + row) % len(shifts)]
                    expected = pictures[1](clamp(row + clamp(dy, -16, 16), 0, 23),
                                           clamp(column + clamp(dx, -16, 16), 0, 63))
                    if pixels[n] != expected:
                        raise AssertionError(f"taps {taps} pixel ({column}, {row}) "
                                             f"got {pixels[n]}, expected {expected}")
                    n += 1


@check
def identity_frame_a():
    # w = 256 cannot be sent in a kernel beat, so the arithmetic is driven directly.
    geometry = Geometry(32, 24)
    picture_a = hashed_image(9, 0)
    picture_b = hashed_image(9, 1)
    for index in range(2):
        memory = BankMemory()
        for k, beat in enumerate(tile_beats(geometry, index, 0, picture_a, picture_b)):
            memory.write(*fill_location(k, 0), beat.data)
        for y in range(geometry.tile_height(index)):
            for x in range(32):
                pixel = sample_pixel(memory, 0, x, y, identity_kernel(256), 5)
                expect(pixel, picture_a(16 * index + y, x), f"tile {index} ({x}, {y})")


# Sequencer

@check
def frame_flags():
    random = Random(2)
    fill, kernels, pictures = frame(Geometry(64, 24), 0, lambda *position: random_kernel(random))
    result = run(fill, kernels, [write(64, 24)])
    expect(len(result.outputs), 384, "beats")
    expect([n for n, beat in enumerate(result.outputs) if beat.last], [127, 255, 319, 383], "tlast")
    expect([n for n, beat in enumerate(result.outputs) if beat.user & 1], [0], "tuser[0]")
    expect([n for n, beat in enumerate(result.outputs) if beat.user & 2], [383], "tuser[1]")
    expect(result.errors, [], "errors")
    expect(result.registers["ACTIVE_SIZE"], 0x0018_0040, "ACTIVE_SIZE")


def small_frames(count, geometry=Geometry(96, 8), first=0):
    random = Random(6)
    streams = []
    for number in range(first, first + count):
        fill, kernels, pictures = frame(geometry, number, lambda *position: random_kernel(random))
        streams.append((fill, kernels))
    return streams


@check
def early_kernel_last():
    (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2)
    reference = run(fill_0, kernels_0, [write(96, 8)])
    broken = list(kernels_0)
    broken[102] = replace(broken[102], last=True)
    result = run(fill_0 + fill_1, broken + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_KERN_LAST), "errors")
    expect(len(result.outputs), 26 + 192, "beats")
    expect(result.outputs[:25], reference.outputs[:25], "beats before the error")
    terminator = result.outputs[25]
    expect(terminator.pixels(), reference.outputs[25].pixels()[:2] + [0, 0], "terminator pixels")
    expect((terminator.last, terminator.user), (True, 2), "terminator flags")
    expect(result.outputs[26].user, 1, "next frame starts")


@check
def kernel_restart():
    (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2)
    result = run(fill_0 + fill_1, kernels_0[:150] + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_KERN_USER), "errors")
    expect(len(result.outputs), 38 + 192, "beats")
    expect(result.outputs[37].pixels()[2:], [0, 0], "terminator padding")
    alone = run(fill_1, kernels_1, [write(96, 8)])
    expect(result.outputs[38:], alone.outputs, "held beat starts the next frame")


@check
def frame_number_mismatch():
    (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2)
    alone = run(fill_1, kernels_1, [write(96, 8)])
    missing_fill = run(fill_1, kernels_0 + kernels_1, [write(96, 8)])
    expect(flags_of(missing_fill), named(ERR_FRAME_NUMBER), "kernel older")
    expect(missing_fill.outputs, alone.outputs, "kernel older output")
    missing_kernels = run(fill_0 + fill_1, kernels_1, [write(96, 8)])
    expect(flags_of(missing_kernels), named(ERR_FRAME_NUMBER), "tile older")
    expect(missing_kernels.outputs, alone.outputs, "tile older output")


@check
def tile_errors():
    geometry = Geometry(96, 8)
    (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2, geometry)
    pictures = (hashed_image(5, 0), hashed_image(5, 1))
    long_tile = tile_beats(geometry, 1, 0, *pictures, count=468)
    result = run(fill_0[:396] + long_tile + fill_1, kernels_0 + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_FILL_COUNT), "long tile")
    expect(len(result.outputs), 65 + 192, "beats")
    expect(result.outputs[64], replace(result.outputs[64], data=0, last=True, user=2),
           "empty terminator")

    # keep a restarted fill as the next frame start
    result = run(fill_0[:396] + fill_1, kernels_0 + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_FILL_USER), "restarted fill")
    expect(result.outputs[65:], run(fill_1, kernels_1, [write(96, 8)]).outputs,
           "frame after the restart")

    # drop a short tile 0 together with its kernel beat
    alone = run(fill_1, kernels_1, [write(96, 8)])
    result = run(fill_0[:200] + fill_0[201:] + fill_1, kernels_0 + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_FILL_COUNT), "short tile 0")
    expect(result.outputs, alone.outputs, "frame after a short tile 0")

    # drop both heads when pixel 0 has kern_tlast
    broken = [replace(kernels_0[0], last=True)] + kernels_0[1:]
    result = run(fill_0 + fill_1, broken + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_KERN_LAST), "kern_tlast on pixel 0")
    expect(result.outputs, alone.outputs, "frame after kern_tlast on pixel 0")

    # raise only the fill flag when the tile and its first kernel beat both fail
    wrong_frame = [replace(beat, user=6) for beat in fill_0[396:]]
    broken = list(kernels_0)
    broken[256] = replace(broken[256], last=True)
    result = run(fill_0[:396] + wrong_frame + fill_1, broken + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_FILL_USER), "tile and kernel beat wrong")
    expect(result.outputs[65:], alone.outputs, "frame after the failing tile")

    # start the next frame from a tile and a kernel beat that both restart at tile 1
    result = run(fill_0[:396] + fill_1, kernels_0[:256] + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_FILL_USER), "both streams restarted")
    expect(len(result.outputs), 65 + 192, "beats after both restarts")
    expect(result.outputs[65:], alone.outputs, "frame from both restarted heads")

    # check the tile before its kernel beat has arrived
    sampler = Sampler()
    sampler.write_frame_size(size_word(96, 8))
    sampler.push_fill(fill_0[:396] + long_tile)
    sampler.push_kernel(kernels_0[:256])
    sampler.run()
    expect([record.required for record in sampler.errors], [ERR_FILL_COUNT],
           "tile checked without its kernel beat")
    expect(len(sampler.outputs), 65, "closing beat without the kernel beat")


@check
def wait_frame_checks():
    (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2)
    extra = replace(kernels_0[3], user=0)
    result = run(fill_0 + fill_1, kernels_0 + [extra] + kernels_1, [write(96, 8)])
    expect(flags_of(result), named(ERR_KERN_USER), "extra kernel beat")
    expect(len(result.outputs), 384, "beats")

    # make both streams wrong at once
    stray = replace(fill_1[0], user=fill_1[0].user & ~1)
    bad_tile = [stray] + fill_1[1:]
    result = run(fill_0 + bad_tile, kernels_0 + [extra], [write(96, 8)])
    expect([(record.required, record.optional) for record in result.errors],
           [(0, ERR_KERN_USER | ERR_FILL_USER)], "race")
    expect((result.status_required, result.status_optional),
           (0, ERR_KERN_USER | ERR_FILL_USER), "race STATUS")


# Commit

@check
def commit_rules():
    (fill_0, kernels_0), = small_frames(1)
    tall = small_frames(3, Geometry(96, 16), first=1)
    (fill_4, kernels_4), (fill_5, kernels_5) = small_frames(2, first=4)
    fill = fill_0
    kernels = kernels_0
    events = [write(96, 8)]

    # write before a frame start in two halves
    events.append(Event(WRITE_FRAME_SIZE, len(kernels), len(fill), 0x07D0_007F, 0x3))
    events.append(Event(WRITE_FRAME_SIZE, len(kernels), len(fill), 0x0017_0BB8, 0xC))
    fill += tall[0][0]
    kernels += tall[0][1]

    # reset cfg alone, then refuse a size
    events.append(Event(CFG_RESET, len(kernels), len(fill)))
    fill += tall[1][0]
    kernels += tall[1][1]
    events.append(write(3872, 8, len(kernels), len(fill)))
    fill += tall[2][0]
    kernels += tall[2][1]

    # shrink the frame, then reset the core
    events.append(write(96, 8, len(kernels), len(fill)))
    fill += fill_4
    kernels += kernels_4
    events.append(Event(CORE_RESET, len(kernels), len(fill)))
    fill += fill_5
    kernels += kernels_5

    result = run(fill, kernels, events)
    expect(flags_of(result), named(ERR_CONFIG), "errors")
    expect(len(result.outputs), 192 + 3 * 384 + 2 * 192, "beats")
    expect([n for n, beat in enumerate(result.outputs) if beat.user & 2],
           [191, 575, 959, 1343, 1535, 1727], "frame ends")
    expect([event.output_index for event in result.events],
           [0, 192, 192, 576, 960, 1344, 1536], "event output index")
    expect(result.registers, {"FRAME_SIZE": 0x0008_0060, "ACTIVE_SIZE": 0x0008_0060,
                              "STATUS": ERR_CONFIG | FRAME_DONE, "FRAME_COUNT": 4}, "registers")

    # check strobes and the cfg reset values
    sampler = Sampler()
    sampler.write_frame_size(0x07D0_007F, 0x3)
    sampler.write_frame_size(0x0017_0BB8, 0xC)
    expect(sampler.registers()["FRAME_SIZE"], 0x0010_0060, "strobes")
    sampler.reset_cfg()
    expect(sampler.registers(), {"FRAME_SIZE": 0x0870_0F00, "ACTIVE_SIZE": 0x0870_0F00,
                                 "STATUS": 0, "FRAME_COUNT": 0}, "cfg reset")


@check
def tile_count_rule():
    # sizes of fewer than three tiles are refused like sizes out of range
    refused = [(32, 8), (32, 16), (32, 24), (32, 32), (64, 8), (64, 16)]
    taken = [(32, 40), (64, 24), (96, 8), (3840, 8), (32, 2160)]
    running = Geometry(96, 16)
    for width, height in refused + taken:
        (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2, running)
        events = [write(96, 16), write(width, height, len(kernels_0), len(fill_0))]
        result = run(fill_0 + fill_1, kernels_0 + kernels_1, events)
        what = f"{width}x{height}"
        if (width, height) in refused:
            expect(flags_of(result), named(ERR_CONFIG), what)
            expect(len(result.outputs), 2 * 384, f"{what} beats")
            expect(result.registers, {"FRAME_SIZE": size_word(width, height),
                                      "ACTIVE_SIZE": size_word(96, 16),
                                      "STATUS": ERR_CONFIG | FRAME_DONE, "FRAME_COUNT": 2},
                   f"{what} registers")
        else:
            expect(result.registers["ACTIVE_SIZE"], size_word(width, height), what)
            expect(result.registers["STATUS"] & ERR_CONFIG, 0, f"{what} STATUS")

    # a refused size after a core reset leaves the frame at the reset size
    sampler = Sampler()
    sampler.write_frame_size(size_word(64, 16))
    sampler.reset_core()
    fill, kernels, pictures = frame(Geometry(96, 8), 0, lambda *position: identity_kernel(0))
    sampler.push_fill(fill)
    sampler.push_kernel(kernels)
    sampler.run()
    expect([record.required for record in sampler.errors], [ERR_CONFIG, ERR_FILL_COUNT],
           "refused size after a core reset")
    expect(sampler.registers()["ACTIVE_SIZE"], size_word(3840, 2160), "size after the reset")


@check
def frame_done_flag():
    (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2)

    # set by the closing beat of a frame, kept by a core reset, cleared by a cfg reset
    sampler = Sampler()
    sampler.write_frame_size(size_word(96, 8))
    sampler.push_fill(fill_0)
    sampler.push_kernel(kernels_0[:-1])
    sampler.run()
    expect(sampler.registers()["STATUS"] & FRAME_DONE, 0, "before the last pixel")
    sampler.push_kernel(kernels_0[-1:])
    sampler.run()
    expect(sampler.registers()["STATUS"] & FRAME_DONE, FRAME_DONE, "after the closing beat")
    sampler.reset_core()
    expect(sampler.registers()["STATUS"] & FRAME_DONE, FRAME_DONE, "after a core reset")
    sampler.reset_cfg()
    expect(sampler.registers()["STATUS"], 0, "after a cfg reset")

    # write 1 to clear with lane 1, and the error flags with lane 0 alone
    sampler = Sampler()
    sampler.push_fill(fill_0[:396] + fill_0[397:])
    sampler.push_kernel(kernels_0)
    sampler.write_frame_size(size_word(96, 8))
    sampler.run()
    expect(sampler.registers()["STATUS"], ERR_FILL_COUNT | FRAME_DONE, "closing beat")
    for data, strobe in ((FRAME_DONE, 0xD), (~FRAME_DONE & 0xFFFF_FFC0, 0xF)):
        sampler.write_status(data, strobe)
        expect(sampler.registers()["STATUS"], ERR_FILL_COUNT | FRAME_DONE,
               f"write of {data:#x} with strobes {strobe:#x}")
    sampler.write_status(FRAME_DONE, 0x2)
    expect(sampler.registers()["STATUS"], ERR_FILL_COUNT, "FRAME_DONE cleared")
    sampler.write_status(0x3F, 0x1)
    expect(sampler.registers()["STATUS"], 0, "errors cleared")

    # an error before any pixel sends no closing beat and leaves the flag as it was
    for before in (False, True):
        sampler = Sampler()
        sampler.frame_done = before
        sampler.push_fill(fill_0)
        sampler.push_kernel([replace(kernels_0[0], last=True)])
        sampler.write_frame_size(size_word(96, 8))
        sampler.run()
        expect(len(sampler.outputs), 0, "no closing beat")
        expect(bool(sampler.registers()["STATUS"] & FRAME_DONE), before, "flag as it was")


# Paced intake and core resets

def note(text):
    print(f"  {text}", flush=True)


@dataclass
class Streams:
    fill: list
    kernels: list
    fill_frame_beats: int
    kernel_frame_beats: int

    def frames(self, kernel_index, fill_index):
        return kernel_index // self.kernel_frame_beats, fill_index // self.fill_frame_beats

    def next_starts(self, kernel_index, fill_index):
        return (-(-kernel_index // self.kernel_frame_beats),
                -(-fill_index // self.fill_frame_beats))


TEMPLATES = {}


# Repeat four frames, so that long streams are cheap and a beat's frame
# follows from its index alone.
def reset_streams(geometry, count):
    if geometry not in TEMPLATES:
        random = Random(8)
        TEMPLATES[geometry] = [frame(geometry, number,
                                     lambda *position: random_kernel(random))[:2]
                               for number in range(4)]
    templates = TEMPLATES[geometry]
    fill = []
    kernels = []
    for number in range(count):
        fill += templates[number % 4][0]
        kernels += templates[number % 4][1]
    return Streams(fill, kernels, len(templates[0][0]), len(templates[0][1]))


def mispairs(result, streams):
    pairs = [(start.kernel_index, start.fill_index) for start in result.frame_starts]
    pairs += result.pixel_sources
    found = set()
    for kernel_index, fill_index in pairs:
        kernel_frame, tile_frame = streams.frames(kernel_index, fill_index)
        if kernel_frame != tile_frame:
            found.add((kernel_frame, tile_frame))
    return sorted(found)


# Every frame from the later of the two next starts on must start and run to
# its end after the last reset, and no other output may be sent.
def resume_problems(result, streams, count):
    last = [event for event in result.events if event.kind == CORE_RESET_RESUME][-1]
    resumed = max(streams.next_starts(last.kernel_resume, last.fill_resume))
    started = [streams.frames(start.kernel_index, start.fill_index)
               for start in result.frame_starts if start.kernel_index >= last.kernel_resume]
    wanted = [(number, number) for number in range(resumed, count)]
    problems = []
    if started != wanted:
        problems.append(f"frames {started} started after the last reset, expected {wanted}")
    beats = len(result.outputs) - last.output_index
    if beats != (count - resumed) * streams.kernel_frame_beats // 4:
        problems.append(f"{beats} output beats after the last reset")
    return resumed, problems


def resumes(result):
    return [(event.kernel_resume, event.fill_resume) for event in result.events
            if event.kind == CORE_RESET_RESUME]


@check
def intake_capacity():
    streams = reset_streams(Geometry(96, 8), 2)
    fill, kernels = streams.fill, streams.kernels

    # take two tiles and two skid beats, or 129 kernel beats, with one stream alone
    sampler = Sampler(gate=False, arithmetic=False)
    expect(sampler.feed(fill, 0, len(fill), kernels, 0, 0), (2 * 396 + 2, 0), "fill alone")
    sampler = Sampler(gate=False, arithmetic=False)
    expect(sampler.feed(fill, 0, 0, kernels, 0, len(kernels)), (0, 129), "kernels alone")

    # take no frame start with the gate while the other stream shows no position
    sampler = Sampler(arithmetic=False)
    expect(sampler.feed(fill, 0, len(fill), kernels, 0, 0), (0, 0), "fill alone, gate on")
    sampler = Sampler(arithmetic=False)
    expect(sampler.feed(fill, 0, 0, kernels, 0, len(kernels)), (0, 0), "kernels alone, gate on")

    for gate in (True, False):
        what = f"gate {'on' if gate else 'off'}"

        # hold the tile in use, the next tile and two skid beats in RUN
        sampler = Sampler(gate=gate, arithmetic=False)
        sampler.write_frame_size(size_word(96, 8))
        expect(sampler.feed(fill, 0, len(fill), kernels, 0, 1), (2 * 396 + 2, 1),
               f"{what}, first pixel")
        expect(sampler.state, RUN, f"{what}, state")

        # free the half of tile 0 at its last pixel
        expect(sampler.feed(fill, 2 * 396 + 2, len(fill), kernels, 1, 256), (3 * 396 + 2, 256),
               f"{what}, after tile 0")

        # hold 129 kernel beats from the head while tile 1 is missing
        sampler = Sampler(gate=gate, arithmetic=False)
        sampler.write_frame_size(size_word(96, 8))
        expect(sampler.feed(fill, 0, 396, kernels, 0, len(kernels)), (396, 256 + 129),
               f"{what}, kernels without tile 1")


@check
def start_gate_rules():
    streams = reset_streams(Geometry(96, 8), 4)
    fill, kernels = streams.fill, streams.kernels
    frame_beats = streams.fill_frame_beats

    # learn no fill position from a first beat inside a tile
    sampler = Sampler(arithmetic=False)
    expect(sampler.offer_fill(5, fill[5]), True, "fill beat inside a tile")
    expect(sampler.fill_next_start, None, "fill position")
    expect(sampler.offer_kernel(0, kernels[0]), False, "kernel start, fill position unknown")
    expect(sampler.kernel_next_start, 0, "waiting kernel start")

    # refuse a fill start one frame ahead of the kernels' next start
    expect(sampler.feed(fill, 6, frame_beats + 1, kernels, 0, 0), (frame_beats, 0),
           "fill up to frame 1")
    expect(sampler.fill_next_start, 1, "waiting fill start")

    # take the kernel start by rule (b), then the fill start
    expect(sampler.offer_kernel(0, kernels[0]), True, "kernel start of frame 0")
    expect(sampler.kernel_next_start, 1, "kernel position after its start")
    expect(sampler.feed(fill, frame_beats, frame_beats + 396, kernels, 1, 1),
           (frame_beats + 396, 1), "tile 0 of frame 1")
    expect(flags_of(sampler), named(ERR_FRAME_NUMBER), "kernel start dropped")

    # take a fill start that rule (b) refuses while a kernel start waits in the sequencer
    # The fill skips from the start of frame 2 to that of frame 3, as only a
    # source that breaks the framing can.
    sampler = Sampler(arithmetic=False)
    expect(sampler.feed(fill, 0, 0, kernels, 255, 256), (0, 256), "kernel tlast of frame 0")
    expect(sampler.offer_kernel(768, kernels[768]), False, "kernel start of frame 1")
    expect(sampler.offer_fill(2 * frame_beats, fill[2 * frame_beats]), False,
           "fill start of frame 2")
    expect(sampler.offer_kernel(768, kernels[768]), True, "kernel start by rule (b)")
    sampler.run()
    expect(sampler.kernel_next_start, 2, "kernel position")
    expect(sampler.offer_fill(3 * frame_beats, fill[3 * frame_beats]), True,
           "fill start of frame 3 by rule (a)")


@check
def case_a_resets():
    # stop the kernels 100 pixels into frame 1 and 400 beats later at each reset
    streams = reset_streams(Geometry(96, 16), 10)
    fill, kernels = streams.fill, streams.kernels
    kernel_frame, fill_frame = streams.kernel_frame_beats, streams.fill_frame_beats
    events = [write(96, 16)]
    events += [Event(CORE_RESET_RESUME, kernel_frame + 100 + 400 * n, len(fill))
               for n in range(5)]

    # mispair the frames without the gate
    old = run(fill, kernels, events, gate=False, arithmetic=False)
    expect(mispairs(old, streams), [(2, 6), (3, 7), (4, 8), (5, 9)], "gate off, frames paired")
    expect(flags_of(old), named(ERR_FRAME_NUMBER), "gate off, errors")
    expect(resumes(old)[-1], (3236, 6 * fill_frame + 2 * 468 + 2), "gate off, last resume")
    resumed, problems = resume_problems(old, streams, 10)
    expect(bool(problems), True, "gate off, resume check fails")
    note(f"gate off: kernels of frames 2 to 5 on the tiles of frames 6 to 9, "
         f"next starts {streams.next_starts(*resumes(old)[-1])} after the last reset")

    # resume with frame 4 and pair every frame with the gate
    result = run(fill, kernels, events)
    expect(mispairs(result, streams), [], "gate on, frames paired")
    expect(resumes(result),
           [(1636, fill_frame + 2 * 468 + 2), (2036, 2 * fill_frame + 2 * 468 + 2),
            (2436, 3 * fill_frame), (2836, 3 * fill_frame), (3236, 3 * fill_frame + 2 * 468 + 2)],
           "gate on, resumes")
    expect(resume_problems(result, streams, 10), (4, []), "gate on, resumed frame")
    alone = run(fill[4 * fill_frame:], kernels[4 * kernel_frame:], [write(96, 16)])
    expect(result.outputs[result.events[-1].output_index:] == alone.outputs, True,
           "gate on, output after the last reset")
    note("gate on: no frame mispaired, frames 4 to 9 sent after the last reset")


@check
def case_b_resets():
    # offer every kernel beat and move the fill 200 beats on at each reset
    streams = reset_streams(Geometry(96, 8), 10)
    fill, kernels = streams.fill, streams.kernels
    kernel_frame, fill_frame = streams.kernel_frame_beats, streams.fill_frame_beats
    events = [write(96, 8)]
    events += [Event(CORE_RESET_RESUME, len(kernels), fill_frame + 100 + 200 * n)
               for n in range(5)]

    # mispair the frames without the gate
    old = run(fill, kernels, events, gate=False, arithmetic=False)
    expect(mispairs(old, streams), [(6, 2), (7, 3), (8, 4), (9, 5)], "gate off, frames paired")
    expect(flags_of(old), [], "gate off, errors")
    expect(resumes(old)[-1], (5 * kernel_frame + 129, 2088), "gate off, last resume")
    resumed, problems = resume_problems(old, streams, 10)
    expect(bool(problems), True, "gate off, resume check fails")
    note(f"gate off: kernels of frames 6 to 9 on the tiles of frames 2 to 5, "
         f"next starts {streams.next_starts(*resumes(old)[-1])} after the last reset")

    # resume with frame 3 and pair every frame with the gate
    result = run(fill, kernels, events)
    expect(mispairs(result, streams), [], "gate on, frames paired")
    expect(resumes(result),
           [(kernel_frame + 129, 1288), (2 * kernel_frame, 1488), (2 * kernel_frame + 129, 1688),
            (3 * kernel_frame, 1888), (3 * kernel_frame, 2088)], "gate on, resumes")
    expect(resume_problems(result, streams, 10), (3, []), "gate on, resumed frame")
    alone = run(fill[3 * fill_frame:], kernels[3 * kernel_frame:], [write(96, 8)])
    expect(result.outputs[result.events[-1].output_index:] == alone.outputs, True,
           "gate on, output after the last reset")
    note("gate on: no frame mispaired, frames 3 to 9 sent after the last reset")


RESET_GEOMETRIES = (Geometry(96, 8), Geometry(128, 8), Geometry(64, 24), Geometry(96, 16))
RESET_TRIALS = 200
RESET_FRAMES = 16


# Draw one to six resets in which the fill runs ahead, the kernels run ahead
# or both move by up to a frame. The streams end six frames after the slower
# stream's last index, enough for a source to run four frames ahead.
def reset_trial(seed):
    random = Random(seed)
    geometry = RESET_GEOMETRIES[random.below(len(RESET_GEOMETRIES))]
    streams = reset_streams(geometry, RESET_FRAMES)
    fill_frame, kernel_frame = streams.fill_frame_beats, streams.kernel_frame_beats
    fill_index = random.below(2 * fill_frame)
    kernel_index = random.below(2 * kernel_frame)
    style = random.below(3)
    indices = []
    for reset in range(random.between(1, 6)):
        indices.append((kernel_index, fill_index))
        if style == 0:
            fill_index += random.between(fill_frame, 2 * fill_frame)
            kernel_index += random.below(kernel_frame // 2)
        elif style == 1:
            kernel_index += random.between(kernel_frame, 2 * kernel_frame)
            fill_index += random.below(fill_frame // 2)
        else:
            fill_index += random.below(fill_frame)
            kernel_index += random.below(kernel_frame)

    count = min(min(streams.next_starts(*indices[-1])) + 6, RESET_FRAMES)
    streams = replace(streams, fill=streams.fill[:count * fill_frame],
                      kernels=streams.kernels[:count * kernel_frame])
    events = [write(geometry.width, geometry.height)]
    events += [Event(CORE_RESET_RESUME, min(kernel_index, len(streams.kernels)),
                     min(fill_index, len(streams.fill)))
               for kernel_index, fill_index in indices]
    return streams, events, count


@check
def random_resets():
    failures = []
    old_trials = 0
    old_mispaired = 0
    old_resumed = 0
    for seed in range(RESET_TRIALS):
        streams, events, count = reset_trial(seed)

        # check every trial with the gate
        result = run(streams.fill, streams.kernels, events, arithmetic=False)
        found = mispairs(result, streams)
        resumed, problems = resume_problems(result, streams, count)
        if found:
            problems.append(f"kernel and tile frames {found}")
        if problems:
            failures.append(f"seed {seed}: " + ", ".join(problems))

        # run every fourth trial without the gate to see both checks fail
        if seed % 4 == 0:
            old = run(streams.fill, streams.kernels, events, gate=False, arithmetic=False)
            old_trials += 1
            old_mispaired += bool(mispairs(old, streams))
            old_resumed += bool(resume_problems(old, streams, count)[1])

    note(f"{RESET_TRIALS} trials with the gate, {len(failures)} failed")
    note(f"{old_trials} trials without: {old_mispaired} mispaired, {old_resumed} resumed wrongly")
    if failures:
        raise AssertionError("; ".join(failures[:3]))
    expect(old_mispaired > 0 and old_resumed > 0, True, "checks failing without the gate")


@check
def paced_committed_cases():
    # feed every case one beat at a time and compare all but the error records' indices
    for name, build in gen_cases.CASES.items():
        script = build()
        reference = run_case(script.fill, script.kernels, script.events)
        for gate in (True, False):
            result = run_case(script.fill, script.kernels, script.events, gate=gate,
                              paced=True)
            what = f"{name}, gate {'on' if gate else 'off'}"
            expect(result.outputs == reference.outputs, True, f"{what}, output")
            expect([(record.required, record.optional, record.output_index)
                    for record in result.errors],
                   [(record.required, record.optional, record.output_index)
                    for record in reference.errors], f"{what}, errors")
            expect((result.status_required, result.status_optional, result.frame_count_min,
                    result.frame_count_max, result.registers),
                   (reference.status_required, reference.status_optional,
                    reference.frame_count_min, reference.frame_count_max,
                    reference.registers), f"{what}, end state")


@check
def committed_cases():
    failed = []
    for name, build in gen_cases.CASES.items():
        files, result = gen_cases.case_files(build())
        for file_name, text in files.items():
            path = gen_cases.CASE_ROOT / name / file_name
            if not path.exists() or path.read_text() != text:
                failed.append(f"{name}/{file_name}")
    if failed:
        raise AssertionError("stale or missing: " + ", ".join(failed))


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            print(f"FAIL {function.__name__}: {error}", flush=True)
            failed += 1
        else:
            print(f"PASS {function.__name__}", flush=True)
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
