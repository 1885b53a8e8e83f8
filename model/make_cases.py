import argparse
import dataclasses
import math
import pathlib
import sys
import time

import numpy as np

sys.dont_write_bytecode = True  # keep the source folder free of bytecode
import acq_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

FREQ_START = 0xF8432157
FREQ_STEP = 0x01002C41
# Bin 6 at 63 * 2^26 - 1 puts the carrier phase of address a exactly a LSBs below a step of
# the sine table, so an error of +2 in FREQ_START moves every address but 0 to the next entry.
STEP_EDGE_START = ((63 << 26) - 1 - 6 * FREQ_STEP) % 2**32
SIGMA = 20.0
FIRST_GAP = 16
GUARD = (-4, 8)  # release offsets that must not change which samples are dropped
PAUSE = 1024  # gap after the fast samples, so that replays wait for blocks again

# Mean of the 28 smallest of 32 statistics over the mean, by passes per statistic
CENSORED_MEAN = {1: 0.718, 2: 0.808, 4: 0.869, 16: 0.939}


def noise_power(sigma):
    return 2 * model.BLOCK * sigma**2 / 64


def noise_floor(n_nc, sigma=SIGMA):
    return round(CENSORED_MEAN[n_nc] * n_nc * noise_power(sigma) / 16)


@dataclasses.dataclass
class Signal:
    bin: int
    phase: float
    ratio: float = None  # energy of its cell over the noise energy, per pass
    amplitude: complex = None
    blocks: tuple = None  # stream blocks [first, stop) that carry it
    aligned: bool = False  # carrier restarts with every block, as the tiles' does


@dataclasses.dataclass
class Case:
    name: str
    seed: int
    blocks: int
    summary: str
    n_nc: int = 4
    n_v: int = 2
    groups: int = 2
    accept_level: int = 3
    start_level: int = 2
    alpha_search: int = 0x60
    alpha_verify: int = 0x30
    noise_init: int = None
    sigma: float = SIGMA
    signals: list = dataclasses.field(default_factory=list)
    fast: tuple = None  # stream blocks [first, stop) fed every 6 cycles
    cut: str = None  # rule that ends the signal, see end_signal
    extra: int = 0  # blocks after the cut
    check: object = None
    contrast: dict = None  # changed fields under which the intent must fail
    freq_start: int = FREQ_START

    def config(self):
        return model.Config(
            freq_start=self.freq_start,
            freq_step=FREQ_STEP,
            dwell=model.Config.dwell_word(self.n_nc, self.n_v, self.groups, self.accept_level,
                                          self.start_level),
            alpha=self.alpha_verify << 8 | self.alpha_search,
            noise_init=self.noise_init if self.noise_init is not None else noise_floor(self.n_nc),
        )


# STIMULUS

def sample_cycles(case, count):
    gaps = np.full(count, 8, dtype=np.int64)
    gaps[0] = FIRST_GAP
    if case.fast:
        gaps[case.fast[0] * model.BLOCK:case.fast[1] * model.BLOCK] = 6
        gaps[case.fast[1] * model.BLOCK] = PAUSE
    cycles = np.cumsum(gaps)
    if not case.fast:
        return cycles

    # Move samples off bank releases so that a small pipeline offset in the release keeps
    # the same samples
    zeros = np.zeros(count, dtype=np.int64)
    while True:
        flags = [model.fill_blocks(cycles, zeros, offset)[1] for offset in GUARD]
        differ = np.nonzero(flags[0] != flags[1])[0]
        if not len(differ):
            return cycles
        cycles[differ[0]:] += 1


def stream(case, config, count, rng):
    index = np.arange(count, dtype=np.int64)
    offsets = rng.uniform(0, 2 * np.pi, len(case.signals))
    noise = rng.standard_normal((count, 2))
    z = case.sigma * (noise[:, 0] + 1j * noise[:, 1])
    signs = 1 - 2 * model.gold_chips(config)
    for signal, offset in zip(case.signals, offsets):
        whole = math.floor(signal.phase)
        fraction = signal.phase - whole
        code = ((1 - fraction) * signs[(index - whole) % model.BLOCK]
                + fraction * signs[(index - whole - 1) % model.BLOCK])
        position = index % model.BLOCK if signal.aligned else index
        carrier = (position * config.frequency(signal.bin)) % 2**32
        angle = 2 * np.pi * carrier / 2**32 + (0 if signal.aligned else offset)
        if signal.amplitude is not None:
            amplitude = signal.amplitude
        else:
            amplitude = math.sqrt(signal.ratio * noise_power(case.sigma) / 1024)
        present = np.ones(count)
        if signal.blocks is not None:
            block = index // model.BLOCK
            present = (block >= signal.blocks[0]) & (block < signal.blocks[1])
        z = z + amplitude * code * np.exp(1j * angle) * present
    i = np.clip(np.rint(z.real), -128, 127).astype(np.int64)
    q = np.clip(np.rint(z.imag), -128, 127).astype(np.int64)
    return (i & 0xFF) << 8 | (q & 0xFF)


