#!/usr/bin/env python3
import gzip
import os
import re
import sys

# the kit's views charge a fixed energy per clock edge (1.345 pJ on each clock
# pin of the two-port memory, about 8 mW at full rate); sign-off adds the
# specified power of each memory instead, so the copies drop internal power
MACROS = ["fakeram_32x46", "fakeregfile_32x46"]


def strip_groups(text, group):
    out = []
    position = 0
    pattern = re.compile(r"\b" + group + r"\s*\([^)]*\)\s*\{")
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"unbalanced braces after {group} at {match.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_views.py KIT_LIB_DIR OUT_DIR")
    source, target = sys.argv[1], sys.argv[2]
    os.makedirs(target, exist_ok=True)
    for name in MACROS:
        path = os.path.join(source, name + ".lib")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text, removed = strip_groups(text, "internal_power")
        if removed == 0:
            raise SystemExit(f"{path}: no internal_power group found")
        if "internal_power" in text:
            raise SystemExit(f"{path}: internal_power left after stripping")
        with open(os.path.join(target, name + ".lib"), "w") as handle:
            handle.write(text)
        print(f"{name}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
