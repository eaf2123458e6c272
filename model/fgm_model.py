import dataclasses
import math

CORE_PERIOD_NS = 1000 / 1475
LINE_PERIOD_NS = 1.28
SLOTS = 20
FG_SLOT_COUNT = 8
MAX_SUB = 480
COUNT_LIMIT = (1 << 18) - 1

SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
TYPE_IDLE = 0x1E
TYPE_ORDERED = 0x4B
TAG_GROUP = 0x10
TAG_FG = 0x20
TAG_CHANNEL = 0x30
PATTERN = [0xA5, 0x5A, 0xC3, 0x3C, 0x96, 0x69]


@dataclasses.dataclass
class Format:
    fg_slots: int = 0x000FF
    n_sub: int = 480
    mf_frames: int = 32
    group_rows: int = 1023
    am_spacing: int = 16384
    n_channels: int = 24

    def fg_slot_list(self):
        return [slot for slot in range(SLOTS) if self.fg_slots >> slot & 1]

    @property
    def queue_depth(self):
        return 4 * (256 // self.n_channels)

    @property
    def rows_per_frame(self):
        return self.n_sub + 1

    @property
    def rows_per_multiframe(self):
        return self.rows_per_frame * self.mf_frames

    core_period_ns: float = CORE_PERIOD_NS

    @property
    def line_blocks_per_core_cycle(self):
        return 2 * self.core_period_ns / LINE_PERIOD_NS

    def line_blocks_per_multiframe(self):
        positions = self.rows_per_multiframe * SLOTS
        group_stream = positions * (1 + 1 / (SLOTS * self.group_rows))
        return group_stream / (1 - 1 / self.am_spacing)

    def core_cycles_per_multiframe(self):
        return self.line_blocks_per_multiframe() / self.line_blocks_per_core_cycle


# crc-8, x^8 + x^2 + x + 1, zero start, most significant bit first

def crc8(message, bits):
    crc = 0
    for i in range(bits - 1, -1, -1):
        feedback = (crc >> 7 & 1) ^ (message >> i & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def single_error_syndromes():
    table = {}
    for i in range(25):
        table[crc8(1 << i, 25)] = ("message", i)
    for j in range(8):
        table[1 << j] = ("crc", j)
    return table


def block(sync, payload_bytes):
    value = sync
    for i, byte in enumerate(payload_bytes):
        value |= (byte & 0xFF) << (2 + 8 * i)
    return value


def block_bytes(value):
    return [(value >> (2 + 8 * i)) & 0xFF for i in range(8)]


IDLE_BLOCK = block(SYNC_CONTROL, [TYPE_IDLE, 0, 0, 0, 0, 0, 0, 0])
ERROR_BLOCK = block(SYNC_CONTROL, [TYPE_IDLE] + [0xFE] * 7)


def marker_block(lane):
    return block(SYNC_CONTROL, [TYPE_ORDERED, lane] + PATTERN)


def group_overhead_block():
    return block(SYNC_CONTROL, [TYPE_ORDERED, TAG_GROUP] + PATTERN)


def fg_overhead_block(fg_index, page, frame):
    byte1 = TAG_FG + fg_index
    byte2 = (page << 7) | (frame & 0x1F)
    crc = crc8(byte1 << 8 | byte2, 16)
    return block(SYNC_CONTROL, [TYPE_ORDERED, byte1, byte2, crc, 0xC3, 0x3C, 0x96, 0x69])


def channel_overhead_block(channel, count):
    crc = crc8((count << 7) | channel, 25)
    payload = [TYPE_ORDERED, TAG_CHANNEL, channel & 0x7F, count & 0xFF,
               count >> 8 & 0xFF, count >> 16 & 0x03, crc, 0x69]
    return block(SYNC_CONTROL, payload)


def decode_channel_overhead(value, expected_channel, last_good, limit):
    # receiver rule: correct one bit, repeat the last good count otherwise,
    # then limit the result to p - 1 of the multiframe that it governs
    payload = block_bytes(value)
    channel = payload[2] & 0x7F
    count = payload[3] | payload[4] << 8 | (payload[5] & 0x03) << 16
    message = count << 7 | channel
    syndrome = crc8(message, 25) ^ payload[6]
    status = "good"
    if syndrome:
        where = single_error_syndromes().get(syndrome)
        if where is None:
            status = "uncorrectable"
        else:
            status = "corrected"
            if where[0] == "message":
                message ^= 1 << where[1]
            count = message >> 7
            channel = message & 0x7F
    if status != "uncorrectable" and channel != expected_channel:
        status = "uncorrectable"
    taken = count if status != "uncorrectable" else last_good
    taken = max(0, min(taken, limit))
    return taken, status


class Calendar:
    def __init__(self, name, fmt):
        self.name = name
        self.fmt = fmt
        self.entries = {}
        self.subslots = {}

    def assign(self, fg_index, sub, channel):
        if (fg_index, sub) in self.entries:
            raise ValueError(f"{self.name}: sub-slot {fg_index}/{sub} taken twice")
        self.entries[(fg_index, sub)] = channel

    def count_subslots(self):
        self.subslots = {}
        for channel in self.entries.values():
            self.subslots[channel] = self.subslots.get(channel, 0) + 1

    def channels(self):
        return sorted(set(self.entries.values()))

    def positions(self, channel=None):
        order = []
        for frame in range(self.fmt.mf_frames):
            for sub in range(self.fmt.n_sub):
                for fg_index in range(len(self.fmt.fg_slot_list())):
                    entry = self.entries.get((fg_index, sub))
                    if entry is not None and (channel is None or entry == channel):
                        order.append((frame, sub, fg_index, entry))
        return order

    def rule_violations(self):
        found = []
        n_sub = self.fmt.n_sub
        for channel in self.channels():
            for fg_index in range(FG_SLOT_COUNT):
                subs = sorted(s for (f, s), c in self.entries.items() if f == fg_index and c == channel)
                k = len(subs)
                if k < 2:
                    continue
                allowed = {n_sub // k, -(-n_sub // k)}
                gaps = [b - a for a, b in zip(subs, subs[1:])] + [subs[0] + n_sub - subs[-1]]
                if any(gap not in allowed for gap in gaps):
                    found.append((channel, fg_index, sorted(set(gaps))))
        return found

    def word_image(self):
        words = [0] * 240
        for (fg_index, sub), channel in self.entries.items():
            word = 30 * fg_index + sub // 16
            words[word] |= (0x80 | channel) << (8 * (sub % 16))
        return words

    def memh_lines(self, source):
        lines = [f"// generated by {source}, do not edit: calendar {self.name}"]
        for fg_index in range(FG_SLOT_COUNT):
            lines.append(f"@{fg_index * MAX_SUB:03x}")
            for sub in range(self.fmt.n_sub):
                channel = self.entries.get((fg_index, sub))
                lines.append("000" if channel is None else f"{0x80 | channel:03x}")
        lines.append(f"@{FG_SLOT_COUNT * MAX_SUB:03x}")
        for channel in range(128):
            lines.append(f"{self.subslots.get(channel, 0):03x}")
        return lines


def modulate(p, count, later_positions):
    # acc starts at zero, adds the count at each later position and
    # gives data when it reaches p - 1
    decisions = []
    acc = 0
    for _ in range(later_positions):
        acc += count
        if acc >= p - 1:
            acc -= p - 1
            decisions.append(True)
        else:
            decisions.append(False)
    return decisions


def multiframe_layout(fmt):
    # group stream of one multiframe: one entry a block, markers left out
    # and group overheads placed as if the multiframe started a group frame
    return [(row, slot) for row in range(fmt.rows_per_multiframe) for slot in range(SLOTS)]


def position_times(fmt, calendar, channel):
    # core cycle of each position of a channel within a multiframe
    slot_of = {i: s for i, s in enumerate(fmt.fg_slot_list())}
    scale = 1 / fmt.line_blocks_per_core_cycle
    group_scale = (1 + 1 / (SLOTS * fmt.group_rows)) / (1 - 1 / fmt.am_spacing)
    times = []
    for frame, sub, fg_index, _ in calendar.positions(channel):
        row = frame * fmt.rows_per_frame + sub + 1
        index = row * SLOTS + slot_of[fg_index]
        times.append(index * group_scale * scale)
    return times


def queue_needs(fmt, calendar, channel, count=None):
    # excess: most positions above the average in any window (queue runs low)
    # shortfall: most blocks that arrive in the longest gap between positions
    times = position_times(fmt, calendar, channel)
    if len(times) < 2:
        return 0.0, 0.0
    period = fmt.core_cycles_per_multiframe()
    p = len(times)
    if count is None:
        count = p - 1
    later = times[1:]
    decisions = modulate(p, count, len(later))
    data_times = [t for t, d in zip(later, decisions) if d]
    if not data_times:
        return 0.0, 0.0
    rate = count / period
    extended = data_times + [t + period for t in data_times]
    excess = 0.0
    shortfall = 0.0
    for i in range(len(data_times)):
        for j in range(i, i + len(data_times)):
            window = extended[j] - extended[i]
            excess = max(excess, (j - i + 1) - rate * window)
        gap = extended[i + 1] - extended[i]
        shortfall = max(shortfall, rate * gap - 1)
    return excess, shortfall


def ideal_figures(fmt, calendar):
    group = fmt.line_blocks_per_core_cycle * 1000
    blocks = sum(max(0, fmt.mf_frames * s - 1) for s in calendar.subslots.values())
    client = blocks / fmt.core_cycles_per_multiframe() * 1000
    return group, client


def simulate_counts(fmt, pages, rates, multiframes, start_mf=0, in_force="current", drop_aware=True, stop_mf=None):
    # transaction-level transmit side: client blocks arrive at a steady
    # rate (blocks per core cycle) from start_mf until stop_mf, the mapper
    # reads at the data positions, and the count is decided at row 0 of the
    # last frame of each multiframe for the channels on any page in use
    q = fmt.queue_depth
    period = fmt.core_cycles_per_multiframe()
    decide_at = (fmt.mf_frames - 1) / fmt.mf_frames
    channels = sorted(rates)
    counts = {c: [0] * (multiframes + 2) for c in channels}
    fill = {c: 0 for c in channels}
    previous_fill = {c: 0 for c in channels}
    phase = {c: 0.0 for c in channels}
    drops = {c: 0 for c in channels}
    dropped_since = {c: 0 for c in channels}
    empty_since = {c: 0 for c in channels}
    last_force = {c: 0 for c in channels}
    carry = {c: 0 for c in channels}
    decided = {c: 0 for c in channels}
    drain = {c: False for c in channels}
    empties = {c: 0 for c in channels}
    peak = {c: 0 for c in channels}
    for mf in range(multiframes):
        page = pages(mf)
        carrying_page = pages(mf + 1)
        target_page = pages(mf + 2)
        events = []
        for c in channels:
            times = position_times(fmt, page, c)
            p = fmt.mf_frames * page.subslots.get(c, 0)
            if times:
                decisions = modulate(p, counts[c][mf], len(times) - 1)
                events += [(t, 1, c) for t, d in zip(times[1:], decisions) if d]
            running = mf >= start_mf and (stop_mf is None or mf < stop_mf)
            if running and rates[c] > 0:
                t = phase[c]
                while t < period:
                    events.append((t, 0, c))
                    t += 1 / rates[c]
                phase[c] = t - period
        events.append((decide_at * period, 2, None))
        events.sort(key=lambda e: (e[0], e[1]))
        for t, kind, c in events:
            if kind == 0:
                if fill[c] >= q:
                    drops[c] += 1
                    dropped_since[c] += 1
                else:
                    fill[c] += 1
                    peak[c] = max(peak[c], fill[c])
            elif kind == 1:
                if fill[c] > 0:
                    fill[c] -= 1
                else:
                    empties[c] += 1
                    empty_since[c] += 1
            else:
                for ch in channels:
                    # a channel on none of the pages is not visited, so its next decision
                    # takes every term since its last one
                    if all(ch not in pg.subslots for pg in (page, carrying_page, target_page)):
                        counts[ch][mf + 2] = 0
                        continue
                    # reads since the previous decision: the last frame of the previous multiframe at the
                    # count then, the rest of this one at the count in force
                    force = counts[ch][mf] if in_force == "current" else counts[ch][mf + 1]
                    base = force - math.floor((force - last_force[ch]) / fmt.mf_frames)
                    change = fill[ch] - previous_fill[ch]
                    balance = dropped_since[ch] - empty_since[ch]
                    if drop_aware:
                        change += balance
                    value = base + change + math.floor((fill[ch] - 3 * q // 8) / 4) + carry[ch]
                    p_target = fmt.mf_frames * target_page.subslots.get(ch, 0)
                    limit = max(p_target - 1, 0)
                    count = max(0, min(value, limit))
                    # drain: from a decision with nothing written, read, dropped or found empty,
                    # and while the fill does not rise, the queue less the reads still due is sent
                    quiet = force == 0 and last_force[ch] == 0 and fill[ch] == previous_fill[ch] and balance == 0
                    drain[ch] = quiet or (drain[ch] and fill[ch] <= previous_fill[ch] and balance == 0)
                    if drain[ch]:
                        count = max(0, min(fill[ch] - force - decided[ch], limit))
                        carry[ch] = 0
                    else:
                        carry[ch] = min(value - limit, 15) if value > limit and limit > 0 else 0
                    decided[ch] = min(count, 2047)
                    counts[ch][mf + 2] = count if ch in carrying_page.subslots else 0
                    previous_fill[ch] = fill[ch]
                    last_force[ch] = force
                    dropped_since[ch] = 0
                    empty_since[ch] = 0
    return counts, drops, empties, peak


def workload_calendar(fmt):
    # every channel takes the same sub-slots in all eight fg slots, so its
    # positions come eight in a row: the worst burst that the rule allows
    calendar = Calendar("workload", fmt)
    n = fmt.n_channels
    if fmt.n_sub % n:
        raise ValueError(f"{n} channels do not share {fmt.n_sub} sub-slots evenly")
    for channel in range(n):
        for fg_index in range(FG_SLOT_COUNT):
            for sub in range(channel, fmt.n_sub, n):
                calendar.assign(fg_index, sub, channel)
    calendar.count_subslots()
    return calendar


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["figures", "burst", "syndromes", "ramp"])
    args = parser.parse_args()
    fmt = Format(mf_frames=2)
    calendar = workload_calendar(fmt)
    if args.what == "figures":
        group, client = ideal_figures(fmt, calendar)
        print(f"group_blocks_per_kcycle {group:.1f}")
        print(f"client_blocks_per_kcycle {client:.1f}")
        print(f"core_cycles_per_multiframe {fmt.core_cycles_per_multiframe():.1f}")
    elif args.what == "burst":
        for channel in (0, fmt.n_channels - 1):
            excess, shortfall = queue_needs(fmt, calendar, channel)
            print(f"channel {channel} excess {excess:.2f} shortfall {shortfall:.2f} q {fmt.queue_depth}")
    elif args.what == "syndromes":
        table = single_error_syndromes()
        print(f"{len(table)} distinct single-bit syndromes, all odd: "
              f"{all(bin(s).count('1') % 2 for s in table)}")
    else:
        rates = {c: (fmt.mf_frames * calendar.subslots[c] - 1) / fmt.core_cycles_per_multiframe()
                 for c in calendar.channels()}
        for in_force in ("current", "previous"):
            for drop_aware in (False, True):
                counts, _, _, _ = simulate_counts(fmt, lambda m: calendar, rates, 60,
                                                  in_force=in_force, drop_aware=drop_aware)
                settled = next((m for m, v in enumerate(counts[0]) if v == counts[0][-1] and m > 2), None)
                print(in_force, "with drops" if drop_aware else "without drops", counts[0][:10], "settled at", settled)


if __name__ == "__main__":
    main()
