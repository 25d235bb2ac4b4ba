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


def compare(pairs, limit):
    """Mean stage times and window split of bench and model logs side by side."""
    totals = {}
    for bench_path, model_path in pairs:
        for side, path in (("bench", bench_path), ("model", model_path)):
            plan, times, _ = read_log(path)
            stages, window, order = breakdown(plan, times)
            span = times[order[-1]]["beat_last"] - times[order[0]]["beat_first"] + 1
            entry = totals.setdefault(side, dict(window=0, llrs=0, stages={s: [] for s in STAGES},
                                                 split=dict.fromkeys(WINDOW, 0)))
            entry["window"] += span
            entry["llrs"] += sum(a["E"] for a in plan.values())
            for name in STAGES:
                entry["stages"][name] += stages[name]
            for name in WINDOW:
                entry["split"][name] += window[name]
        bench_plan = read_log(bench_path)[0]
        if [(a["E"], a["qm"], a["Ncb"]) for a in bench_plan.values()] != \
                [(a["E"], a["qm"], a["Ncb"]) for a in read_log(model_path)[0].values()]:
            raise SystemExit(f"{bench_path} and {model_path} hold different plans")
        print(f"{bench_path} against {model_path}")
    bench, model = totals["bench"], totals["model"]
    print(f"  {'mean cycles of an allocation':32s} {'bench':>8} {'model':>8} {'model/bench':>12}")
    worst = 0.0
    for name in STAGES:
        b, m = (sum(v) / len(v) if v else 0.0 for v in (bench["stages"][name], model["stages"][name]))
        ratio = m / b if b else float("nan")
        print(f"  {name:32s} {b:8.1f} {m:8.1f} {ratio:12.3f}")
    print(f"  {'window along the critical path':32s} {'bench':>8} {'model':>8} {'model/bench':>12}")
    for name in WINDOW:
        b, m = bench["split"][name], model["split"][name]
        print(f"  {name:32s} {b:8d} {m:8d} {m / b if b else float('nan'):12.3f}")
    ratio = model["window"] / bench["window"]
    print(f"  {'window':32s} {bench['window']:8d} {model['window']:8d} {ratio:12.3f}")
    print(f"  {'LLRs a cycle':32s} {bench['llrs'] / bench['window']:8.2f} {model['llrs'] / model['window']:8.2f}")
    worst = abs(ratio - 1.0)
    if worst > limit:
        print(f"  the windows differ by {100 * worst:.1f}%, more than {100 * limit:.1f}%")
        return 1
    print(f"  the windows agree within {100 * limit:.1f}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Split the workload window by allocation stage")
    parser.add_argument("logs", nargs="+", help="bench or model logs with PLAN and RATE lines")
    parser.add_argument("--per-alloc", action="store_true", help="print the events of every allocation")
    parser.add_argument("--compare", action="store_true",
                        help="take the logs as bench and model pairs and add them up side by side")
    parser.add_argument("--limit", type=float, default=0.03, help="largest window difference in --compare")
    args = parser.parse_args()
    if args.compare:
        if len(args.logs) % 2:
            raise SystemExit("--compare takes bench and model logs in pairs")
        return compare(list(zip(args.logs[::2], args.logs[1::2])), args.limit)
    failed = 0
    for path in args.logs:
        if report(path, args.per_alloc) is None:
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
