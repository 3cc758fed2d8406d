#!/usr/bin/env python3
"""Reference model of the Bangor-FB carrier stream."""

import argparse
import ast
import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dvbt2


@dataclasses.dataclass(frozen=True)
class Config:
    fft_size: int = 5
    pilot_pattern: int = 6
    extended: int = 1
    frame_length: int = 60
    frame_closing: int = 0
    tone_enable: int = 0
    tone_count: int = 0
    pilot_count: int = 0
    p2_tone_count: int = 0
    gain: int = 1024


@dataclasses.dataclass(frozen=True)
class Descriptor:
    config: Config
    kind: str
    index: int
    read_form: bool
    odd_table: bool
    cell_count: int


@dataclasses.dataclass(frozen=True)
class Symbol:
    descriptor: Descriptor
    data_carriers: int
    bins: list


def saturate16(value):
    return max(-32768, min(32767, value))


def apply_gain(value, gain):
    return saturate16((value * gain + 512) >> 10)


def carrier_bin(config, k):
    return dvbt2.first_carrier_bin(config.fft_size, config.extended) + k


def descriptor(config, index):
    fft = config.fft_size
    kind = dvbt2.symbol_type(index, config.frame_length, config.frame_closing, fft)
    count = dvbt2.cell_count(fft, config.pilot_pattern, config.extended, kind, config.tone_enable,
                             config.tone_count, config.p2_tone_count)
    return Descriptor(
        config=config,
        kind=kind,
        index=index,
        read_form=dvbt2.interleaver_read_form(fft, index),
        odd_table=dvbt2.interleaver_odd_table(fft, index),
        cell_count=count,
    )


# Data order after the frequency interleaver

def data_order(desc, cells):
    addresses = dvbt2.interleaver_sequence(desc.config.fft_size, desc.odd_table, desc.cell_count)
    if desc.read_form:
        return [cells[address] for address in addresses]
    ordered = [None] * desc.cell_count
    for index, address in enumerate(addresses):
        ordered[address] = cells[index]
    return ordered


# Positions from the two memories

def continual_list(desc, pilot_words):
    if desc.kind != dvbt2.NORMAL:
        return []
    k_max = dvbt2.carrier_max(desc.config.fft_size, desc.config.extended)
    return [k for k in pilot_words[:desc.config.pilot_count] if k <= k_max]


def tone_list(desc, pilot_words, tone_words):
    config = desc.config
    if desc.kind == dvbt2.P2 or (desc.kind == dvbt2.CLOSING and config.tone_enable):
        return list(pilot_words[config.pilot_count:config.pilot_count + config.p2_tone_count])
    if desc.kind == dvbt2.NORMAL and config.tone_enable:
        return dvbt2.normal_tones(config.fft_size, config.pilot_pattern, config.extended, desc.index,
                                  tone_words[:config.tone_count])
    return []


# One symbol, every bin

def build_symbol(desc, cells, pilot_words, tone_words, frame_start):
    config = desc.config
    fft = config.fft_size
    ordered = data_order(desc, cells)
    classes = dvbt2.carrier_classes(fft, config.pilot_pattern, config.extended, desc.kind, desc.index,
                                    continual_list(desc, pilot_words), tone_list(desc, pilot_words, tone_words))
    first = carrier_bin(config, 0)
    bins = [(0, 0, 0)] * dvbt2.FFT_BINS[fft]
    used = 0
    data_carriers = 0
    for k, kind in enumerate(classes):
        if kind == "data":
            data_carriers += 1
            if used < len(ordered):
                i, q = ordered[used]
                bins[first + k] = (apply_gain(i, config.gain), apply_gain(q, config.gain), 0)
                used += 1
        elif kind == "reserved":
            bins[first + k] = (0, 0, 1)
        else:
            amplitude = dvbt2.pilot_amplitude(fft, config.pilot_pattern, kind)
            reference = dvbt2.reference_bit(fft, config.extended, desc.index, k)
            value = dvbt2.pilot_value(amplitude, reference)
            bins[first + k] = (apply_gain(value, config.gain), 0, 0)
    stream = []
    for position, (i, q, reserved) in enumerate(bins):
        start = int(position == 0)
        stream.append((i, q, reserved, start, start & int(frame_start)))
    return Symbol(desc, data_carriers, stream)


# Input stage and frame position

