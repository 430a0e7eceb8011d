# ============================================================================
# test_model.py : checks of the table builder and reference model
# ============================================================================

import filecmp
import os
import random
import re
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# PME_MODEL_DIR points the checks at another copy of model/
sys.path.insert(0, os.environ.get("PME_MODEL_DIR", os.path.join(ROOT, "model")))

import gen_cases
import pme_model
import pme_tables
from pme_model import Engine, Hit, decode_record, pack_beat, packets_to_beats
from pme_tables import (LoadError, after_core_reset, build_tables, image_from_writes, key_hash, load_sequence,
                        search_group_hash, split_groups)


# case folders written by hand rather than by gen_cases.py
HAND_WRITTEN = {"sdc", "short_edges"}


def engine_for(patterns):
    tables = build_tables(patterns)
    return tables, Engine(image_from_writes(load_sequence(tables.image)))


# ============================================================================
# Key hash
# ============================================================================

class HashTest(unittest.TestCase):

    def test_known_columns(self):
        self.assertEqual(pme_tables.hash_column(0, 0), 0x1E26A630)
        self.assertEqual(pme_tables.hash_column(3, 127), 0x2D702E47)

    def test_columns_follow_package(self):
        path = os.path.join(ROOT, "rtl", "pme_pkg.sv")
        with open(path) as handle:
            text = handle.read()
        body = text[text.index("function automatic logic [29:0] hash_column"):]
        body = body[:body.index("endfunction")]
        seed, group_factor, bit_factor = [int(v, 16) for v in re.findall(r"32'h([0-9A-Fa-f]+)", body)]
        shifts = [(direction, int(amount)) for direction, amount in re.findall(r"x (<<|>>) (\d+)", body)]
        rounds = int(re.search(r"round < (\d+)", body).group(1))
        self.assertEqual(len(shifts), 3)

        mask = 0xFFFFFFFF
        for group in range(4):
            for bit in range(32 * (group + 1)):
                x = (seed ^ (group * group_factor) ^ ((bit + 1) * bit_factor)) & mask
                for _ in range(rounds):
                    for direction, amount in shifts:
                        x ^= (x << amount) & mask if direction == "<<" else x >> amount
                self.assertEqual(pme_tables.hash_column(group, bit), x & 0x3FFFFFFF, (group, bit))

    def test_key_hash_is_xor_of_columns(self):
        rng = random.Random(3)
        for group in range(4):
            for _ in range(50):
                window = bytes(rng.randrange(256) for _ in range(20))
                expected = 0
                for k in range(4 * (group + 1)):
                    for bit in range(8):
                        if (window[-1 - k] >> bit) & 1:
                            expected ^= pme_tables.hash_column(group, 8 * k + bit)
                self.assertEqual(key_hash(group, window), expected)


# ============================================================================
# Group split
# ============================================================================

class SplitTest(unittest.TestCase):

    def test_shared_key_names_pattern(self):
        with self.assertRaises(LoadError) as caught:
            build_tables([b"passwd", b"/passwd"])
        self.assertEqual(caught.exception.patterns, [1])
        self.assertIn('pattern 1 "/passwd"', str(caught.exception))
        self.assertIn('"sswd"', str(caught.exception))

    def test_three_way_key_names_both(self):
        with self.assertRaises(LoadError) as caught:
            build_tables([b".exe", b"cmd.exe", b"ftp.exe"])
        self.assertEqual(caught.exception.patterns, [1, 2])
        self.assertIn('"cmd.exe"', str(caught.exception))
        self.assertIn('"ftp.exe"', str(caught.exception))

    def test_group_capacity_named(self):
        patterns = [b"%04d" % k for k in range(257)]
        with self.assertRaises(LoadError) as caught:
            build_tables(patterns)
        self.assertEqual(caught.exception.patterns, [256])
        self.assertIn("group 0 full", str(caught.exception))

    def test_patterns_move_between_groups(self):
        # Group 1 fills with eight-byte patterns, then one arrives whose
        # group-0 key is taken: it loads only if another pattern moves down.
        rng = random.Random(11)
        patterns = [b"WXYZ"]
        while len(patterns) < 257:
            pattern = bytes(rng.randrange(256) for _ in range(8))
            if all(pattern[-4:] != p[-4:] for p in patterns):
                patterns.append(pattern)
        patterns.append(b"abcdWXYZ")
        tables = build_tables(patterns)
        self.assertEqual(tables.fill(), [2, 256, 0, 0])
        self.assertEqual(tables.groups[257], 1)

    def test_full_random_set_loads(self):
        rng = random.Random(5)
        lengths = [4] * 220 + [rng.randint(8, 11) for _ in range(250)]
        lengths += [rng.randint(12, 15) for _ in range(260)] + [rng.randint(16, 32) for _ in range(294)]
        patterns = [bytes(rng.randrange(256) for _ in range(n)) for n in lengths]
        self.assertEqual(build_tables(patterns).fill(), [256, 256, 256, 256])

    def test_workload_set_loads(self):
        signatures = gen_cases.workload_signatures()
        self.assertEqual(len(signatures), 1024)
        self.assertEqual(len(set(signatures)), 1024)
        self.assertTrue(all(4 <= len(p) <= 32 for p in signatures))
        tables = build_tables(signatures)
        self.assertEqual(tables.fill(), [256, 256, 256, 256])
        for index, group in tables.groups.items():
            self.assertLessEqual(4 * (group + 1), len(signatures[index]))


