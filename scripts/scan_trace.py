#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_trace.py          Scan chains traced through a flat netlist
# ----------------------------------------------------------------------
# Usage: scan_trace.py NETLIST CHAIN_FILE   (one hex word per chain)

import os
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    body = text[text.index("module"):]

    alias = {}
    for left, right in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body):
        alias[clean(left)] = clean(right)

    # Ports of a flat netlist have no dot, instances always start a line.
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)", pins):
            net = clean(net)
            if net:
                connections[pin] = net
        instances[clean(name)] = (cell, connections)
    return instances, alias


def resolve(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def main():
    netlist, chain_file = sys.argv[1], sys.argv[2]
    instances, alias = read_netlist(netlist)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[resolve(net, alias)] = (name, cell, pin)

    def driver_of(net):
        return drivers.get(resolve(net, alias))

    # ------------------------------------------------------------------
    # Clock root of every scan flop
    # ------------------------------------------------------------------

    def clock_root(net):
        for _ in range(64):
            net = resolve(net, alias)
            if net in ("clk", "pclk"):
                return net
            found = driver_of(net)
            if found is None:
                return "none(" + net + ")"
            name, cell, pin = found
            pins = instances[name][1]
            if cell.startswith("ICG"):
                net = pins.get("CLK", "")
            elif cell.startswith(("BUF", "INV", "HB")):
                net = pins.get("A", "")
            else:
                return cell + " " + name
        return "too deep"

    # A spare flop of release 1.2 stays out of the chains. It counts as one
    # only by its name and with every input on a spare tie cell.
    def tied(net):
        found = driver_of(net)
        return found is not None and found[0].startswith("sparetie_") and found[1].startswith("TIELO")

    errors = []
    spares = []
    flops = {}
    for name, (cell, pins) in instances.items():
        if not cell.startswith("SDFH"):
            continue
        if name.startswith("spare_"):
            if all(tied(pins.get(pin, "")) for pin in ("D", "SE", "SI", "CLK")):
                spares.append(name)
                continue
            errors.append("spare flop %s has an input off its tie cell" % name)
        flops[name] = pins
    if spares:
        print("scan_trace: %d spare flops with every input tied, out of the chains" % len(spares))
    roots = {name: clock_root(pins.get("CLK", "")) for name, pins in flops.items()}
    for name, root in roots.items():
        if root not in ("clk", "pclk"):
            errors.append("flop %s clocked from %s" % (name, root))

    # The stitch puts every pclk flop in chain 0 and cuts the clk flops
    # into 15 slices of equal count. Flops that an ECO stitched in later are
    # named in SCAN_ADDED and counted on the chain where they are found.
    added = set()
    if os.environ.get("SCAN_ADDED"):
        with open(os.environ["SCAN_ADDED"]) as handle:
            added = {clean(line) for line in handle if line.strip()}
        unknown = sorted(added - set(flops))
        if unknown:
            errors.append("%d added flops not in the netlist, first %s" % (len(unknown), unknown[0]))
    clk_count = sum(1 for name, root in roots.items() if root == "clk" and name not in added)
    pclk_count = sum(1 for name, root in roots.items() if root == "pclk" and name not in added)
    expected = [pclk_count]
    for slice_index in range(CHAINS - 1):
        expected.append((slice_index + 1) * clk_count // (CHAINS - 1) - slice_index * clk_count // (CHAINS - 1))
    print("scan_trace: %d scan flops, %d clk and %d pclk, %d added by an ECO"
          % (len(flops), clk_count, pclk_count, len(added)))

    # ------------------------------------------------------------------
    # Chains, from scan_out back to scan_in
    # ------------------------------------------------------------------

    used = {}
    words = []
    for index in range(CHAINS):
        chain = []
        inverters = 0
        net = "scan_out[%d]" % index
        reason = ""
        while True:
            net = resolve(net, alias)
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                if int(port.group(1)) != index:
                    reason = "starts at scan_in[%s]" % port.group(1)
                break
            found = driver_of(net)
            if found is None:
                reason = "net %s has no driver" % net
                break
            name, cell, pin = found
            pins = instances[name][1]
            if cell.startswith("SDFH") and pin == "QN":
                if name in used or name in chain:
                    reason = "flop %s is reached twice" % name
                    break
                chain.append(name)
                inverters += 1
                net = pins.get("SI", "")
            elif cell.startswith(("BUF", "HB")):
                net = pins.get("A", "")
            elif cell.startswith("INV"):
                inverters += 1
                net = pins.get("A", "")
            else:
                reason = "link driven by %s %s" % (cell, name)
                break
        for name in chain:
            used[name] = index

        clocks = sorted(set(roots[name] for name in chain))
        length = len(chain)
        expected[index] += sum(1 for name in chain if name in added)
        status = "ok"
        if reason:
            status = "broken, " + reason
            errors.append("chain %d %s" % (index, status))
        elif length != expected[index]:
            status = "length %d, expected %d" % (length, expected[index])
            errors.append("chain %d %s" % (index, status))
        wanted = "pclk" if index == 0 else "clk"
        if clocks != [wanted]:
            status += ", clocks %s, expected %s" % ("+".join(clocks) or "none", wanted)
            errors.append("chain %d mixes or misses clocks: %s" % (index, "+".join(clocks)))
        print("scan_trace: chain %2d  %5d flops  %d inversions  %-4s  %s"
              % (index, length, inverters, "+".join(clocks), status))

        # The bench shifts a broken chain over its expected length, so the
        # break shows up in simulation as well.
        shift = length if not reason else expected[index]
        invert = inverters % 2 if not reason else expected[index] % 2
        words.append("%05x" % ((invert << 16) | shift))

    missing = [name for name in flops if name not in used]
    if missing:
        errors.append("%d scan flops in no chain, first %s" % (len(missing), missing[0]))

    with open(chain_file, "w") as handle:
        handle.write("\n".join(words) + "\n")

    for line in errors[:20]:
        print("scan_trace: ERROR " + line)
    if errors:
        print("scan_trace: FAIL %d errors" % len(errors))
        return 1
    print("scan_trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
