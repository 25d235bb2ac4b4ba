"""Cromarty-HARQ allocation life cycle model"""

import math
import os
import re
from collections import Counter, deque
from multiprocessing import Pool

from cycle_model import (BANKS, BUFFER, CHOSEN, FOLDS, LAYER_BUFFER, LLRS_PER_BEAT, SKID_BEATS, WORDS, WritePath,
                         bank_table, group_size, make_beat, soft_addresses)

ROWS = BUFFER // 64
SLOTS = 32

# Bench clocks, as the testbench starts them
CORE_NS = 0.9042
CORE_FIRST_EDGE = 0.4521
FAB_NS = 2.0
FAB_FIRST_EDGE = 0.377
FAB_FIRST_FALL = 1.377

# Core cycles from the commit to the end of ARMING (divider and context write)
ARMING_CYCLES = 12

# Cycles from a drain read issue to its beat on the ports
DRAIN_VALID = 2

# Beats that the skid takes for a slot that is not yet ACTIVE
HELD_BEATS = 2

POLICIES = ("today", "handover", "ahead", "both", "pool")
STALLS = ("no beat armed", "arming", "fill", "region", "rows", "bank queues", "pipeline")

PLAN = re.compile(r"PLAN (\d+) qm (\d+) layers (\d+) E (\d+) Ncb (\d+) k0 (\d+) F (\d+) Fs (\d+)\s+(new|retx)")


def read_plan(path):
    plan = []
    with open(path) as text:
        for line in text:
            match = PLAN.match(line)
            if match:
                number, qm, layers, e_len, ncb, k0, f, fs = (int(v) for v in match.groups()[:8])
                plan.append(dict(name=number, Qm=qm, nu=layers, E=e_len, Ncb=ncb, k0=k0, F=f, Fs=fs,
                                 retx=match.group(9) == "retx"))
    if not plan:
        raise SystemExit(f"{path}: no PLAN lines")
    return plan


# Clock edges

def core_time(cycle):
    return CORE_FIRST_EDGE + CORE_NS * cycle


def core_cycle_at(t):
    """Value of the bench's core_cycle between edges, which is the index of the next core edge."""
    return max(0, math.floor((t - CORE_FIRST_EDGE) / CORE_NS) + 1)


def fab_edge_after(t, first):
    return first + FAB_NS * (math.floor((t - first) / FAB_NS) + 1)


def ahb_transfer(t):
    """Bench AHB transfer started at t: the posedge that samples its address and the end of its data phase."""
    address = fab_edge_after(t, FAB_FIRST_FALL) + FAB_NS / 2
    return address, address + FAB_NS


def commit_timing(start):
    """Bench commit from its first staging write to the end of its BUSY read.

    Returns the core edge after which the slot is ARMING, the core_cycle seen when the BUSY read ends and
    that time in ns.
    """
    t = start
    for _ in range(5):
        _, t = ahb_transfer(t)
    _, request = ahb_transfer(t)

    # Request through two core flops, capture, then the slot and the acknowledge
    armed_edge = core_cycle_at(request) + 3
    ack_high = fab_edge_after(core_time(armed_edge), FAB_FIRST_EDGE) + FAB_NS
    request_low = ack_high + FAB_NS
    ack_low_edge = core_cycle_at(request_low) + 2
    pending_low = fab_edge_after(core_time(ack_low_edge), FAB_FIRST_EDGE) + FAB_NS

    # Poll STATUS until it reads 0, then read BUSY
    t = request
    while True:
        address, t = ahb_transfer(t)
        if address >= pending_low:
            break
    _, t = ahb_transfer(t)
    return armed_edge, core_cycle_at(t), t


# Allocations

