#!/usr/bin/env python3
"""Partition unit test: subcarrier_eq RTL against model/partition.py, cycle by cycle."""

import argparse
import os
import random
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

import numpy as np  # noqa: E402

import model.partition as partition  # noqa: E402
from model import channel  # noqa: E402

BUILD = os.path.join(ROOT, "build", "partition", "unit")
KIT_CELLS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
RTL = [
    "rtl/eq_config.sv", "rtl/sc_csa_tree.sv", "rtl/sc_dot_csa.sv", "rtl/sc_round_shift.sv",
    "rtl/sc_fir_butterfly.sv", "rtl/sc_tau_scale.sv", "rtl/sc_slicer.sv",
    "rtl/sc_blind_bound.sv", "rtl/sc_renorm.sv", "rtl/sc_step_terms.sv",
    "rtl/sc_tap_cell.sv", "rtl/sc_tap_array.sv", "rtl/sc_control.sv",
    "rtl/sc_align_line.sv", "rtl/sc_regressor_line.sv", "rtl/sc_bist_collar.sv",
    "rtl/eq_regfile_64x64.sv", "rtl/eq_clock_gate.sv", "rtl/subcarrier_eq.sv",
    "tb/models/fakeregfile_64x64.sv",
]
FIELDS = ["rst_n", "smp_in", "smp_in_valid", "jit_tau", "jit_valid", "pbus_sel", "pbus_we",
          "pbus_addr", "pbus_wdata", "bist_en", "bist_mem", "bist_op", "bist_addr"]
SETTLE = 6


def idle():
    return {name: 0 for name in FIELDS} | {"rst_n": 1}


class Stimulus:
    def __init__(self, seed):
        self.cycles = []
        self.rng = random.Random(seed)
        self.np_rng = np.random.default_rng(seed)
        self.expect = {}

    def reset(self, cycles=5):
        for _ in range(cycles):
            self.cycles.append(idle() | {"rst_n": 0})
        # the partition registers rst_n, so the first cycle after release is still reset
        self.gap(1)

    def gap(self, cycles):
        for _ in range(cycles):
            self.cycles.append(idle())

    def bus(self, we, addr, data=0):
        self.cycles.append(idle() | {"pbus_sel": 1, "pbus_we": we, "pbus_addr": addr, "pbus_wdata": data})

    def samples(self, words, valid_rate=1.0, taus=None, reads=None, tau_valid_rate=1.0):
        """One word per cycle, with optional valid gaps, tau and periodic tap reads."""
        ntap_reads = reads or 0
        index = 0
        for n, word in enumerate(words):
            entry = idle()
            entry["smp_in"] = word
            entry["smp_in_valid"] = int(self.rng.random() < valid_rate)
            if taus is not None:
                entry["jit_tau"] = int(taus[n]) & 0x3FF
                entry["jit_valid"] = int(self.rng.random() < tau_valid_rate)
            if ntap_reads and n % 7 == 3:
                entry |= {"pbus_sel": 1, "pbus_we": 0, "pbus_addr": index % ntap_reads}
                index += 1
            self.cycles.append(entry)

    def random_words(self, count):
        return [self.rng.getrandbits(64) for _ in range(count)]

    def channel_words(self, count, theta, qam16, level=1.0, phase=0.0):
        source = channel.symbols(self.np_rng, count, qam16)
        received = channel.receive(self.np_rng, source, theta_deg=theta, level=level, phase_offset=phase)
        return channel.pack_stream(received)

    def read_all_taps(self, ntap):
        for index in range(ntap):
            self.bus(0, index)


def tau_track(rng, count, amplitude):
    phase = rng.random() * 6.28
    return [int(round(amplitude * np.sin(phase + 0.01 * n) + rng.gauss(0, 3))) for n in range(count)]


