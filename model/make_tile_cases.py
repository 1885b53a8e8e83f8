import argparse
import dataclasses
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True  # keep the source folder free of bytecode
import acq_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

CORRELATORS = 32
PASS_CYCLES = model.SLOTS * model.BLOCK
CELL_DELAY = 10  # from a slot's last sample to the cell of correlator 0
INIT_CYCLES = 300  # the noise entries are written within this many cycles of cfg_init
PRELOAD_DELAY = 3  # from cfg_init to the first chip of the preload, as the top sends them
# The interface bounds no noise update in time, so a reset this close after a dwell's end
# leaves that group's entries unknown.
UPDATE_WINDOW = 1024
# A cell noise read this close around cfg_init may see either value.
SWEEP_WINDOW = (-4, 400)

FREQ_START = 0xF8432157
FREQ_STEP = 0x01002C41

# STEP WORDS
# Bits 63:60 hold the code and 59:44 the idle cycles before the step. The rest is
#   pass:    43:32 samples before the reset that cuts it, 31:20 block, 8 steady inputs,
#            7 last, 6 first, 5:1 group, 0 mode
#   start:   31:16 cycles to the first pass, 15:8 cycles to the first chip, 7:0 setting
#   reset:   16 falls at the next statistic write, 15:0 cycles low
# A cell word holds the noise check flag in bit 63, then last, mode, group, phase, noise
# and the statistic.
PASS, START, PRELOAD, RESET = 1, 2, 3, 4


@dataclasses.dataclass
class Setting:
    freq_start: int = FREQ_START
    freq_step: int = FREQ_STEP
    noise_init: int = 0x0100
    gold_taps_a: int = 0x00081
    gold_taps_b: int = 0x000A1
    gold_init_a: int = 0x3FFFF
    gold_init_b: int = 0x3FFFF

    def config(self):
        return model.Config(freq_start=self.freq_start, freq_step=self.freq_step,
                            gold_taps_a=self.gold_taps_a, gold_taps_b=self.gold_taps_b,
                            gold_init_a=self.gold_init_a, gold_init_b=self.gold_init_b,
                            noise_init=self.noise_init)


# STIMULUS

def block_words(rng, config, tile, sigma, signals=(), uniform=False):
    """One block of samples by buffer address, with signals given as (group, phase, amplitude)."""
    address = np.arange(model.BLOCK, dtype=np.int64)
    if uniform:
        i = rng.integers(-128, 128, model.BLOCK)
        q = rng.integers(-128, 128, model.BLOCK)
    else:
        noise = rng.standard_normal((model.BLOCK, 2)) * sigma
        z = noise[:, 0] + 1j * noise[:, 1]
        signs = 1 - 2 * model.gold_chips(config)
        for group, phase, amplitude in signals:
            carrier = (address * config.frequency(4 * group + tile)) % 2**32
            angle = 2 * np.pi * carrier / 2**32 + rng.uniform(0, 2 * np.pi)
            z = z + amplitude * signs[(address - phase) % model.BLOCK] * np.exp(1j * angle)
        i = np.clip(np.rint(z.real), -128, 127).astype(np.int64)
        q = np.clip(np.rint(z.imag), -128, 127).astype(np.int64)
    return (i & 0xFF) << 8 | (q & 0xFF)


# SCENARIO AND EXPECTED CELLS

