#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Fails unless every local reset register survived synthesis on its own.")
    parser.add_argument("netlist", help="synthesized JSON netlist")
    parser.add_argument("--top", default="brachiopod_top")
    parser.add_argument("--least", type=int, default=1, help="fewest local reset nets expected")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    if args.top not in modules:
        sys.exit(f"FAIL no module {args.top} in {args.netlist}")

    # NETS BY DRIVER BIT
    drivers = {}
    for name, net in modules[args.top]["netnames"].items():
        if name.endswith("reset_local"):
            if len(net["bits"]) != 1:
                sys.exit(f"FAIL {name} is {len(net['bits'])} bits wide")
            drivers.setdefault(net["bits"][0], []).append(name)

    count = sum(len(names) for names in drivers.values())
    if count < args.least:
        sys.exit(f"FAIL {count} local reset nets found, at least {args.least} expected")

    merged = [names for names in drivers.values() if len(names) > 1]
    for names in merged:
        print(f"FAIL one register drives {', '.join(sorted(names))}")
    if merged:
        sys.exit(1)
    print(f"PASS {count} local reset nets, each with a register of its own")


if __name__ == "__main__":
    main()
