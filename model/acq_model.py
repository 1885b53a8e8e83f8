import argparse
import dataclasses
import heapq
import pathlib
import sys

import numpy as np

BLOCK = 256
SLOTS = 8
REPLAY_CYCLES = SLOTS * BLOCK
TILES = 4
REGIONS = 8
STAT_MAX = 2**32 - 1
NOISE_MAX = 2**16 - 1
SUM_BITS = 18
QUARTER_WAVE = (6, 19, 31, 43, 54, 65, 76, 85, 94, 102, 109, 115, 120, 123, 126, 127)

# Cycles from a slot's last replay read to the compare of correlator 0
COMPARE_DELAY = 16

ADDRESS = {
    "COMMAND": 0x004,
    "FREQ_START": 0x010,
    "FREQ_STEP": 0x014,
    "GOLD_TAPS_A": 0x018,
    "GOLD_TAPS_B": 0x01C,
    "GOLD_INIT_A": 0x020,
    "GOLD_INIT_B": 0x024,
    "DWELL": 0x028,
    "ALPHA": 0x02C,
    "NOISE_INIT": 0x030,
}
COMMAND_START = 0x1
COMMAND_COMMIT = 0x8
COUNTERS = ("BLOCKS", "REPLAYS", "UPDATES", "CROSSINGS", "DROPPED", "CANDIDATES", "ACCEPTS",
            "DISMISSES", "LOST", "OVERRUNS")


# CONFIGURATION

@dataclasses.dataclass
class Config:
    freq_start: int = 0
    freq_step: int = 0
    gold_taps_a: int = 0x00081
    gold_taps_b: int = 0x000A1
    gold_init_a: int = 0x3FFFF
    gold_init_b: int = 0x3FFFF
    dwell: int = 0x241F33
    alpha: int = 0x4040
    noise_init: int = 0x0100

    @staticmethod
    def dwell_word(n_nc, n_v, groups, accept_level, start_level):
        return ((n_nc - 1) | (n_v - 1) << 4 | (groups - 1) << 8 | accept_level << 16
                | start_level << 20)

    @property
    def n_nc(self):
        return (self.dwell & 0xF) + 1

    @property
    def n_v(self):
        return (self.dwell >> 4 & 0xF) + 1

    @property
    def groups(self):
        return (self.dwell >> 8 & 0x1F) + 1

    @property
    def accept_level(self):
        return self.dwell >> 16 & 0xF

    @property
    def start_level(self):
        return self.dwell >> 20 & 0xF

    @property
    def alpha_search(self):
        return self.alpha & 0xFF

    @property
    def alpha_verify(self):
        return self.alpha >> 8 & 0xFF

    def frequency(self, bin_index):
        return (self.freq_start + bin_index * self.freq_step) % 2**32

    def writes(self):
        words = [
            (ADDRESS["FREQ_START"], self.freq_start),
            (ADDRESS["FREQ_STEP"], self.freq_step),
            (ADDRESS["GOLD_TAPS_A"], self.gold_taps_a),
            (ADDRESS["GOLD_TAPS_B"], self.gold_taps_b),
            (ADDRESS["GOLD_INIT_A"], self.gold_init_a),
            (ADDRESS["GOLD_INIT_B"], self.gold_init_b),
            (ADDRESS["DWELL"], self.dwell),
            (ADDRESS["ALPHA"], self.alpha),
            (ADDRESS["NOISE_INIT"], self.noise_init),
        ]
        return words + [(ADDRESS["COMMAND"], COMMAND_COMMIT | COMMAND_START)]

    @classmethod
    def from_writes(cls, writes):
        names = {address: name for name, address in ADDRESS.items()}
        config = cls()
        for address, data in writes:
            name = names.get(address)
            if name is None:
                raise ValueError(f"write to unknown register 0x{address:03x}")
            if name != "COMMAND":
                setattr(config, name.lower(), data)
        if not writes or writes[-1] != (ADDRESS["COMMAND"], COMMAND_COMMIT | COMMAND_START):
            raise ValueError("configuration must end with COMMIT and START")
        return config


# SIGNAL PROCESSING

def sine_table():
    table = np.zeros(64, dtype=np.int64)
    for k in range(64):
        m = k & 15
        quadrant = k >> 4
        magnitude = QUARTER_WAVE[m] if quadrant % 2 == 0 else QUARTER_WAVE[15 - m]
        table[k] = magnitude if quadrant < 2 else -magnitude
    return table


SINE = sine_table()
COSINE = np.roll(SINE, -16)


def lfsr_output(initial, taps, length=BLOCK):
    state = initial & 0x3FFFF
    taps &= 0x3FFFF
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = bin(state & taps).count("1") & 1
        state = feedback << 17 | state >> 1
    return np.array(bits, dtype=np.int64)


