#!/usr/bin/env python3
"""Quick checks of the reference model, non-zero exit on any failure."""

import argparse
import math
import pathlib
import sys
import traceback

import numpy as np

import gen_cases
import marsabit_model as mm
import signals
import tables

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


def run_scene(scene, half=False, window=gen_cases.WINDOW_TIMED, ready=True):
    stim = gen_cases.Stim("selftest")
    stim.model.set_report_ready(ready)
    stim.model.apb_write(mm.ADDRESS_WINDOW, window)
    if half:
        stim.model.apb_write(mm.ADDRESS_CTRL, 3)
    timing = gen_cases.spread if half else gen_cases.full_rate
    stim.frames(scene, 0, scene.frames, lambda f: gen_cases.ascending(half), timing, "scene")
    return stim


@check
def angle_table():
    for i, angle in enumerate(mm.CORDIC_ANGLES):
        exact = math.floor(2 ** 24 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
        expect(angle == exact, f"A[{i}] = {angle}, formula gives {exact}")


@check
def generated_rtl_current():
    for name, text in (("rotator_table.sv", tables.rotator_table_sv()),
                       ("ltf_reference.sv", tables.ltf_reference_sv())):
        path = tables.REPOSITORY / "rtl" / name
        expect(path.read_text() == text, f"rtl/{name} differs from model/tables.py")


@check
def table_values():
    expect(tables.ROTATOR_COSINE[0] == 127 and tables.ROTATOR_SINE[64] == 127, "rotator peaks")
    expect(tables.ROTATOR_COSINE[128] == -127 and tables.ROTATOR_SINE[192] == -127,
           "rotator troughs")
    largest = max(max(abs(i), abs(q)) for i, q in zip(tables.LTF_I, tables.LTF_Q))
    expect(largest == 7, f"largest reference component {largest}")
    expect((tables.LTF_I[0], tables.LTF_Q[0]) == (7, 0), "first reference tap")


@check
def cordic_accuracy():
    rng = np.random.default_rng(11)
    # Below 2^18 the truncated shifts add to the atan(2^-11) residue
    bound = math.atan(2.0 ** -11) / (2 * math.pi) * 2 ** 24 / 16 + 1
    for _ in range(2000):
        scale = 2.0 ** rng.uniform(18, 31)
        angle = rng.uniform(-math.pi, math.pi)
        real = int(scale * math.cos(angle))
        imag = int(scale * math.sin(angle))
        if real == 0 and imag == 0:
            continue
        offset, magnitude = mm.cordic(real, imag)
        exact = math.atan2(imag, real) / (2 * math.pi) * 2 ** 24 / 16
        error = (offset - exact + 2 ** 19) % 2 ** 20 - 2 ** 19
        expect(abs(error) <= bound, f"angle error {error:.1f} for ({real}, {imag})")
        gain = 1.6467602581
        if scale > 2 ** 24:
            expected = gain * math.hypot(real, imag) / 2 ** 17
            expect(abs(magnitude - min(expected, 65535)) <= 0.01 * expected + 2,
                   f"magnitude {magnitude} against {expected:.0f}")


@check
def clean_burst():
    for half, cfo in ((False, 123e3), (True, -57e3)):
        scene = signals.Scene(190, seed=21)
        record = scene.add_ppdu(4, (2, 3), "non_ht", gen_cases.STRONG, cfo,
                                length=gen_cases.SHORT_PPDU)
        scene.add_noise(gen_cases.NOISE / 4)
        stim = run_scene(scene, half)
        stim.model.finish()
        offsets = gen_cases.outputs_of(stim, mm.KIND_OFFSET)
        reports = gen_cases.outputs_of(stim, mm.KIND_REPORT)
        expect(len(offsets) == 1 and len(reports) == 1, "one offset and one report")
        measured = mm.to_signed(offsets[0][1], 24) / 2 ** 24 * signals.SAMPLE_RATE
        expect(abs(measured - cfo) < 2e3, f"offset {measured:.0f} Hz against {cfo:.0f} Hz")
        report = mm.unpack_report(reports[0][1])
        expect(report["mask"] == 0b1100, f"mask {report['mask']:#x}")
        expect(report["half"] == int(half) and report["burst"] == 1, "half bit or burst number")
        capture_close = stim.beat_frame(reports[0][0])[1]
        expected = record["fields"]["l_ltf"] + 32 - 2 * (capture_close - 31)
        expect(abs(report["lag"] - expected) <= 1, f"lag {report['lag']} against {expected}")


@check
def silence():
    scene = signals.Scene(120, seed=22)
    scene.add_noise(0.3 * 256, range(32))
    stim = run_scene(scene)
    expect(stim.model.bursts == 0 and not stim.model.outputs, "burst on silence")
    expect(max(stim.model.power) < 256, "noise above the power floor")


def quick_bursts(name, frames):
    """A training field on every chain of subchannel 1, with the port not ready."""
    scene = signals.Scene(frames, seed=23)
    stf = signals.later_stf(scene.rng, 2 * scene.frames)
    for c in range(4):
        scene.samples[16 * c + 1] = gen_cases.STRONG * stf * np.exp(0.7j * c)
    stim = gen_cases.Stim(name)
    stim.model.set_report_ready(False)

    # No growth, one estimate frame, immediate rearm
    for address, data in ((mm.ADDRESS_OCCUPY, 0x00000402), (mm.ADDRESS_WINDOW, 0x0101),
                          (mm.ADDRESS_REARM, 0x00000001)):
        stim.model.apb_write(address, data)
    return scene, stim


@check
def report_queue():
    scene, stim = quick_bursts("queue", 260)
    model = stim.model
    stim.frames(scene, 0, scene.frames, lambda f: gen_cases.ascending(False),
                gen_cases.full_rate, "queue")
    model.finish()
    expect(model.bursts >= 3, f"{model.bursts} bursts")
    expect(len(gen_cases.outputs_of(stim, mm.KIND_REPORT)) == 0, "report taken while not ready")
    expect(model.report_drops == model.bursts - 2 and model.rdrop, "drop count or RDROP")
    model.set_report_ready(True)
    numbers = [mm.unpack_report(w)["burst"] for _, w in gen_cases.outputs_of(stim, mm.KIND_REPORT)]
    expect(numbers == [1, 2], f"reports {numbers} taken after the port became ready")


@check
def report_take():
    # Reports 1 and 2 wait, 1 is taken, so 3 waits behind 2 and 4 is dropped
    scene, stim = quick_bursts("take", 300)
    model = stim.model

    def completed():
        return (len(model.report_queue) + len(gen_cases.outputs_of(stim, mm.KIND_REPORT))
                + model.report_drops)

    def numbers(entries):
        return [mm.unpack_report(entry[-1])["burst"] for entry in entries]

    done = 0
    for frame in range(scene.frames):
        stim.frames(scene, frame, 1, lambda f: gen_cases.ascending(False), gen_cases.full_rate,
                    "take")
        if completed() == done:
            continue
        done = completed()
        if done == 2:
            model.take_report()
            expect(numbers(model.report_queue) == [2], "report 2 did not move to the port")
        elif done == 3:
            expect(model.report_drops == 0 and not model.rdrop,
                   "report 3 dropped with only one waiting")
            expect(numbers(model.report_queue) == [2, 3], "reports 2 and 3 not waiting")
        elif done == 4:
            break
    expect(done == 4, f"{done} reports completed")
    expect(model.report_drops == 1 and model.rdrop, "report 4 not dropped with two waiting")
    expect(len(gen_cases.events_of(stim, "report_drop")) == 1, "drop event")
    model.take_report()
    model.take_report()
    model.take_report()
    taken = numbers(gen_cases.outputs_of(stim, mm.KIND_REPORT))
    expect(taken == [1, 2, 3] and not model.report_queue, f"reports {taken} taken")


@check
def running_sums():
    rng = np.random.default_rng(24)
    model = mm.MarsabitModel()
    samples = {s: [] for s in range(mm.STREAMS)}
    for _ in range(40):
        for stream in rng.permutation(mm.STREAMS):
            stream = int(stream)
            values = [int(v) for v in rng.integers(-32768, 32768, size=4)]
            model.beat(stream, mm.pack_tdata(*values))
            quantized = [mm.quantize(v, 8) for v in values]
            samples[stream] += [complex(quantized[0], quantized[1]),
                                complex(quantized[2], quantized[3])]
    for stream, history in samples.items():
        recent = history[-16:]
        lagged = history[-32:-16]
        correlation = sum(a.conjugate() * c for a, c in zip(lagged, recent))
        power = sum(abs(c) ** 2 for c in recent)
        expect((model.sum_real[stream], model.sum_imag[stream], model.power[stream])
               == (correlation.real, correlation.imag, power), f"sums of stream {stream}")


@check
def frame_tracking():
    model = mm.MarsabitModel()
    for stream in range(10):
        model.beat(stream, 0)
    model.beat(70, 0)
    model.beat(5, 0)
    expect(model.proto and model.frame_count == 1, "repeat does not close the frame early")
    for stream in range(64):
        if stream != 5:
            model.beat(stream, 0)
    expect(model.frame_count == 2 and not model.frame_open, "frame after a repeat")
    expect(model.drops == 1 and model.beats == 74, f"drops {model.drops}, beats {model.beats}")
    model.apb_write(mm.ADDRESS_CTRL, 3)
    model.beat(12, 0)
    expect(model.drops == 2, "subchannel 12 at half rate is not dropped")
    expect(model.apb_write(mm.ADDRESS_BEATS, 0) and not model.apb_write(mm.ADDRESS_STATUS, 1),
           "register access errors")
    expect(not model.proto, "STATUS.PROTO is not cleared by a write of 1")

    # A frame left open at a rate switch closes at the first beat after it
    for stream in (0, 16, 32, 48):
        model.beat(stream, 0)
    model.apb_write(mm.ADDRESS_CTRL, 1)
    closes = model.frame_count
    model.beat(1, 0)
    expect(model.proto and model.frame_count == closes + 1, "open frame not closed at a rate switch")
    for stream in range(64):
        if stream not in (1, 0, 16, 32, 48):
            model.beat(stream, 0)
    expect(model.frame_open, "frame closed before its last stream")
    for stream in (0, 16, 32, 48):
        model.beat(stream, 0)
    expect(model.frame_count == closes + 2 and not model.frame_open, "frames after a rate switch out of step")


def case_check(directory):
    def check_cases():
        stims = sorted(directory.glob("*.stim"))
        expect(stims, f"no cases in {directory}")
        for path in stims:
            expected = gen_cases.read_words(path.with_suffix(".expect"))
            produced = gen_cases.replay(gen_cases.read_words(path))
            expect(produced == expected, f"{path.name}: model output differs from the expect file")
    check_cases.__name__ = "case_files"
    return check_cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="?", const=str(gen_cases.CASES_DIRECTORY),
                        help="also replay every stim in this directory against its expect file")
    arguments = parser.parse_args()
    checks = list(CHECKS)
    if arguments.cases:
        checks.append(case_check(pathlib.Path(arguments.cases)))

    passed = 0
    failed = 0
    for function in checks:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
