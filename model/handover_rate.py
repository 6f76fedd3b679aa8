#!/usr/bin/env python3
"""Clock-level model of the tile handover, for the sustained rate of tile streams.

It follows the RTL register by register where the handover is decided: the input buffer, IN and
F1 to RD, the slot table and the pending place, the transfer engine with its request pipeline,
the response buffer, and an L2 that behaves as the bench's. Switches give the design as it was
before each step of the handover, so that every figure of the plan can be run again.
"""

import argparse
import random
import re
import sys
from pathlib import Path

TILE_BEATS = 256
FRONT_STAGES = 10           # F1 to RD
WRITE_STAGES = 5            # M1 to WR, each holding one pipeline write
RETIRE_SEEN = 7             # RD fire to the first word that the bench counts after stat_retire
REQ_CREDITS = 8
RSP_CREDITS = 8
L2_CREDIT_DELAY = 2         # request taken to its credit, as the bench's L2
L2_QUEUED_LOADS = 2         # loads L2 holds before it holds back the next request

QUAD, OPEN, OPEN_CLEAR, FLUSH, END_DRAW = range(5)
TILE_COMMANDS = (OPEN, OPEN_CLEAR, FLUSH)

# design steps, each adding to the one before
STEPS = {
    "rd": dict(take_at_in=False, offer_at_in=False, beat_on_arrival=False, pass_store=False),
    "in": dict(take_at_in=True, offer_at_in=False, beat_on_arrival=False, pass_store=False),
    "offer": dict(take_at_in=True, offer_at_in=True, beat_on_arrival=False, pass_store=False),
    "arrival": dict(take_at_in=True, offer_at_in=True, beat_on_arrival=True, pass_store=False),
    "pass": dict(take_at_in=True, offer_at_in=True, beat_on_arrival=True, pass_store=True),
}
STEP_NAMES = {
    "rd": "OPEN taken at RD",
    "in": "OPEN taken at IN, load issued a clock later",
    "offer": "load issued in the clock the OPEN is taken",
    "arrival": "and each beat written as it arrives",
    "pass": "and the load passes the store beat (built)",
}


class Word:
    __slots__ = ("kind", "tile", "position", "cover", "idle")

    def __init__(self, kind, tile=0, position=(0, 0), cover=0xF, idle=0):
        self.kind = kind
        self.tile = tile
        self.position = position
        self.cover = cover
        self.idle = idle


# streams

TILE_POSITIONS = [(x, y) for y in range(16) for x in range(16)]


def layered_order(rng, layers, raster):
    """Every tile position once per layer, none repeating within five quads."""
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


def tile_stream(tiles, layers, raster=False, seed=102, open_lead=0):
    """The bench's rate stream: OPEN one tile ahead, half the visits on each bank, END_DRAW at the
    change of bank and at the end, then FLUSH. With open_lead the OPEN of the next tile but one
    comes that many quads before the end of the visit, in place of after it."""
    rng = random.Random(seed)
    split = (tiles + 1) // 2
    words = [Word(OPEN, 0)]
    if tiles > 1:
        words.append(Word(OPEN, 1))
    for visit in range(tiles):
        quads = [Word(QUAD, visit, position) for position in layered_order(rng, layers, raster)]
        opener = Word(OPEN, visit + 2) if visit + 2 < tiles else None
        if opener and open_lead:
            quads.insert(len(quads) - min(open_lead, len(quads)), opener)
        words += quads
        if visit + 1 == tiles or visit + 1 == split:
            words.append(Word(END_DRAW))
        if opener and not open_lead:
            words.append(opener)
    words.append(Word(FLUSH))
    return words


def read_case(folder):
    """Words of a bench case, and the L2 latency it sets."""
    folder = Path(folder)
    meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
    words = []
    for line in (folder / "quads.hex").read_text().split()[:meta[0]]:
        value = int(line, 16)
        word = value & ((1 << 352) - 1)
        kind = (word >> 345) & 7
        qx = (word >> 324) & 0x3FF
        qy = (word >> 334) & 0x3FF
        cover = (word >> 320) & 0xF
        if kind > END_DRAW:
            raise SystemExit(f"{folder}: reserved kinds are not modelled")
        words.append(Word(kind, ((qy >> 4) << 6) | (qx >> 4), (qx & 15, qy & 15), cover, value >> 352))
    commands = [w.kind for w in words]
    if OPEN_CLEAR in commands or FLUSH in commands[:-1]:
        raise SystemExit(f"{folder}: OPEN_CLEAR and a FLUSH before the last word are not modelled")
    return words, meta[4] + 1


