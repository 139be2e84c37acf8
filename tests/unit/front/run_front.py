#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_front.py -- build and check the receive and prepare testbench
# ----------------------------------------------------------------------------

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import asd  # noqa: E402
import rs  # noqa: E402
import stream  # noqa: E402
from gf import EXP  # noqa: E402

RTL = ["asd_gf_mul.sv", "asd_gf_inv.sv", "asd_clock_gate.sv", "asd_syndrome.sv",
       "asd_lrp_select.sv", "asd_rx.sv", "asd_mult_assign.sv", "asd_reencode_locator.sv",
       "asd_reencode_lane.sv", "asd_reencode.sv", "asd_sequencer.sv"]

RECEIVE_BUDGET = 40
PREPARE_BUDGET = 600


# ----------------------------------------------------------------------------
# stimulus
# ----------------------------------------------------------------------------

def random_frame(rng, style):
    n = rs.N
    message = [rng.randrange(1024) for _ in range(rs.N - rs.PARITY)]
    word = rs.encode(message)
    hard = list(word)
    second = [rng.randrange(1024) for _ in range(n)]
    if style == "ties":
        reliability = [rng.choice((0, 1, 2, 63)) for _ in range(n)]
    elif style == "flat":
        reliability = [rng.randrange(3) for _ in range(n)]
    else:
        reliability = [rng.randrange(64) for _ in range(n)]
    for i in range(n):
        roll = rng.random()
        if roll < 0.1:
            second[i] = hard[i]
        elif roll < 0.2:
            second[i] = word[i]
            hard[i] = rng.randrange(1024)
    return stream.pack_frame(hard, second, reliability)


def make_stimulus(rng, count, framing):
    beats = []
    for index in range(count):
        style = rng.choice(("random", "ties", "flat"))
        data = random_frame(rng, style)
        if framing and index % 3 == 1:
            kind = rng.choice(("short", "long", "missing"))
            if kind == "short":
                cut = rng.randrange(1, stream.BEATS)
                beats += [(b == cut - 1, d) for b, d in enumerate(data[:cut])]
                continue
            if kind == "long":
                extra = rng.randrange(1, 9)
                beats += [(False, d) for d in data]
                beats += [(e == extra - 1, rng.getrandbits(104)) for e in range(extra)]
                continue
            beats += [(False, d) for d in data]
            continue
        beats += [(b == stream.BEATS - 1, d) for b, d in enumerate(data)]
    return beats


# ----------------------------------------------------------------------------
# expected values
# ----------------------------------------------------------------------------

def expected_frame(data, config):
    hard, second, reliability = stream.unpack_frame(data)
    budget, cap, second_enable = asd.effective_config(config)
    lrp = asd.select_lrp(reliability)
    records, syndromes = asd.reencode(hard, second, lrp)
    asd.assign_multiplicities(records, reliability, budget, cap, second_enable)
    lrp_list = 0
    for rank, position in enumerate(lrp):
        k = rs.N - 1 - position
        lrp_list |= ((reliability[position] << 10) | k) << (16 * rank)
    syndrome_bits = 0
    for j, value in enumerate(syndromes):
        syndrome_bits |= value << (10 * j)
    words = []
    for record in records:
        rel = reliability[record["position"]]
        words.append(record["position"] | record["hard"] << 10 | record["second"] << 20 |
                     rel << 30 | record["z_hard"] << 36 | record["z_second"] << 46 |
                     record["inv_p"] << 56 | record["locator"] << 66 |
                     record["m_hard"] << 76 | record["m_second"] << 78)
    words.append(budget | cap << 8 | second_enable << 10 | 1 << 12)
    return syndrome_bits, lrp_list, words


# ----------------------------------------------------------------------------
# build and run
# ----------------------------------------------------------------------------