def gold_chips(config):
    return (lfsr_output(config.gold_init_a, config.gold_taps_a)
            ^ lfsr_output(config.gold_init_b, config.gold_taps_b))


def code_signs(chips):
    # Row p, column a: +1 where the sample at address a is added for code phase p
    address = np.arange(BLOCK)
    return 1 - 2 * chips[(address[None, :] - address[:, None]) % BLOCK]


def split_samples(words):
    words = np.asarray(words, dtype=np.int64)
    i = (words >> 8 & 0xFF) - ((words >> 8 & 0x80) << 1)
    q = (words & 0xFF) - ((words & 0x80) << 1)
    return i, q


def mix(i, q, frequency):
    phase = (np.arange(BLOCK, dtype=np.int64) * frequency) % 2**32
    k = phase >> 26
    mi = (i * COSINE[k] + q * SINE[k]) >> 7
    mq = (q * COSINE[k] - i * SINE[k]) >> 7
    return mi, mq


def wrap(value, bits):
    return ((value + (1 << bits - 1)) & ((1 << bits) - 1)) - (1 << bits - 1)


def block_energy(i, q, frequency, signs):
    mi, mq = mix(i, q, frequency)
    si = wrap(signs @ mi, SUM_BITS)
    sq = wrap(signs @ mq, SUM_BITS)
    return (si * si + sq * sq) >> 6


def noise_update(entry, statistics):
    kept = np.sort(statistics)[:-4]
    s28 = int(kept.sum())
    target = min((s28 * 2341) >> 20, NOISE_MAX)
    return entry + ((target - entry) >> 2)


# SAMPLE BUFFER

@dataclasses.dataclass
class Block:
    ready: int  # acceptance cycle of its last sample
    start: int  # first replay read
    words: np.ndarray


def fill_blocks(cycles, words, release_offset=0):
    """Return the blocks, a per-sample accepted flag and the overrun count."""
    blocks = []
    accepted = np.zeros(len(cycles), dtype=bool)
    current = []
    previous = None
    for index, (cycle, word) in enumerate(zip(cycles, words)):
        if previous is not None and cycle <= previous:
            raise ValueError("sample cycles must increase")
        previous = cycle
        count = len(blocks)
        if not current and count >= 2:
            release = blocks[count - 2].start + REPLAY_CYCLES + release_offset
            if cycle < release:
                continue
        accepted[index] = True
        current.append(word)
        if len(current) == BLOCK:
            start = cycle if count == 0 else max(cycle, blocks[-1].start + REPLAY_CYCLES)
            blocks.append(Block(cycle, start, np.array(current, dtype=np.int64)))
            current = []
    return blocks, accepted, int((~accepted).sum())


# SEQUENCER AND TONG TEST

@dataclasses.dataclass
class Pass:
    index: int
    start: int
    mode: str  # "search" or "verify"
    group: int
    first: bool
    last: bool
    candidate: int = -1  # candidate number of a verification pass
    statistics: np.ndarray = None  # [tile, phase]
    noise: np.ndarray = None  # [tile, phase], last passes only
    crossings: list = dataclasses.field(default_factory=list)
    events: list = dataclasses.field(default_factory=list)
    raised: bool = False
    discarded: bool = False


@dataclasses.dataclass
class Candidate:
    number: int
    group: int
    tile: int
    phase: int
    counter: int
    raised_at: int
    raised_pass: int
    decided_at: int = None
    decided_pass: int = None
    outcome: str = None

    @property
    def key(self):
        return 4 * self.phase + self.tile


@dataclasses.dataclass
class Record:
    seq: int
    bin: int
    phase: int
    stat: int
    noise: int

    @property
    def word(self):
        return (self.seq << 56 | self.bin << 49 | self.phase << 41 | (self.stat >> 7) << 16
                | self.noise)

    @classmethod
    def decode(cls, word):
        return cls(word >> 56 & 0xFF, word >> 49 & 0x7F, word >> 41 & 0xFF,
                   (word >> 16 & 0x1FFFFFF) << 7, word & 0xFFFF)

    def __str__(self):
        return (f"seq {self.seq} bin {self.bin} phase {self.phase} stat>>7 {self.stat >> 7} "
                f"noise {self.noise}")


@dataclasses.dataclass
class Result:
    config: Config
    correlators: int
    blocks: list
    accepted: np.ndarray
    passes: list
    candidates: list
    records: list
    counters: dict
    margin: int  # least distance from a state change to a pass start it could move


