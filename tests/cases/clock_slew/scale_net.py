#!/usr/bin/env python3
"""Copies a SPEF with the capacitance of one net multiplied."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", help="net name; the first clknet_leaf_* net when left out")
    parser.add_argument("--factor", type=float, default=10.0)
    args = parser.parse_args()

    index = net = None
    in_map = in_net = in_cap = False
    caps = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
            elif in_map and len(words) == 2 and words[0].startswith("*"):
                if index is None and (words[1] == args.net or (args.net is None and words[1].startswith("clknet_leaf_"))):
                    index, net = words
            elif in_map and words:
                in_map = False

            if index and words[:2] == ["*D_NET", index]:
                in_net = True
                line = f"*D_NET {index} {float(words[2]) * args.factor:g}\n"
            elif in_net and words[:1] == ["*CAP"]:
                in_cap = True
            elif in_net and words[:1] in (["*RES"], ["*END"]):
                in_cap = False
                in_net = words[:1] != ["*END"]
            elif in_cap and words and words[0].isdigit():
                words[-1] = f"{float(words[-1]) * args.factor:g}"
                line = " ".join(words) + "\n"
                caps += 1
            target.write(line)

    if index is None or not caps:
        sys.exit(f"scale_net: no net {args.net or 'clknet_leaf_*'} with capacitance in {args.source}")
    print(f"scale_net: {net} carries {args.factor:g} times its capacitance ({caps} entries) in {args.target}")


if __name__ == "__main__":
    main()
