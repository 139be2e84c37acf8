#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tb_model.py -- score-and-send vectors from the reference model dumps
# ----------------------------------------------------------------------------
"""Write per-frame vectors for tb_model from the committed test cases.

Usage: tb_model.py OUTPUT_DIR

For every frame of the cases below, the reference model's dump gives the
LRP records (words 136..165) and the candidate beats, the case input gives
words 0..135, and the case output gives the beats that the transmitter must
send. Frames with framing errors never reach the scorer and are skipped,
so the framing case is not used. A case with one CONFIG line per frame is
dumped one frame at a time, because the dump takes the first line for every
frame.
"""
import pathlib
import subprocess
import sys

CASES = ["workload", "noise", "backtoback", "asd_beats_hd", "failures", "budget", "reset"]


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split() if line]


def main():
    out = pathlib.Path(sys.argv[1])
    root = pathlib.Path(__file__).resolve().parents[3]
    dump = out / "dump"
    dump.mkdir(parents=True, exist_ok=True)
    split = out / "split"
    split.mkdir(parents=True, exist_ok=True)
    frames = 0
    for case in CASES:
        prefix = root / "tests" / "cases" / case
        beats = [value for value in read_hex(prefix.with_name(case + "_in.hex")) if not value >> 111]
        configs = read_hex(prefix.with_name(case + "_cfg.hex"))
        received = []
        current = []
        for value in beats:
            current.append(value & ((1 << 104) - 1))
            if value >> 104 & 1:
                received.append(current)
                current = []

        outputs = []
        current = []
        for value in read_hex(prefix.with_name(case + "_out.hex")):
            if value >> 51:
                break
            current.append(value)
            if value >> 48 & 1:
                outputs.append(current)
                current = []

        if len(received) != len(outputs):
            sys.exit(f"{case}: {len(received)} frames in, {len(outputs)} codewords out")

        # dump names for each frame: the case's own, or one split case per frame
        sources = []
        if len(configs) > 1:
            if len(configs) != len(received):
                sys.exit(f"{case}: {len(configs)} CONFIG lines for {len(received)} frames")
            for frame, words_in in enumerate(received):
                single = split / f"{case}f{frame}"
                lines = [(1 << 104 if n == len(words_in) - 1 else 0) | word for n, word in enumerate(words_in)]
                single.with_name(single.name + "_in.hex").write_text(
                    "".join(f"{line:028x}\n" for line in lines) + f"{1 << 111:028x}\n")
                single.with_name(single.name + "_cfg.hex").write_text(f"{configs[frame]:08x}\n")
                subprocess.run([sys.executable, str(root / "model" / "dump.py"), str(single), "--out", str(dump)],
                               check=True, cwd=root)
                sources.append(f"{case}f{frame}_0")
        else:
            subprocess.run([sys.executable, str(root / "model" / "dump.py"), str(prefix), "--out", str(dump)],
                           check=True, cwd=root)
            sources = [f"{case}_{frame}" for frame in range(len(received))]

        for frame, (words_in, expected) in enumerate(zip(received, outputs)):
            if len(words_in) != 136:
                sys.exit(f"{case} frame {frame}: {len(words_in)} beats, framing cases are not used")
            records = read_hex(dump / f"{sources[frame]}_lrp.hex")
            candidates = read_hex(dump / f"{sources[frame]}_cand.hex")
            image = words_in + [0] * (136 - len(words_in)) + records + [0] * (256 - 136 - len(records))
            (out / f"frame{frames}_buffer.hex").write_text("".join(f"{w:032x}\n" for w in image))
            (out / f"frame{frames}_cand.hex").write_text(
                "".join(f"{c:07x}\n" for c in candidates) + "7ffffff\n")
            (out / f"frame{frames}_expect.hex").write_text(
                "".join(f"{e & ((1 << 49) - 1):013x}\n" for e in expected) + "1ffffffffffff\n")
            print(f"frame {frames}: {case} {frame}, {len(candidates)} candidate beats, "
                  f"{len(expected)} output beats, status {expected[0] >> 40 & 0xFF:02x}")
            frames += 1
    (out / "frames.txt").write_text(f"{frames:x}\n")


if __name__ == "__main__":
    main()