def build(case, blocks):
    config = case.config()
    count = blocks * model.BLOCK
    if case.fast:
        cycles = sample_cycles(case, count * 2)
        _, accepted, _ = model.fill_blocks(cycles, np.zeros(len(cycles), dtype=np.int64))
        count = int(np.nonzero(np.cumsum(accepted) == blocks * model.BLOCK)[0][0]) + 1
        cycles = cycles[:count]
    else:
        cycles = sample_cycles(case, count)
    words = stream(case, config, count, np.random.default_rng(case.seed))
    result = model.run(config, cycles, words)
    return config, cycles, words, result


def end_signal(case, result):
    """Stream block from which the signals are switched off."""
    decided = next(c.decided_pass for c in result.candidates if c.outcome == "accept")
    if case.cut == "after accept":
        return decided + 1
    if case.cut == "after barred dwell":
        return next(p.index for p in result.passes[decided:]
                    if any("bar cleared" in event for event in p.events)) + 1
    raise ValueError(case.cut)


def generate(case):
    if case.cut is None:
        return build(case, case.blocks)
    _, _, _, result = build(case, case.blocks)
    stop = end_signal(case, result)
    case = dataclasses.replace(
        case, signals=[dataclasses.replace(s, blocks=(0, stop)) for s in case.signals])
    config, cycles, words, result = build(case, stop + case.extra)
    if end_signal(case, result) != stop:
        raise AssertionError(f"{case.name}: the signal cut moved the accept")
    return config, cycles, words, result


# INTENT OF EACH CASE

def found(result):
    return [(record.bin, record.phase) for record in result.records]


def check_workload(case, result):
    return len(result.records) >= 1 and set(found(result)) == {(6, 100)}


def check_late(case, result):
    raised = result.candidates[0].raised_pass
    late = result.passes[raised + 1].mode == "search"
    return late and found(result) == [(6, 249)]


def check_fraction(case, result):
    return found(result) == [(6, 100)]


def check_spur(case, result):
    return found(result)[:2] == [(9, 40), (10, 100)]


def check_multitile(case, result):
    return found(result)[:2] == [(0, 60), (3, 60)] and result.counters["DROPPED"] >= 1


def check_verify_noise(case, result):
    counters = result.counters
    return not result.records and counters["DISMISSES"] >= 1


def check_verify_weak(case, result):
    return found(result) == [(6, 100)]


def check_strong(case, result):
    return found(result) == [(4, 100)] and result.records[0].stat >= 2**24


def check_dismiss(case, result):
    counters = result.counters
    return not result.records and counters["CANDIDATES"] == 1 and counters["DISMISSES"] == 1


def check_fast(case, result):
    return result.counters["OVERRUNS"] > 0 and len(found(result)) >= 1


def check_step_edge(case, result):
    """Records of bin 6 that change when the engine takes FREQ_START with bit 1 set."""
    if case.freq_start & 2 or set(found(result)) != {(6, 100)}:
        return False
    config, cycles, words, _ = build(case, case.blocks)
    config.freq_start |= 2
    shifted = model.run(config, cycles, words)
    return [r.word for r in shifted.records] != [r.word for r in result.records]


def signal(bin_index, phase, ratio=10.0, **fields):
    return Signal(bin_index, phase, ratio, **fields)


