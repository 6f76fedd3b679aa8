#!/usr/bin/env python3
"""Bit-exact reference model of the pileus-ROP slice: final L2 image from a case."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

# quad word fields
QUAD_BITS = 352
COLOR_LSB = 0
DEPTH_LSB = 128
ZTEXEL_LSB = 224
COVER_LSB = 320
QX_LSB = 324
QY_LSB = 334
BANK_BIT = 344
KIND_LSB = 345

KIND_QUAD = 0
KIND_OPEN = 1
KIND_OPEN_CLEAR = 2
KIND_FLUSH = 3
KIND_END_DRAW = 4

# compare functions, left FUNC right
FUNC_NEVER = 0
FUNC_LESS = 1
FUNC_EQUAL = 2
FUNC_LEQUAL = 3
FUNC_GREATER = 4
FUNC_NOTEQUAL = 5
FUNC_GEQUAL = 6
FUNC_ALWAYS = 7

# stencil operations
STENCIL_KEEP = 0
STENCIL_ZERO = 1
STENCIL_REPLACE = 2
STENCIL_INCR_SAT = 3
STENCIL_DECR_SAT = 4
STENCIL_INVERT = 5
STENCIL_INCR_WRAP = 6
STENCIL_DECR_WRAP = 7

# register addresses
REG_CTRL = 0x00
REG_ALPHA = 0x01
REG_STENCIL = 0x02
REG_STENCIL_OP = 0x03
REG_FOG_COLOR = 0x04
REG_FOG_DENSITY = 0x05
REG_CLEAR_COLOR = 0x06
REG_CLEAR_DEPTH = 0x07
REG_SURFACE = 0x08
REG_RANGE0 = 0x10
REG_COMMIT = 0x3F
REG_FIFO_LEVEL = 0x40

# register fields: name -> (register, lsb, width, reset value)
FIELDS = {
    "ztex": (REG_CTRL, 0, 2, 0),
    "early_z": (REG_CTRL, 2, 1, 0),
    "blend_en": (REG_CTRL, 3, 1, 0),
    "color_mask": (REG_CTRL, 4, 4, 0xF),
    "depth_write": (REG_CTRL, 8, 1, 0),
    "depth_func": (REG_CTRL, 9, 3, FUNC_ALWAYS),
    "fog_en": (REG_CTRL, 12, 1, 0),
    "fog_mode": (REG_CTRL, 13, 2, 0),
    "alpha_ref0": (REG_ALPHA, 0, 8, 0),
    "alpha_ref1": (REG_ALPHA, 8, 8, 0),
    "alpha_func0": (REG_ALPHA, 16, 3, FUNC_ALWAYS),
    "alpha_func1": (REG_ALPHA, 19, 3, FUNC_ALWAYS),
    "alpha_op": (REG_ALPHA, 22, 2, 0),
    "stencil_ref": (REG_STENCIL, 0, 8, 0),
    "stencil_rmask": (REG_STENCIL, 8, 8, 0),
    "stencil_wmask": (REG_STENCIL, 16, 8, 0),
    "stencil_func": (REG_STENCIL, 24, 3, FUNC_ALWAYS),
    "stencil_sfail": (REG_STENCIL_OP, 0, 3, 0),
    "stencil_zfail": (REG_STENCIL_OP, 3, 3, 0),
    "stencil_zpass": (REG_STENCIL_OP, 6, 3, 0),
    "fog_color": (REG_FOG_COLOR, 0, 24, 0),
    "fog_density": (REG_FOG_DENSITY, 0, 16, 0),
    "clear_color": (REG_CLEAR_COLOR, 0, 32, 0),
    "clear_depth": (REG_CLEAR_DEPTH, 0, 32, 0),
    "surface": (REG_SURFACE, 0, 7, 0),
}
for _k in range(9):
    FIELDS[f"range{_k}"] = (REG_RANGE0 + _k, 0, 16, 0x8000)

BANK_REGISTERS = sorted({register for register, _, _, _ in FIELDS.values()})

# tile buffer
TILE_QUADS = 16
TILE_PIXELS = 32
RECORD_BEATS = 256


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# registers

def reset_registers():
    registers = {register: 0 for register in BANK_REGISTERS}
    for register, lsb, width, reset in FIELDS.values():
        registers[register] |= reset << lsb
    return registers


def pack_registers(settings):
    """Register values for a full draw state given as field values over the reset values."""
    unknown = set(settings) - set(FIELDS)
    if unknown:
        raise ValueError(f"unknown register fields {sorted(unknown)}")
    registers = {register: 0 for register in BANK_REGISTERS}
    for name, (register, lsb, width, reset) in FIELDS.items():
        value = settings.get(name, reset)
        if value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        registers[register] |= value << lsb
    return registers


@dataclass(frozen=True)
class DrawState:
    ztex: int
    early_z: int
    blend_en: int
    color_mask: int
    depth_write: int
    depth_func: int
    fog_en: int
    fog_mode: int
    alpha_ref0: int
    alpha_ref1: int
    alpha_func0: int
    alpha_func1: int
    alpha_op: int
    stencil_ref: int
    stencil_rmask: int
    stencil_wmask: int
    stencil_func: int
    stencil_sfail: int
    stencil_zfail: int
    stencil_zpass: int
    fog_color: int
    fog_density: int
    clear_color: int
    clear_depth: int
    surface: int
    range: tuple


def decode_state(registers):
    values = {}
    for name, (register, lsb, width, _) in FIELDS.items():
        values[name] = field(registers[register], lsb, width)
    values["range"] = tuple(values.pop(f"range{k}") for k in range(9))
    return DrawState(**values)


def ring_header(bank, register):
    return (bank << 8) | register


def commit_snapshots(ring_writes):
    """Each bank's draw state at every COMMIT, in ring order."""
    registers = [reset_registers(), reset_registers()]
    snapshots = [[], []]
    for header, data in ring_writes:
        op = field(header, 30, 2)
        ack = field(header, 29, 1)
        hops = field(header, 24, 5)
        if op != 0 or ack or hops:
            raise ValueError(f"ring word {header:08x} is not a write to this node")
        bank = field(header, 8, 1)
        register = field(header, 0, 8)
        if register == REG_COMMIT:
            snapshots[bank].append(decode_state(registers[bank]))
        elif register in registers[bank]:
            registers[bank][register] = data & 0xFFFFFFFF
    return snapshots


