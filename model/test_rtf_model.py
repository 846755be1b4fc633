"""Reference model quick tests"""

import itertools
import random
import tempfile
import unittest
from collections import Counter
from pathlib import Path

from model import rtf_model as rtf

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASES_SEED = 1


def say(text):
    print(f"  {text}", flush=True)


def loaded(keys):
    partition = rtf.Partition()
    partition.load(sorted(set(keys)))
    return partition


def disagreements(partition, members, probes):
    """Keys whose search result differs from set membership, on both copies."""
    wrong = []
    for key in probes:
        expected = key in members
        if partition.search(key, copy=0) != expected or partition.search(key, copy=1) != expected:
            wrong.append(key)
    return wrong


def probe_keys(filter_model, keys, rng):
    """Probe keys in beats of eight and return one match bit a key."""
    keys = list(keys)
    padded = keys + [keys[0]] * (-len(keys) % rtf.PROBE_LANES)
    beats = [(padded[i:i + 8], rng.getrandbits(16)) for i in range(0, len(padded), 8)]
    results = filter_model.probe(beats)
    for (_, tag), (_, returned_tag) in zip(beats, results):
        assert tag == returned_tag
    bits = [mask >> lane & 1 for mask, _ in results for lane in range(8)]
    return bits[:len(keys)]


def build_keys(filter_model, keys):
    result = filter_model.build(rtf.beats_from_keys(keys))
    filter_model.take_bounds()
    return result


class LayoutTests(unittest.TestCase):
    def test_every_rank_placed_once(self):
        places = [rtf.layout_place(rank) for rank in range(rtf.KEY_LIMIT)]
        words = [place for place in places if place is not None]

        # Count fence-only ranks and bank words
        self.assertEqual(len(places) - len(words), rtf.SEGMENTS)
        self.assertEqual(len(set(words)), len(words))
        say(f"{len(words)} bank words and {rtf.SEGMENTS} fence ranks, no address used twice")

        # Check each pair fills its addresses except pair 3 224..255
        for pair in range(rtf.BANK_PAIRS):
            used = sorted(address for p, address in words if p == pair)
            expected = list(range(224)) if pair == 3 else list(range(rtf.BANK_WORDS))
            self.assertEqual(used, expected, f"pair {pair}")
        say("pairs 0 to 2 use all 256 addresses, pair 3 uses 0 to 223")

    def test_halves_and_fences(self):
        rng = random.Random(11)
        keys = sorted(rtf.random_keys(rng, 700))
        partition = loaded(keys)
        padded = keys + [keys[-1]] * (rtf.KEY_LIMIT - len(keys))

        # Compare both halves and the unused words
        for pair in range(rtf.BANK_PAIRS):
            self.assertEqual(partition.banks[pair], partition.banks[pair + rtf.BANK_PAIRS])
        for bank in (3, 7):
            self.assertTrue(all(partition.banks[bank][address] is None for address in rtf.UNUSED_WORDS))
        say("700 keys: both halves equal, pair 3 words 224 to 255 unused")

        # Check fences and bank words against the padded ranks
        self.assertEqual(partition.fences, padded[::rtf.SEGMENT_SIZE])
        for rank in range(rtf.KEY_LIMIT):
            place = rtf.layout_place(rank)
            if place is not None:
                self.assertEqual(partition.banks[place[0]][place[1]], padded[rank], f"rank {rank}")
        say("fence[s] holds rank 32s and every bank word holds its rank, padded with the largest key")

    def test_pair_requests_fit_two_copies(self):
        partition = loaded(range(0, 2 * rtf.KEY_LIMIT, 2))

        # Collect the pairs each stage can ask for
        stage_pairs = {stage: set() for stage in range(1, rtf.STAGES + 1)}
        for key in range(-1, 2 * rtf.KEY_LIMIT + 1):
            trace = []
            partition.search(max(key, 0), trace=trace)
            for stage, bank, _ in trace:
                stage_pairs[stage].add(bank % rtf.BANK_PAIRS)
        say("pairs per stage: " + ", ".join(f"{s}:{sorted(p)}" for s, p in stage_pairs.items()))

        # Check no mix of five probes asks a pair three times
        worst = 0
        for combination in itertools.product(*stage_pairs.values()):
            worst = max(worst, max(Counter(combination).values()))
        self.assertLessEqual(worst, 2)
        say(f"at most {worst} requests to one pair in a cycle, with two copies a pair")


