#!/usr/bin/env python3
"""Gives the path-state array flops of the synthesized netlist the names that the sign-off
command's reading of the RTL gives them.

Synthesis names a flop of an unpacked array by element and bit (llr1[7][1][5] for bit 5 of
llr1[7][1]). The sign-off reading names it in one of two other ways:

- arrays that it takes for memories, by first index and bit within that index's word, where the
  further unpacked indexes count into the word with the first element at the top
  (llr1[7][12] for llr1[7][0][5] in words of two 7-bit elements: (2 - 1 - 0) * 7 + 5);
- the others by a count over the whole array, with the first element at the top
  (ps_ptr[190] for ps_ptr[0][1] of eight 27-bit elements: (8 - 1 - 0) * 27 + 1).

The release's register-by-register check pairs these flops all the same; at eight paths it pairs
none of them, so the derivative's netlist is renamed here (run 38 of the run records). Each rule must
rename exactly the flops that its declaration holds, or the script fails.

    array_names.py --list-size 8 [--back] IN.v OUT.v
"""

import argparse
import math
import re
import sys


def shapes(list_size):
    """{array: (kind, shape)} from the declarations in scd_list_decoder.sv, scd_crc.sv and
    scd_survivor_select.sv: a memory word of (entries, inner elements, element width), or a whole
    array of (entries, inner elements, element width) or (entries, element width)."""
    element = 7                                              # signed [6:0] LLR elements
    pointer = 9 * max(1, math.ceil(math.log2(list_size)))    # [8:0][PW-1:0] stage pointers
    n = list_size
    return {
        "u_list_decoder.llr1": ("word", (n, 2, element)),
        "u_list_decoder.llr2": ("word", (n, 4, element)),
        "u_list_decoder.pe_hold": ("whole", (n, 4, element)),
        "u_list_decoder.ps_ptr": ("whole", (n, pointer)),
        "u_list_decoder.ps_select_issued": ("whole", (n, n)),
        "u_list_decoder.row_select_issued": ("whole", (n, n)),
        "u_list_decoder.u_crc.syndrome": ("whole", (n, 24)),
        "u_list_decoder.u_survivor_select.cand_metric": ("whole", (2 * n, 12)),
    }


def index_text(indexes):
    return "".join(f"[{i}]" for i in indexes)


def name_map(kind, shape):
    """{synthesis's indexes: the reading's indexes}, as index texts."""
    names = {}
    if len(shape) == 3:
        entries, inner, width = shape
        for k in range(entries):
            for i in range(inner):
                for b in range(width):
                    if kind == "word":
                        new = (k, (inner - 1 - i) * width + b)
                    else:
                        new = (((entries - 1 - k) * inner + (inner - 1 - i)) * width + b,)
                    names[index_text((k, i, b))] = index_text(new)
    else:
        entries, width = shape
        for k in range(entries):
            for j in range(width):
                names[index_text((k, j))] = index_text(((entries - 1 - k) * width + j,))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--list-size", type=int, required=True)
    parser.add_argument("--back", action="store_true",
                        help="give the flops their synthesis names again (for the equivalence proof, whose hints carry them)")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    failures = []
    total = 0
    arrays = shapes(args.list_size)
    for array, (kind, shape) in arrays.items():
        names = name_map(kind, shape)
        if args.back:
            names = {new: old for old, new in names.items()}
        depth = next(iter(names)).count("[")
        # Instance names of flops: escaped, the indexes, then the cell kind after a $.
        pattern = re.compile(r"\\" + re.escape(array) + r"((?:\[\d+\]){%d})(?=\$)" % depth)
        count = 0

        def replace(match):
            nonlocal count
            if match.group(1) not in names:
                failures.append(f"{array}{match.group(1)} lies outside the declaration")
                return match.group(0)
            count += 1
            return "\\" + array + names[match.group(1)]

        text = pattern.sub(replace, text)
        if count != len(names):
            failures.append(f"{array}: {count} flops renamed, {len(names)} declared")
        total += count
    if failures:
        for failure in failures[:5]:
            print(f"array-names: FAIL, {failure}", file=sys.stderr)
        if len(failures) > 5:
            print(f"array-names: FAIL, and {len(failures) - 5} more", file=sys.stderr)
        return 1
    # Two flops must never meet under one new name.
    instances = re.findall(r"^\s*\S+\s+(\\\S+)\s*\(", text, re.M)
    if len(instances) != len(set(instances)):
        print("array-names: FAIL, renaming made two instances of one name", file=sys.stderr)
        return 1
    open(args.out, "w").write(text)
    print(f"array-names: {total} flops of {len(arrays)} arrays renamed{' back' if args.back else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
