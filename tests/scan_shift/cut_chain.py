#!/usr/bin/env python3
"""Copy a netlist with the scan input of one chained flop left open."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order written by scan_chains.py")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Middle flop of the first chain with flops of the level itself
    chains = {}
    for line in Path(options.order).read_text().splitlines():
        chain, _, name = line.split(" ", 2)
        if "/" not in name:
            chains.setdefault(chain, []).append(name)
    if not chains:
        raise SystemExit(f"{options.order}: no flop of the level itself")
    chain, flops = next(iter(chains.items()))
    victim = flops[len(flops) // 2]

    text = Path(options.netlist).read_text()
    instance = re.compile(r"(\s" + re.escape(victim) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
    cut, count = instance.subn(r"\1\3", text)
    if count != 1:
        raise SystemExit(f"{options.netlist}: {count} places for the SI pin of {victim}")
    Path(options.out).write_text(cut)
    print(f"{chain}: SI of {victim}, flop {len(flops) // 2} of {len(flops)}, left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
