#!/usr/bin/env python3
# ==============================================================================
# check_sdc_period.py    Clock period of a hand-off SDC
# ==============================================================================

import argparse
import sys

TOLERANCE = 0.0005
VALUE_OPTIONS = ("-name", "-period", "-waveform", "-comment")


class CheckError(Exception):
    pass


def tcl_words(text):
    """Words of one Tcl command, braces and brackets kept whole."""
    words = []
    word = ""
    depth = 0
    quoted = False
    for character in text:
        if depth == 0 and not quoted and character.isspace():
            if word:
                words.append(word)
                word = ""
            continue
        word += character
        if character == '"' and depth == 0:
            quoted = not quoted
        elif character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    if depth != 0 or quoted:
        raise CheckError("unbalanced braces, brackets or quotes")
    if word:
        words.append(word)
    return words


def bare(word):
    if len(word) >= 2 and (word[0], word[-1]) in (("{", "}"), ('"', '"')):
        return word[1:-1].strip()
    return word


def commands(path):
    """Logical lines of the file with their first line numbers."""
    try:
        with open(path, encoding="utf-8") as channel:
            lines = channel.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not any(line.strip() for line in lines):
        raise CheckError(f"{path} is empty")

    text = ""
    start = None
    for number, line in enumerate(lines, 1):
        if start is None:
            if line.lstrip().startswith("#"):
                continue
            start = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        yield start, (text + line).strip()
        text = ""
        start = None
    if start is not None:
        yield start, text.strip()


def read_clock(where, text):
    """Name, period and waveform of one create_clock command."""
    try:
        words = tcl_words(text)
    except CheckError as error:
        raise CheckError(f"{where}: {error}")
    options = {}
    sources = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in VALUE_OPTIONS:
            if index + 1 >= len(words):
                raise CheckError(f"{where}: {word} has no value")
            options[word] = bare(words[index + 1])
            index += 2
            continue
        if not word.startswith("-"):
            sources.append(word)
        index += 1

    # Without -name the clock takes the name of its first source
    name = options.get("-name")
    if name is None and sources:
        inner = tcl_words(sources[0][1:-1]) if sources[0].startswith("[") else [sources[0]]
        objects = bare(inner[-1]).split() if inner else []
        name = objects[0] if objects else None
    return name, options.get("-period"), options.get("-waveform")


def main():
    parser = argparse.ArgumentParser(description="Check the period of one clock in an SDC file.")
    parser.add_argument("sdc", help="SDC file, as written by write_sdc")
    parser.add_argument("period", type=float, help="expected period in ns")
    parser.add_argument("--clock", default="core_clk", help="clock name (core_clk)")
    args = parser.parse_args()

    clocks = []
    try:
        for number, text in commands(args.sdc):
            words = text.split(None, 1)
            if words and words[0] == "create_clock":
                name, period, waveform = read_clock(f"{args.sdc}:{number}", text)
                if name == args.clock:
                    clocks.append((number, period, waveform))
                else:
                    print(f"      line {number}: create_clock {name}, not checked")
    except CheckError as error:
        print(f"FAIL  {error}")
        print(f"sdc period: FAIL, cannot check {args.clock} in {args.sdc}")
        return 1

    # One create_clock of the clock
    if not clocks:
        print(f"FAIL  no create_clock for {args.clock} in {args.sdc}")
        print(f"sdc period: FAIL, {args.clock} is not created in {args.sdc}")
        return 1
    if len(clocks) > 1:
        lines = ", ".join(str(number) for number, _, _ in clocks)
        print(f"FAIL  {args.clock} is created {len(clocks)} times in {args.sdc} (lines {lines})")
        print(f"sdc period: FAIL, {args.clock} is created {len(clocks)} times in {args.sdc}")
        return 1
    number, period_text, waveform = clocks[0]
    where = f"{args.sdc}:{number}"
    if period_text is None:
        print(f"FAIL  {where}: create_clock {args.clock} has no -period")
        print(f"sdc period: FAIL, {args.clock} has no period in {args.sdc}")
        return 1
    try:
        period = float(period_text)
    except ValueError:
        print(f"FAIL  {where}: cannot read the period {period_text!r} of {args.clock}")
        print(f"sdc period: FAIL, {args.clock} has no readable period in {args.sdc}")
        return 1
    print(f"PASS  {where}: one create_clock for {args.clock}"
          + (f", waveform {{{waveform}}}" if waveform is not None else ""))

    # Period
    print(f"FIGURE sdc_period_ns {period:.4f}")
    if abs(period - args.period) > TOLERANCE:
        print(f"FAIL  {args.clock} period {period:.4f} ns, expected {args.period:.4f} ns")
        print(f"sdc period: FAIL, {args.clock} at {period:.4f} ns in {args.sdc}, expected {args.period:.4f} ns")
        return 1
    print(f"PASS  {args.clock} period {period:.4f} ns, expected {args.period:.4f} ns")
    print(f"sdc period: PASS, {args.clock} at {period:.4f} ns in {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
