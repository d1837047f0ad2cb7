#!/usr/bin/env python3
"""Gives a netlist of the release 2.1 RTL the register names of release 2.0.

Release 2.1 keeps each staging and output FIFO word in a register of its own
generate block (g_word[i].word), where release 2.0 wrote the words of one
array (storage[i], words[i]). The proof against release 2.0 pairs registers
by name, so a copy of the netlist takes the old names:

    g_lane[L].u_lane.u_staging.g_word[i].word[b]  ->  g_lane[L].u_lane.u_staging.storage[i][b]
    u_fifo.g_word[i].word[b]                      ->  u_fifo.words[i][b]

Only names change. The script fails if a new name is already in the input,
if a rule renames a number of flip-flops other than the word count of
the specification (6 lanes x 48 words x 32 bits, 32 words x 36 bits), or if
the output holds a name twice where the input did not.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

RULES = [
    ("staging words", re.compile(r"(g_lane\[\d+\]\.u_lane\.u_staging\.)g_word\[(\d+)\]\.word\["), r"\1storage[\2][",
     re.compile(r"g_lane\[\d+\]\.u_lane\.u_staging\.storage\[\d+\]\["), 6 * 48 * 32),
    ("output FIFO words", re.compile(r"(u_fifo\.)g_word\[(\d+)\]\.word\["), r"\1words[\2][",
     re.compile(r"u_fifo\.words\[\d+\]\["), 32 * 36),
]
# an instance of a kit flip-flop: its cell, then its escaped name
FLOP_INSTANCE = re.compile(r"^\s*sky130_fd_sc_hd__\w*df\w*\s+\\(\S+)\s*\(", re.M)
DECLARED = re.compile(r"^\s*(?:wire|input|output|reg)\s+(?:\[\d+:\d+\]\s+)?\\?(\S+)\s*;", re.M)


def rename(text):
    for label, pattern, replacement, renamed, expected in RULES:
        if renamed.search(text):
            raise SystemExit(f"FAIL  {label}: the input already holds names of the form {renamed.pattern}")
        flops = sum(1 for name in FLOP_INSTANCE.findall(text) if pattern.search(name))
        if flops != expected:
            raise SystemExit(f"FAIL  {label}: {flops} flip-flops carry the new name, {expected} expected")
        text, count = pattern.subn(replacement, text)
        print(f"INFO  {label}: {flops} flip-flops renamed, {count} names in all")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    text = args.netlist.read_text()
    if not FLOP_INSTANCE.search(text):
        raise SystemExit(f"FAIL  {args.netlist}: no flip-flop instance read")
    before = Counter(DECLARED.findall(text))
    renamed = rename(text)
    after = Counter(DECLARED.findall(renamed))
    doubled = [name for name, count in after.items() if count > 1 and before.get(name, 0) < count]
    if doubled:
        raise SystemExit(f"FAIL  {len(doubled)} names declared twice after renaming, such as {doubled[0]}")
    args.output.write_text(renamed)
    print(f"PASS  {args.output}: register names of release 2.0")


if __name__ == "__main__":
    sys.exit(main())