# the slice

class Slot:
    __slots__ = ("valid", "ready", "rendered", "tag")

    def __init__(self):
        self.valid = False
        self.ready = False
        self.rendered = False
        self.tag = None


def simulate(words, step="pass", lanes=4, first_beat=32, ready_sooner=False, limit=10_000_000):
    """Runs a stream through the handover. Returns the clock at which each word was accepted, the
    clocks in which RD fired each row, and the clocks in which RD waited for its tile."""
    design = STEPS[step]
    rows_per_quad = 1 if lanes == 4 else 2

    # input buffer, IN and F1 to RD
    accepted = [None] * len(words)
    offered_from = 0
    next_word = 0
    buffer = []                     # word indices, head first
    in_row = 0
    stages = [None] * (FRONT_STAGES + 1)      # index 1 is F1, 10 is RD: (word, row)

    # slot table, render slot, pending place
    slots = [Slot(), Slot()]
    render = None
    pend = None                     # dict(tile, load_sent)

    # engine
    job = None
    credits = REQ_CREDITS
    credit_in = False
    read_stage = data_stage = None  # ('load' or 'store', tile)
    link = None
    passing = False
    fifo = 0
    writes = {}                     # clock -> slot written at WR
    rsp_credit_at = set()

    # L2
    l2_queue = []
    l2_loads_queued = 0
    l2_credit_due = []
    l2_req_credit = False
    l2_load_start = []
    l2_beats_left = 0
    l2_rsp_credits = RSP_CREDITS
    l2_beat = False

    fires = []
    waits = []
    recent = []                     # (clock, slot, position, row) of the rows fired
    clock = 0
    while True:
        if clock > limit:
            raise RuntimeError("the stream did not finish")

        # RD
        rd = stages[FRONT_STAGES]
        rd_word = words[rd[0]] if rd else None
        needs_tile = rd_word is not None and rd_word.kind == QUAD and rd_word.cover != 0
        hit = [s.valid and s.tag == rd_word.tile for s in slots] if rd_word else [False, False]
        any_hit = any(hit)
        ready_hit = [hit[s] and slots[s].ready for s in (0, 1)]
        pend_match = pend is not None and rd_word is not None and pend["tile"] == rd_word.tile
        needs_place = rd_word is not None and ((rd_word.kind == OPEN and not any_hit and not pend_match)
                                               or rd_word.kind == FLUSH)
        tile_wait = rd_word is not None and ((needs_tile and not any(ready_hit))
                                             or (needs_place and pend is not None))
        rd_slot = 1 if ready_hit[1] else 0
        hazard = needs_tile and any(c >= clock - WRITE_STAGES and s == rd_slot
                                    and p == rd_word.position and r == rd[1]
                                    for c, s, p, r in recent)
        stall = rd_word is not None and (tile_wait or hazard)
        fire = rd_word is not None and not stall
        if tile_wait:
            waits.append(clock)
        implicit_open = needs_tile and not any_hit and pend is None

        # IN
        head = buffer[0] if buffer else None
        head_word = words[head] if head is not None else None
        in_open = head_word is not None and head_word.kind == OPEN
        commands_ahead = any(st is not None and words[st[0]].kind in TILE_COMMANDS for st in stages[1:])
        in_hit = in_open and any(s.valid and s.tag == head_word.tile for s in slots)
        take_early = (design["take_at_in"] and in_open and not commands_ahead and pend is None
                      and not in_hit and not implicit_open)

        # job start
        job_active = job is not None and job["active"]
        store_running = job_active and job["store"] and job["store_pointer"] < TILE_BEATS
        store_tile = job["store_tile"] if job else None
        rd_behind = rd_word is not None and pend is not None and (needs_place or (needs_tile and not any_hit))
        free = [render != s and not (needs_tile and hit[s]) for s in (0, 1)]
        empty = [not s.valid for s in slots]
        reusable = [free[s] and (empty[s] or slots[s].rendered) for s in (0, 1)]
        forced = [free[s] and rd_behind for s in (0, 1)]
        start = pend is not None and job is None and (any(reusable) or any(forced))
        if empty[0] and reusable[0]:
            chosen = 0
        elif empty[1] and reusable[1]:
            chosen = 1
        elif reusable[0]:
            chosen = 0
        elif reusable[1]:
            chosen = 1
        else:
            chosen = 0 if forced[0] else 1

        # early load of the pending OPEN, or of the OPEN taken at IN
        pend_held = pend is not None and any(s.valid and s.tag == pend["tile"] for s in slots)
        pend_early = (pend is not None and not pend["load_sent"] and not pend_held
                      and not (store_running and store_tile == pend["tile"]))
        in_early = (design["offer_at_in"] and take_early
                    and not (store_running and store_tile == head_word.tile))
        early_load = pend_early or in_early
        early_tile = pend["tile"] if pend is not None else (head_word.tile if in_early else None)

        # engine choice
        credit_ok = credits > 0
        job_load_wanted = job_active and not job["load_sent"]
        issue_job_load = job_load_wanted and credit_ok
        issue_early = early_load and not job_load_wanted and credit_ok
        issue_store = (job_active and job["owned"] and store_running and credit_ok
                       and not job_load_wanted and not early_load)
        issued = None
        if issue_job_load:
            issued = ("load", job["fill_tile"])
        elif issue_early:
            issued = ("load", early_tile)
        elif issue_store:
            issued = ("store", store_tile)
        pass_next = (design["pass_store"] and issued is not None and issued[0] == "load" and store_running
                     and (passing or (read_stage is not None and read_stage[0] == "store")))

        # fill and done
        done = (job_active and (not job["store"] or job["store_pointer"] == TILE_BEATS)
                and job["fill_pointer"] == TILE_BEATS)
        beat_ready = fifo > 0 or (design["beat_on_arrival"] and l2_beat)
        fill_allowed = (job_active and job["owned"] and job["fill_pointer"] < TILE_BEATS
                        and (not job["store"] or job["fill_pointer"] < job["store_pointer"]))
        write = fill_allowed and job["load_sent"] and beat_ready
        # not built: READY in the clock of the last write, with no quad of the last word at RD
        if ready_sooner and job_active and write and job["fill_pointer"] == TILE_BEATS - 1:
            done = True

        # L2 at the edge that ends this clock: credits and beats it drives from that edge
        if clock in rsp_credit_at:
            l2_rsp_credits += 1
            rsp_credit_at.discard(clock)
        if link is not None:
            l2_queue.append(link)
        if l2_queue:
            kind, _ = l2_queue[0]
            if not (kind == "load" and l2_loads_queued >= L2_QUEUED_LOADS):
                l2_queue.pop(0)
                l2_credit_due.append(clock + L2_CREDIT_DELAY)
                if kind == "load":
                    l2_load_start.append(clock + first_beat - 1)
                    l2_loads_queued += 1
        next_req_credit = bool(l2_credit_due) and l2_credit_due[0] <= clock + 1
        if next_req_credit:
            l2_credit_due.pop(0)
        if l2_beats_left == 0 and l2_load_start and l2_load_start[0] <= clock:
            l2_load_start.pop(0)
            l2_beats_left = TILE_BEATS
        next_beat = False
        if l2_beats_left > 0 and l2_rsp_credits > 0:
            next_beat = True
            l2_rsp_credits -= 1
            l2_beats_left -= 1
            if l2_beats_left == 0:
                l2_loads_queued -= 1

        # port
        offered = next_word < len(words) and clock >= offered_from
        take_word = offered and len(buffer) < 2

        # registers
        # request pipeline and credits
        if passing:
            link = read_stage
            read_stage = issued
        else:
            link = data_stage
            data_stage = read_stage
            read_stage = issued
        passing = pass_next
        credits += (1 if credit_in else 0) - (1 if issued else 0)
        credit_in = l2_req_credit
        l2_req_credit = next_req_credit

        # response buffer
        if write:
            rsp_credit_at.add(clock + 2)
        fifo += (1 if l2_beat else 0) - (1 if write else 0)
        l2_beat = next_beat

        # pending place and slot table
        early_taken = issue_early
        if start:
            slot = slots[chosen]
            job = dict(active=True, owned=False, slot=chosen, store=slot.valid and slot.rendered,
                       store_tile=slot.tag, fill_tile=pend["tile"],
                       load_sent=pend["load_sent"] or early_taken, store_pointer=0, fill_pointer=0)
            slot.valid, slot.ready, slot.rendered, slot.tag = True, False, False, pend["tile"]
            pend = None
        else:
            if job is not None:
                if done:
                    slots[job["slot"]].ready = True
                    job = None
                else:
                    if not job["owned"] and not any(c >= clock - WRITE_STAGES and s == job["slot"]
                                                    for c, s in writes.items()):
                        job["owned"] = True
                    if issue_job_load:
                        job["load_sent"] = True
                    if issue_store:
                        job["store_pointer"] += 1
                    if write:
                        job["fill_pointer"] += 1
            take_open = (fire and rd_word.kind == OPEN and not any_hit and pend is None) or implicit_open
            if take_open:
                pend = dict(tile=rd_word.tile, load_sent=early_taken)
            elif take_early:
                pend = dict(tile=head_word.tile, load_sent=early_taken)
            elif early_taken:
                pend["load_sent"] = True

        # RD fires, the render slot and the pipeline writes
        if fire:
            fires.append((clock, rd[0], rd[1]))
            if needs_tile:
                render = rd_slot
                slots[rd_slot].rendered = True
                writes[clock] = rd_slot
                recent.append((clock, rd_slot, rd_word.position, rd[1]))
                recent = [entry for entry in recent if entry[0] > clock - WRITE_STAGES]
        for c in [c for c in writes if c < clock - WRITE_STAGES]:
            del writes[c]

        # front end moves as one unless RD holds
        head_sent = False
        if not stall:
            for index in range(FRONT_STAGES, 1, -1):
                stages[index] = stages[index - 1]
            stages[1] = None
            if head is not None:
                stages[1] = (head, in_row)
                head_sent = True
        if head_sent:
            last_row = head_word.kind != QUAD or in_row == rows_per_quad - 1
            if last_row:
                buffer.pop(0)
                in_row = 0
            else:
                in_row += 1
        if take_word:
            buffer.append(next_word)
            accepted[next_word] = clock
            next_word += 1
            if next_word < len(words):
                offered_from = clock + 1 + words[next_word].idle

        clock += 1
        if next_word == len(words) and not buffer and all(st is None for st in stages[1:]):
            return accepted, fires, waits


