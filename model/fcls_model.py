"""Record-level reference model of the Fitzroy-CLS cluster concentrator.

The model takes the hits of a case in the order the chip admits them and returns the records, their
order groups and the counters. It works in crossings, not core cycles. Crossing 0 is beat 0 of slot 0,
where every case sends its first bcr, and slot n carries beats 0 to 4 at crossings 5n to 5n + 4. A hit
is taken to reach admission ADMISSION_ALLOWANCE crossings after the last beat of its frame, and the
close of crossing T happens when the core's count reaches T + L (later while a raised latency holds the
closes back).

Lateness, the stamp mapping and the epoch base of each close are worked out again with the admission
moved MARGIN crossings either way, with the latency writes moved MARGIN crossings either way, and with
the closes after a lowered latency catching up at only SLOW_CLOSES per crossing. A hit or record whose
outcome changes is reported as ambiguous. The case generator keeps every case free of ambiguity, so the
records never hinge on timing inside a crossing.

The row buffers are modelled entry by entry: one entry per pixel column and half, eviction of a replaced
entry whose crossing is K or later into an eviction buffer of EVICT_ENTRIES entries, freed once its
crossing is older than K, and a drop when the buffer is full. The sweep is taken as ideal, so an entry
is gone once its age reaches 8192 crossings. Replacing an entry whose age lies between 8192 + L and the
sweep's worst-case bound is reported as ambiguous, because an entry that the sweep has not reached yet
would move to the eviction buffer there.

Within one frame slot the four ports are admitted round-robin, the pointer moving past the port just
served. The order only matters when the eviction buffer overflows. It is exact for one port and an
approximation for several, since the receivers' synchronizers can present the hits of one slot a cycle
apart.
"""

from dataclasses import dataclass, field

FRAME_BEATS = 5
ADMISSION_ALLOWANCE = 2
MARGIN = 3
CLOSE_SLIP = 2
SLOW_CLOSES = 2

SWEEP_AGE = 8192
SWEEP_BOUND = 13108
EVICT_ENTRIES = 32
STAMP_MOD = 256

CHIP_COLUMNS = 400
CHIP_ROWS = 192
IDLE_COLUMN = 511
PIXEL_COLUMNS = 800
GAP_ROWS = (191, 192)

QUEUE_SAFE = 200
RECORD_CROSSINGS = 3

SPAN_MAX = 7
SIZE_MAX = 7
COUNT_MAX = 31
CHARGE_MAX = 127
WRAP_LIMIT = 128


class ModelError(Exception):
    pass


def effective_latency(value):
    value &= 31
    return value if value else 1


def hit_word(column, row, charge, stamp):
    return (column << 21) | (row << 12) | ((charge & 15) << 8) | (stamp & 255)


def split_word(word):
    return (word >> 21) & 511, (word >> 12) & 511, (word >> 8) & 15, word & 255


def is_idle(word):
    return (word >> 21) & 511 == IDLE_COLUMN


def is_invalid(word):
    column, row, _, _ = split_word(word)
    return column != IDLE_COLUMN and (column >= CHIP_COLUMNS or row >= CHIP_ROWS)


def remap(port, column, row):
    """Pixel index (p, q) and grid cell (x, y, wide, tall) of a chip pixel."""
    if port == 0:
        p, q = column, row
        x, wide = column, column == 399
    elif port == 1:
        p, q = 400 + column, row
        x, wide = (401, True) if column == 0 else (402 + column, False)
    elif port == 2:
        p, q = 399 - column, 383 - row
        x, wide = (399, True) if column == 0 else (399 - column, False)
    else:
        p, q = 799 - column, 383 - row
        x, wide = (401, True) if column == 399 else (801 - column, False)
    if port < 2:
        y, tall = row, row == 191
    else:
        y, tall = (193, True) if row == 191 else (385 - row, False)
    return p, q, x, y, wide, tall


def chip_pixel(p, q):
    """Port, column and row of pixel index (p, q)."""
    if q < 192:
        return (0, p, q) if p < 400 else (1, p - 400, q)
    if p < 400:
        return 2, 399 - p, 383 - q
    return 3, 799 - p, 383 - q


def pack_record(first, span, min_x, min_y, x_size, y_size, count, charge):
    return ((first & 255) << 40 | (span & 7) << 37 | (min_x & 1023) << 27 | (min_y & 511) << 18
            | (x_size & 7) << 15 | (y_size & 7) << 12 | (count & 31) << 7 | (charge & 127))


