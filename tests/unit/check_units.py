#!/usr/bin/env python3
"""Unit check of the autocorrelator, detector and CORDIC against the reference model."""

import argparse
import math
import pathlib
import random
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import marsabit_model as mm  # noqa: E402
import signals  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

# Offset latency from the pop of the last estimate beat to offset_pulse, and
# from the CORDIC start to offset_pulse, in core cycles
OFFSET_LATENCY = {0: 19, 1: 13}
CORDIC_LATENCY = {0: 12, 1: 6}

DETECTOR_SOURCES = [
    "marsabit_pkg.sv", "carry_save_tree.sv", "product_sum.sv", "sums_update.sv",
    "autocorrelator.sv", "sram_2p_128x64.sv", "sram_2p_64x64.sv", "sram_clock_gate.sv", "metric.sv",
    "occupancy.sv", "beat_queue.sv", "burst_control.sv", "cordic_stage.sv", "cordic.sv",
    "detector.sv",
]
MACRO_MODELS = ["fakeregfile_128x64.v", "fakeregfile_64x64.v"]
CORDIC_SOURCES = ["carry_save_tree.sv", "cordic_stage.sv", "cordic.sv"]

FIELDS = [("enable", 1), ("half", 1), ("shift", 4), ("threshold", 8), ("power_floor", 20),
          ("min_chains", 3), ("hold_frames", 4), ("grow_frames", 4), ("puncture", 16),
          ("estimate_frames", 5), ("capture_delay", 8), ("quiet_floor", 26),
          ("quiet_frames", 8), ("holdoff_frames", 16)]

DEFAULTS = dict(enable=1, half=0, shift=8, threshold=128, power_floor=256, min_chains=2,
                hold_frames=4, grow_frames=2, puncture=0, estimate_frames=8, capture_delay=56,
                quiet_floor=4096, quiet_frames=20, holdoff_frames=0xFFFF)


def pack_config(cfg):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (cfg[name] & ((1 << width) - 1))
    return word


def registers_of(cfg):
    return {
        mm.ADDRESS_CTRL: cfg["enable"] | cfg["half"] << 1,
        mm.ADDRESS_QUANT: cfg["shift"],
        mm.ADDRESS_THRESH: cfg["threshold"],
        mm.ADDRESS_PFLOOR: cfg["power_floor"],
        mm.ADDRESS_OCCUPY: cfg["min_chains"] | cfg["hold_frames"] << 8 | cfg["grow_frames"] << 16,
        mm.ADDRESS_PUNCTURE: cfg["puncture"],
        mm.ADDRESS_WINDOW: cfg["estimate_frames"] | cfg["capture_delay"] << 8,
        mm.ADDRESS_QUIET: cfg["quiet_floor"],
        mm.ADDRESS_REARM: cfg["quiet_frames"] | cfg["holdoff_frames"] << 16,
    }


def pack_pair(values):
    return sum((v & 0xFF) << (8 * n) for n, v in enumerate(values))


class Recorder(mm.MarsabitModel):
    """The model, keeping what the units show at their ports."""

    def __init__(self, correlate_frames):
        super().__init__(correlate_frames)
        self.acc = []
        self.held_log = []
        self.captures = []
        self.offsets = []
        self.starts = []
        self.flags = []
        self.writer_seen = 0

    def beat(self, tuser, tdata):
        stream = tuser & 0xFF
        if not mm.active_stream(stream, self.config.half):
            self.flags.append((0, 0, 1))
        else:
            bit = 1 << stream
            first = self.writer_seen == 0 or bool(self.writer_seen & bit)
            self.writer_seen = bit if first else self.writer_seen | bit
            full = mm.active_set(self.config.half)
            last = self.writer_seen & full == full
            if last:
                self.writer_seen = 0
            self.flags.append((int(first), int(last), 0))
        super().beat(tuser, tdata)

    def _process(self, stream, tdata):
        current = tuple(mm.quantize(v, self.config.shift) for v in mm.unpack_tdata(tdata))
        super()._process(stream, tdata)
        self.acc.append((stream, self.sum_real[stream], self.sum_imag[stream],
                         self.power[stream], pack_pair(current)))
        self.held_log.append((stream, int(self.held[stream])))

    def _capture(self, stream, current):
        self.captures.append((stream, pack_pair(current), self.capture_frame))
        super()._capture(stream, current)

    def _offset(self, index):
        super()._offset(index)
        self.offsets.append((index, self.offset_register, self.magnitude))

    def _correlate(self, index):
        super()._correlate(index)
        fields = mm.unpack_report(self.pending_report[2])
        self.starts.append((fields["mask"], fields["half"], fields["early"], fields["burst"]))