# arithmetic

def compare(function, left, right):
    return {
        FUNC_NEVER: False,
        FUNC_LESS: left < right,
        FUNC_EQUAL: left == right,
        FUNC_LEQUAL: left <= right,
        FUNC_GREATER: left > right,
        FUNC_NOTEQUAL: left != right,
        FUNC_GEQUAL: left >= right,
        FUNC_ALWAYS: True,
    }[function]


def div255(value):
    if value < 0:
        return -div255(-value)
    return (value + 128 + ((value + 128) >> 8)) >> 8


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def fog_exp_table():
    # Round 2^(16 - k/32) with integers only: n is the rounded value when
    # (2n - 1)^32 <= 2^(544 - k) < (2n + 1)^32, which avoids float ties.
    table = []
    for k in range(33):
        limit = 1 << (544 - k)
        n = round(65536 * 2 ** (-k / 32))
        while (2 * n - 1) ** 32 > limit:
            n -= 1
        while (2 * n + 1) ** 32 <= limit:
            n += 1
        table.append(min(0xFFFF, n))
    return table


FOG_EXP = fog_exp_table()


# pixel steps

def source_depth(mode, depth, ztexel):
    if mode == 1:
        return ztexel
    if mode == 2:
        return min(0xFFFFFF, max(0, depth + signed(ztexel, 24)))
    return depth


def alpha_test(state, alpha):
    first = compare(state.alpha_func0, alpha, state.alpha_ref0)
    second = compare(state.alpha_func1, alpha, state.alpha_ref1)
    return [first and second, first or second, first != second, first == second][state.alpha_op]


