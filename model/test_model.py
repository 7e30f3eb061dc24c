# Reference model self-test

import sys
from dataclasses import replace

from model import gen_cases
from model.frc_model import (CFG_RESET, CORE_RESET, ERR_CONFIG, ERR_FILL_COUNT,
                             ERR_FILL_USER, ERR_FRAME_NUMBER, ERR_KERN_LAST, ERR_KERN_USER,
                             FRAME_DONE, WRITE_FRAME_SIZE, BankMemory, Event, Geometry, Kernel, Sampler,
                             blend_frames, clamp_offset, decode_kernel, encode_kernel,
                             fill_location, filter_window, flag_text, pack_rows, read_window,
                             round_pixel, run_case, sample_pixel, size_word, to_signed)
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


def run(fill, kernels, events=(), taps=5):
    return run_case(fill, kernels, list(events), taps)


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