def clip(value):
    return int(max(-32768, min(32767, round(value))))


def samples_of(values):
    result = []
    for value in values:
        result += [clip(value.real), clip(value.imag)]
    return mm.pack_tdata(*result)


# Each scenario gives (cfg, beats, correlate_frames), a beat being (idle, tuser, tdata)

def scenario_scene(seed, half, back_to_back=False):
    """PPDUs over noise on every active stream, frames in random or alternating order."""
    rng = random.Random(seed)
    frames = 620
    scene = signals.Scene(frames, seed)
    subchannels = list(range(8)) if half else list(range(16))
    scene.add_noise(0.7 * 256)
    scene.add_ppdu(20, rng.sample(subchannels, 3), "non_ht", 30 * 256, rng.uniform(-150e3, 150e3))
    scene.add_ppdu(360, rng.sample(subchannels, 2), "ht", 20 * 256, rng.uniform(-150e3, 150e3),
                   chains=(0, 2, 3))
    quantized = scene.quantized()
    cfg = dict(DEFAULTS, half=half, capture_delay=6, quiet_frames=8)
    if seed > 1:
        cfg.update(threshold=rng.randrange(60, 200), power_floor=rng.choice([0, 256, 2000]),
                   min_chains=rng.randrange(5), hold_frames=rng.randrange(7),
                   grow_frames=rng.randrange(4), estimate_frames=rng.randrange(17),
                   capture_delay=rng.randrange(12), quiet_frames=rng.randrange(12),
                   quiet_floor=rng.choice([4096, 1 << 20, 0]),
                   holdoff_frames=rng.choice([0xFFFF, rng.randrange(40, 300)]),
                   puncture=rng.choice([0, 1 << rng.randrange(16)]), shift=rng.choice([7, 8, 9]))
    streams = [s for s in range(64) if mm.active_stream(s, half)]
    beats = []
    for frame in range(frames):
        order = list(streams)
        if back_to_back:
            if frame % 2:
                order.reverse()
        else:
            rng.shuffle(order)
        for stream in order:
            idle = 0 if back_to_back else rng.randrange(4)
            beats.append((idle, stream, mm.pack_tdata(*scene.pair(stream, frame, quantized))))
            if rng.random() < 0.01:
                beats.append((rng.randrange(3), rng.choice([64, 200, 8 if half else 70]),
                              rng.getrandbits(64)))
        if not back_to_back and rng.random() < 0.3:
            idle, stream, tdata = beats[-1]
            beats[-1] = (idle + rng.randrange(30), stream, tdata)
        if seed > 1 and rng.random() < 0.01:
            repeat = rng.choice(order[:len(order) // 2])
            beats.append((0, repeat, mm.pack_tdata(*scene.pair(repeat, frame, quantized))))
    return cfg, beats, 5


def scenario_short(seed, half, quiet=False):
    """Few streams with repeats: frames of one to four beats, bursts one after another."""
    rng = random.Random(seed)
    period = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(16)]
    omega = rng.uniform(-0.3, 0.3)
    streams = [0, 16, 33, 49] if half else [0, 16, 32, 1, 17]
    counters = {s: 0 for s in streams}
    beats = []
    for n in range(9000):
        group = streams[:2] if rng.random() < 0.7 else streams
        stream = rng.choice(group) if rng.random() < 0.5 else streams[n % len(streams)]
        k = counters[stream]
        counters[stream] += 1
        values = []
        for j in (2 * k, 2 * k + 1):
            values.append(9000 * period[j % 16] * complex(math.cos(omega * j), math.sin(omega * j))
                          + complex(rng.gauss(0, 300), rng.gauss(0, 300)))
        idle = 0 if rng.random() < 0.8 else rng.randrange(12)
        if quiet and idle < 8:
            idle = 0
        beats.append((idle, stream, samples_of(values)))
    cfg = dict(DEFAULTS, half=half, min_chains=1, hold_frames=1, grow_frames=rng.choice([0, 1]),
               estimate_frames=rng.choice([0, 1, 2]), capture_delay=rng.choice([0, 1]),
               quiet_frames=2, quiet_floor=1 << 25, holdoff_frames=60, shift=7)
    if quiet:
        cfg.update(quiet_frames=255, quiet_floor=rng.choice([0, 1 << 25]), holdoff_frames=400)
    return cfg, beats, 3


def scenario_distance(seed, half):
    """Random streams from a small set, mostly back to back: every return distance."""
    rng = random.Random(seed)
    streams = rng.sample([s for s in range(64) if mm.active_stream(s, half)], 6)
    beats = []
    for _ in range(6000):
        idle = 0 if rng.random() < 0.85 else rng.randrange(4)
        beats.append((idle, rng.choice(streams), rng.getrandbits(64)))
    cfg = dict(DEFAULTS, half=half, shift=rng.randrange(16), enable=0)
    return cfg, beats, 3


def scenario_metric(seed, half):
    """Periodic signal and noise in random mix per stream: the metric near its threshold."""
    rng = random.Random(seed)
    streams = [s for s in range(64) if mm.active_stream(s, half)]
    period = {s: [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(16)] for s in streams}
    mix = {s: rng.random() for s in streams}
    gain = {s: rng.choice([200, 2000, 9000, 30000]) for s in streams}
    counters = {s: 0 for s in streams}
    beats = []
    for _ in range(150):
        order = list(streams)
        rng.shuffle(order)
        for stream in order:
            k = counters[stream]
            counters[stream] += 1
            values = []
            for j in (2 * k, 2 * k + 1):
                noise = complex(rng.gauss(0, 1), rng.gauss(0, 1))
                values.append(gain[stream] * (mix[stream] * period[stream][j % 16]
                                              + (1 - mix[stream]) * noise))
            beats.append((rng.randrange(2), stream, samples_of(values)))
    cfg = dict(DEFAULTS, half=half, threshold=rng.choice([0, 1, 100, 128, 200, 255]),
               power_floor=rng.choice([0, 256, 5000, 1 << 16]), shift=rng.choice([4, 6, 8]),
               enable=0)
    return cfg, beats, 3


SCENARIOS = {
    "scene_full": lambda seed: scenario_scene(seed, 0),
    "scene_half": lambda seed: scenario_scene(seed, 1),
    "scene_back_to_back_full": lambda seed: scenario_scene(seed, 0, back_to_back=True),
    "scene_back_to_back_half": lambda seed: scenario_scene(seed, 1, back_to_back=True),
    "short_full": lambda seed: scenario_short(seed, 0),
    "short_half": lambda seed: scenario_short(seed, 1),
    "short_quiet_full": lambda seed: scenario_short(seed, 0, quiet=True),
    "short_quiet_half": lambda seed: scenario_short(seed, 1, quiet=True),
    "distance_full": lambda seed: scenario_distance(seed, 0),
    "distance_half": lambda seed: scenario_distance(seed, 1),
    "metric_full": lambda seed: scenario_metric(seed, 0),
    "metric_half": lambda seed: scenario_metric(seed, 1),
}


def compare(errors, label, expected, actual):
    if expected == actual:
        return
    if not isinstance(expected, list):
        errors.append("%s: %s expected, %s seen" % (label, expected, actual))
        return
    index = next((i for i, (e, a) in enumerate(zip(expected, actual)) if e != a),
                 min(len(expected), len(actual)))
    errors.append("%s: %d expected, %d seen, first difference at %d: %s / %s" % (
        label, len(expected), len(actual), index,
        expected[index] if index < len(expected) else None,
        actual[index] if index < len(actual) else None))


def run_detector(simulator, name, seed, directory):
    cfg, beats, correlate_frames = SCENARIOS[name](seed)
    model = Recorder(correlate_frames)
    for address, value in registers_of(cfg).items():
        model.apb_write(address, value)
    for _, tuser, tdata in beats:
        model.beat(tuser, tdata)

    directory.mkdir(parents=True, exist_ok=True)
    (directory / "config.txt").write_text("%x %d\n" % (pack_config(cfg), correlate_frames))
    with open(directory / "beats.txt", "w") as handle:
        for (idle, tuser, tdata), (first, last, drop) in zip(beats, model.flags):
            flags = (tuser & 0x3F) | first << 6 | last << 7 | drop << 8
            handle.write("%d %x %x\n" % (idle, flags, tdata))
    subprocess.run([str(simulator)], cwd=directory, check=True, stdout=subprocess.DEVNULL)

    seen = {key: [] for key in "ABOCSPDEH"}
    for line in (directory / "out.txt").read_text().splitlines():
        parts = line.split()
        seen[parts[0][0]].append(parts[1:])
    pops = {}
    for line in (directory / "pops.txt").read_text().splitlines():
        index, cycle = line.split()
        pops[int(index)] = int(cycle)

    errors = []
    if len(seen["E"]) != 1:
        return ["the bench did not finish"], name
    compare(errors, "acc", model.acc,
            [(int(p[1]), int(p[2]), int(p[3]), int(p[4]), int(p[5], 16)) for p in seen["A"]])
    compare(errors, "held", model.held_log, [(int(p[1]), int(p[2])) for p in seen["H"]])
    declares = [e for e in model.events if e[0] == "declare"]
    compare(errors, "declare", [(e[2], (i + 1) & 0xFF) for i, e in enumerate(declares)],
            [(int(p[1], 16), int(p[2])) for p in seen["B"]])
    compare(errors, "offset", [(o[1], o[2]) for o in model.offsets],
            [(int(p[1], 16), int(p[2])) for p in seen["O"]])
    compare(errors, "capture", model.captures,
            [(int(p[1]), int(p[2], 16), int(p[3])) for p in seen["C"]])
    compare(errors, "correlation start", model.starts,
            [(int(p[1], 16), int(p[2]), int(p[3]), int(p[4])) for p in seen["S"]])
    compare(errors, "early closes", len([e for e in model.events if e[0] == "early_close"]),
            len(seen["P"]))
    compare(errors, "drops", model.drops, len(seen["D"]))
    compare(errors, "state", model.state, int(seen["E"][0][0]))

    latencies = [int(pulse[0]) - pops[offset[0]] for offset, pulse in zip(model.offsets, seen["O"])]
    if name.startswith("scene"):
        expected = OFFSET_LATENCY[cfg["half"]]
        compare(errors, "offset latency", [expected] * len(latencies), latencies)
    summary = "%s seed %d: %d beats, %d bursts, %d captures, %d early closes, queue %s, offset latency %s" % (
        name, seed, len(beats), len(declares), len(model.captures), len(seen["P"]),
        seen["E"][0][1], sorted(set(latencies)))
    return errors, summary


def run_cordic(simulator, directory):
    rng = random.Random(7)
    edge = [0, 1, -1, 2 ** 31 - 1, -2 ** 31, 2 ** 29, -2 ** 29, 12345, -12345]
    vectors = [(a, b) for a in edge for b in edge]
    for _ in range(20000):
        bits = rng.choice([8, 16, 24, 30, 32])
        vectors.append((rng.randrange(-2 ** (bits - 1), 2 ** (bits - 1)),
                        rng.randrange(-2 ** (bits - 1), 2 ** (bits - 1))))
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "vectors.txt", "w") as handle:
        for a, b in vectors:
            handle.write("%08x %08x %d\n" % (a & 0xFFFFFFFF, b & 0xFFFFFFFF,
                                             rng.choice([0, 0, 0, 1, 3, 9])))
    results = []
    for half in (0, 1):
        subprocess.run([str(simulator), "+half=%d" % half], cwd=directory, check=True,
                       stdout=subprocess.DEVNULL)
        words = (directory / "results.txt").read_text().split()
        seen = [(int(words[i], 16), int(words[i + 1]), int(words[i + 2]))
                for i in range(0, len(words), 3)]
        errors = []
        expected = []
        for a, b in vectors:
            offset, magnitude = mm.cordic(a, b)
            expected.append((offset & 0xFFFFFF, magnitude))
        compare(errors, "offset and magnitude", expected, [(w, m) for w, m, _ in seen])
        compare(errors, "latency", [CORDIC_LATENCY[half]] * len(vectors), [l for _, _, l in seen])
        results.append((errors, "cordic half=%d: %d vectors" % (half, len(vectors))))
    return results


