#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the slice model."""

import argparse
import random
import shutil
import sys
from pathlib import Path

from rop_model import (
    BANK_REGISTERS, FIELDS, FOG_EXP, FUNC_GREATER, FUNC_LEQUAL, FUNC_LESS, KIND_END_DRAW, KIND_FLUSH,
    KIND_OPEN, KIND_OPEN_CLEAR, KIND_QUAD, RECORD_BEATS, REG_COMMIT, REG_FIFO_LEVEL, REG_SURFACE,
    STENCIL_DECR_WRAP, STENCIL_INCR_WRAP, Case, TileRecord, apply_fog, beat_address, blend, check_case,
    decode_state, div255, encode_quad, field, final_image, fog_factor, pack_registers, reset_registers,
    ring_header, source_depth, tile_origin, write_case,
)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

FLAG_RATE = 1
FLAG_ONE_LAYER = 2
FLAG_LOAD_ORDER = 4  # loads.hex lists every load request of the stream, in order

EDGE_ALPHAS = (0, 1, 127, 128, 254, 255)
TILE_POSITIONS = [(x, y) for y in range(16) for x in range(16)]

USED_BITS = {register: 0 for register in BANK_REGISTERS}
for _register, _lsb, _width, _ in FIELDS.values():
    USED_BITS[_register] |= ((1 << _width) - 1) << _lsb


def tile_at(column, row):
    return (row << 6) | column


# self-check

def self_check():
    if not __debug__:
        raise SystemExit("the model self-check needs assertions, run without -O")
    assert div255(0) == 0
    assert div255(127) == 0
    assert div255(128) == 1
    assert div255(128 * 255) == 128
    assert div255(255 * 255) == 255
    assert div255(-128 * 255) == -128
    for value in range(-255 * 255, 255 * 255 + 1):
        magnitude = (2 * abs(value) + 255) // 510
        assert div255(value) == (magnitude if value >= 0 else -magnitude), value

    assert FOG_EXP[0] == 0xFFFF
    assert FOG_EXP[32] == 0x8000
    assert FOG_EXP[16] == 46341
    assert all(FOG_EXP[k] > FOG_EXP[k + 1] for k in range(32))

    # alpha 128 white over opaque black, then over a clear pixel
    state = decode_state(pack_registers({"blend_en": 1}))
    assert blend(state, 0x80FFFFFF, 0xFF000000) == 0xFF808080
    assert blend(state, 0x80FFFFFF, 0x00000000) == 0x80808080
    masked = decode_state(pack_registers({"blend_en": 1, "color_mask": 0x5}))
    assert blend(masked, 0x80FFFFFF, 0xFF000000) == 0xFF800080

    # zero fog distance keeps the color for exp and gives the fog color for reverse
    for fog in (0x00, 0x01, 0x80, 0xFE, 0xFF):
        exp_fog = decode_state(pack_registers({"fog_en": 1, "fog_color": fog * 0x010101}))
        reverse_fog = decode_state(pack_registers({"fog_en": 1, "fog_mode": 2, "fog_color": fog * 0x010101}))
        assert fog_factor(exp_fog, 2047, 0xFFFFFF) == 0xFFFF
        assert fog_factor(reverse_fog, 0, 0xFFFFFF) == 0
        for value in range(256):
            color = 0x5A000000 | value * 0x010101
            assert apply_fog(exp_fog, color, 1000, 0xFFFFFF) == color
            assert apply_fog(reverse_fog, color, 1000, 0xFFFFFF) == 0x5A000000 | fog * 0x010101

    # distance 0x8000 at density 0x1000 is one halving
    half = decode_state(pack_registers({"fog_en": 1, "fog_density": 0x1000}))
    assert fog_factor(half, 300, 0x800000) == 0x7FFF

    # depth texel offset clamps at both ends
    assert source_depth(2, 5, 0xFFFFF0) == 0
    assert source_depth(2, 0xFFFFF0, 0x000020) == 0xFFFFFF
    assert source_depth(1, 5, 0x123456) == 0x123456

    # quad (3, 5) row 1 col 1 lands in macro 3, word 41, bits 255:224
    pixels = 32 * 32
    record = TileRecord(0, 0, [0] * pixels, [0] * pixels)
    record.colors[(2 * 5 + 1) * 32 + 2 * 3 + 1] = 0xDEADBEEF
    beats = record.to_beats()
    assert beats[41] == 0xDEADBEEF << 224
    assert sum(1 for beat in beats if beat) == 1
    rng = random.Random(7)
    beats = [rng.getrandbits(256) for _ in range(RECORD_BEATS)]
    assert TileRecord.from_beats(0, 0, beats).to_beats() == beats


