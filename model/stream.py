# ----------------------------------------------------------------------------
# stream.py -- symbol and codeword streams, framing
# ----------------------------------------------------------------------------

import asd
from rs import N

BEATS = N // 4
SYMBOL_BITS = 26
FRAMING_STATUS = 0x03
STATUS_SHIFT = 40

IN_DIGITS = 28
OUT_DIGITS = 13
IN_END = 1 << 111
IN_LAST = 1 << 104
OUT_END = 1 << 51
OUT_LAST = 1 << 48


# ----------------------------------------------------------------------------
# beat packing
# ----------------------------------------------------------------------------

def pack_frame(hard, second, reliability):
    """Arrays by position; returns 136 sym_data words."""
    beats = []
    for b in range(BEATS):
        data = 0
        for s in range(4):
            i = N - 1 - (4 * b + s)
            symbol = hard[i] | (second[i] << 10) | (reliability[i] << 20)
            data |= symbol << (SYMBOL_BITS * s)
        beats.append(data)
    return beats


def unpack_frame(beats):
    hard = [0] * N
    second = [0] * N
    reliability = [0] * N
    for b, data in enumerate(beats):
        for s in range(4):
            i = N - 1 - (4 * b + s)
            symbol = (data >> (SYMBOL_BITS * s)) & ((1 << SYMBOL_BITS) - 1)
            hard[i] = symbol & 0x3FF
            second[i] = (symbol >> 10) & 0x3FF
            reliability[i] = (symbol >> 20) & 0x3F
    return hard, second, reliability


def codeword_beats(word, status):
    beats = []
    for b in range(BEATS):
        data = status << STATUS_SHIFT
        for s in range(4):
            data |= word[N - 1 - (4 * b + s)] << (10 * s)
        beats.append((b == BEATS - 1, data))
    return beats


def failure_beat(status):
    return [(True, status << STATUS_SHIFT)]


# ----------------------------------------------------------------------------
# frame handling
# ----------------------------------------------------------------------------

def split_frames(beats):
    """beats: (sym_last, sym_data) pairs. Yields ("good", data list) or ("framing", None)."""
    frame = []
    dropping = False
    for last, data in beats:
        if dropping:
            if last:
                dropping = False
            continue
        frame.append(data)
        if last and len(frame) == BEATS:
            yield "good", frame
            frame = []
        elif last:
            yield "framing", None
            frame = []
        elif len(frame) == BEATS:
            yield "framing", None
            frame = []
            dropping = True


def decode_frame(data, config):
    hard, second, reliability = unpack_frame(data)
    result = asd.decode(hard, second, reliability, config)
    if result["failure"]:
        return failure_beat(result["status"]), result
    return codeword_beats(result["word"], result["status"]), result


def frame_config(config, number):
    """A single CONFIG value, or a list of one per frame whose last entry holds on."""
    if isinstance(config, int):
        return config
    return config[min(number, len(config) - 1)]


def run(beats, config=asd.DEFAULT_CONFIG):
    """Returns the output beats and one record per closed frame."""
    output = []
    frames = []
    for number, (kind, data) in enumerate(split_frames(beats)):
        if kind == "framing":
            output += failure_beat(FRAMING_STATUS)
            frames.append({"kind": "framing", "status": FRAMING_STATUS})
            continue
        beats_out, result = decode_frame(data, frame_config(config, number))
        output += beats_out
        frames.append({"kind": "good", "status": result["status"], "result": result})
    return output, frames


# ----------------------------------------------------------------------------
# case files
# ----------------------------------------------------------------------------

def write_input(path, beats):
    with open(path, "w") as handle:
        for last, data in beats:
            handle.write("%0*x\n" % (IN_DIGITS, (IN_LAST if last else 0) | data))
        handle.write("%0*x\n" % (IN_DIGITS, IN_END))


def write_output(path, beats):
    with open(path, "w") as handle:
        for last, data in beats:
            handle.write("%0*x\n" % (OUT_DIGITS, (OUT_LAST if last else 0) | data))
        handle.write("%0*x\n" % (OUT_DIGITS, OUT_END))


def write_config(path, config):
    with open(path, "w") as handle:
        for value in [config] if isinstance(config, int) else config:
            handle.write("%08x\n" % value)


def read_input(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            if value & IN_END:
                return beats
            beats.append((bool(value & IN_LAST), value & ((1 << 104) - 1)))
    raise ValueError("%s: no end marker" % path)


def read_output(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            if value & OUT_END:
                return beats
            beats.append((bool(value & OUT_LAST), value & ((1 << 48) - 1)))
    raise ValueError("%s: no end marker" % path)