CASES = [
    Case("workload", 101, 48, "sustained workload, one signal, samples every 8 cycles",
         groups=4, signals=[signal(6, 100)], check=check_workload),
    Case("nnc1", 102, 24, "the workload with one pass per search dwell",
         n_nc=1, groups=4, alpha_search=0xFF, alpha_verify=0xFF,
         signals=[signal(6, 100, 25.0)], check=check_workload),
    Case("late4", 103, 30, "crossing in the last slot with four passes per search dwell",
         signals=[signal(6, 249)], cut="after barred dwell", extra=2, check=check_late),
    Case("late1", 104, 30, "crossing in the last slot with one pass per search dwell",
         n_nc=1, alpha_search=0xFF, alpha_verify=0xFF, signals=[signal(6, 249, 25.0)],
         cut="after barred dwell", extra=4, check=check_late),
    Case("fraction", 105, 30, "signal half a chip between phases 100 and 101",
         signals=[signal(6, 100.5, 25.0)], cut="after accept", extra=6, check=check_fraction),
    Case("spur", 106, 44, "persistent spur ahead of a wanted signal in one group",
         groups=4, signals=[signal(9, 40, 15.0), signal(10, 100)], check=check_spur),
    Case("multitile", 107, 16, "two tiles cross at the same phase",
         signals=[signal(0, 60), signal(3, 60)], check=check_multitile),
    Case("verify_noise", 108, 24, "noise only, N_v 16 with the verify factor scaled up",
         n_v=16, accept_level=2, start_level=1, alpha_search=0x30, alpha_verify=0xC0,
         check=check_verify_noise, contrast={"alpha_verify": 0x30}),
    Case("verify_weak", 3109, 14, "weak signal, N_v 2 with the verify factor scaled down",
         accept_level=2, start_level=1, signals=[signal(6, 100, 7.5)], check=check_verify_weak,
         contrast={"alpha_verify": 0x60}),
    Case("strong", 110, 14, "full-scale signal with the largest threshold factors",
         alpha_search=0xFF, alpha_verify=0x7F, noise_init=0xFFFF, sigma=4.0,
         signals=[Signal(4, 100, amplitude=91 + 91j, aligned=True)], check=check_strong),
    Case("dismiss", 111, 16, "signal present only during one search dwell",
         signals=[signal(6, 100, blocks=(4, 8))], check=check_dismiss),
    Case("fast", 112, 20, "samples every 6 cycles for ten blocks",
         signals=[signal(6, 100)], fast=(3, 13), check=check_fast),
    Case("step_edge", 113, 8, "carrier phases of bin 6 just below the sine table's steps",
         n_nc=1, n_v=1, alpha_search=0xFF, alpha_verify=0xFF, signals=[signal(6, 100, 25.0)],
         freq_start=STEP_EDGE_START, check=check_step_edge),
]


# OUTPUT

def write_case(case, config, cycles, words, result):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    note = f"generated by model/make_cases.py, case {case.name} ({case.summary})"
    writes = [address << 32 | data for address, data in config.writes()]
    gaps = np.diff(np.concatenate(([0], cycles)))
    if gaps.max() > 0xFFFF:
        raise ValueError(f"{case.name}: gap too long")
    model.write_hex(folder / "config.hex", writes, 16, note)
    model.write_hex(folder / "samples.hex", [int(g) << 16 | int(w) for g, w in zip(gaps, words)],
                    8, note)
    model.write_hex(folder / "records.hex", [record.word for record in result.records], 16, note)
    model.write_hex(folder / "counters.hex", list(result.counters.values()), 8, note)


def report(case, result):
    counters = " ".join(f"{name} {value}" for name, value in result.counters.items())
    lines = [f"{case.name}: {len(result.blocks)} blocks, margin {result.margin} cycles", counters]
    lines += [f"  record {record}" for record in result.records]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the model.")
    parser.add_argument("--seeds", type=int, default=0,
                        help="instead of writing, try this many other seeds per case")
    parser.add_argument("--trace", metavar="CASE", help="print the pass trace of one case")
    arguments = parser.parse_args()

    began = time.time()
    failed = []
    for case in CASES:
        if arguments.trace and case.name != arguments.trace:
            continue
        if arguments.seeds:
            held = 0
            for offset in range(1, arguments.seeds + 1):
                trial = dataclasses.replace(case, seed=case.seed + 1000 * offset)
                _, _, _, result = generate(trial)
                held += bool(case.check(trial, result))
            print(f"{case.name}: intent held for {held} of {arguments.seeds} seeds")
            continue

        config, cycles, words, result = generate(case)
        if arguments.trace:
            print(model.describe(result))
            continue
        print(report(case, result))
        if not case.check(case, result):
            failed.append(f"{case.name}: outcome differs from the case's intent")
        if case.contrast:
            trial = dataclasses.replace(case, **case.contrast)
            if case.check(trial, generate(trial)[3]):
                failed.append(f"{case.name}: the intent also holds with {case.contrast}")
        if result.margin < 8:
            failed.append(f"{case.name}: a decision lands within 8 cycles of a pass start")
        write_case(case, config, cycles, words, result)
    print(f"{time.time() - began:.1f} s")
    for line in failed:
        print(line, file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