# case builder

class CaseBuilder:
    def __init__(self, seed, latency=32, credit_delay=2, flags=0):
        self.random = random.Random(seed)
        self.latency = latency
        self.credit_delay = credit_delay
        self.flags = flags
        self.stream = []
        self.ring = []
        self.l2_init = {}
        self.banks = [reset_registers(), reset_registers()]
        self.idle = 0
        self.command_noise = False
        self.loads = [] if flags & FLAG_LOAD_ORDER else None

    # register ring
    def write(self, bank, register, value):
        self.ring.append((ring_header(bank, register), value))

    def configure(self, bank, full=False, noise=False, **settings):
        registers = pack_registers(settings)
        for register in BANK_REGISTERS:
            value = registers[register]
            if noise:
                value |= self.random.getrandbits(32) & ~USED_BITS[register]
            changed = (value ^ self.banks[bank][register]) & USED_BITS[register]
            if full or changed:
                self.write(bank, register, value)
                self.banks[bank][register] = value
        self.write(bank, REG_COMMIT, self.random.getrandbits(32) if noise else 0)

    # quad stream
    def pause(self, cycles):
        self.idle += cycles

    def emit(self, word):
        self.stream.append((self.idle, word))
        self.idle = 0

    def command(self, kind, bank=0, tile=0):
        qx, qy = tile_origin(tile)
        if self.command_noise:
            qx += self.random.randrange(16)
            qy += self.random.randrange(16)
            self.emit(encode_quad(kind, bank, qx, qy, self.random.getrandbits(4),
                                  self.random_colors(), self.random_depths(), self.random_depths()))
        else:
            self.emit(encode_quad(kind, bank, qx, qy))

    def open(self, bank, tile, loads=True):
        """OPEN, listed as a load with FLAG_LOAD_ORDER unless loads is False (an OPEN without effect)."""
        self.command(KIND_OPEN, bank, tile)
        if loads and self.loads is not None:
            surface = field(self.banks[bank][REG_SURFACE], 0, 7)
            self.loads.append(beat_address(surface, tile, 0))

    def open_clear(self, bank, tile):
        self.command(KIND_OPEN_CLEAR, bank, tile)

    def flush(self):
        self.command(KIND_FLUSH, self.random.getrandbits(1) if self.command_noise else 0)

    def end_draw(self, bank):
        self.command(KIND_END_DRAW, bank)

    def quad(self, bank, tile, x, y, cover=0xF, colors=None, depths=None, ztexels=None):
        qx, qy = tile_origin(tile)
        self.emit(encode_quad(KIND_QUAD, bank, qx + x, qy + y, cover,
                              colors or self.random_colors(),
                              depths or self.random_depths(),
                              ztexels or self.random_depths()))

    # random pixel data
    def random_colors(self):
        return tuple(self.random.getrandbits(32) for _ in range(4))

    def random_depths(self):
        return tuple(self.random.getrandbits(24) for _ in range(4))

    # L2 contents
    def fill_tile(self, surface, tile, color=None, depth=None):
        pixels = 32 * 32
        colors = [color(index) if color else self.random.getrandbits(32) for index in range(pixels)]
        depths = [depth(index) if depth else self.random.getrandbits(32) for index in range(pixels)]
        for beat, data in enumerate(TileRecord(surface, tile, colors, depths).to_beats()):
            self.l2_init[beat_address(surface, tile, beat)] = data

    def guard(self, surface, tile):
        """Random beats of a record that the stream never touches."""
        for beat in (0, 1, 127, 128, 254, 255):
            self.l2_init[beat_address(surface, tile, beat)] = self.random.getrandbits(256)

    def finish(self):
        if self.idle:
            raise ValueError("idle cycles after the last entry")
        stream = [word for _, word in self.stream]
        return Case(self.latency, self.credit_delay, self.flags, self.stream, self.ring,
                    dict(self.l2_init), final_image(self.l2_init, self.ring, stream), self.loads)


