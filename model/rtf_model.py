"""Barmouth-RTF reference model"""

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

KEY_MAX = (1 << 64) - 1
BUILD_LANES = 4
PROBE_LANES = 8
KEY_LIMIT = 1024
SEGMENT_SIZE = 32
SEGMENTS = KEY_LIMIT // SEGMENT_SIZE
STAGES = 5
BANK_PAIRS = 4
BANKS = 2 * BANK_PAIRS
BANK_WORDS = 256
UNUSED_WORDS = range(224, 256)
PARTITION_COUNTS = (6, 7, 8)
TAG_MASK = 0xFFFF
COUNTER_MASK = 0xFFFF_FFFF

PASS_OVERHEAD = 16
COPY_CYCLES = 256
FENCE_CYCLES = 32
BUILD_CYCLE_LIMIT = 12000

ID_VALUE = 0x5254_4601
OKAY = 0b00
SLVERR = 0b10
REGISTERS = {
    "ID": 0x00,
    "CONTROL": 0x04,
    "STATUS": 0x08,
    "BIST_RESULT": 0x0C,
    "BUILD_COUNT": 0x10,
    "PROBE_BEATS": 0x14,
    "MASK_BEATS": 0x18,
    "PROBE_STALLS": 0x1C,
    "SCRATCH": 0x20,
    "CONFIG": 0x24,
}
CORE_READS = ("STATUS", "BIST_RESULT", "BUILD_COUNT", "PROBE_BEATS", "MASK_BEATS", "PROBE_STALLS")
CONTROL_BIST_START = 1 << 0
CONTROL_COUNTER_CLEAR = 1 << 1

STATE_EMPTY = 0
STATE_BUILDING = 1
STATE_SEARCHABLE = 2
STATE_BIST = 3


class ProtocolError(Exception):
    """A transfer that the block's ports or rules do not allow."""


class LayoutError(Exception):
    """A search read a word that no build has written."""


def check_key(key):
    if not isinstance(key, int) or not 0 <= key <= KEY_MAX:
        raise ValueError(f"key {key!r} is not an unsigned 64-bit value")
    return key


def beats_from_keys(keys, lanes=BUILD_LANES):
    """Pack keys into beats, repeating the last key to fill a short last beat."""
    keys = [check_key(key) for key in keys]
    if not keys:
        raise ValueError("at least one key is needed")

    # Repeat the last key into the spare lanes
    spare = -len(keys) % lanes
    keys = keys + [keys[-1]] * spare

    return [tuple(keys[i:i + lanes]) for i in range(0, len(keys), lanes)]


