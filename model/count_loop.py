# loop sketch of the transmit count rule: the current rule, the rule with the read
# estimate R alone, the candidate with R and the carried excess E (cap 15 or 4),
# and either with the empty reads since the previous decision taken out (+u)
import argparse
import dataclasses
import heapq
import math
import random

import fgm_model as fm
import make_cases

READABLE_DELAY = 6
EXCESS_LIMIT = 15
RULES = ["current", "reads", "candidate", "candidate+u", "cap4", "cap4+u"]


@dataclasses.dataclass
class Client:
    share: float
    start_mf: int = 0
    step_mf: int = -1
    step_share: float = 0.0
    stop_mf: int = -1

    def share_at(self, mf):
        if mf < self.start_mf or 0 <= self.stop_mf <= mf:
            return 0.0
        if 0 <= self.step_mf <= mf:
            return self.step_share
        return self.share


def limit(fmt, page, channel):
    return max(fmt.mf_frames * page.subslots.get(channel, 0) - 1, 0)


def decide(rule, state, fill, dropped, empty, count_now, p_next):
    q_target = state["target"]
    term = math.floor((fill - q_target) / 4)
    change = fill - state["fill"] + dropped
    if rule == "current":
        total = count_now + change + term
    else:
        mf_frames = state["mf_frames"]
        reads = count_now - math.floor((count_now - state["count"]) / mf_frames)
        state["estimate"] = reads + change - empty
        total = reads + change + term
        if rule != "reads":
            total += state["excess"]
        if rule.endswith("+u"):
            total -= empty
    excess = 0
    if rule not in ("current", "reads") and total > p_next and p_next > 0:
        excess = min(total - p_next, 4 if rule.startswith("cap4") else EXCESS_LIMIT)
    state.update(fill=fill, count=count_now, excess=excess)
    return max(0, min(total, p_next))