def layered_order(rng, layers, raster=False):
    """Tile positions, every one once per layer, none repeating within five quads."""
    if raster:
        return TILE_POSITIONS * layers
    order = []
    for _ in range(layers):
        while True:
            layer = TILE_POSITIONS[:]
            rng.shuffle(layer)
            if not set(layer[:5]) & set(order[-5:]):
                break
        order += layer
    return order


def tile_visits(build, visits, layers, raster=False):
    """Render (bank, tile) visits with OPEN one tile ahead, ending each draw."""
    build.open(*visits[0])
    for index, (bank, tile) in enumerate(visits):
        if index + 1 < len(visits):
            build.open(*visits[index + 1])
        for x, y in layered_order(build.random, layers, raster):
            build.quad(bank, tile, x, y)
        if index + 1 == len(visits) or visits[index + 1][0] != bank:
            build.end_draw(bank)


# cases

def case_workload(layers=2, tile_count=5, seed=101, flags=FLAG_RATE | FLAG_LOAD_ORDER, raster=False, latency=32):
    build = CaseBuilder(seed, latency=latency, flags=flags)
    surface = 0x45
    tiles = [tile_at(10 + k % 4, 3 + k // 4) for k in range(tile_count)]
    split = (tile_count + 1) // 2

    common = dict(blend_en=1, fog_en=1, depth_func=FUNC_LESS, depth_write=1, surface=surface)
    build.configure(0, fog_density=0x3000, fog_color=0x406080, range0=0x7000, range8=0x9000, **common)
    build.configure(1, fog_density=0x1800, fog_color=0xC0A020, **common)

    for tile in tiles:
        build.fill_tile(surface, tile)
    build.guard(surface, tile_at(20, 3))
    build.guard(surface ^ 1, tiles[0])

    visits = [(0, tile) for tile in tiles[:split]] + [(1, tile) for tile in tiles[split:]]
    tile_visits(build, visits, layers, raster)
    build.flush()
    return build.finish()


# Sixty visits fill the L2 model's 16,384 beats and stay under the bench's 64 listed loads.
# The L2 model drives the first beat of a load at the edge that its latency counts to, and the
# slice samples it one edge later, so a latency of 31 puts the first beat 32 edges after the
# request, as the one-layer rate is specified.
ONE_LAYER_TILES = 60
ONE_LAYER_LATENCY = 31


def case_one_layer(raster=False):
    return case_workload(layers=1, tile_count=ONE_LAYER_TILES, seed=102,
                         flags=FLAG_RATE | FLAG_ONE_LAYER | FLAG_LOAD_ORDER, raster=raster,
                         latency=ONE_LAYER_LATENCY)


def case_one_layer_raster():
    return case_one_layer(raster=True)


def case_conflict():
    # Depth rises with every visit to a position and the test is GREATER, so
    # every quad passes only in stream order. A lost, repeated or reordered
    # quad then moves the stencil count, which blending alone can round away.
    build = CaseBuilder(203)
    surface = 12
    tiles = [tile_at(0, 0), tile_at(1, 0)]
    ordered = dict(blend_en=1, depth_func=FUNC_GREATER, depth_write=1, stencil_wmask=0xFF,
                   stencil_zfail=STENCIL_DECR_WRAP, stencil_zpass=STENCIL_INCR_WRAP, surface=surface)
    build.configure(0, **ordered)
    build.configure(1, fog_en=1, fog_density=0x4000, fog_color=0x10E070, **ordered)
    for tile in tiles:
        build.fill_tile(surface, tile, depth=lambda _: build.random.getrandbits(32) & 0xFF0FFFFF)

    visits = {}

    def runs(bank, tile, count):
        emitted = 0
        while emitted < count:
            style = build.random.randrange(3)
            positions = build.random.sample(TILE_POSITIONS, 3)
            if style == 0:
                pattern = [positions[0]] * build.random.randint(2, 8)
            elif style == 1:
                pattern = positions[:2] * build.random.randint(2, 4)
            else:
                pattern = positions * build.random.randint(2, 3)
            for x, y in pattern:
                visit = visits.get((tile, x, y), 0)
                visits[(tile, x, y)] = visit + 1
                depths = tuple(0x200000 + 0x100 * visit + build.random.getrandbits(8) for _ in range(4))
                cover = 0xF if build.random.random() < 0.8 else build.random.randint(1, 15)
                build.quad(bank, tile, x, y, cover, depths=depths)
            emitted += len(pattern)

    for bank in (0, 1):
        build.open(bank, tiles[0])
        build.open(bank, tiles[1])
        runs(bank, tiles[0], 250)
        runs(bank, tiles[1], 250)
        build.end_draw(bank)
    build.flush()
    return build.finish()


def case_evict_store():
    build = CaseBuilder(304)
    surface = 33
    counting = dict(blend_en=1, depth_func=FUNC_LEQUAL, depth_write=1, stencil_wmask=0xFF,
                    stencil_sfail=STENCIL_INCR_WRAP, stencil_zfail=STENCIL_INCR_WRAP,
                    stencil_zpass=STENCIL_INCR_WRAP, surface=surface)
    build.configure(0, **counting)
    triples = [[tile_at(4 * k + j, 7) for j in range(3)] for k in range(3)]
    for triple in triples:
        for tile in triple:
            build.fill_tile(surface, tile)

    def quads(tile, count):
        for x, y in build.random.sample(TILE_POSITIONS, count):
            build.quad(0, tile, x, y)

    # quad of A straight after the OPEN that evicts it
    first, second, third = triples[0]
    build.open(0, first)
    quads(first, 64)
    build.open(0, second)
    quads(second, 64)
    build.open(0, third)
    quads(first, 1)
    quads(third, 64)
    quads(first, 8)

    # quad of A a few quads into the next tile
    first, second, third = triples[1]
    build.open(0, first)
    quads(first, 64)
    build.open(0, second)
    quads(second, 64)
    build.open(0, third)
    quads(third, 4)
    quads(first, 1)
    quads(third, 60)
    quads(first, 1)
    quads(second, 16)

    # no OPEN hints, the first quad of C evicts A
    first, second, third = triples[2]
    quads(first, 64)
    quads(second, 64)
    quads(third, 1)
    quads(first, 2)
    quads(third, 63)
    quads(first, 32)

    build.end_draw(0)
    build.flush()
    return build.finish()


def case_bank_pause():
    build = CaseBuilder(405)
    surface = 2
    tiles = [tile_at(30, 30), tile_at(31, 30)]
    for tile in tiles:
        build.fill_tile(surface, tile)

    states = [
        dict(blend_en=1, fog_en=1, fog_density=0x2000, fog_color=0xFF0000, depth_write=1),
        dict(fog_en=1, fog_mode=2, fog_density=0x0800, fog_color=0x00FF00, color_mask=0x7,
             depth_func=FUNC_LESS, depth_write=1),
        dict(blend_en=1, color_mask=0xB, alpha_func0=FUNC_LESS, alpha_ref0=200),
        dict(fog_en=1, fog_color=0x0000FF, fog_density=0xFFFF, depth_write=1),
        dict(blend_en=1, fog_en=1, fog_mode=1, fog_density=0x5000, fog_color=0x808080,
             stencil_wmask=0xFF, stencil_zpass=STENCIL_INCR_WRAP),
    ]
    for bank, state in zip((0, 0, 0, 1, 0), states):
        build.configure(bank, surface=surface, **state)

    def quads(bank, count):
        for _ in range(count):
            x, y = build.random.choice(TILE_POSITIONS)
            build.quad(bank, build.random.choice(tiles), x, y)

    # first draw paused with the next bank-0 draw queued behind it
    build.open(0, tiles[0])
    build.open(0, tiles[1])
    for pause in (25, 60, 300):
        quads(0, 100)
        build.pause(pause)
    quads(0, 56)
    build.end_draw(0)
    quads(0, 150)
    build.end_draw(0)

    # banks 0, 1, 0 all written before the first quad of this draw
    build.pause(250)
    quads(0, 200)
    build.end_draw(0)
    build.end_draw(1)
    quads(0, 200)
    build.end_draw(0)
    build.flush()
    return build.finish()


def case_blend():
    build = CaseBuilder(506)
    surface = 9
    loaded, transparent, opaque = tile_at(2, 9), tile_at(3, 9), tile_at(4, 9)
    tiles = (loaded, transparent, opaque)

    # left half opaque, right half clear
    def destination(index):
        alpha = 0xFF if index % 32 < 16 else 0x00
        rgb = build.random.getrandbits(24) if index & 2 else build.random.choice((0, 0xFFFFFF))
        return (alpha << 24) | rgb
    build.fill_tile(surface, loaded, color=destination)
    build.fill_tile(surface, transparent)
    build.fill_tile(surface, opaque)

    masks = (0xF, 0x7, 0x8, 0x5, 0xA, 0x0, 0xF)
    for number, mask in enumerate(masks):
        build.configure(number % 2, surface=surface, blend_en=int(number != 4), color_mask=mask,
                        clear_color=(0x00000000, 0xFF204080)[number % 2],
                        clear_depth=0x12345678)

    def source_colors():
        colors = []
        for _ in range(4):
            rgb = sum(build.random.choice((0, 0xFF, build.random.getrandbits(8))) << (8 * k) for k in range(3))
            colors.append((build.random.choice(EDGE_ALPHAS) << 24) | rgb)
        return tuple(colors)

    for number in range(len(masks)):
        bank = number % 2
        if number == 0:
            build.open_clear(bank, transparent)
        if number == 1:
            build.open_clear(bank, opaque)
        for tile in tiles:
            for x, y in build.random.sample(TILE_POSITIONS, 40):
                build.quad(bank, tile, x, y, colors=source_colors())
        build.end_draw(bank)
    build.flush()
    return build.finish()


ENUMERATED_FIELDS = {
    "ztex": 4, "early_z": 2, "blend_en": 2, "depth_write": 2, "depth_func": 8, "fog_mode": 4,
    "alpha_func0": 8, "alpha_func1": 8, "alpha_op": 4, "stencil_func": 8,
    "stencil_sfail": 8, "stencil_zfail": 8, "stencil_zpass": 8,
}


def mode_states(rng, draw_count):
    """Random draw states in which every code of each enumerated field appears about equally."""
    columns = {}
    for name, codes in ENUMERATED_FIELDS.items():
        column = [number % codes for number in range(draw_count)]
        rng.shuffle(column)
        columns[name] = column

    def pick(*choices):
        return rng.choice(choices)

    states = []
    for number in range(draw_count):
        state = {name: column[number] for name, column in columns.items()}
        state.update(
            color_mask=pick(0xF, 0xF, rng.randrange(16)), fog_en=int(rng.random() < 0.75),
            alpha_ref0=pick(0, 128, 255, rng.randrange(256)), alpha_ref1=pick(0, 128, 255, rng.randrange(256)),
            stencil_ref=pick(0, 0xFF, 0x80, rng.randrange(256)),
            stencil_rmask=pick(0xFF, 0x0F, rng.randrange(256)),
            stencil_wmask=pick(0xFF, 0, rng.randrange(256)),
            fog_color=rng.getrandbits(24), fog_density=pick(0, 0xFFFF, 0x0400, rng.getrandbits(16)),
            clear_color=rng.getrandbits(32), clear_depth=rng.getrandbits(32),
        )
        ranges = pick("flat", "random", "ramp")
        for k in range(9):
            if ranges == "random":
                state[f"range{k}"] = rng.getrandbits(16)
            elif ranges == "ramp":
                state[f"range{k}"] = 0x4000 + 0x1700 * k
        states.append(state)
    return states


def case_modes():
    build = CaseBuilder(607)
    build.command_noise = True
    rng = build.random
    depth_palette = [0, 1, 0x7FFFFF, 0x800000, 0xFFFFFE, 0xFFFFFF] + [rng.getrandbits(24) for _ in range(4)]
    stencil_palette = (0, 1, 0x7F, 0x80, 0xFE, 0xFF)
    texel_palette = (0, 1, 0x7FFFFF, 0x800000, 0xFFFFFF, 0xFFFF00)

    def depth():
        return rng.choice(depth_palette) if rng.random() < 0.5 else rng.getrandbits(24)

    def texel():
        return rng.choice(texel_palette) if rng.random() < 0.4 else rng.getrandbits(24)

    def stencil():
        return rng.choice(stencil_palette) if rng.random() < 0.5 else rng.getrandbits(8)

    def color():
        alpha = rng.choice(EDGE_ALPHAS) if rng.random() < 0.4 else rng.getrandbits(8)
        return (alpha << 24) | rng.getrandbits(24)

    # two surfaces with a FLUSH between, reusing one tile number
    halves = [(2, [tile_at(0, 0), tile_at(63, 0), tile_at(17, 40)]),
              (6, [tile_at(0, 0), tile_at(5, 63), tile_at(63, 63)])]
    draw_count = 24
    draws = []
    for surface, tiles in halves:
        for tile in tiles:
            build.fill_tile(surface, tile, color=lambda _: color(), depth=lambda _: (stencil() << 24) | depth())
        for _ in range(draw_count // 2):
            draws.append((surface, rng.choice(tiles)))

    for number, state in enumerate(mode_states(rng, draw_count)):
        build.configure(number % 2, noise=True, surface=draws[number][0], **state)

    for number, (surface, tile) in enumerate(draws):
        bank = number % 2
        if number == draw_count // 2:
            build.flush()
        if rng.random() < 0.5:
            build.open(bank, tile)
        for _ in range(80):
            if rng.random() < 0.1:
                build.pause(rng.randint(1, 5))
            x, y = rng.choice(TILE_POSITIONS)
            cover = rng.choice((0, 0xF, rng.randrange(16)))
            build.quad(bank, tile, x, y, cover,
                       tuple(color() for _ in range(4)),
                       tuple(depth() for _ in range(4)),
                       tuple(texel() for _ in range(4)))
        build.end_draw(bank)

    fog_distance_steps(build, bank=draw_count % 2, surface=halves[1][0], tile=halves[1][1][0])
    build.flush()
    return build.finish()


def fog_distance_steps(build, bank, surface, tile):
    """One draw whose pixels sit one depth step below a carry in the fog distance.

    With every range factor at 0x80 the distance is z >> 16, and one more step of z[23:8]
    carries into it. Each color is drawn until the model gives another result one step
    up, so a distance that is one too large shows in the stored color.
    """
    rng = build.random
    settings = dict(fog_en=1, fog_density=0xFFFF, fog_color=rng.getrandbits(24), surface=surface,
                    **{f"range{k}": 0x80 for k in range(9)})
    build.configure(bank, **settings)
    state = decode_state(pack_registers(settings))

    for x, y in rng.sample(TILE_POSITIONS, 16):
        colors, depths = [], []
        for pixel in range(4):
            z = (rng.randrange(1, 256) << 16) | 0xFF00 | rng.getrandbits(8)
            pixel_x = 2 * (tile_origin(tile)[0] + x) + (pixel & 1)
            color = rng.getrandbits(32)
            while apply_fog(state, color, pixel_x, z) == apply_fog(state, color, pixel_x, z + 0x100):
                color = rng.getrandbits(32)
            colors.append(color)
            depths.append(z)
        build.quad(bank, tile, x, y, 0xF, tuple(colors), tuple(depths))
    build.end_draw(bank)


def case_commands():
    build = CaseBuilder(708)
    build.command_noise = True
    first_surface, second_surface = 3, 9
    a, b, c, d, e, f = (tile_at(k, 12) for k in range(40, 46))
    for tile in (a, b, c, d, e, f):
        build.fill_tile(first_surface, tile)
    build.fill_tile(second_surface, a)
    build.guard(second_surface, b)

    build.configure(0, surface=first_surface, blend_en=1, clear_color=0x80112233, clear_depth=0x05ABCDEF,
                    depth_func=FUNC_LEQUAL, depth_write=1)
    build.configure(1, surface=first_surface, fog_en=1, fog_density=0x6000, fog_color=0x30C0F0)
    build.configure(0, surface=second_surface, blend_en=1, clear_color=0xFF000080, clear_depth=0xFF000000)

    # unlisted and read-only addresses take no effect
    build.write(1, 0x20, 0xFFFFFFFF)
    build.write(1, REG_FIFO_LEVEL, 0xFFFFFFFF)

    def quads(bank, tile, count, cover=None):
        for x, y in build.random.sample(TILE_POSITIONS, count):
            build.quad(bank, tile, x, y, cover if cover is not None else build.random.randint(1, 15))

    def reserved():
        kind = build.random.randint(5, 7)
        qx, qy = tile_origin(build.random.choice((a, b, c)))
        build.emit(encode_quad(kind, build.random.getrandbits(1), qx + 3, qy + 4, 0xF,
                               build.random_colors(), build.random_depths(), build.random_depths()))

    # two OPENs in a row, then OPEN of a held tile
    build.open(0, a)
    build.open(0, b)
    quads(0, a, 64)
    reserved()
    quads(0, b, 32)
    build.open(0, a)
    quads(0, a, 16)

    # OPEN_CLEAR of a held, dirty tile, then quads of it
    build.open_clear(0, a)
    quads(0, a, 48)
    reserved()

    # OPEN three tiles ahead
    build.open(0, c)
    build.open(0, d)
    build.open(0, e)
    quads(0, c, 32)
    quads(0, d, 32)
    quads(0, e, 32)
    build.end_draw(0)

    # FLUSH right behind an OPEN that starts a load, then the same tiles again
    quads(1, d, 16)
    build.open(1, f)
    build.flush()
    quads(1, f, 32)
    quads(1, d, 16)
    reserved()

    # FLUSH while an eviction store runs, then the evicted tile again
    build.open(1, a)
    quads(1, a, 8)
    build.flush()
    quads(1, f, 8)
    quads(1, e, 8)
    build.end_draw(1)

    # surface change behind a FLUSH, same tile number as before
    build.flush()
    build.open_clear(0, b)
    quads(0, b, 40)
    build.open(0, a)
    quads(0, a, 40)
    build.end_draw(0)
    build.flush()
    return build.finish()


def case_credits():
    build = CaseBuilder(809, latency=60, credit_delay=40, flags=FLAG_LOAD_ORDER)
    surface = 0x51
    tiles = [tile_at(50 + k, 50) for k in range(5)]
    for tile in tiles:
        build.fill_tile(surface, tile)
    state = dict(surface=surface, blend_en=1, fog_en=1, fog_mode=1, fog_density=0x2800,
                 fog_color=0x204060, depth_func=FUNC_LESS, depth_write=1,
                 clear_color=0x7F0000FF, clear_depth=0x00800000)
    build.configure(0, **state)
    build.configure(1, **state)

    build.open(0, tiles[0])
    for index, tile in enumerate(tiles):
        if index + 1 < len(tiles):
            if index == 2:
                build.open_clear(0, tiles[index + 1])
            else:
                build.open(0, tiles[index + 1])
        for x, y in layered_order(build.random, 1):
            build.quad(0, tile, x, y)
    build.end_draw(0)
    build.flush()

    p, q, r, cleared, d, unused = (tile_at(50 + k, 51) for k in range(6))
    for tile in (p, q, r, d):
        build.fill_tile(surface, tile)

    def quads(tile, count):
        for x, y in build.random.sample(TILE_POSITIONS, count):
            build.quad(1, tile, x, y)

    # While OPEN R waits for a slot, with P and Q loaded and not rendered, a second OPEN of R,
    # a quad without coverage and a reserved word pass it and evict nothing. Q stays too while
    # the stream pauses after P's quads with no quad of Q at the read stage.
    build.open(1, p)
    build.open(1, q)
    build.open(1, r)
    build.open(1, r, loads=False)
    x, y = build.random.choice(TILE_POSITIONS)
    build.quad(1, unused, x, y, cover=0)
    qx, qy = tile_origin(unused)
    build.emit(encode_quad(5, 1, qx + x, qy + y, 0xF, build.random_colors(), build.random_depths(),
                           build.random_depths()))
    quads(p, 64)
    build.pause(600)
    quads(q, 64)
    quads(r, 64)

    # OPEN of R while an OPEN_CLEAR stores it, and OPEN D right behind. With credits back
    # after 40 clocks the store runs in bursts of eight, so no credit is left as it ends. R's
    # transfer then starts with its load unsent, D's early load waits for the same credit,
    # and R's load must go first. The four quads of Q hold OPEN R back until the clear job
    # has started, since R is still held before that and the OPEN would have no effect.
    quads(q, 16)
    build.open_clear(1, cleared)
    quads(q, 4)
    build.open(1, r)
    x, y = build.random.choice(TILE_POSITIONS)
    build.quad(1, cleared, x, y)
    build.open(1, d)
    quads(r, 64)
    quads(d, 64)
    build.end_draw(1)
    build.flush()
    return build.finish()


def case_rst_pre():
    build = CaseBuilder(910)
    surface = 1
    tiles = [tile_at(8 + k, 10) for k in range(4)]
    for tile in tiles:
        build.fill_tile(surface, tile)
    build.configure(0, surface=surface, blend_en=1, fog_en=1, fog_density=0x2000, fog_color=0x0000FF,
                    depth_func=FUNC_LESS, depth_write=1)
    tile_visits(build, [(0, tile) for tile in tiles], 1)
    build.flush()
    return build.finish()


def case_rst_post():
    # Every register of both banks is written, so the result does not depend
    # on what the interrupted case left in the banks.
    build = CaseBuilder(1011)
    surface = 2
    tiles = [tile_at(8 + k, 20) for k in range(2)]
    for tile in tiles:
        build.fill_tile(surface, tile)
    build.configure(0, full=True, surface=surface, blend_en=1, fog_en=1, fog_density=0x3000,
                    fog_color=0xFF8000, depth_func=FUNC_LESS, depth_write=1)
    build.configure(1, full=True, surface=surface, color_mask=0xB, depth_func=FUNC_LEQUAL, depth_write=1,
                    stencil_wmask=0xFF, stencil_zpass=STENCIL_INCR_WRAP)

    for bank, tile in zip((0, 1), tiles):
        for x, y in build.random.sample(TILE_POSITIONS, 128):
            build.quad(bank, tile, x, y)
        build.end_draw(bank)
    build.flush()
    return build.finish()


CASES = {
    "workload": case_workload,
    "one_layer": case_one_layer,
    "one_layer_raster": case_one_layer_raster,
    "conflict": case_conflict,
    "evict_store": case_evict_store,
    "bank_pause": case_bank_pause,
    "blend": case_blend,
    "modes": case_modes,
    "commands": case_commands,
    "credits": case_credits,
    "rst_pre": case_rst_pre,
    "rst_post": case_rst_post,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the slice model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="cases folder")
    arguments = parser.parse_args()

    self_check()
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}")

    for name in names:
        case = CASES[name]()
        directory = arguments.out / name
        if directory.exists():
            shutil.rmtree(directory)
        write_case(directory, case)
        if check_case(directory):
            print(f"{name}: written case does not read back to the model's image")
            return 1
        print(f"{name}: {len(case.stream)} entries, {len(case.ring)} ring writes, "
              f"{len(case.l2_init)} init beats, {len(case.l2_final)} final beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