def fog_factor(state, x, z):
    segment = x >> 8
    fraction = x & 0xFF
    low = state.range[segment]
    high = state.range[segment + 1]
    range_factor = low + (((high - low) * fraction) >> 8)

    distance = min(0xFFFF, ((z >> 8) * range_factor) >> 15)
    argument = (distance * state.fog_density) >> 16
    if state.fog_mode == 1:
        argument = min(0xFFFF, (argument * argument) >> 11)

    shift = argument >> 11
    index = (argument >> 6) & 0x1F
    step = argument & 0x3F
    mantissa = FOG_EXP[index] + (((FOG_EXP[index + 1] - FOG_EXP[index]) * step) >> 6)
    factor = mantissa >> shift
    if state.fog_mode == 2:
        factor = 0xFFFF - factor
    return factor


def apply_fog(state, color, x, z):
    if not state.fog_en:
        return color
    factor = fog_factor(state, x, z)
    result = color & 0xFF000000
    for channel in range(3):
        source = field(color, 8 * channel, 8)
        fog = field(state.fog_color, 8 * channel, 8)
        fogged = fog + (((source - fog) * factor + 0x8000) >> 16)
        result |= fogged << (8 * channel)
    return result


def stencil_operation(operation, stencil, reference):
    return {
        STENCIL_KEEP: stencil,
        STENCIL_ZERO: 0,
        STENCIL_REPLACE: reference,
        STENCIL_INCR_SAT: min(stencil + 1, 255),
        STENCIL_DECR_SAT: max(stencil - 1, 0),
        STENCIL_INVERT: ~stencil & 0xFF,
        STENCIL_INCR_WRAP: (stencil + 1) & 0xFF,
        STENCIL_DECR_WRAP: (stencil - 1) & 0xFF,
    }[operation]


def depth_stencil(state, z, destination):
    """New depth word and whether both tests passed."""
    z_destination = destination & 0xFFFFFF
    s_destination = destination >> 24

    stencil_pass = compare(state.stencil_func,
                           state.stencil_ref & state.stencil_rmask,
                           s_destination & state.stencil_rmask)
    depth_pass = compare(state.depth_func, z, z_destination)

    if not stencil_pass:
        operation = state.stencil_sfail
    elif not depth_pass:
        operation = state.stencil_zfail
    else:
        operation = state.stencil_zpass
    updated = stencil_operation(operation, s_destination, state.stencil_ref)
    s_new = (s_destination & ~state.stencil_wmask & 0xFF) | (updated & state.stencil_wmask)

    passed = stencil_pass and depth_pass
    z_new = z if passed and state.depth_write else z_destination
    return (s_new << 24) | z_new, passed


def blend(state, source, destination):
    if not state.blend_en:
        blended = source
    else:
        source_alpha = source >> 24
        destination_alpha = destination >> 24
        blended = 0
        for channel in range(3):
            s = field(source, 8 * channel, 8)
            d = field(destination, 8 * channel, 8)
            blended |= (d + div255((s - d) * source_alpha)) << (8 * channel)
        alpha = destination_alpha + div255(source_alpha * (255 - destination_alpha))
        blended |= alpha << 24

    result = 0
    for channel in range(4):
        chosen = blended if (state.color_mask >> channel) & 1 else destination
        result |= chosen & (0xFF << (8 * channel))
    return result


def shade_pixel(state, x, color, depth, ztexel, destination_color, destination_depth):
    """New (color, depth word) of one covered pixel."""
    z = source_depth(state.ztex, depth, ztexel)
    alpha_pass = alpha_test(state, color >> 24)
    fogged = apply_fog(state, color, x, z)

    new_depth, passed = depth_stencil(state, z, destination_depth)
    if not alpha_pass and not state.early_z:
        new_depth = destination_depth

    new_color = destination_color
    if alpha_pass and passed:
        new_color = blend(state, fogged, destination_color)
    return new_color, new_depth


# quad word