# ============================================================================
# Perfect hash and load sequence
# ============================================================================

class PerfectHashTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.tables = build_tables(gen_cases.workload_signatures())

    def test_distinct_slots(self):
        image = self.tables.image
        for group in range(4):
            slots = {}
            for index, pattern in self.tables.patterns.items():
                if self.tables.groups[index] != group:
                    continue
                h = key_hash(group, pattern)
                disp = image.disp[group][h & 0x3F]
                self.assertTrue((disp >> 20) & 1)
                select = (disp >> 16) & 0xF
                fingerprint = h >> 14
                slot = ((h >> 6) & 0xFF) ^ ((disp >> 8) & 0xFF if (fingerprint >> select) & 1 else disp & 0xFF)
                self.assertNotIn(slot, slots, "group %d slot %d" % (group, slot))
                slots[slot] = index
                word = image.key[group][slot]
                self.assertEqual(word, (1 << 31) | ((len(pattern) - 1) << 26) | (index << 16) | fingerprint)
            self.assertEqual(len(slots), 256)

    def test_every_pattern_found_by_lookup(self):
        engine = Engine(self.tables.image)
        for index, pattern in self.tables.patterns.items():
            group = self.tables.groups[index]
            self.assertEqual(engine.lookup(group, pattern, len(pattern)), (index, len(pattern)))

    def test_load_sequence(self):
        writes = load_sequence(self.tables.image)
        self.assertEqual(writes[:3], [(0x004, 0), (0x00C, 0x30000000), (0x010, 0)])
        self.assertEqual(writes[-1], (0x004, 1))
        self.assertFalse(any(address == 0x004 for address, _ in writes[1:-1]))
        image = image_from_writes(writes)
        self.assertEqual(image.disp, self.tables.image.disp)
        self.assertEqual(image.key, self.tables.image.key)
        self.assertEqual(image.pattern, self.tables.image.pattern)

    def test_load_sequence_clears_old_tables(self):
        stale = build_tables([b"stale-pattern", b"zzzz"]).image
        image = image_from_writes(load_sequence(build_tables([b"fresh"]).image), stale)
        used = sum(1 for g in range(4) for word in image.key[g] if word)
        self.assertEqual(used, 1)


# ============================================================================
# Slot-hash mixing
# ============================================================================

class SlotMixTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.patterns = gen_cases.slot_mix_set()

    def entries(self):
        return [(index, key_hash(0, pattern), len(pattern)) for index, pattern in sorted(self.patterns.items())]

    def test_keys_share_bucket_and_slot_hash(self):
        self.assertEqual(len(self.patterns), 3)
        self.assertTrue(all(4 <= len(p) <= 7 for p in self.patterns.values()))
        low_bits = {key_hash(0, pattern) & 0x3FFF for pattern in self.patterns.values()}
        self.assertEqual(len(low_bits), 1)

    def test_unmixed_search_fails(self):
        self.assertIsNone(search_group_hash(0, self.entries(), 0))

    def test_builder_mixes_and_loads(self):
        tables = build_tables(self.patterns)
        self.assertNotEqual(tables.image.mix[0], 0)
        self.assertEqual(tables.image.mix[1:], [0, 0, 0])
        for mix in range(tables.image.mix[0]):
            self.assertIsNone(search_group_hash(0, self.entries(), mix))
        writes = load_sequence(tables.image)
        self.assertEqual(writes[2], (0x010, tables.image.mix[0]))
        self.assertGreater(len(writes), 3)
        self.assertFalse(any(address == 0x010 for address, _ in writes[3:]))
        image = image_from_writes(writes)
        self.assertEqual(image.mix, tables.image.mix)
        engine = Engine(image)
        for index, pattern in self.patterns.items():
            self.assertEqual(engine.lookup(0, pattern, len(pattern)), (index, len(pattern)))

    def test_core_reset_loses_mix(self):
        tables = build_tables(self.patterns)
        kept = after_core_reset(image_from_writes(load_sequence(tables.image)))
        self.assertEqual(kept.mix, [0, 0, 0, 0])
        packet = b"--".join(self.patterns.values())
        found = {hit.index for hit in Engine(kept).run(packets_to_beats([packet])).hits}
        self.assertLess(len(found), 3)

    def test_mix_write_refused_while_enabled(self):
        registers = pme_tables.RegisterModel()
        registers.write(0x004, 1)
        with self.assertRaises(ValueError):
            registers.write(0x010, 3)
        registers.write(0x004, 0)
        registers.write(0x010, 0xFFFFFF1B)
        self.assertEqual(registers.image.mix, [3, 2, 1, 0])


# ============================================================================
# Model
# ============================================================================

class ModelTest(unittest.TestCase):

    def test_planted_match(self):
        _, engine = engine_for({300: b"/etc/passwd", 5: b"wget "})
        packet = bytearray(b"q" * 90)
        packet[40:51] = b"/etc/passwd"
        result = engine.run(packets_to_beats([b"zz", bytes(packet)]))
        self.assertEqual([(h.packet, h.position, h.index, h.byte_index) for h in result.hits], [(1, 50, 300, 52)])
        kind, hits, _ = decode_record(result.records[1].data)
        self.assertEqual((kind, hits), (3, [(300, 51)]))
        self.assertEqual(result.records[1].byte_index, 52)

    def test_no_match_across_packets(self):
        _, engine = engine_for([b"ABCD", b"123WXYZ", b"EFGHIJKL"])
        packets = [b"ghijAB", b"CDhijk", b"gh123", b"WXYZghij", b"ijkEFGH", b"IJKLmn"]
        result = engine.run(packets_to_beats(packets))
        self.assertEqual(result.hits, [])
        result = engine.run(packets_to_beats([b"ghijABCD", b"gh123WXYZ", b"EFGHIJKL"]))
        self.assertEqual([(h.packet, h.position) for h in result.hits], [(0, 7), (1, 8), (2, 7)])

    def test_failed_verify_gives_no_hit(self):
        _, engine = engine_for([b"Xbaba", b"Xabab"])
        result = engine.run(packets_to_beats([b"ab" * 50]))
        self.assertEqual(result.hits, [])
        self.assertEqual(result.counters()["candidates"], 2 * 48)

    def test_longest_match_only(self):
        _, engine = engine_for({0: b"WXYZ", 256: b"STUVWXYZ", 512: b"OPQRSTUVWXYZ", 768: b"0123OPQRSTUVWXYZ"})
        packet = b"gh0123OPQRSTUVWXYZij" + b"kOPQRSTUVWXYZ" + b"lmWXYZ"
        result = engine.run(packets_to_beats([packet]))
        self.assertEqual([(h.position, h.index, h.step) for h in result.hits], [(17, 768, 18), (32, 512, 15), (38, 0, 6)])
        self.assertEqual(result.counters()["hits"], 3)
        self.assertEqual(result.counters()["candidates"], 8)

    def test_equal_length_keeps_lower_group(self):
        tables, engine = engine_for({300: b"ABCDEFGH", 5: b"ABCDEFGH"})
        self.assertEqual(sorted(tables.groups.values()), [0, 1])
        first = min(tables.groups, key=tables.groups.get)
        result = engine.run(packets_to_beats([b"xyABCDEFGHz", b"ABCDEFGH"]))
        self.assertEqual([(h.packet, h.position, h.index) for h in result.hits], [(0, 9, first), (1, 7, first)])
        self.assertEqual(tables.twins, {300: [5], 5: [300]})

    def test_offset_merge_counts_one_entry(self):
        _, engine = engine_for([b"\x01\x00\x00\x00\x00"])
        result = engine.run(packets_to_beats([bytes(100)]))
        self.assertEqual(result.hits, [])
        self.assertEqual(result.counters()["candidates"], 48)
        self.assertTrue(all(mask == 3 for beat in result.candidates for _, _, mask in beat))


