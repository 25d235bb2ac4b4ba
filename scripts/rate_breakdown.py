#!/usr/bin/env python3
"""Workload cycle breakdown from PLAN and RATE lines"""

import argparse
import re
import sys

SYMBOLS_PER_BEAT = {2: 8, 4: 4, 6: 2, 8: 2}

PLAN = re.compile(r"^PLAN (\d+) qm (\d+) layers (\d+) E (\d+) Ncb (\d+) k0 (\d+) F (\d+) Fs (\d+)\s+(new|retx)")
RATE = re.compile(r"^RATE (\d+) slot (\d+) place (-?\d+) armed (-?\d+) fill (-?\d+) (-?\d+) beats (-?\d+) (-?\d+) "
                  r"drain (-?\d+) done (-?\d+)")
TOOK = re.compile(r"workload took (\d+) LLRs in (\d+) cycles")

STAGES = ["region wait", "commit and arming", "fill", "ingress", "drain start", "drain", "gap to next first beat"]
WINDOW = ["beats, one a cycle", "ingress stalls", "fill", "drain start", "drain", "region", "commit and arming",
          "first beat"]


def read_log(path):
    plan, times, took = {}, {}, None
    with open(path) as log:
        for line in log:
            match = PLAN.match(line)
            if match:
                values = [int(v) for v in match.groups()[:8]]
                plan[values[0]] = dict(zip(("id", "qm", "layers", "E", "Ncb", "k0", "F", "Fs"), values),
                                       retx=match.group(9) == "retx")
                continue
            match = RATE.match(line)
            if match:
                values = [int(v) for v in match.groups()]
                times[values[0]] = dict(zip(("id", "slot", "place", "armed", "fill_first", "fill_last",
                                             "beat_first", "beat_last", "drain", "done"), values))
                continue
            match = TOOK.search(line)
            if match and took is None:
                took = (int(match.group(1)), int(match.group(2)))
    if not plan:
        raise SystemExit(f"{path}: no PLAN lines")
    missing = [i for i in plan if i not in times]
    if missing:
        raise SystemExit(f"{path}: no RATE line for allocations {missing}")
    return plan, times, took


def beats(alloc):
    symbols = alloc["E"] // alloc["qm"] // alloc["layers"]
    per_beat = SYMBOLS_PER_BEAT[alloc["qm"]]
    return (symbols + per_beat - 1) // per_beat * alloc["layers"]


def breakdown(plan, times):
    """Per-allocation stages and the window split along the critical path."""
    order = sorted(plan, key=lambda i: times[i]["beat_first"])
    for a, b in zip(order, order[1:]):
        if times[b]["beat_first"] <= times[a]["beat_last"]:
            raise SystemExit(f"allocations {a} and {b} overlap at ingress, so the window does not split")
    by_place = sorted(plan, key=lambda i: times[i]["place"])
    stages = {name: [] for name in STAGES}
    window = dict.fromkeys(WINDOW, 0)
    ready = times[by_place[0]]["place"]
    for i in by_place:
        t = times[i]
        stages["region wait"].append(t["place"] - ready)
        stages["commit and arming"].append(t["armed"] - t["place"])
        if plan[i]["retx"]:
            stages["fill"].append(t["fill_last"] - t["fill_first"] + 1)
        stages["ingress"].append(t["beat_last"] - t["beat_first"] + 1)
        stages["drain start"].append(t["drain"] - t["beat_last"])
        stages["drain"].append(t["done"] - t["drain"])
        ready = t["armed"]

    for index, i in enumerate(order):
        t = times[i]
        count = beats(plan[i])
        span = t["beat_last"] - t["beat_first"] + 1
        held = max(0, t["fill_last"] - t["beat_first"]) if plan[i]["retx"] else 0
        window["beats, one a cycle"] += count
        window["fill"] += held
        window["ingress stalls"] += span - count - held
        if index + 1 == len(order):
            continue

        # Walk back from the next first beat through the events that it waited for
        nxt = times[order[index + 1]]
        last, first = t["beat_last"], nxt["beat_first"]
        stages["gap to next first beat"].append(first - last - 1)
        released = [j for j in plan if times[j]["done"] <= nxt["place"]]
        blocker = max(released, key=lambda j: times[j]["done"]) if released else None
        waited = blocker is not None and nxt["place"] - times[blocker]["done"] <= 2
        chain = [("drain start", times[blocker]["drain"] if waited else last),
                 ("drain", times[blocker]["done"] if waited else last),
                 ("region", nxt["place"]),
                 ("commit and arming", nxt["armed"]),
                 ("fill", nxt["fill_last"] if plan[order[index + 1]]["retx"] else nxt["armed"]),
                 ("first beat", first - 1)]
        pieces = dict.fromkeys(name for name, _ in chain)
        bound = first - 1
        for (name, _), (_, before) in zip(reversed(chain), reversed(chain[:-1])):
            start = min(max(before, last), bound)
            pieces[name] = bound - start
            bound = start
        pieces["drain start"] = bound - last
        for name, cycles in pieces.items():
            window[name] += cycles
    return stages, window, order