class Scenario:
    """Steps as the bench drives them, with the tile's state as the interface defines it."""

    def __init__(self, name, summary, tile, settings, seed):
        self.name = name
        self.summary = summary
        self.tile = tile
        self.settings = settings
        self.rng = np.random.default_rng(seed)
        self.steps = []
        self.blocks = []
        self.cells = []
        self.setting = None
        self.signs = None
        self.statistics = None  # None after a reset or before the first pass
        self.noise = np.zeros(256, dtype=np.int64)
        self.noise_known = np.zeros(256, dtype=bool)
        self.now = 0  # bench cycle of the next step's first drive
        self.dwell_end = None  # (cycle, group) of the last completed search dwell
        self.init_at = None
        self.previous = None  # the last pass, None after a dwell restarts
        self.loaded = False

    # Stimulus

    def block(self, sigma=20.0, signals=(), uniform=False):
        config = self.settings[self.setting].config()
        self.blocks.append(block_words(self.rng, config, self.tile, sigma, signals, uniform))
        return len(self.blocks) - 1

    # Steps

    def start(self, setting, gap=0, wait=INIT_CYCLES):
        self.setting = setting
        chosen = self.settings[setting]
        self.signs = model.code_signs(model.gold_chips(chosen.config()))
        self.init_at = self.now + gap
        for cell in self.cells:
            due = cell["due"]
            if SWEEP_WINDOW[0] <= due - self.init_at <= SWEEP_WINDOW[1]:
                cell["check_noise"] = False
        if self.dwell_end is not None and self.dwell_end[0] > self.init_at + 256:
            raise ValueError(f"{self.name}: a dwell ends too late in the sweep to tell")
        self.noise[:] = chosen.noise_init
        self.noise_known[:] = True
        self.loaded = True
        self.steps.append(START << 60 | gap << 44 | wait << 16 | PRELOAD_DELAY << 8 | setting)
        self.now = self.init_at + wait

    def preload(self, gap=0):
        self.steps.append(PRELOAD << 60 | gap << 44)
        self.loaded = True
        self.now += gap + model.BLOCK

    def run_pass(self, mode, group, first, last, block=None, gap=0, cut=0, steady=False):
        if not self.loaded:
            raise ValueError(f"{self.name}: a pass before any code preload")
        if block is None:
            block = self.block()
        if not first:
            if self.previous is None or self.previous[:2] != (mode, group) or self.previous[2]:
                raise ValueError(f"{self.name}: a pass continues a dwell it did not start")
        start = self.now + gap
        if self.init_at is not None and start < self.init_at + INIT_CYCLES:
            raise ValueError(f"{self.name}: a pass starts during the noise sweep")
        self.steps.append(PASS << 60 | gap << 44 | cut << 32 | block << 20 | int(steady) << 8
                          | int(last) << 7 | int(first) << 6 | group << 1 | mode)

        i, q = model.split_samples(self.blocks[block])
        config = self.settings[self.setting].config()
        energy = model.block_energy(i, q, config.frequency(4 * group + self.tile), self.signs)
        if first:
            statistics = energy.copy()
        else:
            statistics = np.minimum(self.statistics + energy, model.STAT_MAX)

        if last:
            for phase in range(model.BLOCK):
                slot, j = divmod(phase, CORRELATORS)
                address = 8 * group + (phase >> 5)
                self.cells.append({
                    "due": start + model.BLOCK * slot + model.BLOCK - 1 + CELL_DELAY + 2 * j,
                    "phase": phase, "stat": int(statistics[phase]),
                    "noise": int(self.noise[address]), "check_noise": bool(self.noise_known[address]),
                    "mode": mode, "group": group, "last": j == CORRELATORS - 1})

        if cut:
            # A cut pass completes nothing, and its statistics are left half written.
            self.statistics = None
            self.previous = None
            self.now = start + cut
            return
        self.statistics = statistics
        self.previous = (mode, group, last)
        self.now = start + PASS_CYCLES
        if last and mode == 0:
            self.dwell_end = (start + PASS_CYCLES - 1 + CELL_DELAY + 2 * (CORRELATORS - 1), group)
            for region in range(model.REGIONS):
                address = 8 * group + region
                window = statistics[32 * region:32 * region + 32]
                self.noise[address] = model.noise_update(int(self.noise[address]), window)

    def reset(self, low, on_update=True, gap=0):
        """Reset that falls at the first statistic write after the last step, or after gap."""
        fall = self.now + gap + (2 if on_update else 0)
        self.steps.append(RESET << 60 | gap << 44 | int(on_update) << 16 | low)
        for cell in self.cells:
            if cell["due"] > fall:
                cell["lost"] = True
        if self.dwell_end is not None and fall < self.dwell_end[0] + UPDATE_WINDOW:
            group = self.dwell_end[1]
            self.noise_known[8 * group:8 * group + 8] = False
        if self.init_at is not None and fall < self.init_at + INIT_CYCLES:
            self.noise_known[:] = False
        self.statistics = None
        self.previous = None
        self.now = fall + low + 1

    # Files

    def write(self):
        folder = CASES_DIR / f"tile_{self.name}"
        folder.mkdir(parents=True, exist_ok=True)
        note = f"generated by model/make_tile_cases.py, case {self.name} ({self.summary})"
        settings = [self.tile, len(self.settings)]
        chips = []
        for setting in self.settings:
            settings += [setting.freq_start, setting.freq_step, setting.noise_init]
            chips += [int(chip) for chip in model.gold_chips(setting.config())]
        cells = []
        for cell in self.cells:
            cells.append(int(cell["check_noise"]) << 63 | int(cell["last"]) << 62
                         | cell["mode"] << 61 | cell["group"] << 56 | cell["phase"] << 48
                         | cell["noise"] << 32 | cell["stat"])
        model.write_hex(folder / "settings.hex", settings, 8, note)
        model.write_hex(folder / "chips.hex", chips, 1, note)
        model.write_hex(folder / "samples.hex",
                        [int(word) for block in self.blocks for word in block], 4, note)
        model.write_hex(folder / "steps.hex", self.steps, 16, note)
        model.write_hex(folder / "cells.hex", cells, 16, note)

    def report(self):
        checked = sum(cell["check_noise"] and not cell.get("lost") for cell in self.cells)
        stats = [cell["stat"] for cell in self.cells]
        noise = sorted({cell["noise"] for cell in self.cells if cell["check_noise"]})
        return (f"{self.name}: {len(self.steps)} steps, {len(self.blocks)} blocks, "
                f"{len(self.cells)} cells ({checked} with noise), stat up to "
                f"{max(stats, default=0)}, {len(noise)} noise values "
                f"{noise[:3]}..{noise[-3:]}, {self.now} cycles")