# figures

def visits_of(words, fires, waits):
    """Clock of each tile's first quad at RD, and the clocks RD waited for a tile before each."""
    firsts = []
    seen = set()
    for clock, index, _ in fires:
        word = words[index]
        if word.kind == QUAD and word.cover and word.tile not in seen:
            seen.add(word.tile)
            firsts.append(clock)
    stalls = []
    for number, clock in enumerate(firsts):
        start = firsts[number - 1] if number else -1
        stalls.append(sum(1 for w in waits if start < w <= clock))
    return firsts, stalls


def rate(words, accepted, fires, lanes=4):
    """Sustained and whole-stream rate in percent of the peak, as the bench measures them."""
    quads = [clock for clock, index, _ in fires if words[index].kind == QUAD]
    first_seen = quads[0] + RETIRE_SEEN
    window = [i for i, clock in enumerate(accepted) if clock >= first_seen]
    peak = lanes / 4
    in_window = sum(1 for i in window if words[i].kind == QUAD)
    sustained = 100.0 * in_window / (accepted[-1] - accepted[window[0]] + 1) / peak
    total = sum(1 for w in words if w.kind == QUAD)
    whole = 100.0 * total / (accepted[-1] - accepted[0] + 1) / peak
    return sustained, whole


def bench_figures(log):
    """Tile stall and rates of each case in a bench log."""
    figures = {}
    case = None
    for line in Path(log).read_text().splitlines():
        match = re.match(r"^case (\w+): hazard stall \d+ cycles, tile stall (\d+) cycles$", line)
        if match:
            case = match.group(1)
            figures.setdefault(case, {})["stall"] = int(match.group(2))
        match = re.match(r"^FIGURE (\w+)_rate_pct ([\d.]+)$", line)
        if match and case is not None:
            name = case if match.group(1) == "quad" else match.group(1)
            figures.setdefault(name, {})["rate"] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Sustained rate of tile streams under the handover of the RTL.")
    parser.add_argument("--tiles", type=int, default=60, help="tile visits of the stream")
    parser.add_argument("--first-beat", type=int, default=32,
                        help="rising edges from a load request to its first beat at the slice")
    parser.add_argument("--step", choices=list(STEPS), default="pass", help="design for --case and --visits")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    parser.add_argument("--case", type=Path, action="append", default=[],
                        help="bench case folder to run instead of the stream (its L2 latency is used)")
    parser.add_argument("--log", type=Path, help="bench log of the same cases, to compare with")
    parser.add_argument("--visits", action="store_true", help="print the tile stall of each visit")
    parser.add_argument("--open-lead", type=int, default=0,
                        help="quads by which each OPEN comes earlier than one tile ahead")
    parser.add_argument("--ready-sooner", action="store_true",
                        help="a slot turns READY in the clock of its last fill write (not built)")
    arguments = parser.parse_args()

    if arguments.case:
        figures = bench_figures(arguments.log) if arguments.log else {}
        misses = 0
        print(f"{'case':24} {'visits':>6} {'stall':>7} {'rate':>8} {'bench stall':>12} {'bench rate':>11}")
        for folder in arguments.case:
            words, first_beat = read_case(folder)
            accepted, fires, waits = simulate(words, arguments.step, arguments.lanes, first_beat,
                                              arguments.ready_sooner)
            firsts, stalls = visits_of(words, fires, waits)
            sustained, _ = rate(words, accepted, fires, arguments.lanes)
            name = folder.name
            bench = figures.get(name, {})
            line = f"{name:24} {len(firsts):>6} {len(waits):>7} {sustained:>7.2f}%"
            if bench:
                line += f" {bench.get('stall', '-'):>12} {bench.get('rate', float('nan')):>10.2f}%"
                if abs(bench.get("stall", len(waits)) - len(waits)) > len(firsts):
                    misses += 1
                    line += "  more than a clock per visit apart"
            print(line)
            if arguments.visits:
                print("  stall per visit:", " ".join(str(s) for s in stalls))
        if arguments.log and misses:
            print(f"{misses} cases differ from the bench by more than a clock per visit")
            return 1
        return 0

    if arguments.visits:
        words = tile_stream(arguments.tiles, 1, open_lead=arguments.open_lead)
        accepted, fires, waits = simulate(words, arguments.step, arguments.lanes, arguments.first_beat,
                                          arguments.ready_sooner)
        firsts, stalls = visits_of(words, fires, waits)
        sustained, whole = rate(words, accepted, fires, arguments.lanes)
        print(f"stall per visit: {' '.join(str(s) for s in stalls)}")
        print(f"tile stall {len(waits)} clocks, rate {sustained:.2f}% ({whole:.2f}% over the whole stream)")
        return 0

    print(f"{arguments.tiles} visits, first load beat {arguments.first_beat} edges after the request, "
          f"OPEN one tile ahead{f' and {arguments.open_lead} quads sooner' if arguments.open_lead else ''}")
    print(f"{'handover':48} {'layers':>6} {'4 lanes':>8} {'2 lanes':>8}")
    for step, name in STEP_NAMES.items():
        for layers in (1, 2):
            figures = []
            for lanes in (4, 2):
                words = tile_stream(arguments.tiles, layers, open_lead=arguments.open_lead)
                accepted, fires, _ = simulate(words, step, lanes, arguments.first_beat, arguments.ready_sooner)
                figures.append(rate(words, accepted, fires, lanes)[0])
            print(f"{name:48} {layers:>6} {figures[0]:>7.2f}% {figures[1]:>7.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