def drain_length(alloc):
    nprime = alloc["Ncb"] - alloc["F"]
    if alloc["retx"] or alloc["k0"] or alloc["E"] >= nprime:
        return alloc["Ncb"]
    last = alloc["E"] - 1
    position = last if last < alloc["Fs"] else last + alloc["F"]
    return min(alloc["Ncb"], (position + 16) // 16 * 16)


def layer_beats(alloc):
    """Codeword-order beats of every symbol group as region positions (base 0)."""
    positions = soft_addresses(dict(alloc, base=0))
    per_beat = LLRS_PER_BEAT[alloc["Qm"]]
    size = group_size(alloc)
    groups = []
    for start in range(0, alloc["E"], size):
        chunk = positions[start:start + size]
        groups.append([chunk[i:i + per_beat] for i in range(0, len(chunk), per_beat)])
    return groups


class LifeCycle:
    """Bench software, ingress, write path, fill and drain of every allocation of a plan."""

    def __init__(self, plan, policy="today", depth=6, fold=CHOSEN, base_choice="first", drain_valid=DRAIN_VALID,
                 prefill=False, unit=1, grants=ROWS, reserve="older", grant_gap=1, bulk=False):
        assert policy in POLICIES and ROWS % unit == 0
        self.policy, self.base_choice, self.drain_valid, self.prefill = policy, base_choice, drain_valid, prefill
        self.row_writes = policy in ("handover", "both")
        self.row_fills = policy in ("handover", "ahead", "both")
        self.region_wait = policy == "ahead"
        self.unit, self.grants = unit, grants
        self.grants_left = grants
        self.reserve, self.grant_gap, self.next_grant = reserve, grant_gap, 0
        self.bulk, self.home_ring = bulk, 0
        self.table = bank_table(FOLDS[fold])
        self.allocs = []
        for index, entry in enumerate(plan):
            alloc = dict(entry, id=index, base=0, state="PLAN", slot=-1, sent=False, fill_sent=not entry["retx"])
            alloc["L"] = drain_length(alloc)
            alloc["rows"] = (alloc["Ncb"] + 63) // 64
            alloc["groups"] = layer_beats(alloc)
            alloc["beats"] = [(part, (index, g), layer == len(parts) - 1)
                              for g, parts in enumerate(alloc["groups"]) for layer, part in enumerate(parts)]
            alloc["times"] = dict(place=-1, armed=-1, fill_first=-1, fill_last=-1, beat_first=-1, beat_last=-1,
                                  drain=-1, done=-1)
            alloc["map"] = {}
            alloc["taken"] = 0
            alloc["admitted"] = False
            self.allocs.append(alloc)
        self.path = WritePath(depth)
        self.path.outstanding = {}
        if self.row_writes:
            self.path.blocked = self.waits_for_row
        elif self.region_wait:
            self.path.blocked = self.waits_for_region
        self.stalls = Counter()
        self.stall_flag, self.flag_cycle, self.cycle = None, -2, 0
        self.window_open = False

        # Software view of the buffer and the slots
        self.free_slots = deque(range(SLOTS))
        self.row_claim = [None] * ROWS

        # Core view: the owner of every row, and who takes it over once the owner's drain has read it
        self.row_owner = [None] * ROWS
        self.row_next = [deque() for _ in range(ROWS)]
        self.pool = deque(range(ROWS // unit))
        self.pool_units = range(ROWS // unit)

    def waits_for_row(self, group):
        if self.row_owner[group.word >> 3] == group.alloc:
            return False
        self.flag("rows")
        return True

    def waits_for_region(self, group):
        if self.allocs[group.alloc]["state"] == "ACTIVE":
            return False
        self.flag("region")
        return True

    def flag(self, cause):
        self.stall_flag, self.flag_cycle = cause, self.cycle

    def classify(self, cycle, alloc, layer_buffer, queue_low):
        """Name the reason why the detector port took no beat in a cycle of the window."""
        if alloc is None or cycle < alloc["times"]["armed"] + 1:
            return "no beat armed"
        head = self.allocs[layer_buffer[0][1][0]] if layer_buffer else alloc
        for candidate in (head, alloc):
            if not self.proceeds(candidate):
                return {"FILL": "fill", "WAIT": "region", "ADMIT": "rows"}.get(candidate["state"], "arming")
        if self.stall_flag and cycle - self.flag_cycle <= 1:
            return self.stall_flag
        return "bank queues" if queue_low else "pipeline"

    # Software

    def region_free(self, row):
        """Whether software may commit onto a row: today only a free one, with (a) one whose holder is
        draining, with (b) one whose holder has no successor queued yet."""
        claim = self.row_claim[row]
        if claim is None:
            return True
        if self.policy == "handover":
            return self.allocs[claim]["sent"]
        if self.policy in ("ahead", "both"):
            return not self.row_next[row]
        return False

    def find_base(self, alloc):
        if self.policy == "pool":
            # Commit at most one allocation ahead of the one being fed
            ahead = [a for a in self.allocs[:max(0, alloc["id"] - 1)] if not a["sent"]]
            return None if ahead else 0
        starts = [s for s in range(ROWS) if all(self.region_free((s + r) % ROWS) for r in range(alloc["rows"]))]
        if not starts:
            return None
        if self.base_choice == "first" or not self.row_writes:
            return starts[0]
        return min(starts, key=lambda s: self.handover_wait(alloc, s))

    def handover_wait(self, alloc, base):
        """Cycles that the first beats would wait for rows behind the drains, for a base."""
        order = [-1] * ROWS
        for row in range(ROWS):
            owner = self.row_claim[row]
            if owner is not None and self.allocs[owner]["state"] != "DONE":
                holder = self.allocs[owner]
                relative = (row - holder["base"]) % ROWS
                if relative < (holder["L"] + 63) // 64:
                    order[row] = relative
        worst = 0
        for index, (part, _, _) in enumerate(alloc["beats"][:128]):
            rows = {(base + int(k) // 64) % ROWS for k in part}
            need = max(order[r] for r in rows)
            worst = max(worst, 4 * (need + 1) - index)
        return worst

    def place(self, alloc, cycle, start):
        base = self.find_base(alloc)
        if base is None or not self.free_slots:
            return False
        alloc["slot"] = self.free_slots.popleft()
        alloc["base"] = base
        if self.policy == "pool":
            # Software rings the home units of successive allocations
            alloc["home"] = self.home_ring
            self.home_ring = (self.home_ring + self.units(alloc)) % (ROWS // self.unit)
        alloc["times"]["place"] = cycle
        alloc["armed_edge"], alloc["times"]["armed"], self.arm_free = commit_timing(start)
        alloc["state"] = "COMMIT"
        if self.policy != "pool":
            for r in range(alloc["rows"]):
                row = (base + r) % ROWS
                self.row_claim[row] = alloc["id"]
                if self.row_owner[row] is None:
                    self.row_owner[row] = alloc["id"]
                else:
                    self.row_next[row].append(alloc["id"])
        self.arming = alloc
        return True

    def software(self, cycle, after_edge):
        """Bench arming thread: place and commit each allocation in plan order."""
        if self.arming is not None:
            if self.arm_free > core_time(cycle):
                return
            alloc, self.arming = self.arming, None
            self.armed_list.append(alloc)
            if alloc["retx"]:
                self.fill_list.append(alloc)
        if self.next_arm >= len(self.allocs):
            return

        # A commit that ended between two edges places the next at once, else the thread polls at each edge
        if after_edge:
            start = max(self.arm_free, core_time(cycle))
        elif self.arm_free > core_time(cycle - 1):
            start = self.arm_free
        else:
            return
        if self.place(self.allocs[self.next_arm], cycle, start):
            self.next_arm += 1

    # Rows

    def row_of(self, alloc, position):
        return (alloc["base"] + position // 64) % ROWS

    def take_rows(self, alloc, positions):
        """Map the units of some positions to free units of the pool, and tell whether all are mapped.

        Units that earlier allocations may still take are kept back for them, so that a later
        allocation (a fill committed ahead) never starves the one in front of it.
        """
        wanted = {int(k) // 64 // self.unit for k in positions} - alloc["map"].keys()
        if not wanted:
            return True
        if self.reserve == "admit":
            reserved = 0
        else:
            reserved = sum(max(0, self.units(a) - a["taken"]) for a in self.allocs[:alloc["id"]]
                           if a["state"] not in ("PLAN", "DONE") and a["times"]["drain"] < 0)
        for logical in sorted(wanted):
            if len(self.pool) <= reserved or self.grants_left == 0 or self.cycle < self.next_grant:
                self.flag("rows")
                return False
            if self.bulk:
                # The home unit when free, else the lowest free unit
                home = (alloc["home"] + logical) % len(self.pool_units)
                unit = home if home in self.pool else min(self.pool)
                self.pool.remove(unit)
            else:
                unit = self.pool.popleft()
            alloc["map"][logical] = unit
            alloc["taken"] += 1
            self.grants_left -= 1
            self.next_grant = self.cycle + self.grant_gap
        return True

    def admit(self):
        """Admit allocations in commit order while the needs of every admitted allocation that has not
        started its drain fit into the free units and the units that drains will return."""
        waiting = [a for a in self.allocs if a["state"] == "ADMIT"]
        if not waiting:
            return
        alloc = min(waiting, key=lambda a: a["id"])
        live = [a for a in self.allocs if a["admitted"] and a["state"] != "DONE"]
        need = sum(max(0, self.units(a) - a["taken"]) for a in live if a["times"]["drain"] < 0)
        returning = sum(len(a["map"]) for a in live if a["times"]["drain"] >= 0)
        if need + self.units(alloc) <= len(self.pool) + returning:
            alloc["admitted"] = True
            if self.bulk:
                # Grant every free unit of the home range at once
                count = self.units(alloc)
                for logical in range(count):
                    unit = (alloc["home"] + logical) % len(self.pool_units)
                    if unit in self.pool:
                        self.pool.remove(unit)
                        alloc["map"][logical] = unit
                        alloc["taken"] += 1
            alloc["state"] = "FILL" if alloc["retx"] else "ACTIVE"

    def units(self, alloc):
        return ((alloc["L"] + 63) // 64 + self.unit - 1) // self.unit

    def physical(self, alloc, positions):
        if self.policy != "pool":
            return [(64 * alloc["base"] + int(k)) % BUFFER for k in positions]
        unit = self.unit
        return [64 * (alloc["map"][int(k) // 64 // unit] * unit + int(k) // 64 % unit) + int(k) % 64
                for k in positions]

    def release_row(self, alloc, relative, cycle):
        if self.policy == "pool":
            # A unit returns to the pool once the drain has read its last row
            last = (alloc["L"] - 1) // 64
            if relative % self.unit == self.unit - 1 or relative >= last:
                physical = alloc["map"].pop(relative // self.unit, None)
                if physical is not None:
                    self.pool.append(physical)
            return
        row = (alloc["base"] + relative) % ROWS
        if self.row_owner[row] == alloc["id"]:
            self.row_owner[row] = self.row_next[row].popleft() if self.row_next[row] else None

    def owns_region(self, alloc):
        return all(self.row_owner[(alloc["base"] + r) % ROWS] == alloc["id"] for r in range(alloc["rows"]))

    # Core

    def states(self, cycle):
        for alloc in self.allocs:
            state = alloc["state"]
            if state == "COMMIT" and cycle > alloc["armed_edge"] + ARMING_CYCLES:
                if self.policy == "pool" and self.reserve == "admit":
                    alloc["state"] = "ADMIT"
                elif alloc["retx"]:
                    alloc["state"] = "FILL"
                elif self.region_wait and not self.owns_region(alloc):
                    alloc["state"] = "WAIT"
                else:
                    alloc["state"] = "ACTIVE"
            elif state == "ADMIT":
                self.admit()
            elif state == "WAIT" and self.owns_region(alloc):
                alloc["state"] = "ACTIVE"
            elif state == "FILL" and alloc.get("fill_done") is not None and cycle >= alloc["fill_done"] + 2:
                if not self.region_wait or self.owns_region(alloc):
                    alloc["state"] = "ACTIVE"

    def proceeds(self, alloc):
        """Whether beats of a slot may leave the ingress head."""
        if alloc["state"] == "ACTIVE":
            return True
        return self.prefill and alloc["state"] == "WAIT"

    def drain_port(self, cycle, port_busy):
        if self.drain_alloc is None and self.drain_queue:
            self.drain_alloc = self.drain_queue.popleft()
            self.drain_beat = 0
        alloc = self.drain_alloc
        if alloc is None:
            return
        beat, count = self.drain_beat, (alloc["L"] + 15) // 16
        if beat == 0:
            alloc["times"]["drain"] = cycle + self.drain_valid
            if self.row_fills:
                for relative in range((alloc["L"] + 63) // 64, alloc["rows"]):
                    self.release_row(alloc, relative, cycle)
        relative = beat // 4
        if self.policy != "pool" or relative // self.unit in alloc["map"]:
            word = self.physical(alloc, [16 * beat])[0] >> 3
            port_busy[self.table[word]] = port_busy[self.table[(word + 1) % WORDS]] = True
        self.drain_beat += 1
        if beat % 4 == 3 or self.drain_beat == count:
            self.releases.append((cycle + 2, alloc, relative))
        if self.drain_beat == count:
            self.finishing.append((cycle + self.drain_valid + 1, alloc))
            self.drain_alloc = None

    def fill_port(self, cycle, port_busy):
        if not self.fill_list:
            return
        alloc = self.fill_list[0]
        if alloc["state"] != "FILL" or cycle < alloc["times"]["armed"] + 1:
            return
        beat = alloc.setdefault("fill_beat", 0)
        position = 16 * beat
        if self.row_fills and self.row_owner[self.row_of(alloc, position)] != alloc["id"]:
            return
        if self.policy == "pool" and not self.take_rows(alloc, [position]):
            return
        word = self.physical(alloc, [position])[0] >> 3
        banks = (self.table[word], self.table[(word + 1) % WORDS])
        if any(port_busy[b] for b in banks):
            return
        for b in banks:
            port_busy[b] = True
        if beat == 0:
            alloc["times"]["fill_first"] = cycle
        alloc["fill_beat"] = beat + 1
        if 16 * (beat + 1) >= alloc["Ncb"]:
            alloc["times"]["fill_last"] = cycle
            alloc["fill_done"] = cycle
            alloc["fill_sent"] = True
            self.fill_list.popleft()

    def pick_current(self):
        if self.current is None and self.armed_list:
            pick = next((a for a in self.armed_list if a["fill_sent"]), self.armed_list[0])
            self.armed_list.remove(pick)
            self.current, self.current_beat = pick, 0

    def run(self, limit=2_000_000):
        path = self.path
        self.next_arm, self.arm_free, self.arming = 0, 0.0, None
        self.armed_list, self.fill_list = [], deque()
        self.current, self.current_beat = None, 0
        self.drain_queue, self.drain_alloc, self.drain_beat = deque(), None, 0
        self.releases, self.finishing = [], []
        layer_buffer, draining = [], []
        front = [None] * 4
        det_tready, queue_low_q = True, False
        c0, last_beat_done = {}, {}
        done = 0
        cycle = 0
        while done < len(self.allocs):
            self.cycle = cycle
            self.grants_left = self.grants
            # Bench thread between the last edge and this one
            self.software(cycle, after_edge=False)

            # Rows read by the drain change hands
            due = [item for item in self.releases if item[0] <= cycle]
            self.releases = [item for item in self.releases if item[0] > cycle]
            for _, alloc, relative in due:
                self.release_row(alloc, relative, cycle)
            self.states(cycle)

            # Drain and fill ports
            port_busy = [False] * BANKS
            self.drain_port(cycle, port_busy)
            self.fill_port(cycle, port_busy)

            # Arbiter and bank read
            emptied = path.arbitrate(cycle, port_busy)
            if emptied and path.lane_reg.last:
                last_beat_done[path.lane_reg.alloc] = cycle

            # Drain fence
            for alloc_id, done_cycle in list(last_beat_done.items()):
                alloc = self.allocs[alloc_id]
                if path.outstanding.get(alloc_id, 0) == 0 and done_cycle < cycle and \
                        all(path.last_write.get((alloc_id, g), 0) <= cycle for g in range(len(alloc["groups"]))):
                    self.drain_queue.append(alloc)
                    del last_beat_done[alloc_id]

            # Ingress handshake
            self.pick_current()
            alloc = self.current
            handshake = False
            if det_tready and alloc is not None and cycle >= alloc["times"]["armed"] + 1 \
                    and len(layer_buffer) < LAYER_BUFFER + SKID_BEATS:
                held = sum(1 for item in layer_buffer if item[1][0] == alloc["id"])
                handshake = self.proceeds(alloc) or held < HELD_BEATS
                if handshake:
                    part, symbol_group, closes = alloc["beats"][self.current_beat]
                    layer_buffer.append((part, symbol_group, closes))
                    times = alloc["times"]
                    self.window_open = True
                    if times["beat_first"] < 0:
                        times["beat_first"] = cycle
                    times["beat_last"] = cycle
                    if closes:
                        c0[symbol_group] = cycle
                    self.current_beat += 1
                    if self.current_beat == len(alloc["beats"]):
                        alloc["sent"] = True
                        self.current = None

            if self.window_open and not handshake:
                self.stalls[self.classify(cycle, alloc, layer_buffer, queue_low_q)] += 1
            if handshake:
                self.window_open = any(not a["sent"] for a in self.allocs)

            # Front pipeline on adv
            incoming = None
            if path.adv:
                incoming = front[3]
                front[1:] = front[0:3]
                front[0] = None
                if not draining and layer_buffer and self.proceeds(self.allocs[layer_buffer[0][1][0]]):
                    complete = [i for i, item in enumerate(layer_buffer) if item[2] and c0[item[1]] <= cycle]
                    if complete:
                        end = complete[0] + 1
                        draining = layer_buffer[:end]
                        del layer_buffer[:end]
                if draining:
                    part, symbol_group, _ = draining[0]
                    alloc = self.allocs[symbol_group[0]]
                    if self.policy != "pool" or self.take_rows(alloc, part):
                        draining.pop(0)
                        last = symbol_group[1] == len(alloc["groups"]) - 1 and not draining
                        front[0] = make_beat(alloc["id"], self.physical(alloc, part), symbol_group, last,
                                             self.table)
            path.adv = path.step_lane_reg(emptied, incoming)

            # Ready flops
            det_tready = not queue_low_q and len(layer_buffer) + 2 <= LAYER_BUFFER + SKID_BEATS
            queue_low_q = path.queue_low()

            # Drains that end at this edge free their slot and region
            for when, alloc in [item for item in self.finishing if item[0] == cycle]:
                alloc["times"]["done"] = cycle
                alloc["state"] = "DONE"
                self.free_slots.append(alloc["slot"])
                for relative in range(alloc["rows"]):
                    self.release_row(alloc, relative, cycle)
                for row in range(ROWS):
                    if self.row_claim[row] == alloc["id"]:
                        self.row_claim[row] = None
                done += 1
            self.finishing = [item for item in self.finishing if item[0] > cycle]

            # Bench thread at this edge, after the core
            self.software(cycle, after_edge=True)

            cycle += 1
            if cycle > limit:
                raise RuntimeError(f"no progress by cycle {cycle}")
        return self.result()

    def result(self):
        first = min(a["times"]["beat_first"] for a in self.allocs)
        last = max(a["times"]["beat_last"] for a in self.allocs)
        llrs = sum(a["E"] for a in self.allocs)
        beats = sum(len(a["beats"]) for a in self.allocs)
        return dict(llrs=llrs, window=last - first + 1, rate=llrs / (last - first + 1), beats=beats,
                    stalls=dict(self.stalls))

    def log_lines(self):
        lines = []
        for a in self.allocs:
            lines.append(f"PLAN {a['name']} qm {a['Qm']} layers {a['nu']} E {a['E']} Ncb {a['Ncb']} k0 {a['k0']} "
                         f"F {a['F']} Fs {a['Fs']} {'retx' if a['retx'] else 'new'}")
        for a in sorted(self.allocs, key=lambda x: x["times"]["done"]):
            t = a["times"]
            lines.append(f"RATE {a['name']} slot {a['slot']} place {t['place']} armed {t['armed']} "
                         f"fill {t['fill_first']} {t['fill_last']} beats {t['beat_first']} {t['beat_last']} "
                         f"drain {t['drain']} done {t['done']}")
        result = self.result()
        lines.append(f"phase: workload took {result['llrs']} LLRs in {result['window']} cycles")
        return lines


# Command line

def add_arguments(parser):
    parser.add_argument("plans", nargs="+", help="files with the bench's PLAN lines (model/workload/*.plan)")
    parser.add_argument("--policy", choices=POLICIES, default="today",
                        help="today: regions as specified; handover: (a) rows handed over behind the drain; "
                             "ahead: (b) commit ahead, fill behind the drain; both: (a) and (b); "
                             "pool: (c) rows from a free pool")
    parser.add_argument("--base", choices=("first", "best"), default="first",
                        help="first-fit region base as the bench, or the rotation with the shortest handover wait")
    parser.add_argument("--drain-valid", type=int, default=DRAIN_VALID,
                        help="cycles from the drain's read issue to its beat on the ports")
    parser.add_argument("--prefill", action="store_true",
                        help="let beats of a slot that waits for its region into the front pipeline")
    parser.add_argument("--unit", type=int, default=1, help="rows in one unit of the free pool")
    parser.add_argument("--grants", type=int, default=ROWS, help="pool units handed out a cycle")
    parser.add_argument("--reserve", choices=("older", "admit"), default="older",
                        help="older: keep back what older allocations may still take; admit: admit in commit "
                             "order once every admitted allocation's need fits")
    parser.add_argument("--grant-gap", type=int, default=1, help="cycles from one pool grant to the next")
    parser.add_argument("--bulk", action="store_true",
                        help="grant the free units of an allocation's home range when it is admitted")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--fold", default=CHOSEN)
    parser.add_argument("--log-dir", help="write each plan's PLAN and RATE lines here")
    parser.add_argument("--jobs", type=int, default=4)


def run_one(job):
    path, options = job
    model = LifeCycle(read_plan(path), **options["model"])
    result = model.run()
    if options["log_dir"]:
        name = os.path.splitext(os.path.basename(path))[0]
        with open(os.path.join(options["log_dir"], f"{name}.log"), "w") as log:
            log.write("\n".join(model.log_lines()) + "\n")
    return path, result


def run(args):
    model = dict(policy=args.policy, depth=args.depth, fold=args.fold, base_choice=args.base,
                 drain_valid=args.drain_valid, prefill=args.prefill, unit=args.unit, grants=args.grants,
                 reserve=args.reserve, grant_gap=args.grant_gap, bulk=args.bulk)
    if args.log_dir:
        os.makedirs(args.log_dir, exist_ok=True)
    print("life cycle: " + ", ".join(f"{key} {value}" for key, value in model.items()), flush=True)
    print("window cycles without a beat, by cause (% of the window)")
    names = [os.path.splitext(os.path.basename(p))[0] for p in args.plans]
    width = max(len(n) for n in names)
    print(f"{'plan':>{width}} {'LLRs':>7} {'cycles':>7} {'LLR/cycle':>9} {'beats':>6} "
          + " ".join(f"{s[:8]:>8}" for s in STALLS), flush=True)
    rates, shares = [], []
    with Pool(min(args.jobs, len(args.plans))) as pool:
        jobs = [(p, dict(model=model, log_dir=args.log_dir)) for p in args.plans]
        for name, (path, result) in zip(names, pool.imap(run_one, jobs)):
            share = [100.0 * result["beats"] / result["window"]]
            share += [100.0 * result["stalls"].get(s, 0) / result["window"] for s in STALLS]
            rates.append(result["rate"])
            shares.append(share)
            print(f"{name:>{width}} {result['llrs']:7d} {result['window']:7d} {result['rate']:9.2f} "
                  + " ".join(f"{v:8.1f}" if i else f"{v:6.1f}" for i, v in enumerate(share)), flush=True)
    mean = [sum(column) / len(column) for column in zip(*shares)]
    print(f"{'mean':>{width}} {'':7} {'':7} {sum(rates) / len(rates):9.2f} "
          + " ".join(f"{v:8.1f}" if i else f"{v:6.1f}" for i, v in enumerate(mean)))
    print(f"{'lowest':>{width}} {'':7} {'':7} {min(rates):9.2f}")
    return 0