# CASES

def workload():
    """A search as the top runs it: N_nc 4 over four groups, with one verification dwell."""
    scenario = Scenario("workload", "sustained search, passes back to back, one signal", 2,
                        [Setting(noise_init=100)], 201)
    scenario.start(0, gap=20)
    signal = [(1, 100, 4.0)]
    plan = []
    for group in (0, 1):
        plan += [(0, group, n == 0, n == 3) for n in range(4)]
    plan += [(1, 1, True, False), (1, 1, False, True)]
    for group in (1, 2):
        plan += [(0, group, n == 0, n == 3) for n in range(4)]
    for mode, group, first, last in plan:
        scenario.run_pass(mode, group, first, last, scenario.block(signals=signal), steady=True)
    return scenario


def dwells():
    """Dwells of one to three passes, verification between search passes, and STARTs that
    cut into noise updates."""
    settings = [Setting(0x0C000000 - 9, 0x14000001, 0x0100),
                Setting(0x0C000000 - 9, 0x14000001, 0x0321)]
    scenario = Scenario("dwells", "dwells of one to three passes and starts during updates", 1,
                        settings, 202)
    scenario.start(0, gap=30)
    a, b, c = 0, 7, 31
    loud = [(b, 60, 25.0), (b, 200, 12.0)]
    scenario.run_pass(0, a, True, False)
    scenario.run_pass(0, a, False, True)
    scenario.run_pass(0, b, True, True, scenario.block(signals=loud))
    scenario.run_pass(0, b, True, True, scenario.block(sigma=35.0, signals=loud))
    scenario.run_pass(1, a, True, False, gap=37)
    scenario.run_pass(1, a, False, True)
    scenario.run_pass(0, a, True, True)
    scenario.run_pass(0, c, True, False)
    scenario.run_pass(1, b, True, True)
    scenario.run_pass(0, c, True, False)
    scenario.run_pass(0, c, False, False, scenario.block(sigma=6.0))
    scenario.run_pass(0, c, False, True, scenario.block(signals=[(c, 5, 30.0)]))
    scenario.run_pass(1, c, True, True)
    scenario.run_pass(0, b, True, True, gap=5)

    # START while the last search pass still dumps, so its dwell ends inside the sweep
    scenario.run_pass(0, b, True, True)
    scenario.start(1, gap=12)
    scenario.run_pass(0, b, True, True)
    scenario.run_pass(0, a, True, True)

    # START while the noise update of group b runs
    scenario.run_pass(0, b, True, True)
    scenario.start(0, gap=150)
    scenario.run_pass(0, b, True, False)
    scenario.run_pass(0, b, False, True)
    scenario.run_pass(1, b, True, True, gap=3)
    return scenario


def carrier():
    """Carrier words whose phases lie beside table steps, and other codes."""
    settings = [Setting(0xF8000000 + 131, 0x2C000000 - 3, 0x0200, gold_taps_a=0x00401,
                        gold_init_b=0x2A5A5),
                Setting(0x3FFFFFFF, 0x04000001, 0x7FFF, gold_init_a=0x00001,
                        gold_init_b=0x3FFFE)]
    scenario = Scenario("carrier", "carrier words beside table steps, two codes", 2, settings,
                        203)
    scenario.start(0, gap=10)
    for group in (0, 5, 18, 31):
        scenario.run_pass(0, group, True, True, scenario.block(sigma=40.0))
        scenario.run_pass(1, group, True, True, scenario.block(uniform=True))
    scenario.run_pass(0, 18, True, False)
    scenario.run_pass(0, 18, False, True, scenario.block(signals=[(18, 77, 40.0)]))
    scenario.start(1, gap=100)
    for group in (3, 12, 29):
        scenario.run_pass(0, group, True, True, scenario.block(sigma=50.0))
        scenario.run_pass(0, group, True, True, scenario.block(sigma=10.0))
    return scenario