class Engine:
    def __init__(self, config, correlators=32):
        if not 32 <= correlators <= 40:
            raise ValueError("the model covers 32 to 40 correlators")
        if config.groups * REGIONS > 256:
            raise ValueError("GROUPS exceeds the noise memory")
        self.config = config
        self.correlators = correlators
        self.signs = code_signs(gold_chips(config))
        self.noise = np.full((TILES, 256), config.noise_init, dtype=np.int64)
        self.statistics = np.zeros((TILES, BLOCK), dtype=np.int64)
        self.passes = []
        self.candidates = []
        self.records = []
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.pending = []
        self.order = 0
        self.candidate = None
        self.verify_index = 0
        self.search_group = 0
        self.search_index = 0
        self.bar = None  # (group, key)
        self.changes = []

    def compare_time(self, start, phase):
        slot, j = divmod(phase, self.correlators)
        return start + BLOCK * slot + BLOCK - 1 + COMPARE_DELAY + 2 * j

    def schedule(self, time, tile, kind, item, phase=None):
        heapq.heappush(self.pending, (time, tile, self.order, kind, item, phase))
        self.order += 1

    def settle(self, before):
        while self.pending and self.pending[0][0] < before:
            time, tile, _, kind, item, phase = heapq.heappop(self.pending)
            getattr(self, "on_" + kind)(time, tile, item, phase)

    # Pass assignment

    def assign(self, index, start):
        config = self.config
        if self.candidate is not None:
            entry = Pass(index, start, "verify", self.candidate.group, self.verify_index == 0,
                         self.verify_index == config.n_v - 1, self.candidate.number)
            self.verify_index = (self.verify_index + 1) % config.n_v
        else:
            entry = Pass(index, start, "search", self.search_group, self.search_index == 0,
                         self.search_index == config.n_nc - 1)
            self.search_index += 1
            if self.search_index == config.n_nc:
                self.search_index = 0
                self.search_group = (self.search_group + 1) % config.groups
        if not entry.first:
            previous = self.passes[-1]
            if (previous.mode, previous.group) != (entry.mode, entry.group):
                raise AssertionError(f"pass {index} continues a dwell it did not start")
        return entry

    def run_pass(self, entry, block):
        config = self.config
        i, q = split_samples(block.words)
        for tile in range(TILES):
            frequency = config.frequency(4 * entry.group + tile)
            energy = block_energy(i, q, frequency, self.signs)
            if entry.first:
                self.statistics[tile] = energy
            else:
                self.statistics[tile] = np.minimum(self.statistics[tile] + energy, STAT_MAX)
        entry.statistics = self.statistics.copy()
        self.counters["REPLAYS"] += SLOTS
        self.counters["UPDATES"] += TILES * BLOCK
        if not entry.last:
            return

        regions = np.arange(BLOCK) >> 5
        entry.noise = self.noise[:, 8 * entry.group + regions].copy()
        if entry.mode == "search":
            threshold = config.alpha_search * entry.noise
            for tile, phase in zip(*np.nonzero(entry.statistics > threshold)):
                tile, phase = int(tile), int(phase)
                entry.crossings.append((phase, tile))
                self.schedule(self.compare_time(entry.start, phase), tile, "crossing", entry,
                              phase)
            self.schedule(self.compare_time(entry.start, BLOCK - 1), TILES, "dwell_end", entry)

            # Noise update of the completed search dwell
            for tile in range(TILES):
                for region in range(REGIONS):
                    address = 8 * entry.group + region
                    window = entry.statistics[tile, 32 * region:32 * region + 32]
                    self.noise[tile, address] = noise_update(int(self.noise[tile, address]),
                                                             window)
        else:
            candidate = self.candidates[entry.candidate]
            self.schedule(self.compare_time(entry.start, candidate.phase), candidate.tile,
                          "verify", entry, candidate.phase)

    # Compare events

    def change(self, time, entry, text):
        self.changes.append(time + 1)
        entry.events.append(f"{time}: {text}")

    def on_crossing(self, time, tile, entry, phase):
        self.counters["CROSSINGS"] += 1
        key = 4 * phase + tile
        if self.bar is not None and self.bar[0] == entry.group and key <= self.bar[1]:
            entry.events.append(f"{time}: phase {phase} tile {tile} barred")
        elif self.candidate is not None:
            self.counters["DROPPED"] += 1
            entry.events.append(f"{time}: phase {phase} tile {tile} dropped")
        else:
            self.counters["CANDIDATES"] += 1
            self.candidate = Candidate(len(self.candidates), entry.group, tile, phase,
                                       self.config.start_level, time, entry.index)
            self.candidates.append(self.candidate)
            self.verify_index = 0
            entry.raised = True
            self.change(time, entry, f"phase {phase} tile {tile} candidate "
                                     f"{self.candidate.number}")

    def on_verify(self, time, tile, entry, phase):
        candidate = self.candidate
        if candidate is None or candidate.number != entry.candidate:
            entry.discarded = True
            return
        stat = int(entry.statistics[tile, phase])
        noise = int(entry.noise[tile, phase])
        crossed = stat > self.config.alpha_verify * noise
        candidate.counter += 1 if crossed else -1
        outcome = None
        if candidate.counter >= self.config.accept_level:
            outcome = "accept"
            self.counters["ACCEPTS"] += 1
            seq = len(self.records) & 0xFF
            self.records.append(Record(seq, 4 * candidate.group + tile, phase, stat, noise))
        elif candidate.counter <= 0:
            outcome = "dismiss"
            self.counters["DISMISSES"] += 1
        text = (f"candidate {candidate.number} {'crossed' if crossed else 'missed'}, "
                f"counter {candidate.counter}")
        if outcome is None:
            entry.events.append(f"{time}: {text}")
            return
        candidate.decided_at = time
        candidate.decided_pass = entry.index
        candidate.outcome = outcome
        self.candidate = None
        self.search_group = candidate.group
        self.search_index = 0
        self.bar = (candidate.group, candidate.key)
        self.change(time, entry, f"{text}, {outcome}")

    def on_dwell_end(self, time, tile, entry, phase):
        if not entry.raised and self.bar is not None and self.bar[0] == entry.group:
            self.bar = None
            entry.events.append(f"{time}: bar cleared")

    def run(self, blocks):
        for index, block in enumerate(blocks):
            self.settle(block.start)
            entry = self.assign(index, block.start)
            self.passes.append(entry)
            self.run_pass(entry, block)
        self.settle(float("inf"))
        for entry in self.passes:
            if entry.mode == "verify":
                candidate = self.candidates[entry.candidate]
                if candidate.decided_pass is not None and candidate.decided_pass < entry.index:
                    entry.discarded = True
        self.counters["BLOCKS"] = len(blocks)