def report(path, per_alloc):
    plan, times, took = read_log(path)
    stages, window, order = breakdown(plan, times)
    first = times[order[0]]["beat_first"]
    last = times[order[-1]]["beat_last"]
    llrs = sum(a["E"] for a in plan.values())
    span = last - first + 1
    print(f"{path}: {len(plan)} allocations ({sum(a['retx'] for a in plan.values())} retransmissions), "
          f"{llrs} LLRs, window {span} cycles, {llrs / span:.2f} LLRs a cycle")
    if took and took != (llrs, span):
        print(f"  the log's own count is {took[0]} LLRs in {took[1]} cycles, which differs")
        return None
    if per_alloc:
        print(f"  {'id':>4} {'Qm':>3} {'lay':>3} {'E':>6} {'Ncb':>5} {'tx':>4} "
              + " ".join(f"{name.split()[0]:>8}" for name in ("place", "armed", "fill", "first", "last", "drain",
                                                               "done")))
        for i in sorted(plan, key=lambda j: times[j]["place"]):
            a, t = plan[i], times[i]
            print(f"  {i:4d} {a['qm']:3d} {a['layers']:3d} {a['E']:6d} {a['Ncb']:5d} {'retx' if a['retx'] else 'new':>4} "
                  f"{t['place']:8d} {t['armed']:8d} {t['fill_first']:8d} {t['beat_first']:8d} {t['beat_last']:8d} "
                  f"{t['drain']:8d} {t['done']:8d}")
    print(f"  {'stage of an allocation':28s} {'count':>6} {'mean':>8} {'total':>8}")
    for name in STAGES:
        values = stages[name]
        mean = sum(values) / len(values) if values else 0.0
        print(f"  {name:28s} {len(values):6d} {mean:8.1f} {sum(values):8d}")
    print(f"  {'window along the critical path':32s} {'cycles':>8} {'share':>7}")
    for name in WINDOW:
        print(f"  {name:32s} {window[name]:8d} {100.0 * window[name] / span:6.1f}%")
    total = sum(window.values())
    print(f"  {'sum':32s} {total:8d}")
    if total != span:
        print(f"  the pieces add up to {total}, not to the window of {span}")
        return None
    return dict(llrs=llrs, window=span, stages=stages, split=window)


def main():
    parser = argparse.ArgumentParser(description="Split the workload window by allocation stage")
    parser.add_argument("logs", nargs="+", help="bench or model logs with PLAN and RATE lines")
    parser.add_argument("--per-alloc", action="store_true", help="print the events of every allocation")
    args = parser.parse_args()
    failed = 0
    for path in args.logs:
        if report(path, args.per_alloc) is None:
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