def scenarios(main_taps):
    ntap = partition.ntap(main_taps)
    out = {}

    # Blind acquisition from reset, then the switch to decision-directed
    s = Stimulus(11)
    s.reset()
    s.bus(1, 0x84, 2)
    s.bus(1, 0x83, 1500)
    words = s.channel_words(3000, 30.0, 0)
    s.samples(words, taus=tau_track(s.rng, 3000, 40), reads=ntap)
    s.gap(30)
    s.read_all_taps(ntap)
    s.gap(5)
    out["blind_then_dd"] = s

    # Blind 16-QAM 4.4 dB below nominal, so the energy target climbs, then a restart
    s = Stimulus(17)
    s.reset()
    s.bus(1, 0x84, 2)
    s.bus(1, 0x80, 1 << 3)
    s.bus(1, 0x83, 3000)
    words = s.channel_words(3500, 45.0, 1, level=0.6)
    s.samples(words, taus=tau_track(s.rng, 3500, 40), reads=ntap)
    s.bus(1, 0x80, (1 << 2) | (1 << 3))
    words = s.channel_words(600, 20.0, 1, level=1.3)
    s.samples(words, taus=tau_track(s.rng, 600, 40), reads=ntap)
    s.gap(30)
    s.read_all_taps(ntap)
    s.gap(5)
    out["blind_low_level_qam16"] = s

    # Forced decision-directed 16-QAM with valid gaps and tau gaps at ALIGN 63
    s = Stimulus(12)
    s.reset()
    s.bus(1, 0x84, 63)
    s.bus(1, 0x80, (1 << 1) | (1 << 3))
    s.bus(1, 0x81, 0x4356)
    words = s.channel_words(2500, 10.0, 1)
    s.samples(words, valid_rate=0.7, taus=tau_track(s.rng, 2500, 80), reads=ntap, tau_valid_rate=0.8)
    s.gap(90)
    s.read_all_taps(ntap)
    s.gap(5)
    out["dd_qam16_align63_gaps"] = s

    # Tap loads with freeze during adaptation, HOLD, restart and a write of ALIGN 0
    s = Stimulus(13)
    s.reset()
    s.bus(1, 0x84, 0)
    s.bus(1, 0x80, 1 << 1)
    s.samples(s.random_words(400), valid_rate=0.9, taus=tau_track(s.rng, 400, 100))
    for index in range(ntap):
        s.cycles.append(idle() | {"pbus_sel": 1, "pbus_we": 1, "pbus_addr": index,
                                  "pbus_wdata": s.rng.getrandbits(32),
                                  "smp_in": s.rng.getrandbits(64), "smp_in_valid": 1})
    s.samples(s.random_words(300), taus=tau_track(s.rng, 300, 60), reads=ntap)
    s.bus(1, 0x80, (1 << 1) | (1 << 4))
    s.samples(s.random_words(200), reads=ntap)
    s.read_all_taps(ntap)
    s.bus(1, 0x80, 1 << 2)
    s.bus(1, 0x83, 300)
    s.samples(s.random_words(900), valid_rate=0.8, taus=tau_track(s.rng, 900, 50), reads=ntap)
    s.bus(1, 0x85, 1)
    s.samples(s.random_words(100), reads=ntap)
    s.bus(1, 0x85, 0)
    s.bus(1, 0x82, 0x3FF)
    s.bus(1, 0x80, 1 << 2)
    s.samples(s.random_words(300), reads=ntap)
    s.bus(1, 0x90, 0x1234)
    s.bus(0, 0x90)
    s.bus(0, 0x81)
    s.gap(40)
    out["tap_loads_hold_restart"] = s

    # ALIGN changes in traffic, BIST pulses and a reset in mid-traffic
    s = Stimulus(14)
    s.reset()
    s.bus(1, 0x80, 1 << 1)
    s.samples(s.random_words(300), valid_rate=0.85, taus=tau_track(s.rng, 300, 30))
    s.bus(1, 0x84, 40)
    s.samples(s.random_words(200), valid_rate=0.85, taus=tau_track(s.rng, 200, 30), reads=ntap)
    s.bus(1, 0x84, 5)
    s.samples(s.random_words(200), valid_rate=0.85, taus=tau_track(s.rng, 200, 30), reads=ntap)
    for op, address in ((1, 5), (3, 5), (2, 7), (4, 7)):
        s.cycles.append(idle() | {"bist_en": 1, "bist_mem": 1, "bist_op": op, "bist_addr": address,
                                  "smp_in": s.rng.getrandbits(64), "smp_in_valid": 1})
    s.samples(s.random_words(300), valid_rate=0.9, taus=tau_track(s.rng, 300, 30), reads=ntap)
    s.reset(4)
    s.samples(s.random_words(400), valid_rate=0.9, taus=tau_track(s.rng, 400, 30), reads=ntap)
    s.gap(40)
    out["align_bist_reset"] = s

    # March over both lines: a clean pass, then a read that must fail
    s = Stimulus(15)
    s.reset()
    s.samples(s.random_words(100))
    for memory in (0, 1):
        for op, expect_one in ((1, 0), (3, 0), (2, 1), (4, 1)):
            for address in range(64):
                s.cycles.append(idle() | {"bist_en": 1, "bist_mem": memory, "bist_op": op, "bist_addr": address})
    s.gap(1)
    s.expect["bist_clean_cycle"] = len(s.cycles)
    s.cycles.append(idle() | {"bist_en": 1, "bist_mem": 0, "bist_op": 1, "bist_addr": 9})
    s.cycles.append(idle() | {"bist_en": 1, "bist_mem": 0, "bist_op": 4, "bist_addr": 9})
    s.expect["bist_fail_read_cycle"] = len(s.cycles) - 1
    for _ in range(6):
        s.cycles.append(idle() | {"bist_en": 1})
    s.gap(3)
    s.samples(s.random_words(200))
    s.gap(40)
    out["bist_march"] = s

    # One lone word with the taps known: the tap must move LMS_LOOP_CYCLES after its launch
    s = Stimulus(16)
    s.reset()
    s.bus(1, 0x84, 2)
    s.bus(1, 0x80, 1 << 1)
    s.bus(1, 0x81, 0x2222)
    s.gap(40)
    lone = idle() | {"smp_in": 0x5A21_7F10_3C4D_6E2F, "smp_in_valid": 1, "jit_tau": 25, "jit_valid": 1}
    s.expect["lone_word_cycle"] = len(s.cycles)
    s.cycles.append(lone)
    for _ in range(30):
        s.bus(0, 1)
    s.gap(5)
    out["loop_length"] = s

    # Words after the line clock has stopped, after an ALIGN change while idle and after BIST
    s = Stimulus(18)
    s.reset()
    s.bus(1, 0x84, 40)
    s.bus(1, 0x80, 1 << 1)
    s.samples(s.random_words(300), valid_rate=0.9, taus=tau_track(s.rng, 300, 40), reads=ntap)
    s.gap(200)
    s.bus(1, 0x84, 63)
    s.samples(s.random_words(300), valid_rate=0.8, taus=tau_track(s.rng, 300, 40), reads=ntap)
    s.gap(160)
    for op, address in ((1, 3), (3, 3), (2, 11), (4, 11), (3, 60)):
        s.cycles.append(idle() | {"bist_en": 1, "bist_mem": 1, "bist_op": op, "bist_addr": address})
    s.gap(150)
    s.bus(1, 0x84, 2)
    s.samples(s.random_words(300), valid_rate=0.9, taus=tau_track(s.rng, 300, 40), reads=ntap)
    s.gap(40)
    s.read_all_taps(ntap)
    s.gap(5)
    out["line_clock_stops"] = s

    # ALIGN lowered from 63 to 2 and raised again 18 cycles later, on a
    # numbered word in every cycle with the reset taps and HOLD
    s = Stimulus(19)
    s.reset()
    s.bus(1, 0x84, 63)
    s.bus(1, 0x80, (1 << 1) | (1 << 4))
    s.gap(4)
    s.expect["numbered_from"] = len(s.cycles)
    for number in range(400):
        entry = idle() | {"smp_in": numbered_word(number, s.rng), "smp_in_valid": 1}
        if number in (214, 232):
            entry |= {"pbus_sel": 1, "pbus_we": 1, "pbus_addr": 0x84, "pbus_wdata": 2 if number == 214 else 63}
        s.cycles.append(entry)
    s.gap(100)
    out["align_lower_raise"] = s
    return out