# ============================================================================
# Suffix lists
# ============================================================================

def nested_set(rng):
    """A loadable set over a small alphabet with many suffix relations and two twin pairs."""
    chosen = {}
    for number in range(2):
        twin = bytes(rng.choice(b"abcd") for _ in range(20))
        chosen[1000 + number] = twin
        chosen[900 + number] = twin
    trial = 0
    while len(chosen) < 120 and trial < 2000:
        trial += 1
        base = rng.choice(list(chosen.values()))
        if rng.random() < 0.5 and len(base) > 4:
            pattern = base[-rng.randint(4, len(base) - 1):]
        else:
            pattern = bytes(rng.choice(b"abcd") for _ in range(rng.randint(5, 32)))
        index = rng.choice([i for i in range(900) if i not in chosen])
        candidate = dict(chosen)
        candidate[index] = pattern
        try:
            split_groups(candidate)
        except LoadError:
            continue
        chosen = candidate
    return chosen


class SuffixTest(unittest.TestCase):

    def test_suffix_lists(self):
        suffixes, twins = pme_tables.suffix_lists({1: b"abcdabcd", 2: b"dabcd", 3: b"abcd", 4: b"xabcd", 5: b"abcdabcd"})
        self.assertEqual(suffixes, {1: [2, 3], 2: [3], 3: [], 4: [3], 5: [2, 3]})
        self.assertEqual(twins, {1: [5], 2: [], 3: [], 4: [], 5: [1]})

    def test_expanded_output_is_every_match(self):
        rng = random.Random(31)
        patterns = nested_set(rng)
        self.assertGreater(len(patterns), 80)
        tables, engine = engine_for(patterns)
        self.assertGreater(sum(len(v) for v in tables.suffixes.values()), 40)
        self.assertTrue(any(tables.twins.values()))

        packets = []
        for _ in range(40):
            packet = bytearray(rng.choice(b"abcd") for _ in range(rng.randint(1, 200)))
            for _ in range(rng.randint(0, 6)):
                pattern = rng.choice(list(patterns.values()))
                if len(pattern) <= len(packet):
                    end = rng.randrange(len(pattern) - 1, len(packet))
                    packet[end - len(pattern) + 1:end + 1] = pattern
            packets.append(bytes(packet))
        result = engine.run(packets_to_beats(packets))

        naive = set()
        for number, packet in enumerate(packets):
            for end in range(len(packet)):
                for index, pattern in patterns.items():
                    if packet[:end + 1].endswith(pattern):
                        naive.add((number, end, index))
        expanded = set()
        for hit in result.hits:
            for index in [hit.index] + tables.suffixes[hit.index] + tables.twins[hit.index]:
                expanded.add((hit.packet, hit.position, index))
        self.assertEqual(len({(h.packet, h.position) for h in result.hits}), len(result.hits))
        self.assertGreater(len(naive), len(result.hits) + 30)
        self.assertEqual(expanded, naive)


# ============================================================================
# Record packing
# ============================================================================

def hits_with_steps(steps):
    return [Hit(0, 0, 0, 100 + k, 10 + k, step) for k, step in enumerate(steps)]