def run(fmt, pages, client, multiframes, rule, seed=1, full=False, target=None, jitter=4,
        channel=0, capacity=None):
    # one channel (0) is followed; its client is a paced source whose readable
    # time varies by up to jitter cycles for the staging behind mapper reads
    rng = random.Random(seed)
    q = fmt.queue_depth
    period = fmt.core_cycles_per_multiframe()
    decide_at = (fmt.mf_frames - 1) / fmt.mf_frames * period
    if capacity is None:
        capacity = limit(fmt, pages(0), channel)
    counts = [0] * (multiframes + 2)
    state = dict(fill=0, count=0, excess=0, mf_frames=fmt.mf_frames,
                 target=3 * q // 8 if target is None else target)
    readable = q if full else 0
    pending = []
    phase = rng.random()
    dropped = empty = 0
    log = []
    for mf in range(multiframes):
        page = pages(mf)
        times = fm.position_times(fmt, page, channel)
        reads = []
        if times:
            p = fmt.mf_frames * page.subslots[channel]
            decisions = fm.modulate(p, counts[mf], len(times) - 1)
            reads = [mf * period + t for t, d in zip(times[1:], decisions) if d]
        share = client.share_at(mf)
        rate = share * capacity / period
        arrivals = []
        if rate > 0:
            t = phase
            while t < period:
                arrivals.append(mf * period + t)
                t += 1 / rate
            phase = t - period
        events = [(t, 1) for t in reads] + [(t, 0) for t in arrivals] + [(mf * period + decide_at, 2)]
        events.sort()
        low = q
        high = 0
        mf_drops = mf_empty = 0
        for t, kind in events:
            while pending and pending[0] <= t:
                heapq.heappop(pending)
                readable += 1
            if kind == 0:
                if readable + len(pending) >= q:
                    dropped += 1
                    mf_drops += 1
                else:
                    heapq.heappush(pending, t + READABLE_DELAY + rng.uniform(0, jitter))
                    high = max(high, readable + len(pending))
            elif kind == 1:
                if readable > 0:
                    readable -= 1
                    low = min(low, readable)
                else:
                    empty += 1
                    mf_empty += 1
                    low = 0
            else:
                carrying = pages(mf + 1)
                p_next = limit(fmt, pages(mf + 2), channel)
                value = decide(rule, state, readable, dropped, empty, counts[mf], p_next)
                counts[mf + 2] = value if channel in carrying.subslots else 0
                log.append(dict(mf=mf, fill=readable, excess=state["excess"], count=counts[mf + 2],
                                estimate=state.get("estimate"), seen_empty=empty))
                dropped = empty = 0
        log[-1].update(drops=mf_drops, empty=mf_empty, low=low, high=high, rate=share * capacity,
                       in_force=counts[mf])
    return counts, log


def cases():
    by_name = {c.name: c for c in make_cases.calendars(24)}
    return by_name


def with_channels(calendar, n_channels, mf_frames=None):
    fmt = dataclasses.replace(calendar.fmt, n_channels=n_channels,
                              mf_frames=mf_frames or calendar.fmt.mf_frames)
    copy = fm.Calendar(calendar.name, fmt)
    copy.entries = dict(calendar.entries)
    copy.count_subslots()
    copy.subslots.update({c: s for c, s in calendar.subslots.items() if c in copy.subslots})
    return copy


def summary(log, start, end=None):
    part = [x for x in log[start:end]]
    if not part:
        return "no multiframes"
    fills = [x["fill"] for x in part]
    return (f"drops {sum(x['drops'] for x in part)} empty {sum(x['empty'] for x in part)} "
            f"fill {min(fills)}..{max(fills)} low {min(x['low'] for x in part)} "
            f"peak {max(x['high'] for x in part)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--page", default="wide")
    parser.add_argument("--channels", type=int, default=24)
    parser.add_argument("--mf-frames", type=int, default=None)
    parser.add_argument("--rule", default="candidate", choices=RULES)
    parser.add_argument("--share", type=float, default=0.998)
    parser.add_argument("--step-mf", type=int, default=-1)
    parser.add_argument("--step-share", type=float, default=0.0)
    parser.add_argument("--stop-mf", type=int, default=-1)
    parser.add_argument("--start-mf", type=int, default=0)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--target", type=int, default=None)
    parser.add_argument("--multiframes", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--split", type=int, default=150)
    parser.add_argument("--switch", choices=["none", "shrink", "added"], default="none")
    parser.add_argument("--channel", type=int, default=0)
    parser.add_argument("--capacity", type=int, default=None)
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--estimate", action="store_true")
    args = parser.parse_args()
    by_name = cases()
    page = with_channels(by_name[args.page], args.channels, args.mf_frames)
    pages = lambda m: page

    # shrink: page b from multiframe 100 to 139, a otherwise; added: b from 60
    if args.switch == "shrink":
        pages = lambda m: by_name["pages_b"] if 100 <= m < 140 else by_name["pages_a"]
    elif args.switch == "added":
        pages = lambda m: by_name["pages_b"] if m >= 60 else by_name["pages_a"]
    fmt = pages(0).fmt
    client = Client(args.share, args.start_mf, args.step_mf, args.step_share, args.stop_mf)
    _, log = run(fmt, pages, client, args.multiframes, args.rule, args.seed,
                 args.full, args.target, channel=args.channel, capacity=args.capacity)
    if args.trace:
        for x in log:
            print(x)
    split = args.split
    if args.estimate and args.rule != "current":
        # R - U + F - F' + D against the client's blocks a multiframe, from the fourth decision
        later = log[3:]
        errors = [x["estimate"] - x["rate"] for x in later]
        low = [x for x in later if x["seen_empty"] and x["count"] < x["rate"] - 0.5
               and x["fill"] >= 3 * fmt.queue_depth // 8]
        print(f"estimate - rate {min(errors):.1f}..{max(errors):.1f}; "
              f"decisions after empty reads {sum(1 for x in later if x['seen_empty'])}, "
              f"count below the rate with F >= T {len(low)}")
    print(f"first {split}: {summary(log, 0, split)}; after: {summary(log, split)}")


if __name__ == "__main__":
    main()
