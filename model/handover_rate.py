#!/usr/bin/env python3
"""Clock-level model of the tile handover, for the sustained rate of tile streams.

It follows one word per clock through the read stage and the transfer engine's jobs, with
the timings of the RTL, and compares ways of handing a tile over before they are built.
"""

import argparse
import random

TILE_QUADS = 256
TILE_BEATS = 256
ROW_PAIRS = 16

# timings of the design and the bench's L2
IN_TO_RD = 10           # clocks from the input register to RD
REQUEST_PIPE = 4        # choice, macro read, read data, link register
L2_LATENCY = 32         # request taken to first load beat
RESPONSE_TO_WRITE = 2   # load beat into the response buffer, then the macro write
WRITE_DEPTH = 5         # M1 to WR: writes of a swapped-out slot still to land
RETIRE_DEPTH = 8        # RD to the retire pulse of a quad


def tile_stream(tiles, layers, ahead, raster, rng):
    """Words of a stream with OPEN `ahead` tiles ahead: ('open', t), ('quad', t, row), ('end',)."""
    words = [("open", t) for t in range(min(ahead, tiles))]
    for t in range(tiles):
        if t + ahead < tiles:
            words.append(("open", t + ahead))
        positions = list(range(TILE_QUADS)) * layers
        if not raster:
            rng.shuffle(positions)
        words += [("quad", t, position // 16) for position in positions]
        if t + 1 == tiles or (t + 1) * 2 == tiles:
            words.append(("end",))
    words.append(("flush",))
    return words


RESPONSE_ENTRIES = 8     # response buffer, held back by the response credits
CREDIT_LOOP = 3          # macro write to the next beat that its credit lets in


class Slot:
    def __init__(self):
        self.tile = None
        self.loaded = 0             # beats written, in order
        self.rows = [None] * ROW_PAIRS
        self.rendered = False
        self.last_write = -1


class Job:
    def __init__(self, slot, tile, store, owned, first_data):
        self.slot = slot
        self.tile = tile
        self.store = store
        self.owned = owned
        self.first_data = first_data
        self.store_pointer = 0 if store else TILE_BEATS
        self.fill_pointer = 0
        self.writes = []


def simulate(words, design, pending_depth=1):
    """Clock of each word at RD, for one design of the handover.

    design: 'rd'    OPEN taken into the pending place at RD (the present RTL)
            'in'    a plain OPEN taken as it is accepted at the input
            'rows'  a quad may render into a loading tile once its row pair is loaded; the load
                    shares the slot's write ports with the pipeline, which keeps priority
    """
    slots = [Slot(), Slot()]
    render = None
    pending = []                    # [tile, load request clock]
    job = None
    writes_at = {}                  # clock -> slot written by the pipeline's WR
    fire = []
    clock = 0
    index = 0

    def held(tile):
        return (any(s.tile == tile for s in slots) or any(p[0] == tile for p in pending)
                or (job is not None and job.tile == tile))

    def start_job(now, rd_word):
        nonlocal job
        if not pending or job is not None:
            return
        for s in (0, 1):
            if s == render:
                continue
            if rd_word[0] == "quad" and slots[s].tile == rd_word[1]:
                continue
            if slots[s].tile is None or slots[s].rendered:
                tile, requested = pending.pop(0)
                slot = slots[s]
                owned = max(now + 2, slot.last_write + 1)
                job = Job(s, tile, slot.rendered, owned,
                          requested + REQUEST_PIPE + L2_LATENCY + RESPONSE_TO_WRITE)
                slot.tile = tile
                slot.loaded = 0
                slot.rows = [None] * ROW_PAIRS
                slot.rendered = False
                return

    def step_engine(now):
        nonlocal job
        if job is None or now < job.owned:
            return
        pointer = job.fill_pointer
        arrived = job.first_data + pointer
        if pointer >= RESPONSE_ENTRIES:
            arrived = max(arrived, job.writes[pointer - RESPONSE_ENTRIES] + CREDIT_LOOP)
        port_free = writes_at.get(now) != job.slot
        if pointer < job.store_pointer and arrived <= now and port_free:
            job.writes.append(now)
            job.fill_pointer += 1
            slot = slots[job.slot]
            slot.loaded = job.fill_pointer
            if job.fill_pointer % (TILE_BEATS // ROW_PAIRS) == 0:
                slot.rows[job.fill_pointer // (TILE_BEATS // ROW_PAIRS) - 1] = now + 2
        if job.store_pointer < TILE_BEATS:
            job.store_pointer += 1
        if job.fill_pointer == TILE_BEATS:
            slots[job.slot].ready = now + 2
            job = None

    def usable(slot, row, now):
        if design == "rows":
            return slot.rows[row] is not None and slot.rows[row] <= now
        return slot.loaded == TILE_BEATS and getattr(slot, "ready", now) <= now

    while index < len(words):
        word = words[index]

        # OPEN taken at the input, IN_TO_RD clocks ahead of RD
        if design == "in":
            ahead = index + IN_TO_RD
            if ahead < len(words) and words[ahead][0] == "open":
                tile = words[ahead][1]
                if not held(tile) and len(pending) < pending_depth:
                    pending.append([tile, clock + 1])

        start_job(clock, word)
        step_engine(clock)
        kind = word[0]
        moved = True
        if kind == "open":
            if not held(word[1]):
                if len(pending) < pending_depth:
                    pending.append([word[1], clock + 1])
                else:
                    moved = False
        elif kind == "quad":
            tile, row = word[1], word[2]
            here = [s for s in (0, 1) if slots[s].tile == tile and (job is None or job.slot != s or design == "rows")]
            if here and usable(slots[here[0]], row, clock):
                s = here[0]
                render = s
                slots[s].rendered = True
                slots[s].last_write = clock + WRITE_DEPTH
                writes_at[clock + WRITE_DEPTH] = s
            else:
                moved = False
        if moved:
            fire.append(clock)
            index += 1
        clock += 1
    return fire


def rate(words, fire):
    """Quads per clock at RD, in percent, from the first word after the first quad has retired.

    The bench counts words at the input, so its window sits about ten clocks earlier; over a
    whole stream the two differ by a few hundredths of a percent.
    """
    quads = [c for w, c in zip(words, fire) if w[0] == "quad"]
    start = quads[0] + RETIRE_DEPTH
    window = [w for w, c in zip(words, fire) if c >= start]
    span = fire[-1] - start + 1
    return 100.0 * sum(1 for w in window if w[0] == "quad") / span


def main():
    parser = argparse.ArgumentParser(description="Sustained rate of tile streams under each handover.")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--seed", type=int, default=102)
    arguments = parser.parse_args()

    rows = [
        ("rd", 1, 1, "OPEN taken at RD (present design)"),
        ("in", 1, 1, "OPEN taken at the input"),
        ("rows", 1, 1, "render into a loading tile by row pair"),
        ("rd", 2, 2, "OPEN two tiles ahead, two pending places"),
    ]
    print(f"{'handover':44} {'layers':>6} {'shuffled':>9} {'raster':>8}")
    for design, ahead, depth, name in rows:
        for layers in (1, 2):
            figures = []
            for raster in (False, True):
                words = tile_stream(arguments.tiles, layers, ahead, raster, random.Random(arguments.seed))
                figures.append(rate(words, simulate(words, design, depth)))
            print(f"{name:44} {layers:>6} {figures[0]:>8.2f}% {figures[1]:>7.2f}%")


if __name__ == "__main__":
    main()
