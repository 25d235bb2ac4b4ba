#!/usr/bin/env python3
"""Cromarty-HARQ write path cycle model"""

import argparse
import sys

import numpy as np

LANES = 16
BANKS = 8
WORDS = 1024
BUFFER = 8192
READY_FREE = 3
LAYER_BUFFER = 4
SKID_BEATS = 2

LLRS_PER_BEAT = {2: 16, 4: 16, 6: 12, 8: 16}


# Row folds

def bits(row, low, width):
    return (row >> low) & ((1 << width) - 1)


def rotate3(value, amount):
    amount %= 3
    return ((value << amount) | (value >> (3 - amount))) & 7


def parity(value):
    return bin(value).count("1") & 1


def xor_fold(masks):
    """Fold bit b is the parity of the row bits selected by masks[b]."""
    return lambda row: sum(parity(row & mask) << b for b, mask in enumerate(masks))


# The chosen fold, as in harq_pkg::row_fold
CHOSEN = "xor 1110000 1110101 1010000"


def make_folds():
    folds = {"none": lambda row: 0}
    folds["xor r0^r1^r6<<2"] = lambda row: bits(row, 0, 3) ^ bits(row, 3, 3) ^ (bits(row, 6, 1) << 2)
    for rot1 in range(3):
        for shift6 in range(3):
            folds[f"xor r0^rot{rot1}(r1)^r6<<{shift6}"] = (
                lambda row, a=rot1, b=shift6: bits(row, 0, 3) ^ rotate3(bits(row, 3, 3), a)
                ^ (bits(row, 6, 1) << b))
    for mul1 in (1, 3, 5, 7):
        for mul6 in (1, 2, 4):
            folds[f"add r0+{mul1}*r1+{mul6}*r6"] = (
                lambda row, a=mul1, b=mul6: (bits(row, 0, 3) + a * bits(row, 3, 3) + b * bits(row, 6, 1)) & 7)
    for rot1 in (1, 2):
        folds[f"add r0+rot{rot1}(r1)+r6"] = (
            lambda row, a=rot1: (bits(row, 0, 3) + rotate3(bits(row, 3, 3), a) + bits(row, 6, 1)) & 7)
    for masks in ("1110000 1110101 1010000", "0000000 0110101 1010000"):
        folds["xor " + masks] = xor_fold([int(mask, 2) for mask in masks.split()])
    return folds


FOLDS = make_folds()


def bank_table(fold):
    words = np.arange(WORDS)
    folded = np.array([fold(row) for row in range(128)])
    return ((words & 7) ^ folded[words >> 3]).astype(np.int64)


# Rate matching

def filler_before(position, fs, f):
    return max(0, min(position, fs + f) - fs)


def soft_addresses(alloc):
    e_len, qm = alloc["E"], alloc["Qm"]
    n = np.arange(e_len)
    rm_index = (n % qm) * (e_len // qm) + n // qm
    nprime = alloc["Ncb"] - alloc["F"]
    p0 = alloc["k0"] - filler_before(alloc["k0"], alloc["Fs"], alloc["F"])
    nf = (p0 + rm_index) % nprime
    k = np.where(nf < alloc["Fs"], nf, nf + alloc["F"])
    return (64 * alloc["base"] + k) % BUFFER


def group_size(alloc):
    return alloc["nu"] * LLRS_PER_BEAT[alloc["Qm"]]


# LDPC buffer shapes

LIFTING = sorted({a << j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if (a << j) <= 384})
K0_FRACTION = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}


def buffer_shapes(rng, count):
    shapes = []
    for bg, columns, info in ((1, 66, 22), (2, 50, 10)):
        for zc in LIFTING:
            full = columns * zc
            if full > BUFFER:
                continue
            ncb = full
            kprime = int(info * zc * rng.uniform(0.55, 1.0))
            fs = kprime - 2 * zc
            f = info * zc - kprime
            if fs <= 0 or f > 1023:
                continue
            shapes.append(dict(bg=bg, zc=zc, Ncb=ncb, Fs=fs, F=f, kprime=kprime, columns=columns))
    # limited-buffer rate matching at large lifting sizes
    for bg, columns, info in ((1, 66, 22), (2, 50, 10)):
        for zc in (192, 256, 320, 384):
            ncb = min(columns * zc, BUFFER)
            f = int(rng.integers(0, 8)) * 8
            kprime = info * zc - f
            shapes.append(dict(bg=bg, zc=zc, Ncb=ncb, Fs=kprime - 2 * zc, F=f, kprime=kprime, columns=columns))
    rng.shuffle(shapes)
    return shapes[:count] if count else shapes