class SearchTests(unittest.TestCase):
    def test_random_sets(self):
        rng = random.Random(21)
        sizes = [1, 2, 3, 31, 32, 33, 63, 64, 65, 511, 1023, 1024] + [rng.randint(1, 1024) for _ in range(12)]
        checked = 0
        for size in sizes:
            keys = rtf.mixed_keys(rng, size)
            members = set(keys)
            partition = loaded(keys)
            probes = rtf.neighbours(keys) + [rng.getrandbits(64) for _ in range(200)]
            self.assertEqual(disagreements(partition, members, probes), [],
                             f"search disagrees with membership on a set of {size}")
            checked += len(probes)
        say(f"{len(sizes)} sets of 1 to 1,024 keys, {checked:,} probes, search agrees with membership")

    def test_fence_keys_and_neighbours(self):
        rng = random.Random(31)
        for label, keys in (("uniform", rtf.random_keys(rng, 1024)), ("clustered", rtf.clustered_keys(rng, 1024, run=8))):
            ranked = sorted(keys)
            partition = loaded(keys)
            fences = ranked[::rtf.SEGMENT_SIZE]
            self.assertEqual(partition.fences, fences)
            probes = rtf.neighbours(fences)
            self.assertEqual(disagreements(partition, set(keys), probes), [],
                             f"search disagrees with membership at a fence ({label})")
            say(f"{label} set: all 32 fence keys and their neighbours agree ({len(probes)} probes)")

    def test_lowest_and_largest(self):
        ends = [0, 1, rtf.KEY_MAX - 1, rtf.KEY_MAX]
        rng = random.Random(41)
        for keys in (ends + rtf.random_keys(rng, 60, exclude=ends),
                     [0, rtf.KEY_MAX],
                     [rtf.KEY_MAX],
                     [0],
                     rtf.random_keys(rng, 1024)):
            ranked = sorted(set(keys))
            probes = rtf.neighbours([0, 1, ranked[0], ranked[-1], rtf.KEY_MAX - 1, rtf.KEY_MAX])
            self.assertEqual(disagreements(loaded(keys), set(keys), probes), [],
                             f"search disagrees with membership at the ends of {len(ranked)} keys")
        say("lowest and largest keys, 0 and 2^64-1, keys below and above the set agree")

    def test_stale_slots_are_caught(self):
        rng = random.Random(51)
        old = rtf.random_keys(rng, 1024)
        new = sorted(rtf.random_keys(rng, 12, exclude=old))
        partition = loaded(old)
        before = [bank[:] for bank in partition.banks]
        old_fences = partition.fences[:]
        partition.load(new)

        # Put back every word and fence past the new keys, as a build without padding would leave them
        for rank in range(len(new), rtf.KEY_LIMIT):
            place = rtf.layout_place(rank)
            if place is None:
                partition.fences[rank // rtf.SEGMENT_SIZE] = old_fences[rank // rtf.SEGMENT_SIZE]
            else:
                for bank in (place[0], place[0] + rtf.BANK_PAIRS):
                    partition.banks[bank][place[1]] = before[bank][place[1]]

        wrong = disagreements(partition, set(new), old + new)
        self.assertGreater(len(wrong), 0)
        say(f"layout without padding: search disagrees on {len(wrong):,} of {len(old) + len(new):,} keys, as it must")


class FilterTests(unittest.TestCase):
    def test_empty_after_reset_and_bist(self):
        rng = random.Random(61)
        model = rtf.Filter()
        keys = rtf.random_keys(rng, 64)
        self.assertEqual(probe_keys(model, keys, rng), [0] * 64)
        say("after reset: every mask bit 0")

        build_keys(model, keys)
        self.assertEqual(probe_keys(model, keys, rng), [1] * 64)
        model.reset_core()
        self.assertEqual(probe_keys(model, keys, rng), [0] * 64)
        say("core reset after a build: set empty again")

        build_keys(model, keys)
        self.assertTrue(model.start_bist())
        self.assertEqual(probe_keys(model, keys, rng), [0] * 64)
        self.assertEqual(model.key_count, 0)
        say("BIST after a build: set empty, key count 0")

    def test_short_build_padding(self):
        rng = random.Random(71)
        for count in (1, 2, 3, 5):
            keys = rtf.random_keys(rng, count)
            beats = rtf.beats_from_keys(keys)
            self.assertEqual(len(beats), -(-count // 4))
            self.assertEqual(beats[-1][-1], keys[-1])
            model = rtf.Filter()
            result = build_keys(model, keys)
            self.assertEqual((result.key_count, result.raw_keys, result.overflow), (count, 4 * len(beats), False))
            self.assertEqual(probe_keys(model, rtf.neighbours(keys), rng),
                             [int(key in keys) for key in rtf.neighbours(keys)])
        say("builds of 1, 2, 3 and 5 keys: padding repeats the last key and adds no member")

    def test_bounds_and_overflow(self):
        rng = random.Random(81)
        kept = rtf.random_keys(rng, 1024, exclude=(0, rtf.KEY_MAX))
        dropped = [rtf.KEY_MAX, 0] + rtf.random_keys(rng, 10, exclude=kept)
        model = rtf.Filter()
        result = build_keys(model, kept + dropped)
        self.assertTrue(result.overflow)
        self.assertEqual((result.maximum, result.minimum), (rtf.KEY_MAX, 0))
        self.assertEqual(result.key_count, 1024)
        self.assertEqual(result.bounds_word, rtf.KEY_MAX << 64)
        say("1,036 raw keys: overflow, key count 1,024, bounds include the dropped keys")

        strangers = rtf.random_keys(rng, 40, exclude=kept + dropped)
        self.assertEqual(probe_keys(model, strangers + dropped, rng), [1] * 52)
        say("overflow: every probe passes, members or not")

        # Check 1,024 raw keys exactly is no overflow
        result = build_keys(model, kept)
        self.assertFalse(result.overflow)
        self.assertEqual(probe_keys(model, dropped[2:], rng), [0] * 10)
        say("exactly 1,024 raw keys: no overflow, exact answers again")

        # Check a build cannot start with bounds pending
        model.build(rtf.beats_from_keys([5]))
        with self.assertRaises(rtf.ProtocolError):
            model.build(rtf.beats_from_keys([6]))
        say("a build with the previous bounds pending is refused")

    def test_duplicates(self):
        rng = random.Random(91)
        values = rtf.random_keys(rng, 37)
        model = rtf.Filter()
        raw = [rng.choice(values) for _ in range(1024)]
        result = build_keys(model, raw)
        self.assertEqual(result.key_count, len(set(raw)))
        self.assertEqual(result.budget, rtf.build_cycle_budget(1024, len(set(raw))))
        probes = rtf.neighbours(values)
        self.assertEqual(probe_keys(model, probes, rng), [int(key in raw) for key in probes])
        self.assertEqual(disagreements(model.layout, set(raw), probes), [])
        say(f"1,024 raw keys of {len(set(raw))} values: key count and search agree")

        single = build_keys(model, [values[0]] * 1024)
        self.assertEqual((single.key_count, single.budget), (1, 9631))
        self.assertEqual(disagreements(model.layout, {values[0]}, probes), [])
        say("one key 1,024 times: key count 1, budget 9,631 cycles")

    def test_rebuild_after_full_build(self):
        rng = random.Random(101)
        first = rtf.mixed_keys(rng, 1024)
        model = rtf.Filter()
        build_keys(model, first)
        for count in (4, 12, 1000):
            kept = rng.sample(first, count // 4)
            keys = kept + rtf.random_keys(rng, count - len(kept), exclude=first)
            build_keys(model, keys)
            probes = first + rtf.neighbours(sorted(keys))
            expected = [int(key in keys) for key in probes]
            self.assertEqual(probe_keys(model, probes, rng), expected)
            self.assertEqual(disagreements(model.layout, set(keys), probes), [],
                             f"search disagrees with membership after a build of {count}")
            stale = set(first) - set(keys)
            words = {word for bank in model.layout.banks for word in bank} | set(model.layout.fences)
            self.assertFalse(words & stale)
            say(f"build of {count:,} after 1,024: old keys fail, new keys pass, no old word left")

    def test_build_budget(self):
        self.assertEqual(rtf.build_cycle_budget(1024, 1024), 8 * (1024 + 16) + 256 + 32)
        self.assertEqual(rtf.build_cycle_budget(1024, 1024), 8608)
        self.assertEqual(rtf.build_cycle_budget(1024, 1), 9631)
        self.assertEqual(rtf.build_cycle_budget(4, 4), 1 * (4 + 16) + 1020 + 256 + 32)
        self.assertEqual(rtf.build_cycle_budget(8, 8), 1 * (8 + 16) + 1016 + 256 + 32)
        self.assertEqual(rtf.build_cycle_budget(12, 12), 2 * (12 + 16) + 1012 + 256 + 32)
        self.assertEqual(rtf.build_cycle_budget(2000, 1024), 8608)
        worst = max(rtf.build_cycle_budget(raw, distinct)
                    for raw in range(4, 1025, 4) for distinct in (1, raw))
        self.assertEqual(worst, 9631)
        self.assertLess(worst, rtf.BUILD_CYCLE_LIMIT)
        say(f"budget: 8,608 cycles for 1,024 distinct keys, worst {worst:,} against {rtf.BUILD_CYCLE_LIMIT:,}")


class DealingTests(unittest.TestCase):
    def test_dealing_and_collection(self):
        rng = random.Random(111)
        members = set(rtf.random_keys(rng, 300))
        pool = list(members)
        beats = [[rng.choice(pool) if rng.getrandbits(1) else rng.getrandbits(64) for _ in range(8)]
                 for _ in range(61)]
        expected = [sum(int(key in members) << lane for lane, key in enumerate(beat)) for beat in beats]

        for partitions in rtf.PARTITION_COUNTS:
            queues = rtf.deal(beats, partitions)

            # Check the order and share of each partition
            for partition, queue in enumerate(queues):
                indices = [partition + j * partitions for j in range(len(queue))]
                self.assertEqual(queue, [(g % 8, beats[g // 8][g % 8]) for g in indices])
            lengths = [len(queue) for queue in queues]
            self.assertLessEqual(max(lengths) - min(lengths), 1)

            # Rebuild the masks and compare with the whole model
            results = [[(key in members, lane) for lane, key in queue] for queue in queues]
            self.assertEqual(rtf.collect(results, len(beats), partitions), expected)
            model = rtf.Filter(partitions)
            build_keys(model, pool)
            self.assertEqual([mask for mask, _ in model.probe([(beat, 0) for beat in beats])], expected)
            most = max(Counter((8 * b + i) % partitions for i in range(8)).most_common(1)[0][1]
                       for b in range(partitions))
            say(f"P = {partitions}: {min(lengths)} to {max(lengths)} keys a partition, masks rebuilt in order, "
                f"up to {most} keys of one beat in a partition")

        # Check a wrong lane is refused
        queues = rtf.deal(beats[:2], 7)
        results = [[(False, lane) for lane, _ in queue] for queue in queues]
        results[3][0] = (False, (results[3][0][1] + 1) % 8)
        with self.assertRaises(rtf.ProtocolError):
            rtf.collect(results, 2, 7)
        say("a result with the wrong lane number is refused")


class RegisterTests(unittest.TestCase):
    def read(self, model, name):
        return model.read(rtf.REGISTERS[name])

    def test_reset_values(self):
        model = rtf.Filter()
        expected = {"ID": 0x52544601, "CONTROL": 0, "STATUS": 0, "BIST_RESULT": 0, "BUILD_COUNT": 0,
                    "PROBE_BEATS": 0, "MASK_BEATS": 0, "PROBE_STALLS": 0, "SCRATCH": 0, "CONFIG": 8}
        for name, value in expected.items():
            self.assertEqual(self.read(model, name), (value, rtf.OKAY), name)
        for address in (0x28, 0x40, 0xFC):
            self.assertEqual(model.read(address), (0, rtf.SLVERR))
            self.assertEqual(model.write(address, 1), rtf.SLVERR)
        self.assertEqual(model.write(rtf.REGISTERS["ID"], 0), rtf.OKAY)
        self.assertEqual(self.read(model, "ID"), (0x52544601, rtf.OKAY))
        self.assertEqual(rtf.Filter(6).read(rtf.REGISTERS["CONFIG"]), (6, rtf.OKAY))
        say("reset values, SLVERR on unmapped addresses, read-only writes ignored")

    def test_status_and_counters(self):
        rng = random.Random(121)
        model = rtf.Filter()
        keys = rtf.random_keys(rng, 20)
        model.build(rtf.beats_from_keys(keys))
        status, _ = self.read(model, "STATUS")
        self.assertEqual(status & 3, rtf.STATE_SEARCHABLE)
        self.assertEqual(status >> 7 & 1, 1)
        self.assertEqual(status >> 16 & 0x7FF, 20)
        model.take_bounds()
        self.assertEqual(self.read(model, "STATUS")[0] >> 7 & 1, 0)
        say("STATUS: searchable, key count 20, bounds pending until taken")

        probe_keys(model, keys * 2, rng)
        model.add_probe_stalls(3)
        counts = [self.read(model, name)[0] for name in ("BUILD_COUNT", "PROBE_BEATS", "MASK_BEATS", "PROBE_STALLS")]
        self.assertEqual(counts, [1, 5, 5, 3])
        self.assertEqual(model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_COUNTER_CLEAR), rtf.OKAY)
        counts = [self.read(model, name)[0] for name in ("BUILD_COUNT", "PROBE_BEATS", "MASK_BEATS", "PROBE_STALLS")]
        self.assertEqual(counts, [0, 0, 0, 0])
        self.assertEqual(probe_keys(model, keys, rng), [1] * 20)
        say("counters 1, 5, 5, 3 cleared by COUNTER_CLEAR, set kept")

        model.probe_beats = rtf.COUNTER_MASK
        probe_keys(model, keys[:8], rng)
        self.assertEqual(self.read(model, "PROBE_BEATS")[0], 0)
        say("counters wrap at 32 bits")

    def test_scratch_strobes_and_cfg_reset(self):
        rng = random.Random(131)
        model = rtf.Filter()
        keys = rtf.random_keys(rng, 8)
        build_keys(model, keys)
        probe_keys(model, keys, rng)
        model.write(rtf.REGISTERS["SCRATCH"], 0x11223344)
        model.write(rtf.REGISTERS["SCRATCH"], 0xAABBCCDD, strobe=0b0101)
        self.assertEqual(self.read(model, "SCRATCH"), (0x11BB33DD, rtf.OKAY))
        say("SCRATCH honours byte strobes")

        model.hold_cfg_reset()
        with self.assertRaises(rtf.ProtocolError):
            self.read(model, "ID")
        self.assertEqual(probe_keys(model, keys, rng), [1] * 8)
        model.release_cfg_reset()
        self.assertEqual(self.read(model, "SCRATCH"), (0, rtf.OKAY))
        self.assertEqual(self.read(model, "BUILD_COUNT"), (1, rtf.OKAY))
        self.assertEqual(self.read(model, "PROBE_BEATS"), (2, rtf.OKAY))
        say("cfg reset: SCRATCH 0, register block refuses meanwhile, core keeps its set and counters")

    def test_core_reset(self):
        rng = random.Random(141)
        model = rtf.Filter()
        keys = rtf.random_keys(rng, 8)
        build_keys(model, keys)
        model.write(rtf.REGISTERS["SCRATCH"], 0x5A5A)
        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START, core_idle=False)
        self.assertEqual(self.read(model, "STATUS")[0] >> 6 & 1, 1)

        # Check accesses while the core is held in reset
        model.hold_core_reset()
        for name in rtf.CORE_READS:
            self.assertEqual(self.read(model, name), (0, rtf.SLVERR), name)
        self.assertEqual(model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START), rtf.SLVERR)
        self.assertFalse(model.bist_done)
        for name in ("ID", "CONTROL", "SCRATCH", "CONFIG"):
            self.assertEqual(self.read(model, name)[1], rtf.OKAY, name)
        with self.assertRaises(rtf.ProtocolError):
            model.probe([(keys, 0)])
        say("during core reset: core registers SLVERR, CONTROL write lost, streams refuse")

        model.release_core_reset()
        self.assertEqual(self.read(model, "STATUS"), (0, rtf.OKAY))
        self.assertEqual(self.read(model, "BUILD_COUNT"), (0, rtf.OKAY))
        self.assertEqual(self.read(model, "SCRATCH"), (0x5A5A, rtf.OKAY))
        self.assertEqual(probe_keys(model, keys, rng), [0] * 8)
        say("after core reset: state empty, counters and BIST flags 0, SCRATCH kept")

    def test_bist(self):
        rng = random.Random(151)
        model = rtf.Filter()
        keys = rtf.random_keys(rng, 8)
        build_keys(model, keys)

        # Check a start is dropped when the core is busy
        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START, core_idle=False)
        self.assertEqual(self.read(model, "STATUS")[0] & 0xFF, rtf.STATE_SEARCHABLE | 1 << 6)
        self.assertEqual(probe_keys(model, keys, rng), [1] * 8)
        say("start while busy: dropped, rejected flag set, set kept")

        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START)
        self.assertEqual(self.read(model, "STATUS")[0], 1 << 4)
        self.assertEqual(self.read(model, "BIST_RESULT")[0], 0)
        say("start when idle: done, pass, rejected cleared, set empty")

        model.bank_fault = (5, 6, 0x9C, 17)
        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START)
        self.assertEqual(self.read(model, "STATUS")[0], 1 << 4 | 1 << 5)
        self.assertEqual(self.read(model, "BIST_RESULT")[0], 1 << 5 | 6 << 8 | 0x9C << 16)
        say("bank fault in partition 5 bank 6 address 0x9C: fail, BIST_RESULT 0x009C0620")

    def test_bist_result_follows_done(self):
        model = rtf.Filter()
        model.bank_fault = (4, 3, 150, 9)
        word = 1 << 4 | 3 << 8 | 150 << 16
        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START)
        self.assertEqual(self.read(model, "BIST_RESULT"), (word, rtf.OKAY))
        say(f"failing test: BIST_RESULT {word:#010x}")

        # Start the next test and ask for another while it runs
        self.assertTrue(model.start_bist(finish=False))
        self.assertEqual(self.read(model, "STATUS")[0], rtf.STATE_BIST | 1 << 3)
        self.assertEqual(self.read(model, "BIST_RESULT"), (0, rtf.OKAY))
        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START)
        self.assertEqual(self.read(model, "STATUS")[0], rtf.STATE_BIST | 1 << 3 | 1 << 6)
        self.assertEqual(self.read(model, "BIST_RESULT"), (0, rtf.OKAY))
        say("while a test runs: bist_done 0 and BIST_RESULT 0, a second start dropped")

        # Keep the finished word over a dropped start
        model.finish_bist()
        self.assertEqual(self.read(model, "STATUS")[0], 1 << 4 | 1 << 5 | 1 << 6)
        self.assertEqual(self.read(model, "BIST_RESULT"), (word, rtf.OKAY))
        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START, core_idle=False)
        self.assertEqual(self.read(model, "STATUS")[0], 1 << 4 | 1 << 5 | 1 << 6)
        self.assertEqual(self.read(model, "BIST_RESULT"), (word, rtf.OKAY))
        say("finished test: word kept over a start dropped on a busy core")

        # Reset the core while a test runs
        model.start_bist(finish=False)
        model.reset_core()
        self.assertEqual(self.read(model, "STATUS"), (0, rtf.OKAY))
        self.assertEqual(self.read(model, "BIST_RESULT"), (0, rtf.OKAY))
        with self.assertRaises(rtf.ProtocolError):
            model.finish_bist()
        say("core reset during a test: STATUS and BIST_RESULT 0, no test left running")

    def test_overflow_seen(self):
        rng = random.Random(161)
        model = rtf.Filter()
        kept = rtf.random_keys(rng, 1024)
        dropped = rtf.random_keys(rng, 8, exclude=kept)
        small = rtf.random_keys(rng, 5, exclude=kept + dropped)
        control = rtf.REGISTERS["CONTROL"]

        def status():
            word, response = self.read(model, "STATUS")
            self.assertEqual(response, rtf.OKAY)
            return word >> 8 & 1, word >> 2 & 1

        # Set the bit with overflow and keep it over a build and a memory test
        self.assertEqual(status(), (0, 0))
        build_keys(model, kept + dropped)
        self.assertEqual(status(), (1, 1))
        build_keys(model, small)
        self.assertEqual(status(), (1, 0))
        self.assertTrue(model.start_bist())
        self.assertEqual(status(), (1, 0))
        say("overflow_seen: set with overflow, kept by the next build and by a memory test")

        # Clear it with the counters
        model.write(control, rtf.CONTROL_COUNTER_CLEAR)
        self.assertEqual(status(), (0, 0))
        say("overflow_seen: cleared by COUNTER_CLEAR once overflow is 0")

        # Keep it over a clear while overflow holds
        build_keys(model, kept + dropped)
        model.write(control, rtf.CONTROL_COUNTER_CLEAR)
        self.assertEqual(status(), (1, 1))
        build_keys(model, small)
        self.assertEqual(status(), (1, 0))
        say("overflow_seen: a clear while overflow is 1 leaves it set after the next build")

        # Clear it with a core reset
        model.reset_core()
        self.assertEqual(status(), (0, 0))
        say("overflow_seen: cleared by a core reset")


class VectorTests(unittest.TestCase):
    def test_format_round_trip(self):
        text, writer = rtf.generate("short", 7)
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "short.txt"
            path.write_text(text)
            checks = rtf.replay_vectors(rtf.read_vectors(path))
        self.assertGreater(checks, writer.builds)
        say(f"case short, seed 7: {len(text.splitlines())} records parse and replay, {checks} checks")

    def test_committed_cases(self):
        for case in rtf.CASES:
            path = CASES_FOLDER / rtf.case_file_name(case)
            self.assertTrue(path.is_file(), f"{path} is missing")
            text, _ = rtf.generate(case, CASES_SEED)
            self.assertEqual(path.read_text(), text, f"{path} differs from the model; regenerate it")
            checks = rtf.replay_vectors(rtf.read_vectors(path))
            say(f"{path.name}: matches the model, {checks} checks replay")


if __name__ == "__main__":
    unittest.main(verbosity=2)