def build(top, sources, directory):
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", top, "-Mdir", str(directory), "-j", "8"]
    result = subprocess.run(command + [str(s) for s in sources], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("FAIL building %s\n0 passed, 1 failed" % top)
    return directory / ("V" + top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=REPOSITORY / "rtl")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "unit")
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        print("0 passed, 1 failed")
        return 1

    rtl = args.rtl.resolve()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    models = REPOSITORY / "tb" / "models"

    # Kit cell models for the SRAM clock gates
    cells = args.work / "kit_cells"
    subprocess.run([str(REPOSITORY / "scripts" / "kit_cell_models.sh"), str(cells)], check=True,
                   stdout=subprocess.DEVNULL)
    sequential = [pathlib.Path(line) for line in (cells / "cells.f").read_text().split()
                  if "SEQ_SLVT" in line]

    detector = build("detector_bench", [rtl / f for f in DETECTOR_SOURCES] + sequential
                     + [models / f for f in MACRO_MODELS] + [HERE / "detector_bench.sv"],
                     args.work / "detector_obj")
    cordic = build("cordic_bench", [rtl / f for f in CORDIC_SOURCES] + [HERE / "cordic_bench.sv"],
                   args.work / "cordic_obj")

    runs = run_cordic(cordic, args.work / "cordic")
    for name in args.scenarios:
        for seed in range(1, args.seeds + 1):
            runs.append(run_detector(detector, name, seed, args.work / ("%s_%d" % (name, seed))))

    failed = 0
    for errors, summary in runs:
        print(("FAIL " if errors else "pass ") + summary)
        for error in errors:
            print("  " + error)
        failed += bool(errors)
    print("%d passed, %d failed" % (len(runs) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
