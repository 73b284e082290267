"""Traces the scan chains of a gate netlist and holds them to the stitching report."""
import argparse
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_(df|dl[hl])\w*_\d+$")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "endmodule")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, unread=None):
    """Instances as name: (cell, {pin: net}) and the loads of each net. Statements and connections
    that could not be read are added to unread."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    loads = {}
    aliases = {}
    unread = [] if unread is None else unread
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            aliases.setdefault(net_name(source), []).append(net_name(target))
            continue
        match = INSTANCE.match(statement)
        if not match:
            unread.append(" ".join(statement.split())[:80])
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        # Bus pins of the macros are joined lists, which the chains never pass through.
        if any(pattern.match(cell) for pattern in (SCAN_FLOP, BUFFER, INVERTER)):
            if len(re.findall(r"\.\w+\s*\(", body)) != len(PIN.findall(body)):
                unread.append(f"{cell} {net_name(name)}: {' '.join(body.split())[:60]}")
        instances[net_name(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y", "Q_N", "GCLK", "L_HI", "L_LO"):
                loads.setdefault(net, []).append((net_name(name), pin))
    return instances, loads, aliases


def next_links(net, instances, loads, aliases):
    """Scan data pins and scan outputs behind a net, through buffers and inverters, with their
    inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for alias in aliases.get(net, []):
            pending.append((alias, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                pending.append((pins["X"], inverted))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inverted ^ 1))
    return found


def trace(chain, instances, loads, aliases):
    """Flops of one chain from its scan input, the port it ends on and its inversion."""
    flops = []
    visited = set()
    net = f"scan_in[{chain}]"
    inverted = 0
    while True:
        links = next_links(net, instances, loads, aliases)
        flop_links = [link for link in links if link[0] == "flop"]
        port_links = [link for link in links if link[0] == "port"]
        if len(flop_links) > 1:
            names = ", ".join(link[1] for link in flop_links[:3])
            raise ValueError(f"chain {chain} forks after {len(flops)} flops into {names}")
        if flop_links and port_links:
            raise ValueError(f"chain {chain} reaches a flop and {port_links[0][1]} from one net")
        if port_links:
            return flops, port_links[0][1], inverted ^ port_links[0][2]
        if not flop_links:
            raise ValueError(f"chain {chain} stops after {len(flops)} flops at net {net}")
        _, name, link_inverted = flop_links[0]
        if name in visited:
            raise ValueError(f"chain {chain} loops back to {name}")
        visited.add(name)
        flops.append(name)
        inverted ^= link_inverted
        net = instances[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no Q net")


def read_report(path):
    """Length, first and last flop of each chain, and the lines that could not be read."""
    chains, unread = {}, []
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"chain (\d+) length (\d+) first (\S+) last (\S+)(?: on \S+)?", line.strip())
            if not match or int(match.group(1)) in chains:
                if line.strip():
                    unread.append(line.strip()[:80])
                continue
            chains[int(match.group(1))] = (int(match.group(2)), net_name(match.group(3)).replace("\\", ""),
                                           net_name(match.group(4)).replace("\\", ""))
    return chains, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="the stitching report with the length of each chain")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the testbench's lengths and inversions")
    options = parser.parse_args()

    expected, report_unread = read_report(options.report)
    if sorted(expected) != list(range(options.chains)) or report_unread:
        sys.exit(f"scan_chains FAIL {options.report} lists chains {sorted(expected)}, not 0 to {options.chains - 1}, "
                 f"and {len(report_unread)} lines not read" + (f", first: {report_unread[0]}" if report_unread else ""))
    unread = []
    instances, loads, aliases = read_netlist(options.netlist, unread)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    if not scan_flops:
        sys.exit(f"scan_chains FAIL no scan flops in {options.netlist}")

    failures = 0
    plain_flops = [name for name, (cell, _) in instances.items() if PLAIN_FLOP.match(cell)]
    print(f"scan_chains {'FAIL' if unread or plain_flops else 'ok  '} {len(instances)} instances read, "
          f"{len(unread)} statements or connections not read, {len(plain_flops)} flops without a scan input"
          + (f"; first not read: {unread[0]}" if unread else "") + (f"; first plain flop: {plain_flops[0]}" if plain_flops else ""))
    failures += bool(unread or plain_flops)
    stitched = 0
    plusargs = []
    for chain in range(options.chains):
        length, first, last = expected[chain]
        plusargs += [f"+length{chain}={length}"]
        try:
            flops, port, inverted = trace(chain, instances, loads, aliases)
        except ValueError as error:
            print(f"scan_chains FAIL {error}")
            failures += 1
            plusargs += [f"+invert{chain}=0"]
            continue
        plusargs += [f"+invert{chain}={inverted}"]
        stitched += len(flops)
        faults = []
        if len(flops) != length:
            faults.append(f"{len(flops)} flops where the stitching report has {length}")
        if port != f"scan_out[{chain}]":
            faults.append(f"ends on {port}")
        if flops and (flops[0].replace("\\", "") != first or flops[-1].replace("\\", "") != last):
            faults.append("first or last flop differs from the stitching report")
        print(f"scan_chains {'FAIL' if faults else 'ok  '} chain {chain} length {len(flops)} "
              f"to {port}{' inverted' if inverted else ''}{': ' + '; '.join(faults) if faults else ''}")
        failures += bool(faults)

    print(f"scan_chains {stitched} of {scan_flops} scan flops on chains")
    if stitched != scan_flops:
        print(f"scan_chains FAIL {scan_flops - stitched} scan flops on no chain")
        failures += 1
    if options.plusargs:
        with open(options.plusargs, "w") as stream:
            stream.write("\n".join(plusargs) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