@dataclass
class Quad:
    kind: int
    bank: int
    qx: int
    qy: int
    cover: int
    colors: tuple
    depths: tuple
    ztexels: tuple

    @property
    def tile(self):
        return ((self.qy >> 4) << 6) | (self.qx >> 4)


def decode_quad(word):
    return Quad(
        kind=field(word, KIND_LSB, 3),
        bank=field(word, BANK_BIT, 1),
        qx=field(word, QX_LSB, 10),
        qy=field(word, QY_LSB, 10),
        cover=field(word, COVER_LSB, 4),
        colors=tuple(field(word, COLOR_LSB + 32 * p, 32) for p in range(4)),
        depths=tuple(field(word, DEPTH_LSB + 24 * p, 24) for p in range(4)),
        ztexels=tuple(field(word, ZTEXEL_LSB + 24 * p, 24) for p in range(4)),
    )


def encode_quad(kind, bank=0, qx=0, qy=0, cover=0, colors=(0, 0, 0, 0),
                depths=(0, 0, 0, 0), ztexels=(0, 0, 0, 0)):
    word = (kind << KIND_LSB) | (bank << BANK_BIT) | (qy << QY_LSB) | (qx << QX_LSB)
    word |= cover << COVER_LSB
    for p in range(4):
        word |= colors[p] << (COLOR_LSB + 32 * p)
        word |= depths[p] << (DEPTH_LSB + 24 * p)
        word |= ztexels[p] << (ZTEXEL_LSB + 24 * p)
    if word >> QUAD_BITS:
        raise ValueError("quad field out of range")
    return word


def tile_origin(tile):
    """First quad (qx, qy) of a tile."""
    return (tile & 0x3F) * TILE_QUADS, (tile >> 6) * TILE_QUADS


# tile records

def beat_address(surface, tile, beat):
    return (surface << 20) | (tile << 8) | beat


def pixel_index(qx, qy, row, col):
    return (2 * (qy & 15) + row) * TILE_PIXELS + 2 * (qx & 15) + col


def beat_pixels(beat):
    """(macro, col, pixel index) of every pixel held in one beat of a record."""
    address = beat & 0x7F
    qy = address >> 3
    places = []
    for macro in range(4):
        qx = 2 * (address & 7) + (macro >> 1)
        row = macro & 1
        for col in range(2):
            places.append((macro, col, pixel_index(qx, qy, row, col)))
    return places


BEAT_PIXELS = [beat_pixels(beat) for beat in range(RECORD_BEATS)]


class TileRecord:
    def __init__(self, surface, tile, colors, depths, dirty=False):
        self.surface = surface
        self.tile = tile
        self.colors = colors
        self.depths = depths
        self.dirty = dirty

    @classmethod
    def from_beats(cls, surface, tile, beats):
        colors = [0] * (TILE_PIXELS * TILE_PIXELS)
        depths = [0] * (TILE_PIXELS * TILE_PIXELS)
        for beat, data in enumerate(beats):
            target = depths if beat >> 7 else colors
            for macro, col, index in BEAT_PIXELS[beat]:
                target[index] = field(data, 64 * macro + 32 * col, 32)
        return cls(surface, tile, colors, depths)

    def to_beats(self):
        beats = []
        for beat in range(RECORD_BEATS):
            source = self.depths if beat >> 7 else self.colors
            data = 0
            for macro, col, index in BEAT_PIXELS[beat]:
                data |= source[index] << (64 * macro + 32 * col)
            beats.append(data)
        return beats


