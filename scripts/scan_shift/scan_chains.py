#!/usr/bin/env python3
# =============================================================================
# scan_chains.py: chain table and verdict of the scan checks
# =============================================================================

import argparse
import re
import sys

PARTITION_CHAINS = 8
PARTITIONS = 4


def read_chains(path):
    """Chains of one level's scan_chains.txt: {index: (clock, [flops])}."""
    chains = {}
    lengths = {}
    index = None
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                index = int(words[1])
                clock = words[words.index("clock") + 1] if "clock" in words else "clk"
                lengths[index] = int(words[words.index("length") + 1])
                chains[index] = (clock, [])
            elif index is not None and line[0].isspace():
                chains[index][1].append(words[0].replace("\\", ""))
            else:
                sys.exit(f"{path}: unexpected line: {line.rstrip()}")
    for index, (clock, flops) in chains.items():
        if len(flops) != lengths[index] or not flops:
            sys.exit(f"{path}: chain {index} lists {len(flops)} flops, not {lengths[index]}")
    return chains


def level_chains(arguments):
    partition = read_chains(arguments.partition)
    if sorted(partition) != list(range(PARTITION_CHAINS)):
        sys.exit(f"{arguments.partition}: chains {sorted(partition)}, wanted 0 to {PARTITION_CHAINS - 1}")
    if arguments.top is None:
        return partition

    # Partition N carries top chains 8N to 8N+7.
    chains = {}
    for instance in range(PARTITIONS):
        for index, (clock, flops) in partition.items():
            chains[PARTITION_CHAINS * instance + index] = (
                clock, [f"u_part{instance}/{flop}" for flop in flops])
    spine = read_chains(arguments.top)
    first = PARTITION_CHAINS * PARTITIONS
    if not spine or min(spine) != first:
        sys.exit(f"{arguments.top}: spine chains start at {min(spine, default=None)}, wanted {first}")
    chains.update(spine)
    if sorted(chains) != list(range(len(chains))):
        sys.exit("chain numbers are not consecutive")
    return chains


# -----------------------------------------------------------------------------
# Chain table for the testbench
# -----------------------------------------------------------------------------

def write_table(arguments):
    chains = level_chains(arguments)
    with open(arguments.output, "w") as table:
        for index in sorted(chains):
            table.write(f"{len(chains[index][1]):x}\n")
    for index in sorted(chains):
        clock, flops = chains[index]
        print(f"chain {index:2d}  {clock:4s}  {len(flops):4d} flops")


# -----------------------------------------------------------------------------
# Verdict from the simulation log
# -----------------------------------------------------------------------------

def judge(arguments):
    chains = level_chains(arguments)
    results = {}
    unknown = []
    gates = []
    passed = False
    with open(arguments.log) as log:
        for line in log:
            found = re.match(r"SCAN (shift|capture) chain (\d+) length (\d+).*: (pass|FAIL)", line)
            if found:
                results[int(found.group(2))] = line.strip()
                if int(found.group(3)) != len(chains[int(found.group(2))][1]):
                    sys.exit(f"chain {found.group(2)}: the testbench used another length")
                continue
            found = re.match(r"SCAN capture chain (\d+) position (\d+): unknown in round (\d+)", line)
            if found:
                index, position, round = (int(group) for group in found.groups())
                flops = chains[index][1]
                unknown.append(f"round {round} chain {index} flop {len(flops) - position}: "
                               f"{flops[-1 - position]}")
                continue
            found = re.match(r"SCAN clock gate (\S+): unknown enable", line)
            if found:
                gates.append(found.group(1))
                continue
            if line.strip() == "SCAN PASS":
                passed = True

    for index in sorted(results):
        print(results[index])
    for entry in unknown[:arguments.most]:
        print(f"unknown capture: {entry}")
    if len(unknown) > arguments.most:
        print(f"... and {len(unknown) - arguments.most} more unknown captures")
    for gate in sorted(set(gates))[:arguments.most]:
        print(f"clock gate with an unknown enable: {gate}")

    missing = sorted(set(chains) - set(results))
    failed = [index for index, line in results.items() if not line.endswith("pass")]
    if missing:
        print(f"no result for chains {missing}")
    good = passed and not missing and not failed and not unknown and not gates
    print(f"{len(results) - len(failed)} passed, {len(failed) + len(missing)} failed")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Chain table and verdict of the scan checks.")
    parser.add_argument("action", choices=["table", "judge"])
    parser.add_argument("--partition", required=True, help="scan_chains.txt of the partition")
    parser.add_argument("--top", help="scan_chains.txt of the top, for the top's chain table")
    parser.add_argument("--output", help="chain table to write")
    parser.add_argument("--log", help="simulation log to judge")
    parser.add_argument("--most", type=int, default=20, help="names listed at most")
    arguments = parser.parse_args()

    if arguments.action == "table":
        if not arguments.output:
            parser.error("table needs --output")
        write_table(arguments)
        return 0
    if not arguments.log:
        parser.error("judge needs --log")
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