def k0_of(shape, rv):
    num = K0_FRACTION[shape["bg"]][rv]
    return (num * shape["Ncb"] // (shape["columns"] * shape["zc"])) * shape["zc"]


# Fold sweep

SWEEP_CASES = [
    dict(name="R5 256QAM nu4 E1920", Qm=8, nu=4, E=1920, k0=0, Ncb=3600, Fs=3600, F=0, base=0),
    dict(name="R5 64QAM nu3 E3456", Qm=6, nu=3, E=3456, k0=0, Ncb=4000, Fs=4000, F=0, base=0),
]


def sweep_allocations(seed, e_points):
    rng = np.random.default_rng(seed)
    allocs = [dict(case) for case in SWEEP_CASES]
    shapes = buffer_shapes(rng, 0)
    for qm in (2, 4, 6, 8):
        for nu in (1, 2, 3, 4):
            step = qm * nu
            for shape in shapes:
                nprime = shape["Ncb"] - shape["F"]
                low = max(step, int(shape["kprime"] / 0.93))
                high = min(65535, int(shape["kprime"] / 0.1), 4 * nprime)
                values = set(rng.integers(low // step, high // step + 1, e_points) * step)
                for e_len in sorted(values):
                    rv = int(rng.integers(0, 4))
                    allocs.append(dict(name=f"{qm},{nu}", Qm=qm, nu=nu, E=int(e_len), k0=k0_of(shape, rv),
                                       Ncb=shape["Ncb"], Fs=shape["Fs"], F=shape["F"],
                                       base=int(rng.integers(0, 128))))
    return allocs


def distinct_words(allocs):
    """Return (case, group, word) keys with each word once per group."""
    keys = []
    for index, alloc in enumerate(allocs):
        words = soft_addresses(alloc) >> 3
        group = np.arange(alloc["E"]) // group_size(alloc)
        keys.append(np.unique((index << 24) | (group << 10) | words))
    return np.concatenate(keys)


def run_sweep(args):
    allocs = sweep_allocations(args.seed, args.e_points)
    print(f"sweep: {len(allocs)} allocations, {sum(a['E'] for a in allocs)} LLRs", flush=True)
    keys = distinct_words(allocs)
    groups, group_index, group_words = np.unique(keys >> 10, return_inverse=True, return_counts=True)
    group_count = groups.size
    least = (group_words + BANKS - 1) // BANKS
    case_of_group = groups >> 14
    classes = sorted({(a["Qm"], a["nu"]) for a in allocs})
    class_of_group = np.array([classes.index((a["Qm"], a["nu"])) for a in allocs])[case_of_group]
    words = keys & (WORDS - 1)
    results = {}
    for name, fold in FOLDS.items():
        table = bank_table(fold)
        load = np.bincount(group_index * BANKS + table[words], minlength=BANKS * group_count)
        load = load.reshape(group_count, BANKS).max(axis=1)
        per_class = np.zeros(len(classes), dtype=int)
        np.maximum.at(per_class, class_of_group, load)
        named = [int(load[case_of_group == i].max()) for i in range(len(SWEEP_CASES))]
        over = int((load > least + 1).sum())
        results[name] = (int(load.max()), int(per_class.sum()), over, name, per_class, named)
        print(f"  {name:28s} worst {load.max():2d}  class sum {per_class.sum():3d}  "
              f"groups over least+1 {over:7d}  review cases {named}", flush=True)
    chosen, present = results[CHOSEN], results["xor r0^r1^r6<<2"]
    print(f"groups: {group_count}")
    print("worst bank load per (Qm, layers), chosen fold and the first XOR fold:")
    for i, (qm, nu) in enumerate(classes):
        print(f"  Qm {qm} layers {nu}: {chosen[4][i]} ({present[4][i]})")
    return results


# Write path

class Group:
    __slots__ = ("bank", "word", "mask", "rank", "lane", "done", "alloc")

    def __init__(self, bank, word, mask, rank, lane, alloc):
        self.bank, self.word, self.mask, self.rank, self.lane = bank, word, mask, rank, lane
        self.done = None
        self.alloc = alloc


class Beat:
    __slots__ = ("alloc", "groups", "symbol_group", "last", "llrs")


class Entry:
    __slots__ = ("word", "mask", "symbol_groups", "alloc")

    def __init__(self, group, symbol_group):
        self.word, self.mask, self.alloc = group.word, group.mask, group.alloc
        self.symbol_groups = {symbol_group}


def make_beat(alloc, lanes_addr, symbol_group, last, table):
    """Split a codeword-order beat into per-word groups by occurrence rank."""
    beat = Beat()
    beat.alloc, beat.symbol_group, beat.last, beat.llrs = alloc, symbol_group, last, len(lanes_addr)
    groups = {}
    seen = {}
    for lane, addr in enumerate(lanes_addr):
        word, byte = int(addr) >> 3, int(addr) & 7
        rank = seen.get(addr, 0)
        seen[addr] = rank + 1
        key = (word, rank)
        if key in groups:
            groups[key].mask |= 1 << byte
        else:
            groups[key] = Group(int(table[word]), word, 1 << byte, rank, lane, alloc)
    beat.groups = sorted(groups.values(), key=lambda g: g.lane)
    return beat


class Bank:
    def __init__(self):
        self.queue = []
        self.pointer = 0


class WritePath:
    """Lane register, arbiter, queues and bank read ports."""

    def __init__(self, depth, ready_free=READY_FREE):
        self.depth, self.ready_free = depth, ready_free
        self.banks = [Bank() for _ in range(BANKS)]
        self.lane_reg = None
        self.skid = None
        self.adv = True
        self.last_write = {}
        self.outstanding = {}
        self.blocked = None

    def queue_low(self):
        return any(self.depth - len(bank.queue) < self.ready_free for bank in self.banks)

    def arbitrate(self, cycle, port_busy):
        """One XA and RD cycle. Return True when the lane register empties."""
        popping = [bool(bank.queue) and not port_busy[b] for b, bank in enumerate(self.banks)]
        for b, bank in enumerate(self.banks):
            if popping[b]:
                entry = bank.queue[0]
                for symbol_group in entry.symbol_groups:
                    self.last_write[symbol_group] = max(self.last_write.get(symbol_group, 0), cycle + 3)
                self.outstanding[entry.alloc] -= 1
        beat = self.lane_reg
        if beat is not None:
            pending = [g for g in beat.groups if g.done is None]
            want = [[] for _ in range(BANKS)]
            finished = {}
            for group in beat.groups:
                if group.done is not None and group.done < cycle:
                    finished[(group.word, group.rank)] = True
            for group in pending:
                if group.rank and (group.word, group.rank - 1) not in finished:
                    continue
                if self.blocked is not None and self.blocked(group):
                    continue
                bank = self.banks[group.bank]
                live = bank.queue[1:] if popping[group.bank] else bank.queue
                youngest = next((e for e in reversed(live) if e.word == group.word), None)
                if youngest is not None and not youngest.mask & group.mask:
                    youngest.mask |= group.mask
                    youngest.symbol_groups.add(beat.symbol_group)
                    group.done = cycle
                else:
                    want[group.bank].append(group)
            for b, groups in enumerate(want):
                if not groups:
                    continue
                bank = self.banks[b]
                room = self.depth - len(bank.queue) + (1 if popping[b] else 0)
                order = sorted(groups, key=lambda g: (g.lane - bank.pointer) % LANES)
                granted = sorted(order[:min(2, room)], key=lambda g: g.lane)
                if not granted:
                    continue
                for group in granted:
                    bank.queue.append(Entry(group, beat.symbol_group))
                    self.outstanding[group.alloc] = self.outstanding.get(group.alloc, 0) + 1
                    group.done = cycle
                bank.pointer = (order[len(granted) - 1].lane + 1) % LANES
        for b, bank in enumerate(self.banks):
            if popping[b]:
                bank.queue.pop(0)
        return beat is not None and all(g.done is not None for g in beat.groups)

    def step_lane_reg(self, emptied, incoming):
        """Move the lane register and skid at the edge and return adv for the next cycle."""
        if emptied:
            self.lane_reg = None
        if self.lane_reg is None:
            self.lane_reg, self.skid = self.skid, None
        if incoming is not None:
            if self.lane_reg is None:
                self.lane_reg = incoming
            else:
                assert self.skid is None, "skid overrun"
                self.skid = incoming
        return not (self.lane_reg is not None and self.skid is not None)


# Workload

USERS = [
    # band A: 100 PRB, four users of four layers
    (100, 4, 8, 0), (100, 4, 6, 2), (100, 4, 4, 0), (100, 4, 6, 0),
    # band B: 100 PRB, eight users of two layers
    (100, 2, 2, 0), (100, 2, 4, 3), (100, 2, 6, 0), (100, 2, 8, 0),
    (100, 2, 4, 0), (100, 2, 6, 2), (100, 2, 8, 0), (100, 2, 2, 0),
    # band C: 73 PRB, mixed layer counts
    (73, 3, 6, 0), (73, 3, 8, 2), (73, 3, 4, 0), (73, 3, 2, 0),
    (73, 1, 6, 0), (73, 1, 8, 3), (73, 2, 4, 0),
]
CB_SHAPES = [dict(bg=2, zc=64, Ncb=3200, kprime=576, F=64), dict(bg=1, zc=40, Ncb=2640, kprime=704, F=176),
             dict(bg=2, zc=48, Ncb=2400, kprime=432, F=48), dict(bg=1, zc=32, Ncb=2112, kprime=608, F=96)]


def workload(seed):
    """Code blocks of one OFDM symbol of a 16-layer 273-PRB cell, in ingress order."""
    rng = np.random.default_rng(seed)
    blocks = []
    for prb, nu, qm, rv in USERS:
        llrs = prb * 12 * nu * qm
        while llrs > 0:
            shape = dict(CB_SHAPES[int(rng.integers(0, len(CB_SHAPES)))])
            nprime = shape["Ncb"] - shape["F"]
            step = qm * nu
            e_len = min(llrs, int(nprime * rng.uniform(1.0, 2.2)) // step * step)
            shape.update(Qm=qm, nu=nu, E=e_len, Fs=shape["kprime"] - 2 * shape["zc"],
                         k0=k0_of(dict(shape, columns=66 if shape["bg"] == 1 else 50), rv), retx=rv > 0)
            blocks.append(shape)
            llrs -= e_len
    return blocks


def beats_of(alloc, table):
    addrs = soft_addresses(alloc)
    per_beat = LLRS_PER_BEAT[alloc["Qm"]]
    size = group_size(alloc)
    beats = []
    for symbol_group, start in enumerate(range(0, alloc["E"], size)):
        chunk = addrs[start:start + size]
        layer_beats = [chunk[i:i + per_beat] for i in range(0, len(chunk), per_beat)]
        beats.append([(part, alloc["id"], (alloc["id"], symbol_group)) for part in layer_beats])
    return beats


def simulate(depth, blocks, table, ready_free=READY_FREE, drains=True):
    """Run the blocks through ingress, the front pipeline and the write path."""
    path = WritePath(depth, ready_free)
    rows_free = 128
    region_base = 0
    armed = []
    pending = list(blocks)
    for index, alloc in enumerate(pending):
        alloc["id"] = index
    state = {}
    fill_queue, drain_queue = [], []
    fill_left = drain_left = 0
    fill_alloc = drain_alloc = None
    layer_buffer = []
    draining = []
    front = [None] * 4
    det_tready, queue_low_q = True, False
    c0 = {}
    last_beat_done = {}
    cycle = 0
    accepted_llrs = 0
    first_handshake = None
    total_llrs = sum(a["E"] for a in blocks)
    head = 0
    current_layers = []
    while True:
        # arm allocations into free regions
        while pending and rows_free >= (pending[0]["Ncb"] + 63) // 64:
            alloc = pending.pop(0)
            rows = (alloc["Ncb"] + 63) // 64
            alloc["base"] = region_base
            region_base = (region_base + rows) % 128
            rows_free -= rows
            state[alloc["id"]] = "FILL" if alloc["retx"] else "ACTIVE"
            if alloc["retx"]:
                fill_queue.append(alloc)
            materialise(alloc, table)

        # drain and fill ports
        port_busy = [False] * BANKS
        if drain_alloc is None and drain_queue:
            drain_alloc = drain_queue.pop(0)
            drain_left = (drain_alloc["Ncb"] + 15) // 16
        if drain_alloc is not None:
            beat_index = (drain_alloc["Ncb"] + 15) // 16 - drain_left
            word = (drain_alloc["base"] * 8 + 2 * beat_index) % WORDS
            port_busy[table[word]] = port_busy[table[(word + 1) % WORDS]] = True
            drain_left -= 1
            if drain_left == 0:
                state[drain_alloc["id"]] = "IDLE"
                rows_free += (drain_alloc["Ncb"] + 63) // 64
                drain_alloc = None
        if fill_alloc is None and fill_queue:
            fill_alloc = fill_queue.pop(0)
            fill_left = (fill_alloc["Ncb"] + 15) // 16
        if fill_alloc is not None:
            beat_index = (fill_alloc["Ncb"] + 15) // 16 - fill_left
            word = (fill_alloc["base"] * 8 + 2 * beat_index) % WORDS
            banks = (table[word], table[(word + 1) % WORDS])
            if not any(port_busy[b] for b in banks):
                for b in banks:
                    port_busy[b] = True
                fill_left -= 1
                if fill_left == 0:
                    state[fill_alloc["id"]] = "ACTIVE"
                    fill_alloc = None

        # arbiter and bank read
        emptied = path.arbitrate(cycle, port_busy)
        if emptied and path.lane_reg.last:
            last_beat_done[path.lane_reg.alloc] = cycle

        # drain fence
        for alloc_id, done_cycle in list(last_beat_done.items()):
            if path.outstanding.get(alloc_id, 0) == 0 and done_cycle < cycle:
                if all(path.last_write.get((alloc_id, g), 0) <= cycle for g in range(blocks[alloc_id]["groups"])):
                    if drains:
                        drain_queue.append(blocks[alloc_id])
                    else:
                        state[alloc_id] = "IDLE"
                        rows_free += (blocks[alloc_id]["Ncb"] + 63) // 64
                    del last_beat_done[alloc_id]

        # ingress handshake into the layer buffer
        if det_tready and head < len(blocks):
            alloc = blocks[head]
            if state.get(alloc["id"]) == "ACTIVE" and len(layer_buffer) < LAYER_BUFFER + SKID_BEATS:
                if not current_layers:
                    current_layers = list(alloc["pending_groups"].pop(0))
                part, alloc_id, symbol_group = current_layers.pop(0)
                layer_buffer.append((part, alloc_id, symbol_group, not current_layers))
                accepted_llrs += len(part)
                if first_handshake is None:
                    first_handshake = cycle
                if not current_layers:
                    c0[symbol_group] = cycle
                    if not alloc["pending_groups"]:
                        head += 1

        # front pipeline on adv
        incoming = None
        if path.adv:
            incoming = front[3]
            front[1:] = front[0:3]
            front[0] = None
            if not draining:
                complete = [i for i, item in enumerate(layer_buffer) if item[3] and c0[item[2]] <= cycle]
                if complete:
                    end = complete[0] + 1
                    draining = layer_buffer[:end]
                    del layer_buffer[:end]
            if draining:
                part, alloc_id, symbol_group, _ = draining.pop(0)
                alloc = blocks[alloc_id]
                last = symbol_group[1] == alloc["groups"] - 1 and not draining
                front[0] = make_beat(alloc_id, part, symbol_group, last, table)
        path.adv = path.step_lane_reg(emptied, incoming)

        # ready flops
        det_tready = not queue_low_q and len(layer_buffer) + 2 <= LAYER_BUFFER + SKID_BEATS
        queue_low_q = path.queue_low()

        cycle += 1
        idle = (head >= len(blocks) and not layer_buffer and not draining and all(f is None for f in front)
                and path.lane_reg is None and path.skid is None and all(not b.queue for b in path.banks))
        if idle and not last_beat_done and drain_alloc is None and not drain_queue:
            break
        if cycle > 10_000_000:
            raise RuntimeError("no progress")
    last = max(path.last_write.values())
    latency = {g: path.last_write[g] - c0[g] for g in c0}
    return dict(cycles=last - first_handshake, llrs=accepted_llrs, total=total_llrs,
                rate=accepted_llrs / (last - first_handshake), latency=latency)


def materialise(alloc, table):
    groups = beats_of(alloc, table)
    alloc["pending_groups"] = groups
    alloc["groups"] = len(groups)


def isolated_latency(alloc, table, depth):
    """Latency of every symbol group of one allocation run alone through empty queues."""
    worst = {}
    for symbol_group, layer_beats in enumerate(beats_of(alloc, table)):
        path = WritePath(depth)
        path.outstanding = {}
        beats = [make_beat(alloc["id"], part, (alloc["id"], symbol_group), False, table)
                 for part, _, _ in layer_beats]
        # beat b reaches the lane register input at the edge ending c4 + b
        front = {4 + b: beat for b, beat in enumerate(beats)}
        cycle, held = 1, []
        while True:
            emptied = path.arbitrate(cycle, [False] * BANKS)
            if cycle in front:
                held.append(front.pop(cycle))
            incoming = held.pop(0) if held and path.adv else None
            path.adv = path.step_lane_reg(emptied, incoming)
            cycle += 1
            if not front and not held and path.lane_reg is None and path.skid is None \
                    and all(not bank.queue for bank in path.banks):
                break
        worst[symbol_group] = max(path.last_write.values())
    return worst


def run_latency(depth, seed, per_class, table):
    rng = np.random.default_rng(seed)
    allocs = sweep_allocations(seed, 4)
    chosen = [dict(a) for a in allocs[:len(SWEEP_CASES)]]
    for qm in (2, 4, 6, 8):
        for nu in (1, 2, 3, 4):
            members = [a for a in allocs[len(SWEEP_CASES):] if a["Qm"] == qm and a["nu"] == nu]
            for index in rng.choice(len(members), per_class, replace=False):
                chosen.append(dict(members[index]))
    table_rows = {}
    for index, alloc in enumerate(chosen):
        alloc["id"] = index
        latency = isolated_latency(alloc, table, depth)
        key = alloc.get("name") if index < len(SWEEP_CASES) else (alloc["Qm"], alloc["nu"])
        values = list(latency.values())
        row = table_rows.setdefault(key, [0, 0, 0])
        row[0] = max(row[0], max(values))
        row[1] += sum(v > 13 for v in values)
        row[2] += len(values)
    return table_rows


def main():
    import lifecycle

    parser = argparse.ArgumentParser(description="Cromarty-HARQ write path model")
    sub = parser.add_subparsers(dest="command", required=True)
    sweep = sub.add_parser("sweep", help="compare row folds by bank load")
    sweep.add_argument("--seed", type=int, default=1)
    sweep.add_argument("--e-points", type=int, default=6)
    rate = sub.add_parser("workload", help="LLRs per cycle and latency against queue depth")
    rate.add_argument("--seed", type=int, default=1)
    rate.add_argument("--depths", default="3,4,5,6")
    rate.add_argument("--fold", default=CHOSEN)
    latency = sub.add_parser("latency", help="isolated group latency per modulation and layer count")
    latency.add_argument("--seed", type=int, default=3)
    latency.add_argument("--depth", type=int, default=5)
    latency.add_argument("--per-class", type=int, default=6)
    latency.add_argument("--fold", default=CHOSEN)
    life = sub.add_parser("lifecycle", help="every allocation's life cycle on frozen bench workloads")
    lifecycle.add_arguments(life)
    args = parser.parse_args()

    if args.command == "lifecycle":
        return lifecycle.run(args)
    if args.command == "sweep":
        run_sweep(args)
        return 0

    table = bank_table(FOLDS[args.fold])
    if args.command == "workload":
        blocks = workload(args.seed)
        total = sum(b["E"] for b in blocks)
        print(f"workload: {len(blocks)} code blocks, {total} LLRs, "
              f"{sum(b['retx'] for b in blocks)} retransmissions, fold {args.fold}", flush=True)
        print(f"{'D':>3} {'cycles':>8} {'LLR/cycle':>10} {'worst latency':>14} {'groups > 13':>12}")
        for depth in (int(d) for d in args.depths.split(",")):
            result = simulate(depth, [dict(b) for b in blocks], table)
            over = sum(v > 13 for v in result["latency"].values())
            print(f"{depth:3d} {result['cycles']:8d} {result['rate']:10.2f} "
                  f"{max(result['latency'].values()):14d} {over:12d}", flush=True)
        return 0

    rows = run_latency(args.depth, args.seed, args.per_class, table)
    print(f"isolated groups, D = {args.depth}, fold {args.fold}")
    print(f"{'case':>24} {'worst':>6} {'> 13':>6} {'groups':>7}")
    for key, (worst, over, count) in rows.items():
        name = key if isinstance(key, str) else f"Qm {key[0]} layers {key[1]}"
        print(f"{name:>24} {worst:6d} {over:6d} {count:7d}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