class TileBuffer:
    """Two slots, least recently used slot reused first."""

    slot_count = 2

    def __init__(self, l2):
        self.l2 = l2
        self.slots = []

    def find(self, tile):
        for record in self.slots:
            if record.tile == tile:
                self.slots.remove(record)
                self.slots.append(record)
                return record
        return None

    def free_slot(self):
        if len(self.slots) == self.slot_count:
            self.store(self.slots.pop(0))

    def store(self, record):
        if record.dirty:
            for beat, data in enumerate(record.to_beats()):
                self.l2[beat_address(record.surface, record.tile, beat)] = data

    def open(self, surface, tile):
        record = self.find(tile)
        if record is None:
            self.free_slot()
            beats = [self.l2.get(beat_address(surface, tile, beat), 0) for beat in range(RECORD_BEATS)]
            record = TileRecord.from_beats(surface, tile, beats)
            self.slots.append(record)
        return record

    def open_clear(self, surface, tile, clear_color, clear_depth):
        # A held copy is dropped without a store. The cleared record is dirty
        # and rewrites all 256 beats later, so no older store can show through.
        held = self.find(tile)
        if held is not None:
            self.slots.remove(held)
        else:
            self.free_slot()
        pixels = TILE_PIXELS * TILE_PIXELS
        record = TileRecord(surface, tile, [clear_color] * pixels, [clear_depth] * pixels, dirty=True)
        self.slots.append(record)
        return record

    def flush(self):
        for record in self.slots:
            self.store(record)
        self.slots = []


# slice

def render_quad(record, state, quad):
    for p in range(4):
        if not (quad.cover >> p) & 1:
            continue
        row, col = p >> 1, p & 1
        index = pixel_index(quad.qx, quad.qy, row, col)
        record.colors[index], record.depths[index] = shade_pixel(
            state, 2 * quad.qx + col, quad.colors[p], quad.depths[p], quad.ztexels[p],
            record.colors[index], record.depths[index])
    record.dirty = True


def run(l2_init, ring_writes, stream):
    """Final L2 image and the (surface, tile) records that the stream can store."""
    l2 = dict(l2_init)
    snapshots = commit_snapshots(ring_writes)
    runs = [0, 0]
    buffer = TileBuffer(l2)
    touched = set()
    flush_surface = None

    def state_of(quad):
        if runs[quad.bank] >= len(snapshots[quad.bank]):
            raise ValueError(f"run {runs[quad.bank]} of bank {quad.bank} has no COMMIT")
        return snapshots[quad.bank][runs[quad.bank]]

    def surface_of(state):
        # FLUSH must separate uses of different surfaces.
        nonlocal flush_surface
        if flush_surface is None:
            flush_surface = state.surface
        elif flush_surface != state.surface:
            raise ValueError(f"surface {state.surface} used before a FLUSH after surface {flush_surface}")
        return state.surface

    for word in stream:
        quad = decode_quad(word)
        if quad.kind == KIND_QUAD:
            state = state_of(quad)
            surface = surface_of(state)
            if quad.cover:
                touched.add((surface, quad.tile))
                render_quad(buffer.open(surface, quad.tile), state, quad)
        elif quad.kind == KIND_OPEN:
            surface = surface_of(state_of(quad))
            touched.add((surface, quad.tile))
            buffer.open(surface, quad.tile)
        elif quad.kind == KIND_OPEN_CLEAR:
            state = state_of(quad)
            surface = surface_of(state)
            touched.add((surface, quad.tile))
            buffer.open_clear(surface, quad.tile, state.clear_color, state.clear_depth)
        elif quad.kind == KIND_FLUSH:
            buffer.flush()
            flush_surface = None
        elif quad.kind == KIND_END_DRAW:
            state_of(quad)
            runs[quad.bank] += 1

    if stream and decode_quad(stream[-1]).kind != KIND_FLUSH:
        raise ValueError("stream does not end with FLUSH")
    return l2, touched


def final_image(l2_init, ring_writes, stream):
    """Expected l2_final beats: every init beat and every beat of a touched record."""
    l2, touched = run(l2_init, ring_writes, stream)
    addresses = set(l2_init)
    for surface, tile in touched:
        addresses.update(beat_address(surface, tile, beat) for beat in range(RECORD_BEATS))
    return {address: l2.get(address, 0) for address in sorted(addresses)}


# case files

@dataclass
class Case:
    latency: int
    credit_delay: int
    flags: int
    stream: list
    ring: list
    l2_init: dict
    l2_final: dict = None
    loads: list = None