def build_cycle_budget(raw_keys, distinct_keys):
    """Cycles from the last build beat until the set is searchable, as budgeted."""
    kept = min(raw_keys, KEY_LIMIT)
    if not 1 <= distinct_keys <= kept:
        raise ValueError("distinct keys must lie between 1 and the kept raw keys")

    # Count merge passes over runs of four
    runs = -(-kept // BUILD_LANES)
    passes = max(1, (runs - 1).bit_length())

    # Add the padding the final pass writes after its last read
    padding = KEY_LIMIT - distinct_keys

    return passes * (kept + PASS_OVERHEAD) + padding + COPY_CYCLES + FENCE_CYCLES


def layout_place(rank):
    """Bank pair and address of a rank, or None for offset 0 (fence register only)."""
    segment, offset = divmod(rank, SEGMENT_SIZE)
    if offset == 0:
        return None

    # Levels 1 to 3
    if offset == 16:
        return 0, segment
    if offset % 8 == 0:
        return 1, 2 * segment + (offset >> 4)
    if offset % 4 == 0:
        return 2, 4 * segment + (offset >> 3)

    # Level 4
    if offset % 2 == 0:
        if segment < 16:
            return 2, 128 + 8 * segment + (offset >> 2)
        return 3, 8 * (segment - 16) + (offset >> 2)

    # Level 5
    if segment < 14:
        return 0, 32 + 16 * segment + (offset >> 1)
    if segment < 26:
        return 1, 64 + 16 * (segment - 14) + (offset >> 1)
    return 3, 128 + 16 * (segment - 26) + (offset >> 1)


class Partition:
    """Banks and fence registers of one partition, with its search."""

    def __init__(self):
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.fences = [None] * SEGMENTS

    def load(self, keys):
        """Write the search layout of sorted distinct keys into both halves and the fences."""
        if not keys or any(a >= b for a, b in zip(keys, keys[1:])):
            raise ValueError("the layout needs sorted distinct keys")

        # Write every rank, padding with the largest key
        for rank in range(KEY_LIMIT):
            key = keys[min(rank, len(keys) - 1)]
            place = layout_place(rank)
            if place is None:
                self.fences[rank // SEGMENT_SIZE] = key
                continue
            pair, address = place
            self.banks[pair][address] = key
            self.banks[pair + BANK_PAIRS][address] = key

        # Leave pair 3 words 224 to 255 unknown, so that a search that reads one raises LayoutError
        for bank in (3, 3 + BANK_PAIRS):
            for address in UNUSED_WORDS:
                self.banks[bank][address] = None

    def clear_banks(self):
        """Forget the bank contents, as after a memory test."""
        for bank in self.banks:
            bank[:] = [None] * BANK_WORDS

    def search(self, key, copy=0, trace=None):
        """Run the fence index and the five stages on a loaded layout; True on a match."""
        if None in self.fences:
            raise LayoutError("a fence register was never loaded")

        # Compare with every fence
        greater_equal = [key >= fence for fence in self.fences]
        equal = [key == fence for fence in self.fences]

        # Pick the last segment whose fence is not above the key. A key below fence[0] keeps
        # segment 0, where every word is above it, so no stage can match it.
        segment = 0
        for s in range(SEGMENTS):
            if greater_equal[s]:
                segment = s
        match = any(equal)

        # Step through the stages
        base = 0
        for stage in range(STAGES):
            step = (SEGMENT_SIZE // 2) >> stage
            pair, address = layout_place(segment * SEGMENT_SIZE + base + step)
            bank = pair + BANK_PAIRS * copy
            word = self.banks[bank][address]
            if trace is not None:
                trace.append((stage + 1, bank, address))
            if word is None:
                raise LayoutError(f"stage {stage + 1} read bank {bank} address {address}, never written")
            if key == word:
                match = True
            if key >= word:
                base += step

        return match


def deal(beats, partitions):
    """Queue each partition's (lane, key) pairs: key i of beat b goes to (8b + i) mod P."""
    if partitions not in PARTITION_COUNTS:
        raise ValueError(f"partition count {partitions} is outside {PARTITION_COUNTS}")
    queues = [[] for _ in range(partitions)]
    for b, keys in enumerate(beats):
        for lane, key in enumerate(keys):
            queues[(PROBE_LANES * b + lane) % partitions].append((lane, key))
    return queues


def collect(results, beat_count, partitions):
    """Rebuild the masks in beat order from each partition's (match, lane) results."""
    streams = [iter(queue) for queue in results]
    masks = []
    for b in range(beat_count):
        mask = 0
        for lane in range(PROBE_LANES):
            partition = (PROBE_LANES * b + lane) % partitions
            match, returned_lane = next(streams[partition])
            if returned_lane != lane:
                raise ProtocolError(f"partition {partition} returned lane {returned_lane}, expected {lane}")
            mask |= int(match) << lane
        masks.append(mask)

    # Check nothing is left over
    for partition, stream in enumerate(streams):
        if next(stream, None) is not None:
            raise ProtocolError(f"partition {partition} returned more results than were dealt")

    return masks


@dataclass(frozen=True)
class BuildResult:
    maximum: int
    minimum: int
    overflow: bool
    key_count: int
    raw_keys: int
    budget: int

    @property
    def bounds_word(self):
        return (self.maximum << 64) | self.minimum


class Filter:
    """Transaction model of rtf_top with its register block."""

    def __init__(self, partitions=8):
        if partitions not in PARTITION_COUNTS:
            raise ValueError(f"partition count {partitions} is outside {PARTITION_COUNTS}")
        self.partitions = partitions
        self.layout = Partition()
        self.bank_fault = None
        self.core_reset_held = False
        self.cfg_reset_held = False
        self.scratch = 0
        self._reset_core_state()

    # Resets

    def _reset_core_state(self):
        self.members = frozenset()
        self.state = STATE_EMPTY
        self.overflow = False
        self.overflow_sticky = False
        self.key_count = 0
        self.bounds = None
        self.build_count = 0
        self.probe_beats = 0
        self.mask_beats = 0
        self.probe_stalls = 0
        self.bist_done = False
        self.bist_fail = False
        self.bist_rejected = False
        self.bist_result = 0

    def hold_core_reset(self):
        self.core_reset_held = True
        self._reset_core_state()

    def release_core_reset(self):
        self.core_reset_held = False

    def reset_core(self):
        self.hold_core_reset()
        self.release_core_reset()

    def hold_cfg_reset(self):
        self.cfg_reset_held = True
        self.scratch = 0

    def release_cfg_reset(self):
        self.cfg_reset_held = False

    def reset_cfg(self):
        self.hold_cfg_reset()
        self.release_cfg_reset()

    def _require_core(self):
        if self.core_reset_held:
            raise ProtocolError("the stream ports refuse transfers during core reset")
        if self.state == STATE_BIST:
            raise ProtocolError("the stream ports refuse transfers during BIST")

    def _empty_set(self):
        self.members = frozenset()
        self.state = STATE_EMPTY
        self.overflow = False
        self.key_count = 0

    # Streams

    def build(self, beats):
        """Accept one build of four-key beats, the last one carrying TLAST."""
        self._require_core()
        if self.bounds is not None:
            raise ProtocolError("a build may start only after the previous bounds are taken")
        if not beats:
            raise ProtocolError("a build has at least one beat")

        # Gather the raw keys in arrival order
        raw = []
        for beat in beats:
            if len(beat) != BUILD_LANES:
                raise ProtocolError(f"a build beat carries {BUILD_LANES} keys")
            raw.extend(check_key(key) for key in beat)

        # Keep the first 1,024 and drop the rest
        kept = sorted(set(raw[:KEY_LIMIT]))
        self.members = frozenset(kept)
        self.overflow = len(raw) > KEY_LIMIT
        self.overflow_sticky = self.overflow_sticky or self.overflow
        self.key_count = len(kept)
        self.layout.load(kept)
        self.state = STATE_SEARCHABLE

        # Offer the bounds of every key, dropped ones included
        self.bounds = (max(raw), min(raw))
        self.build_count = (self.build_count + 1) & COUNTER_MASK

        return BuildResult(
            maximum=max(raw),
            minimum=min(raw),
            overflow=self.overflow,
            key_count=self.key_count,
            raw_keys=len(raw),
            budget=build_cycle_budget(len(raw), self.key_count),
        )

    def take_bounds(self):
        """Take the pending bounds as (max, min)."""
        if self.core_reset_held or self.bounds is None:
            raise ProtocolError("no bounds are pending")
        bounds, self.bounds = self.bounds, None
        return bounds

    def answer(self, key):
        """Match bit of one key against the current set."""
        if self.state != STATE_SEARCHABLE:
            return False
        return self.overflow or key in self.members

    def probe(self, beats):
        """Answer beats of (eight keys, tag) with (mask, tag) in order."""
        self._require_core()
        keys = []
        tags = []
        for beat_keys, tag in beats:
            if len(beat_keys) != PROBE_LANES:
                raise ProtocolError(f"a probe beat carries {PROBE_LANES} keys")
            keys.append([check_key(key) for key in beat_keys])
            tags.append(tag & TAG_MASK)

        # Deal, answer and collect in order
        queues = deal(keys, self.partitions)
        results = [[(self.answer(key), lane) for lane, key in queue] for queue in queues]
        masks = collect(results, len(keys), self.partitions)

        # Count beats in and out
        self.probe_beats = (self.probe_beats + len(keys)) & COUNTER_MASK
        self.mask_beats = (self.mask_beats + len(keys)) & COUNTER_MASK

        return list(zip(masks, tags))

    def add_probe_stalls(self, cycles):
        """Add stall cycles seen at the probe port, which a transaction model cannot count."""
        self.probe_stalls = (self.probe_stalls + cycles) & COUNTER_MASK

    # Memory test

    def start_bist(self, core_idle=True, finish=True):
        """Request a BIST; it is dropped, or runs to completion at once unless finish is False."""
        if not core_idle or self.state == STATE_BIST:
            self.bist_rejected = True
            return False

        # Clear the flags and the set, and hold the streams
        self.bist_rejected = False
        self.bist_done = False
        self.bist_fail = False
        self._empty_set()
        self.layout.clear_banks()
        self.state = STATE_BIST
        if finish:
            self.finish_bist()
        return True

    def finish_bist(self):
        """End the running BIST and record the first failure."""
        if self.state != STATE_BIST:
            raise ProtocolError("no BIST runs")
        failing = 0
        first_bank = 0
        first_address = 0
        if self.bank_fault is not None:
            partition, bank, address, _bit = self.bank_fault
            if partition < self.partitions:
                failing = 1 << partition
                first_bank = bank
                first_address = address
        self.bist_result = failing | (first_bank << 8) | (first_address << 16)
        self.bist_fail = failing != 0
        self.bist_done = True
        self.state = STATE_EMPTY

    # Register block

    def status_word(self):
        return (
            self.state
            | int(self.overflow) << 2
            | int(self.state == STATE_BIST) << 3
            | int(self.bist_done) << 4
            | int(self.bist_fail) << 5
            | int(self.bist_rejected) << 6
            | int(self.bounds is not None) << 7
            | int(self.overflow or self.overflow_sticky) << 8
            | self.key_count << 16
        )

    def read(self, address):
        """AXI4-Lite read: (data, response)."""
        if self.cfg_reset_held:
            raise ProtocolError("the register block refuses transfers during its reset")
        names = {value: name for name, value in REGISTERS.items()}
        name = names.get(address)
        if name is None:
            return 0, SLVERR
        if name in CORE_READS and self.core_reset_held:
            return 0, SLVERR

        values = {
            "ID": ID_VALUE,
            "CONTROL": 0,
            "STATUS": self.status_word(),
            "BIST_RESULT": self.bist_result if self.bist_done else 0,
            "BUILD_COUNT": self.build_count,
            "PROBE_BEATS": self.probe_beats,
            "MASK_BEATS": self.mask_beats,
            "PROBE_STALLS": self.probe_stalls,
            "SCRATCH": self.scratch,
            "CONFIG": self.partitions,
        }
        return values[name], OKAY

    def write(self, address, data, strobe=0xF, core_idle=True):
        """AXI4-Lite write: response. core_idle says whether the core could take a BIST start."""
        if self.cfg_reset_held:
            raise ProtocolError("the register block refuses transfers during its reset")
        if address == REGISTERS["SCRATCH"]:
            for byte in range(4):
                if strobe >> byte & 1:
                    lane = 0xFF << 8 * byte
                    self.scratch = (self.scratch & ~lane) | (data & lane)
            return OKAY
        if address != REGISTERS["CONTROL"]:
            return OKAY if address in REGISTERS.values() else SLVERR

        # Act on CONTROL unless the core is in reset
        if self.core_reset_held:
            return SLVERR
        if data & CONTROL_COUNTER_CLEAR:
            self.build_count = 0
            self.probe_beats = 0
            self.mask_beats = 0
            self.probe_stalls = 0

            # Set the sticky bit again at once while overflow holds
            self.overflow_sticky = self.overflow
        if data & CONTROL_BIST_START:
            self.start_bist(core_idle)
        return OKAY


# Testbench vector files


def hex_field(value, digits):
    return f"{value:0{digits}x}"


class VectorWriter:
    """Drive a Filter and record its stimulus and expected results as a vector file.

    One record a line, fields separated by one space, every field hexadecimal with a fixed
    width and no prefix. Keys are listed from lane 0 (s_build_tdata[63:0], s_probe_tdata[63:0]) up.

        R                      core reset: the set is empty afterwards
        B l k0 k1 k2 k3        build beat, l is TLAST (1 digit), keys 16 digits each
        D max min              bounds expected on m_bounds after the build (16 digits each)
        S o n c                after the build: overflow (1), key count (3), cycle budget (4)
        P t m k0 .. k7         probe beat: tag (4), expected mask (2), eight keys

    Records run in order. A build's D and S follow its last B record, and its probes follow
    D, so the bounds are taken before the next build.
    """

    def __init__(self, rng, partitions=8):
        self.rng = rng
        self.model = Filter(partitions)
        self.lines = []
        self.builds = 0
        self.probe_beats = 0

    def reset(self):
        self.model.reset_core()
        self.lines.append("R")

    def build(self, keys):
        beats = beats_from_keys(keys)
        result = self.model.build(beats)
        self.model.take_bounds()

        # Record the beats, then the bounds and status
        for index, beat in enumerate(beats):
            last = int(index == len(beats) - 1)
            self.lines.append(" ".join(["B", str(last)] + [hex_field(key, 16) for key in beat]))
        self.lines.append(f"D {hex_field(result.maximum, 16)} {hex_field(result.minimum, 16)}")
        self.lines.append(
            f"S {int(result.overflow)} {hex_field(result.key_count, 3)} {hex_field(result.budget, 4)}"
        )

        self.builds += 1
        return result

    def probe(self, keys):
        if not keys:
            return

        # Fill the last beat with repeats of its first key
        beats = []
        for start in range(0, len(keys), PROBE_LANES):
            chunk = keys[start:start + PROBE_LANES]
            chunk += [chunk[0]] * (PROBE_LANES - len(chunk))
            beats.append((chunk, self.rng.getrandbits(16)))

        # Record each beat with its expected mask
        for (chunk, tag), (mask, _) in zip(beats, self.model.probe(beats)):
            fields = ["P", hex_field(tag, 4), hex_field(mask, 2)] + [hex_field(key, 16) for key in chunk]
            self.lines.append(" ".join(fields))

        self.probe_beats += len(beats)

    def text(self):
        return "\n".join(self.lines) + "\n"


def read_vectors(path):
    """Parse a vector file into (kind, [values]) records."""
    widths = {"R": [], "B": [1] + [16] * 4, "D": [16, 16], "S": [1, 3, 4], "P": [4, 2] + [16] * 8}
    records = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        kind, *fields = line.split(" ")
        if kind not in widths or [len(field) for field in fields] != widths[kind]:
            raise ValueError(f"{path}:{number}: malformed record {line!r}")
        records.append((kind, [int(field, 16) for field in fields]))
    return records


def replay_vectors(records, partitions=8):
    """Check every expectation of a parsed vector file against a fresh Filter; returns the check count."""
    model = Filter(partitions)
    pending = []
    result = None
    checks = 0
    for number, (kind, values) in enumerate(records, start=1):
        if kind == "R":
            model.reset_core()
        elif kind == "B":
            pending.append(tuple(values[1:]))
            if values[0]:
                result = model.build(pending)
                model.take_bounds()
                pending = []
        elif kind == "D":
            expected = (values[0], values[1])
            if result is None or (result.maximum, result.minimum) != expected:
                raise AssertionError(f"record {number}: bounds differ from the model")
            checks += 1
        elif kind == "S":
            expected = (bool(values[0]), values[1], values[2])
            if result is None or (result.overflow, result.key_count, result.budget) != expected:
                raise AssertionError(f"record {number}: build status differs from the model")
            checks += 1
        else:
            ((mask, tag),) = model.probe([(values[2:], values[0])])
            if (mask, tag) != (values[1], values[0]):
                raise AssertionError(f"record {number}: mask {mask:02x} from the model, {values[1]:02x} in the file")
            checks += 1
    if pending:
        raise AssertionError("the file ends inside a build")
    return checks


# Stimulus cases


def random_keys(rng, count, exclude=()):
    """Distinct uniform random keys, none of them in exclude."""
    chosen = set()
    exclude = set(exclude)
    while len(chosen) < count:
        key = rng.getrandbits(64)
        if key not in exclude:
            chosen.add(key)
    keys = sorted(chosen)
    rng.shuffle(keys)
    return keys


def clustered_keys(rng, count, run=4):
    """Distinct keys in short runs of consecutive values, so that neighbours are members too."""
    chosen = set()
    while len(chosen) < count:
        start = rng.getrandbits(64) % (KEY_MAX - run)
        chosen.update(range(start, start + run))
    keys = sorted(chosen)[:count]
    rng.shuffle(keys)
    return keys


def mixed_keys(rng, count):
    """Distinct keys, half in runs of consecutive values and half uniform random."""
    clustered = clustered_keys(rng, count // 2)
    keys = clustered + random_keys(rng, count - len(clustered), exclude=clustered)
    rng.shuffle(keys)
    return keys


def neighbours(keys):
    return [key + delta for key in keys for delta in (-1, 0, 1) if 0 <= key + delta <= KEY_MAX]


def case_empty(writer, rng):
    writer.reset()
    writer.probe([0, KEY_MAX] + random_keys(rng, 62))

    # Build one key, padded to a full beat
    key = rng.getrandbits(64)
    writer.build([key])
    writer.probe(neighbours([key]) + [0, KEY_MAX] + random_keys(rng, 10))

    # Check a core reset empties the set
    writer.reset()
    writer.probe(neighbours([key]) + random_keys(rng, 13))


def case_short(writer, rng):
    previous = []
    for count in (1, 2, 3, 5, 6, 7, 9):
        keys = random_keys(rng, count, exclude=previous)
        writer.build(keys)
        writer.probe(neighbours(keys) + previous + random_keys(rng, 8))
        previous = keys


def case_fences(writer, rng):
    keys = mixed_keys(rng, KEY_LIMIT)
    writer.build(keys)

    # Probe every fence key, the ends and every member
    ranked = sorted(keys)
    fences = ranked[::SEGMENT_SIZE]
    writer.probe(neighbours(fences) + neighbours([ranked[0], ranked[-1]]) + [0, KEY_MAX])
    writer.probe(keys)


def case_edges(writer, rng):
    ends = [0, 1, 2, (1 << 63) - 1, 1 << 63, KEY_MAX - 1, KEY_MAX]
    keys = ends + random_keys(rng, 33, exclude=ends)
    writer.build(keys)
    writer.probe(neighbours(ends) + keys)

    # Rebuild without the extremes and probe below and above the set
    inner = [key for key in keys if key not in (0, KEY_MAX)]
    writer.build(inner)
    writer.probe(neighbours(ends) + inner)


def case_rebuild(writer, rng):
    first = mixed_keys(rng, KEY_LIMIT)
    writer.build(first)
    writer.probe(first)

    # Build 4, 12 and 1,000 keys, a quarter of them from the full build
    for count in (4, 12, 1000):
        kept = rng.sample(first, count // 4)
        keys = kept + random_keys(rng, count - len(kept), exclude=first)
        writer.build(keys)
        writer.probe(first + neighbours(sorted(keys)))


def case_overflow(writer, rng):
    keys = [key for key in random_keys(rng, KEY_LIMIT + 2) if key not in (0, KEY_MAX)][:KEY_LIMIT]
    dropped = [KEY_MAX, 0] + random_keys(rng, 74, exclude=keys)
    writer.build(keys + dropped)
    writer.probe(keys[:64] + dropped + random_keys(rng, 64))

    # Build exactly 1,024 raw keys, then 1,028
    exact = random_keys(rng, KEY_LIMIT)
    writer.build(exact)
    writer.probe(exact[:128] + keys[:64] + dropped)
    writer.build(exact + random_keys(rng, 4, exclude=exact))
    writer.probe(random_keys(rng, 32))

    # Check a small build answers exactly again
    small = random_keys(rng, 100)
    writer.build(small)
    writer.probe(neighbours(small) + exact[:64])


def case_duplicates(writer, rng):
    values = random_keys(rng, 37)
    writer.build([rng.choice(values) for _ in range(KEY_LIMIT)])
    writer.probe(neighbours(values) + random_keys(rng, 32))

    # Build one key 1,024 times, the slowest build
    single = rng.getrandbits(64)
    writer.build([single] * KEY_LIMIT)
    writer.probe(neighbours([single]) + values)

    # Repeat keys inside each beat
    pairs = random_keys(rng, 150)
    writer.build([key for key in pairs for _ in range(4)])
    writer.probe(neighbours(pairs))


def case_random(writer, rng):
    for _ in range(6):
        raw = rng.randint(1, KEY_LIMIT)
        pool = random_keys(rng, rng.randint(1, raw))
        keys = pool + [rng.choice(pool) for _ in range(raw - len(pool))]
        rng.shuffle(keys)
        writer.build(keys)

        # Probe members and random keys half and half
        probes = [rng.choice(pool) if rng.getrandbits(1) else rng.getrandbits(64) for _ in range(512)]
        writer.probe(probes)


CASES = {
    "empty": case_empty,
    "short": case_short,
    "fences": case_fences,
    "edges": case_edges,
    "rebuild": case_rebuild,
    "overflow": case_overflow,
    "duplicates": case_duplicates,
    "random": case_random,
}


def generate(case, seed):
    """Vector file text of one case."""
    rng = random.Random(f"{case}:{seed}")
    writer = VectorWriter(rng)
    CASES[case](writer, rng)
    return writer.text(), writer


def case_file_name(case):
    return f"vectors_{case}.txt"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.rtf_model")
    commands = parser.add_subparsers(dest="command", required=True)

    gen = commands.add_parser("gen", help="write testbench vectors")
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--case", choices=[*CASES, "all"], required=True)
    gen.add_argument("--out", required=True, help="file, or a folder for --case all")

    budget = commands.add_parser("budget", help="print the build cycle budget")
    budget.add_argument("--keys", type=int, default=KEY_LIMIT, help="raw keys of the build")
    budget.add_argument("--distinct", type=int, help="distinct keys kept (default: all kept keys)")

    arguments = parser.parse_args(argv)

    # Print a budget
    if arguments.command == "budget":
        kept = min(arguments.keys, KEY_LIMIT)
        distinct = arguments.distinct if arguments.distinct is not None else kept
        cycles = build_cycle_budget(arguments.keys, distinct)
        print(f"raw {arguments.keys}, distinct {distinct}: {cycles} cycles (limit {BUILD_CYCLE_LIMIT})")
        return 0

    # Write one case or all of them
    if arguments.case == "all":
        folder = Path(arguments.out)
        folder.mkdir(parents=True, exist_ok=True)
        targets = [(case, folder / case_file_name(case)) for case in CASES]
    else:
        targets = [(arguments.case, Path(arguments.out))]
    for case, path in targets:
        text, writer = generate(case, arguments.seed)
        path.write_text(text)
        print(f"{path}: {writer.builds} builds, {writer.probe_beats} probe beats, seed {arguments.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
