#!/usr/bin/env python3
# Scan chain length check

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Check that every chain's shift cycles equal its flops")
    parser.add_argument("netlist")
    parser.add_argument("--tb", required=True, help="folder of the scan tracer that counts shift cycles")
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.tb)
    import scan_chains
    if not hasattr(scan_chains, "own_bits"):
        print(f"chain cycles: FAIL, the tracer in {arguments.tb} counts no shift cycles")
        return 1

    print(f"chain cycles: reading {arguments.netlist}")
    instances, drivers = scan_chains.read_netlist(arguments.netlist)
    failures = 0
    for chain in range(scan_chains.CHAINS):
        try:
            flops, _ = scan_chains.trace_chain(instances, drivers, chain)
            edges = []
            for flop in flops:
                _, inversions = scan_chains.clock_of(drivers, instances, flop)
                edges.append(instances[flop][0].startswith("SDFH") != bool(inversions & 1))
        except scan_chains.ChainError as error:
            print(f"chain cycles: chain {chain}: FAIL, {error}")
            failures += 1
            continue

        # Compare the shift cycles that load and unload the chain with its flops
        cycles = scan_chains.own_bits(edges)
        verdict = "ok" if cycles == len(flops) and flops else "FAIL"
        print(f"chain cycles: chain {chain}: {len(flops)} flops, {edges.count(False)} on the falling edge, "
              f"{cycles} shift cycles, {verdict}")
        if verdict != "ok":
            failures += 1

    if failures:
        print(f"chain cycles: FAIL on {failures} chains")
        return 1
    print(f"chain cycles: PASS, every chain's shift cycles equal its flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