def unpack_record(record):
    return {
        "first": (record >> 40) & 255,
        "span": (record >> 37) & 7,
        "min_x": (record >> 27) & 1023,
        "min_y": (record >> 18) & 511,
        "x_size": (record >> 15) & 7,
        "y_size": (record >> 12) & 7,
        "count": (record >> 7) & 31,
        "charge": record & 127,
    }


def compare_records(expected, seen, exact=True):
    """Check records seen at the port against (group, record) pairs.

    Records must leave with non-decreasing group, in any order inside a group. With exact set, the
    records seen must equal the expected ones as multisets; otherwise each one seen must be expected.
    Returns a list of problems, empty when the records agree.
    """
    problems = []
    groups = {}
    for group, record in expected:
        groups.setdefault(record, []).append(group)
    for values in groups.values():
        values.sort()
    last_group = None
    for index, record in enumerate(seen):
        if not groups.get(record):
            problems.append("record %d %012x not expected" % (index, record))
            continue
        group = groups[record].pop(0)
        if last_group is not None and group < last_group:
            problems.append("record %d %012x in group %d after group %d" % (index, record, group, last_group))
        last_group = group if last_group is None else max(last_group, group)
    if exact:
        missing = sum(len(values) for values in groups.values())
        if missing:
            problems.append("%d expected records not seen" % missing)
    return problems


class Timeline:
    """Latency, newest closed crossing K and epoch base B for every crossing of a case."""

    def __init__(self, latency, latency_events, bcr_crossings, end, shift=0, slow=False):
        self.end = end
        values = [effective_latency(latency)] * (end + 1)
        for crossing, value in sorted(latency_events):
            start = min(max(0, crossing + shift), end + 1)
            for t in range(start, end + 1):
                values[t] = effective_latency(value)
        self.latency = values

        self.closed = []
        self.close_time = {}
        newest = -1 - values[0]
        for t in range(end + 1):
            target = t - values[t]
            steps = 0
            while newest < target and not (slow and steps == SLOW_CLOSES):
                newest += 1
                steps += 1
                self.close_time[newest] = t
            self.closed.append(newest)

        self.base = []
        bcrs = sorted(bcr_crossings)
        current = None
        index = 0
        for t in range(end + 1):
            while index < len(bcrs) and bcrs[index] <= t:
                current = bcrs[index]
                index += 1
            self.base.append(current)

    def clamp(self, t):
        return min(max(t, 0), self.end)

    def K(self, t):
        return self.closed[self.clamp(t)]

    def B(self, t):
        return self.base[self.clamp(t)]

    def extended(self, t, stamp):
        base = self.B(t)
        if base is None:
            raise ModelError("hit admitted before the first bcr")
        return t - ((t - base - stamp) % STAMP_MOD)


@dataclass
class Hit:
    slot: int
    port: int
    word: int
    index: int = 0
    admission: int = 0
    p: int = 0
    q: int = 0
    x: int = 0
    y: int = 0
    wide: bool = False
    tall: bool = False
    charge: int = 0
    stamp: int = 0
    extended: int = 0
    fate: str = ""
    tag: object = None


@dataclass
class Cluster:
    min_x: int
    max_x: int
    min_y: int
    max_y: int
    count: int
    charge: int
    first: int
    last: int
    labels: int
    hits: list = field(default_factory=list)


@dataclass
class Result:
    records: list
    hits: list
    counters: dict
    stats: dict
    ambiguities: list
    exact_counters: bool = True
    exact_records: bool = True
    notes: list = field(default_factory=list)


def admission_order(hits):
    """Hits in admission order: by slot, then round-robin over the ports."""
    by_slot = {}
    for hit in hits:
        by_slot.setdefault(hit.slot, {})
        if hit.port in by_slot[hit.slot]:
            raise ModelError("two hits on port %d in slot %d" % (hit.port, hit.slot))
        by_slot[hit.slot][hit.port] = hit
    order = []
    pointer = 0
    for slot in sorted(by_slot):
        ports = by_slot[slot]
        for step in range(4):
            port = (pointer + step) % 4
            if port in ports:
                order.append(ports[port])
        served = [(pointer + step) % 4 for step in range(4) if (pointer + step) % 4 in ports]
        if served:
            pointer = (served[-1] + 1) % 4
    return order


