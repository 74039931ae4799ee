#!/usr/bin/env python3
# ==================================================================
# chains.py
# Scan chain order and inversions traced from the DEF
# ==================================================================

import argparse
import re
import sys

CHAINS = 8

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLL")
SCAN_FLOP = re.compile(r"^SDF[HL]")
SPARE_TIE = re.compile(r"^spare_x[0-9]+y[0-9]+_tie_net$")
SCAN_INPUTS = ("CLK", "D", "SE", "SI")


def fail(message):
    print(f"chains: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def statements(lines):
    # Section ends carry no semicolon
    text = []
    for line in lines:
        line = line.strip()
        if not text and line.startswith("END "):
            yield line
            continue
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    masters = {}
    net_of = {}
    members = {}
    section = None
    with open(path) as handle:
        for statement in statements(handle):
            words = statement.split()
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None or words[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[words[1]] = words[2]
            else:
                net = words[1]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                members[net] = connections
                for inst, pin in connections:
                    net_of[(inst, pin)] = net
    if not masters or not members:
        fail(f"{path} holds no components or nets")
    return masters, net_of, members


def next_links(net, parity, masters, net_of, members, seen):
    # Chain continuations behind one net, through buffers, inverters and
    # lockup latches
    found = []
    for inst, pin in members.get(net, []):
        if inst == "PIN":
            if pin.startswith("scan_out["):
                found.append(("port", pin, parity))
            continue
        master = masters.get(inst, "")
        if pin == "SI" and SCAN_FLOP.match(master):
            found.append(("flop", inst, parity))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = net_of.get((inst, "Y"))
            if output is None or output in seen:
                continue
            seen.add(output)
            flip = 1 if INVERTER.match(master) else 0
            found += next_links(output, parity ^ flip, masters, net_of, members, seen)
        elif pin == "D" and LOCKUP.match(master):
            # A lockup latch passes the bit on unchanged within the cycle
            output = net_of.get((inst, "Q"))
            if output is None or output in seen:
                continue
            seen.add(output)
            found += next_links(output, parity, masters, net_of, members, seen)
    return found


def trace(chain, masters, net_of, members):
    start = net_of.get(("PIN", f"scan_in[{chain}]"))
    if start is None:
        fail(f"scan_in[{chain}] is not connected")
    flops = []
    net, parity = start, 0
    while True:
        links = next_links(net, parity, masters, net_of, members, {net})
        if len(links) != 1:
            where = flops[-1][0] if flops else f"scan_in[{chain}]"
            names = ", ".join(name for _, name, _ in links) or "nothing"
            fail(f"chain {chain} after {where} leads to {names}")
        kind, name, parity = links[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {name}")
            return flops, parity
        # QN holds the complement of the bit taken at SI
        parity ^= 1
        flops.append((name, parity))
        net = net_of.get((name, "QN"))
        if net is None:
            fail(f"chain {chain} stops at {name}, whose QN is open")
        if len(flops) > len(masters):
            fail(f"chain {chain} loops")


def write_include(path, chains):
    longest = max(len(flops) for flops, _ in chains)
    lines = [
        "// Generated from the placed DEF",
        "",
        f"localparam int CHAINS  = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{"
        + ", ".join(str(len(flops)) for flops, _ in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{"
        + ", ".join(str(parity) for _, parity in chains) + "};",
        "",
    ]
    for chain, (flops, _) in enumerate(chains):
        padding = longest - len(flops)
        inverts = "".join(str(parity) for _, parity in reversed(flops))
        lines.append(f"localparam bit [LONGEST-1:0] STATE_INVERTS_{chain} = "
                     f"{longest}'b{'0' * padding}{inverts};")
        terms = [f"dut.{verilog_name(unescape(name))}.QN" for name, _ in reversed(flops)]
        if padding:
            terms.insert(0, f"{padding}'b0")
        lines.append(f"wire [LONGEST-1:0] state_{chain} = {{")
        lines.append(",\n".join("  " + term for term in terms))
        lines.append("};")
        lines.append("")
    lines.append("function automatic logic [LONGEST-1:0] chain_state(int chain);")
    lines.append("  case (chain)")
    for chain in range(len(chains)):
        lines.append(f"    {chain}: return state_{chain};")
    lines.append("    default: return 'x;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic logic [LONGEST-1:0] state_inverts(int chain);")
    lines.append("  case (chain)")
    for chain in range(len(chains)):
        lines.append(f"    {chain}: return STATE_INVERTS_{chain};")
    lines.append("    default: return 'x;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_list(path, chains):
    with open(path, "w") as handle:
        for chain, (flops, parity) in enumerate(chains):
            handle.write(f"chain {chain} {len(flops)} {parity}\n")
        for chain, (flops, _) in enumerate(chains):
            for position, (name, parity) in enumerate(flops):
                handle.write(f"flop {chain} {position} {unescape(name)} {parity}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("include", help="SystemVerilog include for the testbench")
    parser.add_argument("listing", help="plain list of chains and flops")
    args = parser.parse_args()

    masters, net_of, members = read_def(args.def_file)
    chains = [trace(chain, masters, net_of, members) for chain in range(CHAINS)]

    # Every scan flop on exactly one chain
    on_chains = [name for flops, _ in chains for name, _ in flops]
    scan_flops = {inst for inst, master in masters.items() if SCAN_FLOP.match(master)}
    if len(on_chains) != len(set(on_chains)):
        fail("a flop lies on two chains")
    # A free spare flop holds every input on its cluster's tie net, and
    # only such a flop may stay off the chains
    free_spares = {inst for inst in scan_flops
                   if all(SPARE_TIE.match(net_of.get((inst, pin), "")) for pin in SCAN_INPUTS)}
    missing = scan_flops - free_spares - set(on_chains)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    write_include(args.include, chains)
    write_list(args.listing, chains)
    for chain, (flops, parity) in enumerate(chains):
        print(f"chains: chain {chain}  {len(flops):5d} flops  "
              f"{'inverted' if parity else 'true'} at scan_out")
    print(f"chains: {len(free_spares)} free spare flops off the chains")


if __name__ == "__main__":
    main()
