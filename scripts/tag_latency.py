#!/usr/bin/env python3
"""Adds up the tag-latency probe's lines in a bench folder's run logs and holds the largest
latency without contention on each side to a bound.  Usage: scripts/tag_latency.py OBJ_DIR BOUND"""
import glob, re, sys

COUNT = re.compile(r"PROBE TAG_LATENCY (read|write) lookups (\d+) unmatched (\d+)\n?")
BINS = re.compile(r"PROBE TAG_LATENCY (read|write) round_trip (\d+(?:\+\d+)?) (all|uncontended) (total|data|send|partition)((?: -?\d+:\d+)*)\n?")
SIDES = ("read", "write")


def order(round_trip):
    return tuple(int(part) for part in round_trip.split("+"))


def spread(counts):
    values = sorted(counts)
    total = sum(counts.values())
    middle = (total - 1) // 2
    seen = 0
    for value in values:
        seen += counts[value]
        if seen > middle:
            return values[0], value, values[-1], total


def merge(into, counts):
    for value, number in counts.items():
        into[value] = into.get(value, 0) + number


obj, bound = sys.argv[1], int(sys.argv[2])
logs = sorted(glob.glob(f"{obj}/run_*.log"))
if not logs:
    sys.exit("tag latency: FAIL, no run log in " + obj)

# read every log
bins = {}
lookups = dict.fromkeys(SIDES, 0)
failed = False
for log in logs:
    seen = set()
    for line in open(log):
        if not line.startswith("PROBE TAG_LATENCY"):
            continue
        count, histogram = COUNT.fullmatch(line), BINS.fullmatch(line)
        if count:
            side = count.group(1)
            seen.add(side)
            lookups[side] += int(count.group(2))
            if int(count.group(3)):
                print(f"tag latency: FAIL, {count.group(3)} {side} lookups or results with no line in {log}")
                failed = True
        elif histogram:
            side, round_trip, group, measure, pairs = histogram.groups()
            counts = bins.setdefault((side, group, measure), {}).setdefault(round_trip, {})
            for pair in pairs.split():
                cycles, number = map(int, pair.split(":"))
                counts[cycles] = counts.get(cycles, 0) + number
        else:
            print(f"tag latency: FAIL, unparsed line in {log}: {line.rstrip()}")
            failed = True
    for side in SIDES:
        if side not in seen:
            print(f"tag latency: FAIL, no {side} line in {log}")
            failed = True

# report each side by round trip, then hold the lookups without contention to the bound
for side in SIDES:
    results = sum(sum(counts.values()) for counts in bins.get((side, "all", "total"), {}).values())
    print(f"{side}: {lookups[side]} lookups and {results} results in {len(logs)} runs")
    for group, title in (("all", "every lookup"), ("uncontended", "without contention")):
        totals = bins.get((side, group, "total"), {})
        for round_trip in sorted(totals, key=order):
            shortest, median, largest, number = spread(totals[round_trip])
            text = f"  {title}, round trip {round_trip}: {number} lookups, shortest {shortest}, median {median}, largest {largest} cycles"
            if group == "uncontended":
                parts = []
                for measure in ("data", "send", "partition"):
                    low, mid, high, _ = spread(bins[(side, group, measure)][round_trip])
                    parts.append(f"{measure} {low}/{mid}/{high}")
                text += " (" + ", ".join(parts) + ")"
            print(text)
    uncontended = {}
    for counts in bins.get((side, "uncontended", "total"), {}).values():
        merge(uncontended, counts)
    if not uncontended:
        print(f"FAIL {side}: no lookup without contention")
        failed = True
        continue
    shortest, median, largest, number = spread(uncontended)
    verdict = "ok  " if largest <= bound else "FAIL"
    failed |= largest > bound
    print(f"{verdict} {side}: without contention shortest {shortest}, median {median}, largest {largest} cycles over {number} lookups (bound {bound})")
print("tag latency: " + ("FAIL" if failed else "passed"))
sys.exit(1 if failed else 0)