def run(config, cycles, words, correlators=32, release_offset=0):
    blocks, accepted, overruns = fill_blocks(cycles, words, release_offset)
    engine = Engine(config, correlators)
    engine.run(blocks)
    engine.counters["OVERRUNS"] = overruns
    starts = [block.start for block in blocks]
    margin = min((abs(change - start) for change in engine.changes for start in starts
                  if abs(change - start) < REPLAY_CYCLES), default=REPLAY_CYCLES)
    return Result(config, correlators, blocks, accepted, engine.passes, engine.candidates,
                  engine.records, engine.counters, margin)


# CASE FILES

def write_hex(path, words, digits, comment):
    lines = [f"// {comment}", f"{len(words):0{digits}x}"]
    lines += [f"{word:0{digits}x}" for word in words]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: entry count does not match")
    return words[1:]


def read_case(folder):
    folder = pathlib.Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "config.hex")]
    cycles = []
    words = []
    cycle = 0
    for word in read_hex(folder / "samples.hex"):
        cycle += word >> 16
        cycles.append(cycle)
        words.append(word & 0xFFFF)
    return Config.from_writes(writes), cycles, words


def describe(result, cells=False):
    lines = []
    for entry in result.passes:
        flags = "".join(name for name, on in (("F", entry.first), ("L", entry.last),
                                               ("D", entry.discarded)) if on)
        lines.append(f"pass {entry.index:3d} start {entry.start:8d} {entry.mode:6s} "
                     f"group {entry.group:2d} {flags}")
        if entry.last and entry.mode == "search":
            lines.append(f"    crossings {sorted(entry.crossings)}")
        lines += [f"    {event}" for event in entry.events]
        if cells and entry.last:
            for tile in range(TILES):
                for phase in range(BLOCK):
                    lines.append(f"    cell tile {tile} phase {phase:3d} stat "
                                 f"{entry.statistics[tile, phase]} noise {entry.noise[tile, phase]}")
    for record in result.records:
        lines.append(f"record {record}")
    lines.append(" ".join(f"{name} {value}" for name, value in result.counters.items()))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the reference model.")
    parser.add_argument("case", help="folder holding config.hex and samples.hex")
    parser.add_argument("--correlators", type=int, default=32)
    parser.add_argument("--cells", action="store_true", help="list every cell of last passes")
    arguments = parser.parse_args()

    config, cycles, words = read_case(arguments.case)
    result = run(config, cycles, words, arguments.correlators)
    print(describe(result, arguments.cells))

    folder = pathlib.Path(arguments.case)
    expected_records = folder / "records.hex"
    expected_counters = folder / "counters.hex"
    if expected_records.exists() and expected_counters.exists():
        same = (read_hex(expected_records) == [record.word for record in result.records]
                and read_hex(expected_counters) == list(result.counters.values()))
        print("matches the expected files" if same else "DIFFERS from the expected files")
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
