#!/usr/bin/env python3
"""Holds a scan chain description (scripts/write_scan_chains.tcl) to the scan rules of the flow."""
import argparse
import re
import sys

FORMAT = "# format octans-scan-chains 1"
CLOCKS = ("core_clk", "cfg_clk", "tx_clk")
BALANCE_PCT = 10.0

# Synchronizer stages that must not end a chain: the first stage of every octans_sync and every stage
# of an octans_reset_sync. Names are the flat instance names in the database.
SYNCHRONIZER_STAGES = (
    re.compile(r"(^|\.)u_\w*sync\.stage1\$"),
    re.compile(r"^u_(core|cfg|tx)_reset\.(async|sync)_stage\d\$"),
)

ELEMENT = re.compile(r"^  (flop|latch) +(\d+) (\S+) +(\S+) +(\S+) +(\S+) +(\S+) +(rise|fall) +([01])$")
CHAIN = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+) (\d+) (\S+) ([01])$")
SEGMENT = re.compile(r"^  segment (\S+) +(\d+) +(\d+)$")


def parse(path):
    chains = []
    header = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith(FORMAT):
        raise ValueError(f"{path}: first line is not '{FORMAT}'")
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = CHAIN.match(line)
        if match:
            index, scan_in, scan_out, length, latches, domains, parity = match.groups()
            current = dict(index=int(index), scan_in=scan_in, scan_out=scan_out, length=int(length),
                           latches=int(latches), domains=domains.split(","), parity=int(parity), elements=[],
                           segments=[])
            chains.append(current)
            continue
        match = SEGMENT.match(line)
        if match and current is not None:
            domain, first, last = match.groups()
            current["segments"].append(dict(domain=domain, first=int(first), last=int(last)))
            continue
        match = ELEMENT.match(line)
        if match and current is not None:
            kind, position, name, master, pin_in, pin_out, domain, edge, parity = match.groups()
            current["elements"].append(dict(kind=kind, position=int(position), name=name, master=master,
                                            pin_in=pin_in, pin_out=pin_out, domain=domain, edge=edge,
                                            parity=int(parity)))
            continue
        match = re.match(r"^end (\d+)$", line)
        if match and current is not None and int(match.group(1)) == current["index"]:
            current = None
            continue
        match = re.match(r"^(design|scan_flops|chains) (\S+)$", line)
        if match and current is None:
            header[match.group(1)] = match.group(2)
            continue
        raise ValueError(f"{path}:{number}: cannot parse '{line}'")
    if current is not None:
        raise ValueError(f"{path}: chain {current['index']} has no end line")
    for key in ("design", "scan_flops", "chains"):
        if key not in header:
            raise ValueError(f"{path}: no '{key}' line")
    return header, chains


def check(header, chains, expected_chains):
    failures = []
    if int(header["chains"]) != expected_chains or len(chains) != expected_chains:
        failures.append(f"count: {len(chains)} chains described, {expected_chains} expected")

    seen = {}
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            failures.append(f"ports: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = [element for element in chain["elements"] if element["kind"] == "latch"]
        if len(flops) != chain["length"] or len(latches) != chain["latches"] or not flops:
            failures.append(f"length: chain {index} lists {len(flops)} flops and {len(latches)} latches")
        if [element["position"] for element in flops] != list(range(1, len(flops) + 1)):
            failures.append(f"length: chain {index} flop positions are not 1 to {len(flops)}")

        # Domains change only at a lockup latch that is clocked like the flop before it
        previous = None
        latch = None
        for element in chain["elements"]:
            name = element["name"]
            if name in seen:
                failures.append(f"duplicate: {name} is on chains {seen[name]} and {index}")
            seen[name] = index
            if element["domain"] not in CLOCKS:
                failures.append(f"domain: chain {index} {name} is clocked from {element['domain']}")
            if element["edge"] != "rise":
                failures.append(f"domain: chain {index} {name} has an inverted clock")
            if element["kind"] == "latch":
                if not element["master"].startswith("DLLx1") or (element["pin_in"], element["pin_out"]) != ("D", "Q"):
                    failures.append(f"lockup: chain {index} {name} is a {element['master']}")
                if previous is None or element["domain"] != previous["domain"]:
                    failures.append(f"lockup: chain {index} latch {name} is not clocked like the flop before it")
                latch = element
                continue
            if not element["master"].startswith("SDFH") or (element["pin_in"], element["pin_out"]) != ("SI", "QN"):
                failures.append(f"flop: chain {index} {name} is a {element['master']} on {element['pin_in']}")
            if previous is not None and element["domain"] != previous["domain"] and latch is None:
                failures.append(f"domain: chain {index} passes from {previous['domain']} to {element['domain']} "
                                f"at {name} without a lockup latch")
            previous = element
            latch = None

        # Segments name each run of flops in one domain, in order
        runs = []
        for element in flops:
            if runs and runs[-1]["domain"] == element["domain"]:
                runs[-1]["last"] = element["position"]
            else:
                runs.append(dict(domain=element["domain"], first=element["position"], last=element["position"]))
        if chain["segments"] != runs:
            described = ", ".join(f"{item['domain']} {item['first']}-{item['last']}" for item in chain["segments"])
            found = ", ".join(f"{item['domain']} {item['first']}-{item['last']}" for item in runs)
            failures.append(f"segment: chain {index} describes segments '{described}', its flops run '{found}'")

        if flops:
            last = flops[-1]["name"]
            if any(pattern.search(last) for pattern in SYNCHRONIZER_STAGES):
                failures.append(f"end: chain {index} ends on synchronizer stage {last}")

    total = sum(chain["length"] for chain in chains)
    if total != int(header["scan_flops"]):
        failures.append(f"coverage: {total} flops on chains, {header['scan_flops']} scan flops in the design")

    lengths = [chain["length"] for chain in chains]
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        if spread > BALANCE_PCT:
            failures.append(f"balance: chains run from {min(lengths)} to {max(lengths)} flops ({spread:.1f}%)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains_file")
    parser.add_argument("--chains", type=int, default=16, help="number of chains expected")
    args = parser.parse_args()
    try:
        header, chains = parse(args.chains_file)
    except (OSError, ValueError) as error:
        print(f"FAIL parse: {error}")
        return 1

    for chain in chains:
        print(f"chain {chain['index']:2d} length {chain['length']:4d} latches {chain['latches']} "
              f"parity {chain['parity']} domains {','.join(chain['domains'])}")
    failures = check(header, chains, args.chains)
    for failure in failures:
        print(f"FAIL {failure}")
    lengths = [chain["length"] for chain in chains]
    if failures:
        print(f"scan chain check: {len(failures)} failures")
        return 1
    print(f"PASS scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain['latches'] for chain in chains)} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