def run(configs, pilot_words, tone_words, cells, flag_errors=None):
    """Symbols built from a cell stream of (i, q, symbol_start, frame_start).

    configs[n] is the configuration taken by the n-th frame start that the input accepts (the last one repeats).
    Each flag error is appended to flag_errors, if given, as (cell index, whether a partly filled symbol was dropped).
    """
    symbols = []
    frames = 0
    in_frame = False
    config = None
    desc = None
    index = 0
    pending = []
    for position, (i, q, symbol_flag, frame_flag) in enumerate(cells):
        # Flag error drops the partial symbol
        if in_frame:
            first_of_symbol = not pending
            if bool(symbol_flag) != first_of_symbol or bool(frame_flag) != (first_of_symbol and index == 0):
                if flag_errors is not None:
                    flag_errors.append((position, bool(pending)))
                in_frame = False
                pending = []
        # Discard up to a frame start
        if not in_frame:
            if not frame_flag:
                continue
            config = configs[min(frames, len(configs) - 1)]
            frames += 1
            in_frame = True
            index = 0
            desc = descriptor(config, index)
        pending.append((i, q))
        if len(pending) == desc.cell_count:
            symbols.append(build_symbol(desc, pending, pilot_words, tone_words, index == 0))
            pending = []
            index += 1
            in_frame = index < config.frame_length
            if in_frame:
                desc = descriptor(config, index)
    return symbols


def carrier_stream(symbols):
    return [carrier for symbol in symbols for carrier in symbol.bins]


# Self-test

def p2_symbol_1k():
    desc = descriptor(Config(fft_size=0, pilot_pattern=1, extended=0, frame_length=17), 0)
    return build_symbol(desc, [(0, 0)] * desc.cell_count, [], [], True)


FRAME_OF_THREE = Config(fft_size=5, pilot_pattern=1, frame_length=3, frame_closing=1)

FACTS = {
    "gain_unity": (lambda: apply_gain(-511, 1024), -511),
    "gain_round_half_up": (lambda: apply_gain(1, 512), 1),
    "gain_round_negative": (lambda: apply_gain(-1, 512), 0),
    "gain_round_below_half": (lambda: apply_gain(3, 170), 0),
    "gain_saturate_high": (lambda: apply_gain(683, 65535), 32767),
    "gain_saturate_low": (lambda: apply_gain(-683, 65535), -32768),
    "gain_data_extreme": (lambda: apply_gain(-512, 65535), -32767),
    "bin_32k_k0": (lambda: carrier_bin(Config(fft_size=5, extended=0), 0), 2752),
    "bin_32k_kmax": (lambda: carrier_bin(Config(fft_size=5, extended=0), 27264), 30016),
    "bin_8k_ext_k0": (lambda: carrier_bin(Config(fft_size=3, extended=1), 0), 640),
    "bin_1k_kmax": (lambda: carrier_bin(Config(fft_size=0, extended=0), 852), 938),
    "p2_1k_pilot_k0": (lambda: p2_symbol_1k().bins[86][:3], (-285, 0, 0)),
    "p2_symbols_8k": (lambda: dvbt2.P2_SYMBOLS[3], 2),
    "p2_pilots_1k": (lambda: sum(1 for k in range(853) if dvbt2.p2_pilot(0, False, k)), 285),
    "frame_types": (lambda: "".join(descriptor(FRAME_OF_THREE, index).kind[0] for index in range(3)), "pnc"),
}


def expectation(text):
    try:
        return ast.literal_eval(text)
    except (ValueError, SyntaxError):
        return text


def selftest(expectations):
    failures = 0
    for name, (compute, expected) in FACTS.items():
        if name in expectations:
            expected = expectation(expectations[name])
        got = compute()
        status = "ok" if got == expected else "FAIL"
        failures += got != expected
        print(f"{status:4} {name}: got {got}, expected {expected}")
    unknown = set(expectations) - set(FACTS)
    for name in sorted(unknown):
        print(f"FAIL {name}: no such fact")
    failures += len(unknown)
    print(f"{len(FACTS) - failures + len(unknown)} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check hand-computed facts")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=VALUE",
                        help="replace the expected value of one fact")
    args = parser.parse_args()
    if not args.selftest:
        parser.error("nothing to do; the vectors come from model/make_cases.py")
    expectations = dict(item.split("=", 1) for item in args.expect)
    return 0 if selftest(expectations) else 1


if __name__ == "__main__":
    sys.exit(main())
