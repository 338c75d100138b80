#!/usr/bin/env python3
"""Copy of a SPEF with every capacitance, to ground and coupling alike,
times a factor; resistances stay. Sign-off reads the kit's nominal
extraction rules with its capacitance times 1.12 at the slow corner and
0.88 at the fast one, and the layout's own timing ECO takes the same
factors on the flow's extraction.

    scale_spef.py IN OUT FACTOR
"""
import sys


def scale(path_in, path_out, factor):
    section = None
    with open(path_in) as src, open(path_out, "w") as dst:
        for line in src:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"scale_spef: unread *D_NET line: {line.strip()}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise SystemExit(f"scale_spef: unread capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            dst.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