class Model:
    def __init__(self, latency, hits, bcr_crossings, latency_events=(), end=None,
                 evict_entries=EVICT_ENTRIES, check_margins=True, latency_margin=MARGIN):
        self.latency = latency
        self.bcr_crossings = sorted(bcr_crossings)
        self.latency_events = sorted(latency_events)
        self.evict_entries = evict_entries
        self.check_margins = check_margins
        self.latency_margin = latency_margin
        last_slot = max([hit.slot for hit in hits], default=0)
        self.end = end if end is not None else FRAME_BEATS * (last_slot + 1) + 64
        self.hits = hits

    def run(self):
        timeline = Timeline(self.latency, self.latency_events, self.bcr_crossings, self.end)
        variants = []
        if self.check_margins and self.latency_events:
            for shift in sorted({-self.latency_margin, 0, self.latency_margin}):
                for slow in (False, True):
                    if shift == 0 and not slow:
                        continue
                    variants.append(Timeline(self.latency, self.latency_events, self.bcr_crossings,
                                             self.end, shift, slow))
        ambiguities = []
        counters = {"hits_taken": 0, "late_hits": 0, "invalid_hits": 0, "evict_drops": 0}

        # admission times and fates
        order = []
        for index, hit in enumerate(admission_order(self.hits)):
            hit.index = index
            order.append(hit)
            if is_idle(hit.word):
                hit.fate = "idle"
                continue
            if is_invalid(hit.word):
                hit.fate = "invalid"
                counters["invalid_hits"] += 1
                continue
            column, row, charge, stamp = split_word(hit.word)
            hit.p, hit.q, hit.x, hit.y, hit.wide, hit.tall = remap(hit.port, column, row)
            hit.charge = charge
            hit.stamp = stamp
            hit.admission = FRAME_BEATS * hit.slot + FRAME_BEATS - 1 + ADMISSION_ALLOWANCE
            if hit.admission > self.end:
                raise ModelError("hit in slot %d after the end of the case" % hit.slot)
            hit.extended = timeline.extended(hit.admission, stamp)
            late = hit.extended <= timeline.K(hit.admission)
            hit.fate = "late" if late else "taken"
            for other in [timeline] + variants:
                for moved in (hit.admission - MARGIN, hit.admission, hit.admission + MARGIN):
                    if not self.check_margins:
                        continue
                    extended = other.extended(moved, stamp)
                    if extended != hit.extended or (extended <= other.K(moved)) != late:
                        ambiguities.append(("hit", hit.index, "slot %d port %d: lateness or crossing "
                                            "depends on timing" % (hit.slot, hit.port)))
                        break
                else:
                    continue
                break

        # crossing by crossing: closes first, then admissions
        admitted = {}
        for hit in order:
            if hit.fate in ("taken", "late"):
                admitted.setdefault(hit.admission, []).append(hit)

        row_buffer = {}
        evicted = []
        parent = {}
        clusters = {}
        records = []
        live_labels = 0
        stats = {"max_evict_entries": 0, "max_live_labels": 0, "max_live_clusters": 0, "evictions": 0}
        close_times = sorted((time, crossing) for crossing, time in timeline.close_time.items()
                             if crossing >= 0)
        close_index = 0

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        def complete(crossing, time):
            nonlocal live_labels
            done = [root for root, cluster in clusters.items() if cluster.last <= crossing - 1]
            for root in sorted(done, key=lambda r: clusters[r].hits[0]):
                cluster = clusters.pop(root)
                if crossing - 1 - cluster.last >= WRAP_LIMIT:
                    raise ModelError("cluster of hit %d completes more than 128 crossings late" % root)
                if cluster.last - cluster.first >= WRAP_LIMIT:
                    raise ModelError("cluster of hit %d spans 128 crossings or more" % root)
                live_labels -= cluster.labels
                base = timeline.B(time)
                if self.check_margins:
                    for other in [timeline] + variants:
                        moment = other.close_time.get(crossing)
                        if moment is None or any(other.B(moment + slip) != base
                                                 for slip in range(CLOSE_SLIP + 1)):
                            ambiguities.append(("record", root, "close of crossing %d meets a bcr" % crossing))
                            break
                record = pack_record(
                    cluster.first - base,
                    min(cluster.last - cluster.first, SPAN_MAX),
                    cluster.min_x, cluster.min_y,
                    min(cluster.max_x - cluster.min_x, SIZE_MAX),
                    min(cluster.max_y - cluster.min_y, SIZE_MAX),
                    min(cluster.count, COUNT_MAX),
                    min(cluster.charge, CHARGE_MAX))
                records.append({"group": crossing, "record": record, "close_time": time,
                                "hits": sorted(cluster.hits), "count": cluster.count,
                                "charge": cluster.charge, "span": cluster.last - cluster.first,
                                "x_cells": cluster.max_x - cluster.min_x + 1,
                                "y_cells": cluster.max_y - cluster.min_y + 1})

        for time in range(self.end + 1):
            while close_index < len(close_times) and close_times[close_index][0] == time:
                complete(close_times[close_index][1], time)
                close_index += 1
            for hit in admitted.get(time, []):
                if hit.fate == "late":
                    counters["late_hits"] += 1
                    continue
                counters["hits_taken"] += 1
                newest_closed = timeline.K(time)
                evicted = [entry for entry in evicted if entry[2] >= newest_closed]

                # neighbour search
                neighbours = []
                halves = [hit.q >= 192]
                if hit.q in GAP_ROWS:
                    halves.append(not halves[0])
                for column in (hit.p - 1, hit.p, hit.p + 1):
                    if not 0 <= column < PIXEL_COLUMNS:
                        continue
                    for half in halves:
                        entry = row_buffer.get((column, half))
                        if entry is None or time - entry[2] >= SWEEP_AGE:
                            continue
                        if abs(entry[1] - hit.q) <= 1 and abs(entry[2] - hit.extended) <= 1:
                            neighbours.append(entry[3])
                for entry in evicted:
                    if (abs(entry[0] - hit.p) <= 1 and abs(entry[1] - hit.q) <= 1
                            and abs(entry[2] - hit.extended) <= 1):
                        neighbours.append(entry[3])

                # cluster update
                parent[hit.index] = hit.index
                roots = sorted({find(index) for index in neighbours})
                for root in roots:
                    if root not in clusters:
                        raise ModelError("hit %d meets a completed cluster" % hit.index)
                new = Cluster(hit.x, hit.x + hit.wide, hit.y, hit.y + hit.tall, 1, hit.charge,
                              hit.extended, hit.extended, 0 if roots else 1, [hit.index])
                if not roots:
                    live_labels += 1
                for root in roots:
                    old = clusters.pop(root)
                    parent[root] = hit.index
                    new.min_x = min(new.min_x, old.min_x)
                    new.max_x = max(new.max_x, old.max_x)
                    new.min_y = min(new.min_y, old.min_y)
                    new.max_y = max(new.max_y, old.max_y)
                    new.count += old.count
                    new.charge += old.charge
                    new.first = min(new.first, old.first)
                    new.last = max(new.last, old.last)
                    new.labels += old.labels
                    new.hits += old.hits
                clusters[hit.index] = new

                # row buffer write and eviction
                key = (hit.p, hit.q >= 192)
                old = row_buffer.get(key)
                if old is not None:
                    age = time - old[2]
                    if SWEEP_AGE + timeline.latency[time] < age < SWEEP_BOUND and self.check_margins:
                        ambiguities.append(("hit", hit.index, "replaces an entry of age %d that the sweep "
                                            "may not have cleared" % age))
                    if age < SWEEP_AGE and old[2] >= newest_closed:
                        stats["evictions"] += 1
                        if len(evicted) < self.evict_entries:
                            evicted.append(old)
                        else:
                            counters["evict_drops"] += 1
                row_buffer[key] = (hit.p, hit.q, hit.extended, hit.index)
                stats["max_evict_entries"] = max(stats["max_evict_entries"], len(evicted))
                stats["max_live_labels"] = max(stats["max_live_labels"], live_labels)
                stats["max_live_clusters"] = max(stats["max_live_clusters"], len(clusters))

        if clusters:
            raise ModelError("%d clusters still open at the end of the case" % len(clusters))

        counters["lost_hits"] = counters["late_hits"] + counters["invalid_hits"] + counters["evict_drops"]
        counters["records"] = len(records)
        result = Result(records, order, counters, stats, ambiguities)

        # record queue fill
        serializer_free = 0
        starts = []
        for record in records:
            start = max(record["close_time"] + 1, serializer_free)
            starts.append(start)
            serializer_free = start + RECORD_CROSSINGS
        waiting = 0
        leaving = 0
        for index, record in enumerate(records):
            while starts[leaving] <= record["close_time"]:
                leaving += 1
            waiting = max(waiting, index + 1 - leaving)
        stats["max_queue"] = waiting
        stats["drain_end"] = serializer_free
        if waiting > QUEUE_SAFE:
            result.exact_counters = False
            result.exact_records = False
            result.notes.append("the record queue fills (about %d records waiting), so the pipeline "
                                "stops and receivers drop hits" % waiting)
        if counters["evict_drops"] and len({hit.port for hit in self.hits if not is_idle(hit.word)}) > 1:
            result.exact_counters = False
            result.exact_records = False
            result.notes.append("eviction drops with several ports depend on the admission order")
        return result