def read_hex(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {len(text)}")
        values.append(int(text, 16))
    return values


def beat_map(path, values):
    beats = {}
    for value in values:
        address = value >> 256
        if address in beats or address >> 27:
            raise ValueError(f"{path}: beat address {address:08x} repeated or out of range")
        beats[address] = value & ((1 << 256) - 1)
    return beats


def read_case(directory):
    directory = Path(directory)
    meta = read_hex(directory / "meta.hex", 8)
    if len(meta) != 8 or meta[7] != 0:
        raise ValueError(f"{directory}/meta.hex: expected 8 lines ending in 0")
    quads = read_hex(directory / "quads.hex", 92)
    ring = read_hex(directory / "ring.hex", 16)
    l2_init = read_hex(directory / "l2_init.hex", 72)
    l2_final = read_hex(directory / "l2_final.hex", 72)
    loads = read_hex(directory / "loads.hex", 8) if (directory / "loads.hex").exists() else None
    for name, count, values in (("quads", meta[0], quads), ("ring", meta[1], ring),
                                ("l2_init", meta[2], l2_init), ("l2_final", meta[3], l2_final)):
        if count != len(values):
            raise ValueError(f"{directory}: meta gives {count} {name} lines, file has {len(values)}")
    return Case(
        latency=meta[4],
        credit_delay=meta[5],
        flags=meta[6],
        stream=[(value >> QUAD_BITS, value & ((1 << QUAD_BITS) - 1)) for value in quads],
        ring=[(value >> 32, value & 0xFFFFFFFF) for value in ring],
        l2_init=beat_map(directory / "l2_init.hex", l2_init),
        l2_final=beat_map(directory / "l2_final.hex", l2_final),
        loads=loads,
    )


def write_case(directory, case):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    meta = [len(case.stream), len(case.ring), len(case.l2_init), len(case.l2_final),
            case.latency, case.credit_delay, case.flags, 0]

    def lines(values):
        return "".join(value + "\n" for value in values)

    (directory / "meta.hex").write_text(lines(f"{value:08x}" for value in meta))
    (directory / "quads.hex").write_text(lines(f"{(idle << QUAD_BITS) | word:092x}"
                                               for idle, word in case.stream))
    (directory / "ring.hex").write_text(lines(f"{header:08x}{data:08x}" for header, data in case.ring))
    (directory / "l2_init.hex").write_text(lines(f"{address:08x}{data:064x}"
                                                 for address, data in sorted(case.l2_init.items())))
    (directory / "l2_final.hex").write_text(lines(f"{address:08x}{data:064x}"
                                                  for address, data in sorted(case.l2_final.items())))
    if case.loads is not None:
        (directory / "loads.hex").write_text(lines(f"{address:08x}" for address in case.loads))


def check_case(directory):
    """Number of l2_final beats that differ from the model, or that are missing or extra."""
    case = read_case(directory)
    expected = final_image(case.l2_init, case.ring, [word for _, word in case.stream])
    mismatches = 0
    for address in sorted(set(expected) | set(case.l2_final)):
        if expected.get(address) != case.l2_final.get(address):
            mismatches += 1
            if mismatches <= 5:
                print(f"{directory}: beat {address:07x} differs from the model")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Run the slice model on a case folder.")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/workload")
    parser.add_argument("--write", metavar="FILE", help="write the model's final image of one case to FILE")
    arguments = parser.parse_args()

    if arguments.write:
        if len(arguments.cases) != 1:
            parser.error("--write takes exactly one case")
        case = read_case(arguments.cases[0])
        image = final_image(case.l2_init, case.ring, [word for _, word in case.stream])
        Path(arguments.write).write_text("".join(f"{address:08x}{data:064x}\n" for address, data in image.items()))
        return 0

    failed = 0
    for directory in arguments.cases:
        mismatches = check_case(directory)
        print(f"{directory}: {'PASS' if mismatches == 0 else f'FAIL ({mismatches} beats)'}")
        failed += mismatches != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
