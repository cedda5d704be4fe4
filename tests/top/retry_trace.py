#!/usr/bin/env python3
import bisect
import collections
import sys


def load(path):
    samples, stages = [], {}
    decisions, claims, returns = {}, {}, {}
    pops = collections.defaultdict(list)
    rets = collections.defaultdict(list)
    drains = collections.defaultdict(list)
    levels = []
    opened = {}
    with open(path) as log:
        for line in log:
            word = line.split()
            if not word:
                continue
            if word[0] == "latency":
                samples.append((float(word[2]), float(word[1]), int(word[4]), int(word[6])))
            elif word[0] == "stages":
                stages[(float(word[1]), int(word[3]), int(word[7].rstrip(":")))] = (
                    int(word[5]), [float(x) for x in word[8:14]])
            elif word[0] == "rt":
                at = float(word[1])
                if word[2] == "level":
                    levels.append((at, int(word[4]), int(word[6]), int(word[8]), word[10]))
                    continue
                group, kind = int(word[2]), word[3]
                if kind == "dec":
                    decisions[(int(word[4]), int(word[5]), int(word[6]))] = (at, word[7])
                elif kind == "claim":
                    claims[(int(word[4]), int(word[5]), int(word[6]))] = at
                elif kind == "ret":
                    key = (int(word[4]), int(word[5]), int(word[6]))
                    returns[key] = at
                    rets[int(word[4])].append((at, int(word[7])))
                elif kind == "pop":
                    pops[int(word[4])].append(at)
                elif kind == "start":
                    opened[group] = (at, int(word[4]), int(word[5]))
                elif kind == "end" and group in opened:
                    began, queue, pending = opened.pop(group)
                    drains[group].append((began, at, queue, pending, word[5], int(word[7])))
    return samples, stages, decisions, claims, returns, pops, rets, drains, levels


def main():
    path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else 1500.0
    samples, stages, decisions, claims, returns, pops, rets, drains, levels = load(path)
    samples.sort(reverse=True)

    # The trace runs on simulation time and the samples on plan time, so the offset is taken
    # from direct decisions of traced completions, which come four cycles after the input.
    offsets = []
    for (start, queue, seq), (flow, spans) in stages.items():
        decided = decisions.get((queue, flow, seq))
        if decided and decided[1] == "direct":
            offsets.append(decided[0] - start - sum(spans[:3]))
        if len(offsets) >= 200:
            break
    offsets.sort()
    t0 = offsets[len(offsets) // 2] if offsets else 0.0
    print(f"trace offset {t0:.1f} ns from {len(offsets)} direct decisions, "
          f"spread {offsets[0] - t0:.1f} to {offsets[-1] - t0:.1f} ns" if offsets else "no offset")
    level_times = [x[0] for x in levels]

    # pop to return of every replay, per queue in order
    loops = collections.defaultdict(list)
    for queue in pops:
        for issued, (back, _) in zip(pops[queue], rets[queue]):
            loops[queue].append((issued, back - issued))

    over = sum(1 for s in samples if s[0] > limit)
    print(f"in-order samples {len(samples)}, above {limit:.0f} ns: {over}")
    for latency, start, queue, seq in samples[:count]:
        if (start, queue, seq) not in stages:
            print(f"{start:.1f} queue {queue} seq {seq}: {latency:.0f} ns, no stage record")
            continue
        flow, spans = stages[(start, queue, seq)]
        start += t0
        at_sched = start + sum(spans[:3])
        key = (queue, flow, seq)
        decided = decisions.get(key)
        group = queue % 3
        print(f"\n{start:.1f} queue {queue} flow {flow} seq {seq}: {latency:.0f} ns, stages "
              + " ".join(f"{x:.0f}" for x in spans))

        pushed = sum(1 for k, v in decisions.items() if k[0] == queue and v[1] == "retry" and v[0] < at_sched)
        retired = sum(w for t, w in rets[queue] if t < at_sched)
        in_flight = sum(1 for t in pops[queue] if t < at_sched) - sum(1 for t, _ in rets[queue] if t < at_sched)
        print(f"  at the scheduler input {at_sched - start:.0f} ns after arrival: backlog {pushed - retired}, "
              f"replays in flight {in_flight}")
        if decided:
            print(f"  decided {decided[1]} at +{decided[0] - start:.0f} ns")
        if key in claims:
            print(f"  parked, claimed at +{claims[key] - start:.0f} ns")
        if key in returns:
            print(f"  returned from the store at +{returns[key] - start:.0f} ns")
        for began, ended, drained, pending, why, parked in drains[group]:
            if ended >= start - 2000 and began <= start + latency:
                print(f"  drain of {drained}: +{began - start:.0f} to +{ended - start:.0f} ns "
                      f"({ended - began:.0f} ns), backlog {pending}, {why}, park FIFO {parked}")
        window = [d for t, d in loops[queue] if start - 3000 <= t <= start + latency]
        if window:
            print(f"  replay loops of queue {queue} near it: {len(window)}, "
                  f"{min(window):.0f} to {max(window):.0f} ns, mean {sum(window) / len(window):.0f} ns")
        first = bisect.bisect_left(level_times, start)
        last = bisect.bisect_right(level_times, start + latency)
        seen = levels[first:last]
        if seen:
            print(f"  store read FIFO {max(x[2] for x in seen)} and response queue {max(x[3] for x in seen)} at most, "
                  f"replay hold in {sum(1 for x in seen if x[4][-1] == '1')} of {len(seen)} samples")


if __name__ == "__main__":
    main()
