"""Hand-worked checks of the reference model (python3 -m unittest, from model/)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fcls_model as fm


def hit(slot, port, column, row, charge, stamp):
    return fm.Hit(slot, port, fm.hit_word(column, row, charge, stamp))


def run(hits, latency=16, bcr=(0,), events=(), evict_entries=fm.EVICT_ENTRIES):
    end = fm.FRAME_BEATS * (max(h.slot for h in hits) + 12)
    return fm.Model(latency, hits, list(bcr), list(events), end=end, evict_entries=evict_entries).run()


class Geometry(unittest.TestCase):
    def test_gap_pixels(self):
        self.assertEqual(fm.remap(0, 399, 191), (399, 191, 399, 191, True, True))
        self.assertEqual(fm.remap(1, 0, 191), (400, 191, 401, 191, True, True))
        self.assertEqual(fm.remap(2, 0, 191), (399, 192, 399, 193, True, True))
        self.assertEqual(fm.remap(3, 399, 191), (400, 192, 401, 193, True, True))

    def test_far_corners(self):
        self.assertEqual(fm.remap(0, 0, 0), (0, 0, 0, 0, False, False))
        self.assertEqual(fm.remap(1, 399, 0), (799, 0, 801, 0, False, False))
        self.assertEqual(fm.remap(2, 399, 0), (0, 383, 0, 385, False, False))
        self.assertEqual(fm.remap(3, 0, 0), (799, 383, 801, 385, False, False))

    def test_inverse(self):
        for port in range(4):
            for column, row in ((0, 0), (399, 191), (17, 190), (398, 5)):
                p, q = fm.remap(port, column, row)[:2]
                self.assertEqual(fm.chip_pixel(p, q), (port, column, row))


class Timing(unittest.TestCase):
    def test_stamp_mapping(self):
        timeline = fm.Timeline(16, [], [900], 1100)
        self.assertEqual(timeline.extended(1000, 95), 995)
        self.assertEqual(timeline.extended(1000, 101), 1000 - 255)

    def test_latency_zero_acts_as_one(self):
        self.assertEqual(fm.effective_latency(0), 1)
        self.assertEqual(fm.effective_latency(31), 31)

    def test_raise_pauses_closes(self):
        timeline = fm.Timeline(16, [(100, 31)], [0], 200)
        self.assertEqual(timeline.K(99), 83)
        self.assertEqual(timeline.K(114), 83)
        self.assertEqual(timeline.K(115), 84)

    def test_lower_steps_through(self):
        fast = fm.Timeline(16, [(100, 4)], [0], 200)
        slow = fm.Timeline(16, [(100, 4)], [0], 200, slow=True)
        self.assertEqual(fast.K(100), 96)
        self.assertEqual(slow.K(100), 85)
        self.assertEqual([crossing for crossing, t in fast.close_time.items() if t == 100], list(range(84, 97)))


class Records(unittest.TestCase):
    def test_pack(self):
        record = fm.pack_record(3, 1, 40, 20, 0, 2, 3, 18)
        self.assertEqual(record, 0x032140502192)
        self.assertEqual(fm.unpack_record(record)["min_x"], 40)

    def test_dr1_one_record(self):
        # (c, r, T), (c, r+2, T), (c, r+1, T+1) on one port, T = 3
        result = run([hit(0, 0, 40, 20, 5, 3), hit(1, 0, 40, 22, 6, 3), hit(2, 0, 40, 21, 7, 4)])
        self.assertEqual(result.ambiguities, [])
        self.assertEqual(len(result.records), 1)
        self.assertEqual(result.records[0]["record"], fm.pack_record(3, 1, 40, 20, 0, 2, 3, 18))
        self.assertEqual(result.records[0]["group"], 5)
        self.assertEqual(result.stats["evictions"], 2)

    def test_late_hit(self):
        # frame ends at crossing 24, stamp 4: delivered 20 crossings late against a latency of 16
        result = run([hit(4, 0, 10, 10, 1, 4), hit(4, 1, 10, 10, 1, 22)])
        self.assertEqual(result.counters["late_hits"], 1)
        self.assertEqual(result.counters["lost_hits"], 1)
        self.assertEqual(result.counters["hits_taken"], 1)
        self.assertEqual(len(result.records), 1)

    def test_invalid_word(self):
        result = run([fm.Hit(0, 0, fm.hit_word(400, 3, 1, 1)), fm.Hit(1, 0, fm.hit_word(511, 0, 0, 0))])
        self.assertEqual(result.counters["invalid_hits"], 1)
        self.assertEqual(result.counters["lost_hits"], 1)
        self.assertEqual(result.records, [])

    def test_saturation(self):
        record = fm.pack_record(0, min(9, 7), 0, 0, min(8, 7), min(15, 7), min(32, 31), min(135, 127))
        fields = fm.unpack_record(record)
        self.assertEqual((fields["span"], fields["x_size"], fields["count"], fields["charge"]), (7, 7, 31, 127))

    def test_close_after_bcr(self):
        # stamp 15 closes at crossing 32, after the bcr at crossing 30: first crossing is 15 - 30 mod 256
        result = run([hit(3, 0, 10, 10, 2, 15)], bcr=(0, 30))
        self.assertEqual(result.ambiguities, [])
        self.assertEqual(fm.unpack_record(result.records[0]["record"])["first"], 241)

    def test_no_alias_after_16384(self):
        slot = (16384 + 3 - 4 + 4) // 5
        stamp = (5 * 0 + 3 + 16384) % 256
        result = run([hit(0, 0, 10, 10, 1, 3), hit(slot, 0, 10, 10, 1, stamp)])
        self.assertEqual(len(result.records), 2)


class Eviction(unittest.TestCase):
    def column_hits(self):
        # rows 10, 20, 30, 40 of column 10, then (11, 31) next to row 30 one crossing later
        hits = [hit(slot, 0, 10, row, 1, 5 * slot + 3) for slot, row in enumerate((10, 20, 30, 40))]
        hits.append(hit(4, 0, 11, 31, 1, 14))
        return hits

    def test_buffer_keeps_neighbour(self):
        result = run(self.column_hits(), latency=31)
        self.assertEqual(result.counters["evict_drops"], 0)
        self.assertEqual(len(result.records), 4)

    def test_full_buffer_drops(self):
        result = run(self.column_hits(), latency=31, evict_entries=2)
        self.assertEqual(result.counters["evict_drops"], 1)
        self.assertEqual(result.counters["lost_hits"], 1)
        self.assertEqual(len(result.records), 5)


class Margins(unittest.TestCase):
    def test_boundary_hit_is_ambiguous(self):
        # frame ends at crossing 24, stamp 12: late only if admitted a crossing or two after the nominal time
        result = run([hit(4, 0, 10, 10, 1, 12)])
        self.assertEqual([kind for kind, _, _ in result.ambiguities], ["hit"])

    def test_close_next_to_bcr_is_ambiguous(self):
        # stamp 15 closes at crossing 32, with a bcr one crossing later
        result = run([hit(3, 0, 10, 10, 2, 15)], bcr=(0, 33))
        self.assertEqual([kind for kind, _, _ in result.ambiguities], ["record"])


class Components(unittest.TestCase):
    def test_generated_cases(self):
        # without eviction drops the records must be the connected components of the neighbour relation
        import gen_cases
        for name in ("workload", "dr3_gap", "evict"):
            _, result = gen_cases.CASES[name]()
            taken = [h for h in result.hits if h.fate == "taken"]
            parent = {h.index: h.index for h in taken}

            def find(index):
                while parent[index] != index:
                    index = parent[index]
                return index

            for first in taken:
                for second in taken:
                    if (second.index < first.index and abs(first.p - second.p) <= 1
                            and abs(first.q - second.q) <= 1 and abs(first.extended - second.extended) <= 1):
                        parent[find(first.index)] = find(second.index)
            components = {}
            for h in taken:
                components.setdefault(find(h.index), []).append(h.index)
            self.assertEqual(sorted(sorted(c) for c in components.values()),
                             sorted(record["hits"] for record in result.records), name)


class Compare(unittest.TestCase):
    def expected(self):
        result = run([hit(0, 0, 40, 20, 5, 3), hit(1, 0, 40, 22, 6, 3), hit(2, 0, 40, 21, 7, 4),
                      hit(3, 1, 100, 100, 1, 18)])
        return [(record["group"], record["record"]) for record in result.records]

    def test_agree(self):
        expected = self.expected()
        self.assertEqual(fm.compare_records(expected, [record for _, record in expected]), [])

    def test_corrupted_record_is_rejected(self):
        expected = self.expected()
        seen = [record for _, record in expected]
        seen[0] ^= 1 << 7
        problems = fm.compare_records(expected, seen)
        self.assertTrue(problems)

        # the same corrupted record put forward as the expectation must fail the check
        with self.assertRaises(AssertionError):
            self.assertEqual(fm.compare_records(expected, seen), [])

    def test_order_is_checked(self):
        expected = self.expected()
        self.assertNotEqual(expected[0][0], expected[1][0])
        seen = [expected[1][1], expected[0][1]]
        self.assertTrue(fm.compare_records(expected, seen))

    def test_missing_record(self):
        expected = self.expected()
        self.assertTrue(fm.compare_records(expected, [expected[0][1]]))
        self.assertEqual(fm.compare_records(expected, [expected[0][1]], exact=False), [])


if __name__ == "__main__":
    unittest.main()
