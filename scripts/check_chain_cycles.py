#!/usr/bin/env python3
# Scan chain length check

import argparse
import hashlib
import shlex
import sys

SPARE_PREFIX = "spare_"
POLARITY = {0: "not inverting", 1: "inverting"}
COLUMNS = ["chain", "clock", "flops", "polarity"]


def read_reference(path):
    """Chains of a released layout, as written by --write."""
    chains = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[2].isdigit() \
                or fields[3] not in POLARITY.values():
            raise ValueError(f"can't read the row '{line}' of {path}")
        chains[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]), "polarity": fields[3]}
    return chains


def compare(chain, found, reference):
    """Faults of a chain against its released row; spare flops stitched in since may lengthen it."""
    if chain not in reference:
        return ["not in the reference"]
    released = reference[chain]
    faults = []
    if found["clock"] != released["clock"]:
        faults.append(f"the reference is clocked by {released['clock']}")
    if found["polarity"] != released["polarity"]:
        faults.append(f"the reference is {released['polarity']}")
    if found["flops"] - found["spares"] != released["flops"]:
        faults.append(f"{found['flops'] - found['spares']} flops other than spare ones, "
                      f"the reference has {released['flops']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that every chain's shift cycles equal its flops")
    parser.add_argument("netlist")
    parser.add_argument("--tb", required=True, help="folder of the scan tracer that counts shift cycles")
    parser.add_argument("--reference", help="table of a released layout's chains to compare with")
    parser.add_argument("--write", help="write this netlist's chains as a table for later comparison")
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.tb)
    import scan_chains
    if not hasattr(scan_chains, "own_bits"):
        print(f"chain cycles: FAIL, the tracer in {arguments.tb} counts no shift cycles")
        return 1

    reference = None
    if arguments.reference:
        try:
            reference = read_reference(arguments.reference)
        except (OSError, ValueError) as error:
            print(f"chain cycles: FAIL, {error}")
            return 1
        print(f"chain cycles: comparing with {arguments.reference}, {len(reference)} chains")

    print(f"chain cycles: reading {arguments.netlist}")
    instances, drivers = scan_chains.read_netlist(arguments.netlist)
    failures = 0
    found = {}
    for chain in range(scan_chains.CHAINS):
        try:
            flops, parity = scan_chains.trace_chain(instances, drivers, chain)
            clocks = set()
            edges = []
            for flop in flops:
                clock, inversions = scan_chains.clock_of(drivers, instances, flop)
                clocks.add(clock)
                edges.append(instances[flop][0].startswith("SDFH") != bool(inversions & 1))
        except scan_chains.ChainError as error:
            print(f"chain cycles: chain {chain}: FAIL, {error}")
            failures += 1
            continue

        # Compare the shift cycles that load and unload the chain with its flops
        cycles = scan_chains.own_bits(edges)
        faults = [] if cycles == len(flops) and flops else [f"{cycles} shift cycles for {len(flops)} flops"]

        # Keep spare flops off the hops from scan_in and to scan_out, which set the port timing
        spares = [index for index, flop in enumerate(flops) if flop.startswith(SPARE_PREFIX)]
        for index in spares:
            if index in (0, len(flops) - 1):
                faults.append(f"spare flop {flops[index]} is on the hop "
                              f"{'from scan_in' if index == 0 else 'to scan_out'}")

        found[chain] = {"clock": ", ".join(sorted(clocks)), "flops": len(flops),
                        "polarity": POLARITY[parity], "spares": len(spares)}
        if reference is not None:
            faults += compare(chain, found[chain], reference)
        spare_text = f", {len(spares)} of them spare" if spares else ""
        verdict = "ok" if not faults else "FAIL, " + "; ".join(faults)
        print(f"chain cycles: chain {chain}: {len(flops)} flops{spare_text}, "
              f"{edges.count(False)} on the falling edge, {cycles} shift cycles, {POLARITY[parity]}, {verdict}")
        if faults:
            failures += 1

    if reference is not None:
        for chain in sorted(set(reference) - set(range(scan_chains.CHAINS))):
            print(f"chain cycles: chain {chain} of the reference: FAIL, the netlist has no such chain")
            failures += 1

    if failures:
        print(f"chain cycles: FAIL on {failures} chains")
        return 1

    # Write the table with the command and the netlist that it comes from
    if arguments.write:
        with open(arguments.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        rows = [f"{chain}\t{row['clock']}\t{row['flops']}\t{row['polarity']}" for chain, row in sorted(found.items())]
        with open(arguments.write, "w") as out:
            out.write(f"# Scan chains of {arguments.netlist}, sha256 {digest}\n")
            out.write(f"# Generated by: python3 {shlex.join(sys.argv)}\n")
            out.write("\t".join(COLUMNS) + "\n")
            out.write("\n".join(rows) + "\n")
        print(f"chain cycles: {len(rows)} chains written to {arguments.write}")

    if reference is not None:
        print(f"chain cycles: PASS, every chain's shift cycles equal its flops, and its clock, polarity and "
              f"flops other than spare ones equal {arguments.reference}")
    else:
        print(f"chain cycles: PASS, every chain's shift cycles equal its flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