class PackingTest(unittest.TestCase):

    def kinds(self, steps):
        return [decode_record(record.data)[0] for record in pack_beat(hits_with_steps(steps))]

    def test_pairs_and_long_steps(self):
        self.assertEqual(self.kinds([1, 0, 0]), [2, 1])
        self.assertEqual(self.kinds([31, 1]), [2])
        self.assertEqual(self.kinds([32, 1]), [3, 1])
        self.assertEqual(self.kinds([32, 1, 0]), [3, 2])
        self.assertEqual(self.kinds([4, 40]), [1, 3])
        self.assertEqual(self.kinds([0, 0, 0, 0, 0, 0, 0, 0]), [2, 2, 2, 2])

    def test_record_fields(self):
        records = pack_beat(hits_with_steps([5, 1]))
        self.assertEqual(records[0].data, (2 << 30) | (100 << 20) | (5 << 15) | (101 << 5) | 1)
        self.assertEqual(records[0].byte_index, 11)
        records = pack_beat(hits_with_steps([700]))
        self.assertEqual(records[0].data, (3 << 30) | (100 << 20) | 700)

    def test_stream_records(self):
        patterns = {0: b"ABCD", 257: b"BCDE", 258: b"QRSTABCD"}
        _, engine = engine_for(patterns)
        rng = random.Random(4)
        packets = []
        for _ in range(30):
            packet = bytearray(rng.choice(b"ghijk") for _ in range(rng.randint(1, 90)))
            for _ in range(rng.randint(0, 4)):
                pattern = rng.choice([b"ABCD", b"BCDE", b"QRSTABCDE"])
                if len(pattern) <= len(packet):
                    end = rng.randrange(len(pattern) - 1, len(packet))
                    packet[end - len(pattern) + 1:end + 1] = pattern
            packets.append(bytes(packet))
        result = engine.run(packets_to_beats(packets))

        decoded = []
        positions = []
        for record in result.records:
            kind, hits, length = decode_record(record.data)
            self.assertEqual(record.last, int(kind == 0))
            if kind == 0:
                decoded.append(("eop", length))
                continue
            if kind == 2:
                self.assertTrue(all(step <= 31 for _, step in hits))
            if kind == 3:
                self.assertGreater(hits[0][1], 31)
            decoded.append(("hits", hits))

        packet = 0
        previous = -1
        for entry in decoded:
            if entry[0] == "eop":
                self.assertEqual(entry[1], len(packets[packet]))
                packet += 1
                previous = -1
                continue
            for index, step in entry[1]:
                previous += step
                positions.append((packet, previous, index))
        self.assertEqual(packet, len(packets))
        self.assertEqual(positions, [(h.packet, h.position, h.index) for h in result.hits])
        self.assertGreater(len(result.hits), 20)


# ============================================================================
# Generated cases
# ============================================================================

class CasesTest(unittest.TestCase):

    def test_cases_are_current(self):
        cases = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.write_all(scratch)
            names = sorted(os.listdir(scratch))
            written = [n for n in os.listdir(cases) if os.path.isdir(os.path.join(cases, n)) and n not in HAND_WRITTEN]
            self.assertEqual(names, sorted(written))
            for name in names:
                fresh = os.path.join(scratch, name)
                committed = os.path.join(cases, name)
                self.assertEqual(sorted(os.listdir(fresh)), sorted(os.listdir(committed)), name)
                match, mismatch, errors = filecmp.cmpfiles(fresh, committed, os.listdir(fresh), shallow=False)
                self.assertEqual(mismatch + errors, [], name)

    def test_case_files_close_and_fit(self):
        cases = os.path.join(ROOT, "tests", "cases")
        widths = {"apb": 11, "stream": 5, "expect": 17, "counts": 8, "tready": 1, "valid": 1}
        total = 0
        for folder, _, files in os.walk(cases):
            for name in files:
                path = os.path.join(folder, name)
                total += os.path.getsize(path)
                stem = re.sub(r"\d*\.hex$", "", name)
                if not name.endswith(".hex"):
                    continue
                with open(path) as handle:
                    lines = handle.read().split()
                width = widths[stem]
                self.assertEqual(lines[-1], "f" * width, path)
                self.assertTrue(all(len(line) == width for line in lines), path)
                self.assertNotIn("f" * width, lines[:-1], path)
        self.assertGreater(total, 0)
        self.assertLess(total, 5_000_000)


if __name__ == "__main__":
    unittest.main()