def numbered_word(number, rng):
    """Earlier X and Y samples carry the number, I the low byte and Q the high byte."""
    low = ((number & 0xFF) ^ 0x80) - 0x80
    high = (((number >> 8) & 0xFF) ^ 0x80) - 0x80
    later = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(2)]
    return partition.pack_word((low, high), later[0], (low, high), later[1])


def word_order(name, responses, first_cycle):
    """Every numbered word leaves once and in order, with one run of 61 skipped by lowering ALIGN from 63 to 2."""
    numbers = []
    for cycle in range(first_cycle, len(responses)):
        if responses[cycle][1] != 1:
            continue
        fields = partition.unpack_symbol(responses[cycle][0])
        number = ((fields[0] // 2) & 0xFF) | (((fields[1] // 2) & 0xFF) << 8)
        numbers.append(number)
    errors = []
    for before, after in zip(numbers, numbers[1:]):
        if after <= before:
            errors.append("%s word %d left after word %d" % (name, after, before))
            break
    jumps = [(before, after) for before, after in zip(numbers, numbers[1:]) if after > before + 1]
    skipped = sum(after - before - 1 for before, after in jumps)
    if not numbers or numbers[0] != 0 or numbers[-1] != 399 or len(jumps) != 1 or skipped != 61:
        errors.append("%s words %s to %s left with %d skipped in the runs %s, expected 0 to 399 with 61 in one run" % (
            name, numbers[0] if numbers else None, numbers[-1] if numbers else None, skipped, jumps))
    return errors


def write_stimulus(path, cycles):
    with open(path, "w") as handle:
        for entry in cycles:
            handle.write(" ".join("%x" % int(entry[name]) for name in FIELDS) + "\n")


def build(main_taps, threads, rtl=None):
    # Build changed RTL apart, so a later run on rtl/ never reuses its binary
    target = os.path.join(BUILD, "mt%d" % main_taps + ("_changed" if rtl else ""))
    binary = os.path.join(target, "Vpartition_harness")
    if not shutil.which("verilator"):
        raise SystemExit("FAIL: verilator is not on the path")
    sources = []
    replaced = []
    for name in RTL:
        changed = os.path.join(rtl, os.path.basename(name)) if rtl else None
        if changed and name.startswith("rtl/") and os.path.exists(changed):
            sources.append(os.path.abspath(changed))
            replaced.append(name)
        else:
            sources.append(os.path.join(ROOT, name))

    # Refuse a changed-RTL folder that replaces nothing, which would test rtl/ unchanged
    if rtl:
        if not replaced:
            raise SystemExit("FAIL: %s holds no copy of a partition RTL file" % rtl)
        print("RTL files taken from %s: %s" % (rtl, ", ".join(replaced)), flush=True)
    harness = os.path.join(os.path.dirname(__file__), "partition_harness.sv")
    stamp = max(os.path.getmtime(p) for p in sources + [harness, __file__])
    if not rtl and os.path.exists(binary) and os.path.getmtime(binary) > stamp:
        return binary
    os.makedirs(target, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "partition_harness", "-GMAIN_TAPS=%d" % main_taps,
               "-j", str(threads), "--build-jobs", str(threads),
               "--Mdir", target, "-o", "Vpartition_harness",
               harness, KIT_CELLS] + sources
    print("building harness for MAIN_TAPS=%d" % main_taps, flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise SystemExit("FAIL: harness build failed")
    return binary


def simulate(binary, stimulus_path, response_path):
    result = subprocess.run([binary, "+stimulus=" + stimulus_path, "+response=" + response_path],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or "HARNESS DONE" not in result.stdout:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit("FAIL: simulation did not finish")
    responses = []
    with open(response_path) as handle:
        for line in handle:
            parts = line.split()
            responses.append([int(p, 16) if "x" not in p.lower() else None for p in parts])
    return responses


def compare(name, stimulus, responses, main_taps):
    model = partition.Partition(main_taps)
    errors = []
    loop_seen = None
    for cycle, entry in enumerate(stimulus.cycles):
        expected = model.step(entry)
        got = responses[cycle]
        sym, sym_valid, mode, converged, rdata, rvalid, bist_fail = got
        if cycle < SETTLE:
            continue
        checks = [
            ("sym_out_valid", expected.sym_out_valid, sym_valid),
            ("stat_mode", expected.stat_mode, mode),
            ("stat_converged", expected.stat_converged, converged),
            ("pbus_rvalid", expected.pbus_rvalid, rvalid),
            ("pbus_rdata", expected.pbus_rdata, rdata),
        ]
        if expected.sym_out is not None:
            checks.append(("sym_out", expected.sym_out, sym))
        for field, want, have in checks:
            if want != have:
                errors.append("%s cycle %d %s expected %s got %s" % (
                    name, cycle, field, hex(want) if isinstance(want, int) else want,
                    hex(have) if isinstance(have, int) else have))
        if len(errors) > 8:
            break

    # BIST results
    if "bist_clean_cycle" in stimulus.expect:
        clean = stimulus.expect["bist_clean_cycle"]
        if any(responses[c][6] for c in range(SETTLE, clean + 1)):
            errors.append("%s bist_fail rose during the clean march" % name)
        fail_cycle = stimulus.expect["bist_fail_read_cycle"] + 3
        if responses[fail_cycle - 1][6] != 0 or responses[fail_cycle][6] != 1:
            errors.append("%s bist_fail not raised exactly 3 cycles after the failing read" % name)
        if responses[fail_cycle + 8][6] != 0:
            errors.append("%s bist_fail not cleared with bist_en low" % name)

    # Word order by the interface's rule, apart from the model
    if "numbered_from" in stimulus.expect:
        errors.extend(word_order(name, responses, stimulus.expect["numbered_from"]))

    # Loop length seen at the ports
    if "lone_word_cycle" in stimulus.expect:
        word_cycle = stimulus.expect["lone_word_cycle"]
        align = 2
        launch = word_cycle + align + partition.LATENCY_FIXED - 7
        reads = [(c, responses[c][4]) for c in range(word_cycle, word_cycle + 32) if responses[c][5]]
        first = reads[0][1]
        changed = [c for c, value in reads if value != first]
        if not changed:
            errors.append("%s the centre tap never changed" % name)
        else:
            # a read at port cycle c returns the register value of cycle c - 1
            loop_seen = changed[0] - 1 - launch
            if loop_seen != partition.LMS_LOOP_CYCLES:
                errors.append("%s tap changed %d cycles after its launch, expected %d" % (
                    name, loop_seen, partition.LMS_LOOP_CYCLES))
    return errors, loop_seen


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--main-taps", type=int, nargs="+", default=[3])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--rtl", help="folder with changed copies of RTL files, which replace those of rtl/")
    parser.add_argument("--model-constant", action="append", default=[],
                        help="NAME=VALUE override of a model constant, to see the test fail")
    args = parser.parse_args()
    BUILD = args.build
    for override in args.model_constant:
        key, value = override.split("=")
        setattr(partition, key, int(value, 0))
        print("model constant %s set to %s" % (key, value), flush=True)

    failures = []
    for main_taps in args.main_taps:
        binary = build(main_taps, args.threads, args.rtl)
        for name, stimulus in scenarios(main_taps).items():
            if args.only and name not in args.only:
                continue
            start = time.time()
            target = os.path.dirname(binary)
            stimulus_path = os.path.join(target, name + ".stim")
            response_path = os.path.join(target, name + ".resp")
            write_stimulus(stimulus_path, stimulus.cycles)
            responses = simulate(binary, stimulus_path, response_path)
            if len(responses) < len(stimulus.cycles):
                failures.append("%s: %d responses for %d cycles" % (name, len(responses), len(stimulus.cycles)))
                continue
            errors, loop_seen = compare(name, stimulus, responses, main_taps)
            symbols = sum(r[1] for r in responses[SETTLE:])
            extra = "" if loop_seen is None else ", tap moved %d cycles after launch" % loop_seen
            status = "ok" if not errors else "MISMATCH"
            print("MAIN_TAPS=%d %-26s %6d cycles %6d symbols %s (%.1f s)%s" % (
                main_taps, name, len(stimulus.cycles), symbols, status, time.time() - start, extra), flush=True)
            for error in errors:
                print("  " + error)
            failures.extend(errors)
    if failures:
        print("PARTITION UNIT TEST FAIL (%d mismatches)" % len(failures))
        return 1
    print("PARTITION UNIT TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