def build(work, rtl_dir):
    sources = [os.path.join(rtl_dir, name) for name in RTL]
    sources += [os.path.join(ROOT, "models", "ICGx1_ASAP7_75t_R.v"), os.path.join(HERE, "tb_front.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--assert", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "tb_front", "-Mdir",
               os.path.join(work, "obj"), "-o", "tb_front"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("build failed")
    return os.path.join(work, "obj", "tb_front")


def run_case(binary, work, name, beats, config, options):
    stimulus = os.path.join(work, name + "_in.hex")
    stream.write_input(stimulus, beats)
    log = os.path.join(work, name + ".log")
    command = [binary, "+input=" + stimulus, "+log=" + log, "+config=%x" % config]
    command += ["+%s=%d" % item for item in options.items()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        return ["%s: simulator exit %d: %s" % (name, result.returncode, result.stderr[-400:])], {}
    return check(name, log, beats, config, options)


def check(name, log, beats, config, options):
    errors = []
    figures = {"receive": [], "prepare": []}
    events = []
    with open(log) as handle:
        for line in handle:
            events.append(line.split())
    if not events or events[-1][0] != "END":
        return ["%s: log has no END line" % name], figures

    resets = [index for index, e in enumerate(events) if e[0] == "RESET"]
    if "reset_beat" in options:
        if not resets:
            return ["%s: no reset happened" % name], figures
        first_beat = int(events[resets[0]][2])
        events = events[resets[0] + 1:]
        beats = beats[first_beat:]
    kinds = []
    goods = []
    for kind, data in stream.split_frames(beats):
        kinds.append(kind)
        if kind == "good":
            goods.append(data)

    starts = [e for e in events if e[0] == "START"]
    dones = [e for e in events if e[0] == "DONE"]
    txs = [e for e in events if e[0] == "TX"]
    frames = [e for e in events if e[0] == "FRAME"]
    lasts = [int(e[1]) for e in events if e[0] == "LAST"]
    for e in events:
        if e[0] == "ERROR":
            errors.append("%s: %s" % (name, " ".join(e[1:])))

    if len(frames) != len(kinds):
        errors.append("%s: %d frames closed, model has %d" % (name, len(frames), len(kinds)))
    for index, (frame, kind) in enumerate(zip(frames, kinds)):
        if int(frame[3]) != (kind == "framing"):
            errors.append("%s: frame %d error flag %s, model %s" % (name, index, frame[3], kind))
    if len(dones) != len(goods) or len(starts) != len(goods):
        errors.append("%s: %d prepares, model has %d good frames" % (name, len(dones), len(goods)))
    if len(txs) != len(kinds):
        errors.append("%s: %d tx starts, model has %d frames" % (name, len(txs), len(kinds)))

    for index, (start, done, data) in enumerate(zip(starts, dones, goods)):
        syndromes, lrp_list, words = expected_frame(data, config)
        if int(start[3], 16) != syndromes:
            errors.append("%s: good frame %d syndromes differ" % (name, index))
        if int(start[4], 16) != lrp_list:
            errors.append("%s: good frame %d LRP list differs" % (name, index))
        got = [int(w, 16) for w in done[3:]]
        for offset, (have, want) in enumerate(zip(got, words)):
            if have != want:
                errors.append("%s: good frame %d word %d is %032x, model %032x"
                              % (name, index, 136 + offset, have, want))
        figures["prepare"].append(int(done[1]) - int(start[1]))

    for index, (tx, kind) in enumerate(zip(txs, kinds)):
        context = int(tx[3], 16)
        result = int(tx[4], 16)
        if kind == "framing":
            if not (context >> 11) & 1 or result != 0x03:
                errors.append("%s: frame %d framing words 166/167 wrong" % (name, index))
        elif (context >> 11) & 1:
            errors.append("%s: frame %d good but framing bit set" % (name, index))

    closes = []
    for frame in frames:
        cycle = int(frame[1])
        before = [c for c in lasts if c < cycle]
        if before:
            closes.append(cycle - before[-1])
    figures["receive"] = closes
    for value in figures["receive"]:
        if value > RECEIVE_BUDGET:
            errors.append("%s: frame closed %d cycles after its last beat" % (name, value))
    for value in figures["prepare"]:
        if value > PREPARE_BUDGET:
            errors.append("%s: prepare took %d cycles" % (name, value))
    return errors, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "front", "unit"))
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work, args.rtl)
    rng = random.Random(args.seed)

    cases = []
    cases.append(("random", make_stimulus(rng, args.frames, False), asd.DEFAULT_CONFIG, {}))
    cases.append(("gaps", make_stimulus(rng, 4, False), asd.DEFAULT_CONFIG, {"gap": 30}))
    cases.append(("framing", make_stimulus(rng, 9, True), asd.DEFAULT_CONFIG, {"gap": 10}))
    cases.append(("budget", make_stimulus(rng, 3, False), 100 | 2 << 8 | 1 << 12, {}))
    cases.append(("nosecond", make_stimulus(rng, 2, False), 160 | 3 << 8, {}))
    cases.append(("clamp", make_stimulus(rng, 2, False), 0xFF | 0 << 8 | 1 << 12, {}))
    cases.append(("small", make_stimulus(rng, 2, False), 7 | 1 << 8 | 1 << 12, {}))
    cases.append(("slow", make_stimulus(rng, 3, False), asd.DEFAULT_CONFIG, {"interp": 2000}))
    cases.append(("reset_receive", make_stimulus(rng, 4, False), asd.DEFAULT_CONFIG,
                  {"reset_beat": 136 + 70}))
    cases.append(("reset_prepare", make_stimulus(rng, 5, False), asd.DEFAULT_CONFIG,
                  {"reset_beat": 136 * 2 + 5, "interp": 300}))
    cases_dir = os.path.join(ROOT, "tests", "cases")
    for case in ("workload", "noise", "backtoback", "framing", "asd_beats_hd", "failures", "budget"):
        path = os.path.join(cases_dir, case + "_in.hex")
        if not os.path.exists(path):
            cases.append(("case_" + case, None, 0, {}))
            continue
        config = asd.DEFAULT_CONFIG
        config_path = os.path.join(cases_dir, case + "_cfg.hex")
        if os.path.exists(config_path):
            config = int(open(config_path).read().split()[0], 16)
        cases.append(("case_" + case, stream.read_input(path), config, {}))

    failures = 0
    receive = []
    prepare = []
    for name, beats, config, options in cases:
        if beats is None:
            print("FAIL %-18s case file missing" % name)
            failures += 1
            continue
        errors, figures = run_case(binary, args.work, name, beats, config, options)
        receive += figures.get("receive", [])
        prepare += figures.get("prepare", [])
        if errors:
            failures += 1
            print("FAIL %-18s %s" % (name, errors[0]))
            for error in errors[1:6]:
                print("     %-18s %s" % ("", error))
        else:
            good = len(figures.get("prepare", []))
            print("PASS %-18s %d frames closed, %d prepared" % (name, len(figures.get("receive", [])), good))
    if receive:
        print("FIGURE receive_cycles_after_last_beat max %d" % max(receive))
    if prepare:
        print("FIGURE prepare_cycles max %d min %d" % (max(prepare), min(prepare)))
    print("RESULT %s (%d of %d cases failed)" % ("FAIL" if failures else "PASS", failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