def offsets():
    """Tile 3's carrier and a start state away from all ones, over all code regions."""
    settings = [Setting(0x30000000 - 700, 0x04000000 + 47, 0x0040, gold_init_a=0x1D2C3),
                Setting(0x00000000, 0xFFFFFFFF, 0x0000, gold_taps_b=0x20001,
                        gold_init_b=0x15555)]
    scenario = Scenario("offsets", "tile 3, other start states, all code regions", 3, settings,
                        204)
    scenario.start(0, gap=10)
    for group in (1, 10, 21):
        signals = [(group, 32 * n + 3 * n + 1, 12.0 + 2 * n) for n in range(8)]
        scenario.run_pass(0, group, True, True, scenario.block(sigma=25.0, signals=signals))
        scenario.run_pass(0, group, True, True, scenario.block(sigma=25.0))
    scenario.start(1, gap=40)
    for group in (2, 30):
        scenario.run_pass(0, group, True, False, scenario.block(sigma=60.0))
        scenario.run_pass(0, group, False, True, scenario.block(sigma=60.0))
        scenario.run_pass(1, group, True, True, scenario.block(sigma=15.0))
    return scenario


def strong():
    """Every correlator on one code sign, so that noise entries reach their limits."""
    settings = [Setting(0x01000000, 0x00400000, 0xFFFF, gold_taps_a=0x000A1),
                Setting(0x01000000, 0x00400000, 0x0000, gold_taps_a=0x000A1)]
    scenario = Scenario("strong", "uniform code, full-scale samples and saturated entries", 0,
                        settings, 205)
    scenario.start(0, gap=10)
    for group in (0, 16):
        loud = [(group, 0, 120.0)]
        scenario.run_pass(0, group, True, False, scenario.block(sigma=2.0, signals=loud))
        scenario.run_pass(0, group, False, True, scenario.block(uniform=True))
        scenario.run_pass(0, group, True, True, scenario.block(sigma=4.0))
    scenario.run_pass(0, 16, True, True, scenario.block(sigma=4.0))
    scenario.start(1, gap=10)
    for sigma in (None, None, 3.0, 3.0):
        if sigma is None:
            block = scenario.block(sigma=2.0, signals=[(9, 0, 120.0)])
        else:
            block = scenario.block(sigma=sigma)
        scenario.run_pass(0, 9, True, True, block)
    return scenario


def resets():
    """Resets in the middle of traffic, each followed at once by a transfer."""
    settings = [Setting(0x12345678, 0x00A00C35, 0x0180), Setting(0x12345678, 0x00A00C35, 0x0057)]
    scenario = Scenario("resets", "tile resets during dumps, cells and noise updates", 1,
                        settings, 206)
    scenario.start(0, gap=10)
    scenario.run_pass(0, 4, True, True, scenario.block(sigma=30.0))
    scenario.run_pass(0, 9, True, True, scenario.block(sigma=45.0))
    scenario.run_pass(0, 4, True, False, gap=200)

    # during the dumps of a pass that is not a dwell's last, then the preload in the first cycle
    scenario.run_pass(0, 9, True, False, cut=3 * model.BLOCK + 20)
    scenario.reset(4)
    scenario.preload()
    scenario.run_pass(0, 4, True, True)
    scenario.run_pass(0, 9, True, True)

    # during the cells of a last pass, then cfg_init in the first cycle
    scenario.run_pass(1, 9, True, True, cut=2 * model.BLOCK + 30)
    scenario.reset(6)
    scenario.start(1)
    scenario.run_pass(0, 4, True, True)
    scenario.run_pass(0, 9, True, True)

    # during the noise update of group 9, then a preload and a pass back to back
    scenario.reset(1, on_update=False, gap=120)
    scenario.preload()
    scenario.run_pass(0, 9, True, True)
    scenario.run_pass(0, 4, True, True)
    scenario.run_pass(1, 9, True, True)
    scenario.start(0, gap=60)
    scenario.run_pass(0, 9, True, True)
    scenario.run_pass(0, 9, True, True)
    return scenario


CASES = [workload, resets, dwells, carrier, offsets, strong]


def main():
    parser = argparse.ArgumentParser(description="Generate the tile's test cases from the model.")
    parser.parse_args()
    for make in CASES:
        scenario = make()
        scenario.write()
        print(scenario.report())
    return 0


if __name__ == "__main__":
    sys.exit(main())
